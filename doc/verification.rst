Bitterling-VCT verification
===========================

The testbench ``bvct_tb`` checks ``bvct_top`` against the Bitterling-VCT
interface page alone. It drives the ingress port, the register ring and both
resets, predicts every egress word and every ring frame from its own model,
and checks the timing promises of the page as the traffic runs. The bench
instantiates the top once as ``dut`` and sees only its ports. It uses no
parameter override, hierarchical reference, DPI or file write. It holds
the clip flag tests of release 2.1, which release 3.0 folds into ``tb/``
(see `Clip flag tests`_), and it runs at the ``clk`` periods of both speed
grades, 8.333 ns and 7.142 ns.

The current release, 3.4, runs the bench of ``tb/`` with the patches of
``eco/tb.patch`` on the RTL of ``rtl/`` with ``eco/rtl.patch``, in the copy
that ``make eco-src`` writes to ``build/eco/src`` (see `Last order error
tests`_ and `Swap at the wrap tests`_). The bench's detailed figures on this
page come from runs on release 2.1's patched sources, which release 3.0
folds into ``rtl/``, ``tb/`` and ``model/`` (run bench-periods-1), and from
the release runs named beside them. The results of release 3.4 are given
under `Results of release 3.4`_, those of release 3.2 under `Results of
release 3.2`_, those of release 3.1 under `Results of release 3.1`_, and
those of release 3.0 under `Results of release 3.0`_.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/bvct_tb_pkg.sv``
     - The update arithmetic, the word layouts and the register addresses.
   * - ``tb/bvct_tb.sv``
     - The top ``bvct_tb``, with the clocks, the drivers, the scoreboard and
       the run selection.
   * - ``tb/bvct_tb_cases.svh``
     - The cases of every run, included by ``tb/bvct_tb.sv``.
   * - ``model/bvct_model.py``
     - The reference model in Python, bit-exact at transaction level.
   * - ``tests/cases/generate.py``
     - The vector generator, which writes the ``.hex`` files beside it.
   * - ``tests/cases/*.hex``
     - Generated scripts and expected egress words, read with ``$readmemh``.
   * - ``tb/bvct_tb_table_reads.sv``
     - The table read check, bound into ``bvct_qr_table`` outside sign-off.
   * - ``tests/faults/line_*.patch``, ``tests/faults/clip_*.patch``
     - Faults of the line initialization and of the clip flags that the
       bench must catch, each a diff against ``rtl/``.

Running the bench
-----------------

Build the bench from the project root with every ``rtl/*.v`` file, the kit's
``sg13g2_udp.v`` and ``sg13g2_stdcell.v`` models, the three SRAM models with
``-DFUNCTIONAL``, ``+incdir+tb``, ``tb/bvct_tb_pkg.sv`` and
``tb/bvct_tb.sv``, in that order:

.. code-block:: sh

   verilator --binary --timing -f files.f --top-module bvct_tb -Mdir obj -j 2
   obj/Vbvct_tb +test=workload +period_ns=8.333

Run it once for each of the 12 runs in the table below, from the project
root, with ``+period_ns=8.333`` last for the 120 MHz grade or
``+period_ns=7.142`` for the 140 MHz grade. These are the bench runs of the
design description ``design.json``, which release 3.2's 120 MHz configuration
reads. The 140 MHz configuration reads ``designs/bvct_top_140.json``, which
differs only in the ``clk`` period, and sign-off adds that period to every
run. For release 3.4 use the same commands on the files of
``build/eco/src`` after ``make eco-src``, with the runs of
``designs/bvct_top_eco.json`` and ``designs/bvct_top_eco_140.json``. Each
run prints ``CASE`` lines as it goes and ends with ``BENCH PASS``, or prints
``BENCH FAIL`` with the reason and stops. The 12 runs take 4.3 s at 8.333 ns
and 4.4 s at 7.142 ns (run bench-periods-1). The simulator of the team runs
the same file list and plusargs, and ``tools/`` holds its command.

Sign-off takes at most 12 runs, so two runs group several tests.
``+test=`` takes a comma-separated list and runs its tests one after
another. Before each test after the first the bench lets the block empty,
resets both domains and waits for the initialization, so that each test
starts as a run of its own does, and the watchdog counts from the start of
each test. You can run any test alone, for example ``+test=xring`` or
``+test=line_swap``.

``+period_ns`` sets the ``clk`` period, and the first value given counts. Each
test's watchdog limit is a count of ``clk`` cycles at 8.333 ns, and the
watchdog fires only once both that many ``clk`` cycles and that many cycles'
time at 8.333 ns have passed, so a test paced by ``ring_clk`` gets its time at
a shorter period and one paced by ``clk`` its cycles at a longer one. Each
test prints ``bench: TEST took N of the watchdog's L core cycles``, N being
the smaller of the two counts. The bench reads all times in ps. Every run of
the bench passes at both periods (run bench-periods-1), and CI runs it at
both, as given under `In CI`_.

You can add these plusargs while you debug a run.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+seed=N``
     - Seeds the bench's own random numbers (default 1).
   * - ``+trace``
     - Prints every accepted word, egress word and ring frame with its cycle.
   * - ``+keep_going``
     - Goes on after a failure, up to 20, and fails at the end.
   * - ``+ring_offset_ns=T``
     - Starts ``ring_clk`` T ns later (0 to 40, default 3.717), which sets
       its phase against ``clk``.

Runs and cases
--------------

Cases named after a design review finding carry its id. Every run starts
with both resets and the initialization that follows them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Cases
     - What it covers
   * - ``+test=workload``
     - ``workload``
     - Eight sweeps back to back with random estimates, a shadow table load,
       a swap in the third sweep and register reads, on a ring carrying
       other frames. It prints ``FIGURE sweep_cycles N``, the worst sweep.
       Its activity gives the power figure.
   * - ``+test=gaps``
     - ``gaps_random_valid``, ``gaps_100_105_121_to_123``,
       ``gaps_single_cycle_every_word``, ``backpressure_cut_short``,
       ``backpressure_toggle_valid``
     - Random ``in_valid`` patterns, the pattern with no word in cycles 100,
       105 and 121 to 123 of a sweep, and a full skid buffer with ``in_valid``
       toggling while ``in_ready`` is low.
   * - ``+test=phases``
     - ``dr3_first_sweep``, ``dr3_after_idle_phase_0`` to ``_2``,
       ``dr3_with_write_backs_in_flight_phase_0`` to ``_2``
     - Sweeps started after 40 to 42 idle cycles, which must take exactly
       1,560 cycles, and after 1 to 3 idle cycles with write-backs still in
       flight.
   * - ``+test=cutshort``
     - ``dr2_distinct_groups``, ``dr2_cut_after_1_tone``,
       ``dr2_cut_after_3_tones``, ``dr2_cut_after_6_tones``,
       ``dr2_stop_at_tone_100_idle_30_restart``
     - Sweeps cut short and restarted back to back, then a sweep stopped at
       tone 100 and restarted at tone 0 after 30 idle cycles, on a table
       whose groups 0, 25 and 26 differ.
   * - ``+test=order,clip_flags,clip_ceiling,clip_timing``
     - ``order_wrong_successor_and_repeated_word``,
       ``order_missing_first_flag``, ``order_misplaced_last_flag``,
       ``order_slot_3``, ``order_missing_last_flag``, ``order_errors_clear``,
       ``order_first_flag_off_tone_0``, ``saturations_below_the_ceiling``,
       ``saturations_step_over_the_ceiling``,
       ``saturations_held_at_the_ceiling``, then the cases of `Clip flag
       tests`_
     - Each kind of order error, with ``ORDER_ERRORS`` read after each and
       cleared by a write. ``SATURATIONS`` is cleared the same way. Then a
       REINIT with ``R_INIT`` at 0 makes the gain 1, so that a line estimated
       at the top of the range clips on every update. 16,383 such words take
       ``SATURATIONS`` to 65,532, one more steps it over its ceiling to
       65,535, and two more leave it there. The clip flag tests follow.
   * - ``+test=swap``
     - ``dr6_swap_idle_before_first_sweep``, ``dr6_swap_mid_sweep``,
       ``dr6_table_data_refused_while_pending``,
       ``dr6_second_swap_changes_nothing``,
       ``dr6_table_data_accepted_after_swap``,
       ``dr6_swap_after_tone_508_back_to_back``,
       ``dr6_swap_idle_between_sweeps``,
       ``reinit_drops_pending_swap_and_takes_new_values``,
       ``reinit_and_swap_as_write_backs_land_0`` to ``_11``
     - Swaps requested while idle, in mid-sweep and after tone 508, with
       ``STATUS`` read at each step. Then new ``P_INIT``, ``Q_INIT`` and
       ``R_INIT`` and a REINIT while words stream in. The last cases write
       SWAP and REINIT together after a burst of 12 words outside a sweep, so
       that the swap is taken at once and the REINIT arrives 1 to 12 cycles
       before the last egress word.
   * - ``+test=ring``
     - ``ring_reset_values``, ``ring_write_read``,
       ``ring_forward_other_frames``, ``ring_responses_on_a_busy_ring``,
       ``ring_back_to_back_to_node_3``, ``ring_overruns_answered_in_own_slot``,
       ``ring_requests_12_cycles_apart``, ``dr5_frame_during_reinit``,
       ``dr5_frame_during_core_reset``
     - Register reset values and widths, forwarding of every other kind of
       frame, responses on a ring 70% full, requests one to four cycles after
       an accepted one, ``OVERRUNS`` reads and writes, and requests during an
       initialization and during ``rst_n``.
   * - ``+test=reset``
     - ``dr1_core_reset_mid_traffic_half_loaded_shadow``,
       ``reset_ingress_and_ring_frame_first_cycle_after``,
       ``dr1_first_sweep_after_reset_bit_exact``,
       ``dr1_shadow_table_discarded``, ``ring_reset_mid_traffic``,
       ``ring_frame_first_cycle_after_ring_reset``,
       ``both_resets_mid_traffic``, ``core_reset_minimum_length``,
       ``ring_reset_minimum_length``, ``both_resets_minimum_length``
     - ``rst_n`` alone with a sweep running, a table write in the crossing and
       half of the shadow table loaded, then a full sweep checked bit for bit.
       ``ring_rst_n`` alone with ring traffic, both resets together, and each
       reset at its minimum length of three cycles.
   * - ``+test=xcore,xring``
     - ``crossing_core_reset_at_ring_cycle_0`` to ``_13``,
       ``crossing_core_reset_held_past_the_answer``, then
       ``crossing_ring_reset_at_half_cycle_0`` to ``_27``,
       ``crossing_both_resets_at_ring_cycle_0`` to ``_7``
     - Test ``xcore`` starts a minimum ``rst_n`` 0 to 13 ring cycles after a
       register write enters the ring node, so that it falls in every cycle
       of the handshake. The write must not survive the reset. Its last case
       holds the reset for 60 cycles, so the ring side answers not accepted
       before the core can. Test ``xring`` starts a minimum ``ring_rst_n``
       every half ring cycle across the handshake while three sweeps run,
       then both resets together.
   * - ``+test=vectors``
     - ``vectors_extremes``, ``vectors_mixed``, ``vectors_rounding``
     - The scripts in ``tests/cases``, checked against the expected words in
       the files and against the bench's own model.
   * - ``+test=random +seed=3``
     - ``random_mixture``
     - Random segments of sweeps with gaps, restarts, stray words, register
       accesses, idle swaps and REINITs.
   * - ``+test=line_between,line_cut,line_refused,line_swap,line_reinit,line_ingress,line_workload,line_reset``
     - the cases of `Line initialization tests`_
     - The line initialization of the Bitterling-VCT interface page, section
       "Line initialization", in every case that the page gives.

All 12 runs pass at both periods, and the worst sweep is 1,560 cycles (run
bench-periods-1).

Line initialization tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's model restarts the chosen lines when a line initialization is
answered accepted, with coefficients of 0 and the variance ``P_INIT``, and
holds a swap requested with it or before it until the line initialization
ends. The ``in_ready`` bounds of a REINIT apply to a line initialization.
After each one the bench prints the cycles from the rise of ``in_ready`` to
the acceptance and to the issue of the first word, and the cases compare
them with the table "First word after a line initialization" of the
interface page. The ids E1 to E4 are findings of the design review, section
"Line initialization".

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Test
     - Cases
     - What it covers
   * - ``line_between``
     - ``line_between_setup_table_1_active``,
       ``line_between_keeps_table_select_and_group_0``,
       ``line_between_holds_a_swap_pending_at_the_sweep_end``
     - Both tables get words of their own in the groups that the cases
       read, and a SWAP leaves table 1 active. A line initialization of line
       1 between sweeps must keep table 1 and the prefetched group 0. Then a
       swap requested after tone 508 is still pending when the next line
       initialization is requested, the sweep ends during the drain, and the
       swap must wait for the end (E1, E2).
   * - ``line_cut``
     - ``line_cut_setup_table_1_active``,
       ``line_cut_new_sweep_fetches_group_0``,
       ``line_cut_in_order_resume_keeps_the_swap_and_group_words``,
       ``line_cut_resume_takes_the_swap_at_tone_508``,
       ``line_cut_new_sweep_on_table_0``
     - Sweeps cut short by the drain. A new sweep after the line
       initialization must fetch group 0 and stall six cycles. An in-order
       resume must issue at once with the kept group words, and a swap
       pending before the request must wait for tone 508 (E1, E2).
   * - ``line_refused``
     - ``line_refused_while_waiting_for_the_drain``,
       ``line_refused_while_running``,
       ``line_refused_requests_retried``
     - A read while the line initialization waits for the drain, then
       LINE_REINIT, REINIT, SWAP, ``P_INIT`` and ``TABLE_DATA`` writes and a
       ``STATUS`` read while it runs. Each must be refused and counted in
       ``OVERRUNS``, which is read meanwhile, and must take effect when
       retried (E3).
   * - ``line_swap``
     - ``line_swap_setup_table_1_active``,
       ``line_swap_idle_taken_at_the_end``,
       ``line_swap_in_order_resume_taken_at_tone_508``,
       ``line_swap_resume_past_tone_508_taken_at_the_end``,
       ``line_swap_new_sweep_taken_before_its_first_word``
     - SWAP and LINE_REINIT in one write while idle, before an in-order
       resume short of tone 508 and past it, and before a new sweep.
       ``STATUS`` is read where the swap must be taken (E4).
   * - ``line_reinit``
     - ``line_reinit_setup_table_1_active_swap_pending``,
       ``line_reinit_with_line_bits_in_one_write``,
       ``line_reinit_every_bit_in_one_write_while_idle``,
       ``line_reinit_after_a_line_initialization``,
       ``line_reinit_control_write_without_requests``
     - REINIT with LINE_REINIT bits, and with bits 5 to 0 all set, must run
       the full initialization from new initial values, select table 0 and
       drop a pending swap, and so must a REINIT after a line
       initialization. A write with bits 5 to 0 clear and every higher bit
       set must start nothing.
   * - ``line_ingress``
     - ``line_ingress_first_word_after_the_end``
     - A line initialization of all four lines with ``in_valid`` held high.
       The first word must be accepted at the first edge after ``in_ready``
       rises and issue at the next.
   * - ``line_workload``
     - ``line_workload``
     - Three sweeps back to back on a ring carrying other frames, with a
       shadow table load and a SWAP, then a line initialization of lines 0
       and 2 and two more sweeps. The sweep after the line initialization
       may take no more than 1,560 cycles. The run prints
       ``FIGURE sweep_cycles N``.
   * - ``line_reset``
     - ``line_reset_setup_table_1_active_swap_pending``,
       ``line_reset_during_the_line_initialization``,
       ``line_reset_while_the_line_initialization_waits``
     - A core reset while a line initialization runs, and while one waits
       for the drain. The full initialization must follow, with table 0
       selected, no swap pending and the registers at their reset values.

What the scoreboard checks
--------------------------

The bench keeps a model of the block at transaction level. It updates the
model when a word is accepted and when a register write is answered
accepted, and queues one expected egress word for every accepted word with a
slot of 0 to 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Egress words
     - Every field of every egress word equals the model's, in the order of
       acceptance. An egress word with none expected, or one still missing
       when its latest allowed cycle has passed, fails the run.
   * - Latency and stalls
     - A word accepted at edge a leaves at edge a + 24 plus its stall, and the
       stall is 0 unless a rule of the page allows one. The allowances are
       two cycles for the bank after a gap, the write-backs in flight and six
       cycles for Q and R after an order error or a first flag that waits, and
       six cycles after a swap while idle or after tone 508.
   * - Sweep time
     - A sweep sent without gaps after a reset, a REINIT or a sweep that
       ended in order takes at most 1,562 cycles, counted from the edge that
       accepts its first word to the edge after which its last egress word
       is valid. Sweeps started after idle take exactly 1,560. The bench
       measures the bound on sweeps that follow complete sweeps.
   * - ``in_ready``
     - It is low while ``rst_n`` is asserted and during the initialization,
       rises 511 to 520 cycles after the synchronized release, stays low
       while a REINIT waits, and is never low with the block empty. After a
       REINIT it rises at most 513 cycles after the later of the edge where
       it fell and the last egress word, which allows the 512 cycles of the
       initialization and one to raise it.
   * - ``eg_valid``
     - It is low while ``rst_n`` is asserted and never unknown.
   * - Forwarding
     - A frame that is not a read or write for node 3 leaves unchanged two
       ring cycles after it enters.
   * - Answers
     - Each read or write for node 3 gets exactly one answer. A refused one
       comes in its own slot two cycles later. An accepted one comes from the
       fifth cycle on, and by the first free slot from the eighth. Requests
       that the page says must be refused or accepted are checked for that,
       and read data equal the model's registers.
   * - ``OVERRUNS``
     - It counts every refused answer the bench has seen since the ring
       reset or the last write, and is answered in its own slot.
   * - Ring reset
     - ``ring_out_valid`` is low while ``ring_rst_n`` is asserted and for two
       cycles after it is released, frames in those cycles get no answer, and
       requests in the next two cycles are refused.

Vectors
-------

``tests/cases/generate.py`` runs ``model/bvct_model.py`` to write a script and
its expected egress words for each scenario. Run it with ``python3
tests/cases/generate.py`` after a change of the model, and commit its output.
``python3 model/bvct_model.py check`` tests the update on 200,000 random and
extreme operands. Each script line is 192 bits, with its kind in bits 191 to
188.

.. list-table::
   :header-rows: 1

   * - Kind
     - Line
   * - 0
     - An ingress word in bits 172 to 0, after the idle cycles in bits 187
       to 180.
   * - 1
     - A register write, address in bits 39 to 32 and data in bits 31 to 0.
       Bit 40 set means it must be answered not accepted.
   * - 2
     - A register read with its expected value.
   * - 3
     - Wait until every egress word has left, then idle for the cycles in
       bits 31 to 0.
   * - 4
     - Wait for the initialization that a REINIT started.
   * - 15
     - End of the script.

The ``extremes`` scenario sets P, Q and R to 0 and 65535, makes S zero and R
zero, drives coefficients to both ends of their range and clips the egress
coefficient at 32767. The ``mixed`` scenario runs two full sweeps from random
initial values, with a table swap in mid-sweep and random gaps.

The ``rounding`` scenario checks the last digit of the gain divider. The
divider takes that digit from three compares of 4r against S, 2S and 3S,
where r = (P1 x 2^16) mod S is the last partial remainder. The scenario sets
``P_INIT`` to 0, so that P1 equals Q, and gives each of nine tone groups one
pair of P1 and S on all four victim lines. In each pair 4r lies a few units
above or below one of the three values, so that a wrong bit in that value
moves the gain by one to three in its lowest bits. The generator picks the
pairs to cover every such bit that an odd S can reach, and picks the
estimates so that the egress coefficient of a first update changes when the
last digit is one lower or one to three higher.

``tests/cases`` keeps release 2.0's files. Generated again with the current
model, which holds the clip flags, one line of ``extremes.hex`` changes,
where the final ``STATUS`` 0x09 becomes 0xF9. The bench leaves bits 7 to 4
out of that comparison and accepts either value, but it has not been run
with regenerated files.

What is not checked
-------------------

* ``OVERRUNS`` is not driven to its saturation at 65535, which would take
  too long. Release 3.3's bench drives ``ORDER_ERRORS`` there with 65,534
  slot-3 words, which pass at one a cycle, in its ``last_order_error`` run.
* ``STATUS`` bit 2 is not read, because every request during an
  initialization is refused.
* The data of a read answered not accepted is not checked.
* ``in_ready`` is checked against an empty block but not against the exact
  fill of the skid buffer.
* The scan ports are tied off, and scan is not exercised.
* The bench does not see the read enables of the table SRAMs. The table
  read check below covers them.

Table read check
----------------

A table SRAM may be read only for a prefetch read of the active table, as
the Bitterling-VCT interface page gives in section "Drift and noise tables".
An extra read need not change any port, but the macro draws read power in
every cycle that it is enabled. The checker
``tb/bvct_tb_table_reads.sv`` is bound into ``bvct_qr_table`` and stops the
run with ``BENCH FAIL table N read ...`` when either macro is enabled for a
read outside that rule, or during an initialization.

Sign-off's bench refuses a bind and any reference inside the design, so the
check is one of the project's own checks. ``make table-reads`` runs every run
of the bench with the checker bound in, on the RTL, and fails unless each
ends with ``BENCH PASS``. ``make project-checks`` and ``make ci`` include
it.

Faults
------

Nine faults in ``tests/faults/`` each break one rule, four of the line
initialization and five of the clip flags. Each is a diff against ``rtl/``,
so a change of the lines around a fault must regenerate its patch. The
common file of the top, ``signoff/bvct_top.common.toml``, lists all nine, so
the sign-off of both grades runs them, and sign-off passes only if the bench
fails on each. In release 3.1 the bench caught all nine at both grades (run
grade-signoff-2), as in release 3.0 (run grade-signoff-1).

Line initialization faults
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run test by test on release 1.1's RTL, the line tests failed as below on the
first three faults, and the other tests passed. The fourth was added with
release 2.0 and has been run only in sign-off, where the line run failed on
egress data (run top-signoff-6).

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Fault
     - Left out
     - Tests that fail
   * - ``line_table_select_cleared``
     - The start of a line initialization no longer keeps the table select,
       so table 0 becomes active as after a REINIT (E1).
     - ``line_between``, ``line_cut``, ``line_swap`` and ``line_workload``
       on egress data, ``line_reinit`` on ``STATUS`` (0 read, 1 expected)
   * - ``line_swap_dropped``
     - The start no longer keeps a pending swap (E1).
     - ``line_between`` and ``line_swap`` on egress data, ``line_cut`` on
       ``STATUS`` (9 read, B expected)
   * - ``line_prefetch_reloaded``
     - The prefetched group words are loaded with ``Q_INIT`` and ``R_INIT``
       and the current group tag is cleared, as after a REINIT (E2).
     - ``line_between``, ``line_cut`` and ``line_workload`` on egress data,
       ``line_swap`` on a stall past its allowance
   * - ``line_tables_overwritten``
     - A line initialization writes ``Q_INIT`` and ``R_INIT`` into both
       tables as a REINIT does, while it keeps the table select and the
       prefetched group (E1).
     - the line run in sign-off, on the egress word of tone 4, slot 0. Not
       run test by test.

The line tests also fail on release 1.0's RTL, which ignores ``CONTROL``
bits 5 to 2, so no initialization starts. Seven of them stop at the
``in_ready`` bound with ``in_ready high 0 cycles after a line
initialization`` (or 1 cycle). ``line_refused`` fails because the read that
must be refused while the line initialization waits is accepted.

Clip flag faults
~~~~~~~~~~~~~~~~

Every clip flag fault stops the ``order`` run, in which the clip tests
run, at 8.333 ns and at 7.142 ns (run bench-periods-1).

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Fault
     - What it breaks
     - How the bench fails
   * - ``clip_clear_dropped``
     - A ``STATUS`` write clears no flag.
     - A ``STATUS`` read shows line 0's flag set where it was cleared.
   * - ``clip_clear_unwritten``
     - A ``STATUS`` write clears every flag, also those whose bits it writes
       with 0.
     - A ``STATUS`` read shows line 1's flag cleared where it was kept.
   * - ``clip_ceiling_unset``
     - No flag is set while ``SATURATIONS`` stands at 0xFFFF.
     - A ``STATUS`` read shows line 0's flag clear at the ceiling.
   * - ``clip_lines_swapped``
     - Lines 0 and 1 set each other's flags.
     - A ``STATUS`` read shows line 1's flag where line 0's is expected.
   * - ``clip_clear_wins``
     - A clear wins over a set of the same flag in the same cycle.
     - ``clip_timing`` stops with ``a clear in the cycle of a set removed
       the flag``.

Last order error tests
----------------------

Release 3.3's bench is a patch on release 3.2's (``eco/tb.patch``), which
``make eco-src`` applies to a copy in ``build/eco/src`` with the RTL and
model patches. Its design files (``designs/bvct_top_eco.json`` and the
140 MHz copy) add the run ``+test=last_order_error``, join the ``phases``
and ``cutshort`` tests in one run, since a bench holds 12 runs at most, and
run the test ``swap_wrap_first`` after ``swap`` (see `Swap at the wrap
tests`_). Every other run is release 3.2's.

The bench books every order error with the ``clk`` edge that accepted its
word, and a core reset as a load of 0. Every accepted read of 0x09, in any
run, is judged against the loads around its access: a load before the
``ring_clk`` edge that takes the request must be seen, a load after the edge
that sends the answer must not, and a load between them may be seen or not,
as the interface page allows. Bits 31 to 13 must read 0. In the
``last_order_error`` run each read of 0x09 comes with a read of
``ORDER_ERRORS``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - What it covers
   * - ``last_error_kinds``
     - Each kind of order error: a first flag away from tone 0 slot 0, a
       skipped word, a repeated word, a last flag early, a missing last
       flag and a slot of 3; errors at tone 0 and at tone 511 (0x1FFF with
       both flags); three errors in a row taken while earlier words are
       buffered, the last one standing; an error at tone 0 slot 0 with no
       flags after a complete sweep, which loads 0x0000 (finding L2).
   * - ``last_error_keeps``
     - A clearing write of ``ORDER_ERRORS`` then a read (the position
       stays, finding L2); other addresses read as before while a position
       is held; writes to 0x09 change nothing (finding L4); REINIT, a line
       initialization, swaps taken at once and at tone 508, a ring reset
       alone and ``rst_n``.
   * - ``last_error_ceiling``
     - 65,534 slot-3 errors take ``ORDER_ERRORS`` to 0xFFFF; errors at the
       ceiling still load the position, and a clear at the ceiling keeps it.
   * - ``last_error_timing``
     - Steps an error word one ``clk`` cycle at a time against a read of
       0x09, a read of ``ORDER_ERRORS`` and a clearing write, in up to two
       phase classes of the request's ``ring_clk`` edge, as ``clip_timing``
       does. Both reads must see the error on the same side of the access.
       At the edge where the error meets the access, the reads return the
       values before it, while a clearing write loses the count and the
       position is still loaded (finding L2); one edge later the count is
       kept.

The model (``eco/model.patch``) loads the position at every order error,
also at 0xFFFF, and its own check fails on a copy that does not.

Last order error faults
~~~~~~~~~~~~~~~~~~~~~~~

Eleven faults in ``tests/faults/last_error_*.patch`` change the patched
copy in ``build/eco/src`` and are listed in
``signoff/bvct_top_eco.faults.toml``, which both release 3.3
configurations include. Each fails the ``last_order_error`` run at 8.333 ns
and at 7.142 ns (run last-error-bench-1).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - What it breaks
   * - ``last_error_position_from_head``
     - The position is taken from the ingress's head word, a later stage.
   * - ``last_error_load_late``
     - The position is loaded one edge after ``ORDER_ERRORS`` counts its
       word; only the comparison with ``ORDER_ERRORS`` catches it.
   * - ``last_error_load_every_word``
     - Every accepted word loads the register.
   * - ``last_error_ceiling_unloaded``
     - No load while ``ORDER_ERRORS`` stands at 0xFFFF.
   * - ``last_error_cleared_by_counter_write``
     - A write of ``ORDER_ERRORS`` clears the register.
   * - ``last_error_clear_edge_unloaded``
     - No load at the edge of a clearing write.
   * - ``last_error_read_unselected``
     - The read term loses its address select, so other addresses answer
       the position.
   * - ``last_error_cleared_by_reinit``
     - REINIT clears the register.
   * - ``last_error_cleared_by_line_init``
     - A line initialization clears the register.
   * - ``last_error_flags_swapped``
     - The first and last flags change places.
   * - ``last_error_slot_bits_swapped``
     - The two slot bits change places.

A read term left without the read mask answers the position only to a
write of 0x09 or to a refused access. No port shows it: the ring node
answers every write with its own copy of the write data, and the ring is
opened only after the core can no longer refuse a read. That fault was
planted and passed the bench at both periods, so it is not in the list, and
the equivalence of the changed netlist with the patched RTL stands for it
(finding L4).

Swap at the wrap tests
----------------------

A swap that is pending during a sweep is taken when the first update of tone
508 issues, and the rest of that sweep keeps the old table's Q and R for
group 127. A word with the first flag at tones 508 to 511 is an order error
that starts the next sweep, and every update of that sweep must use the new
table, as the interface page gives in section "Drift and noise tables".
The patched sequencer (``eco/rtl.patch``) marks the current group as the old
table's when it takes a swap at the wrap. A first flag misses that group and
fetches group 127 again from the new table, a first word with slot 3 drops
it, and each broadcast set keeps its own copy of the mark for its select.

The test ``swap_wrap_first`` runs after ``swap`` in one run of the release
3.3 design files (``+test=swap,swap_wrap_first``). Each swap case sends an old
sweep in order from tone 0, pauses it, writes SWAP and reads ``STATUS``
(0xA or 0xB), and goes on. The old sweep either ends with its last word or
is cut after tone 508, so the swap is taken at its first update of tone 508.
The new sweep's first word follows in the next cycle and carries the first
flag. Its successors run to tone 511 slot 2, which carries the last flag,
and a first word with slot 3 is followed by slot 0 of its own tone. After
each swap case ``STATUS`` must show the other table active with no sweep in
progress, and ``ORDER_ERRORS`` is read against the model. The last four
cases, in the current group, take no swap.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - What it covers
   * - ``swap_wrap_first_from_the_initial_tables``
     - Table 0 holds ``Q_INIT`` and ``R_INIT`` in every word and table 1's
       group 127 holds 0x0010_2000 (Q 0x2000, R 0x0010). The swap is
       requested in a pause after tone 399, and the new sweep opens at tone
       509 slot 0 right after the old sweep's last word.
   * - ``swap_wrap_first_after_the_end_at_tone_508_slot_0`` to
       ``_tone_511_slot_3``
     - A first word at each tone from 508 to 511 and each slot from 0 to 3,
       right after the old sweep's last word. The swap is requested after
       tone 399, 507, 200 or 450, by the first word's slot.
   * - ``swap_wrap_first_cut_after_tone_508_slot_C_at_tone_T_slot_S``
     - The same 16 first words, each cutting the old sweep after tone 508
       slot C, where C is T + S modulo 3.
   * - ``swap_wrap_first_after_the_end_and_a_pause_at_tone_509_slot_0``,
       ``swap_wrap_first_cut_and_a_pause_at_tone_511_slot_1``
     - The first word comes 40 idle cycles after the old sweep, with no
       write-back in flight, so it waits only for its Q and R. It must
       issue within 6 cycles of its acceptance.
   * - ``swap_wrap_first_after_a_line_initialization``
     - The swap is requested after tone 300 slot 0 and waits through a
       line initialization of lines 1 and 2. The sweep resumes in order at
       tone 300 slot 1, accepted 1 and issued 2 cycles after ``in_ready``
       rises, and the swap is taken at its tone 508. The new sweep opens at
       tone 510 slot 2.
   * - ``swap_wrap_first_current_group_cut_after_tone_201_at_tone_202_slot_0``,
       ``_slot_3``, ``_cut_after_tone_509_at_tone_510_slot_2``,
       ``_tone_511_slot_3``
     - No swap is requested. A sweep in order is cut after tone 201 or 509
       slot 1 and drained, and 40 idle cycles later a first word opens a
       sweep in the same group (50 or 127). Its group is current and holds
       the active table's words, so neither the first word nor the word
       after a slot-3 first word may wait. Each must issue at the first edge
       after its acceptance, a stall of 0.

After the first case, table 0's group 127 gets words of its own (Q 0x0800
to 0x0100, R 0x0020 to 0x0100), so that in both tables group 127 differs
from group 0 and from the other table's group 127. A first word that took
the old table's group 127, or group 0 of either table, would then give other
coefficients. The scoreboard judges every egress word against the bench's
model, which opens a sweep on the table that is active at its first flag and
keeps the old sweep's words of group 127 on the old table. The same model
catches an old sweep whose last words of group 127 use the new table. Both
models, the bench's and ``model/bvct_model.py``, already hold the rule, so
neither is changed.

The bench prints the stall of the new sweep's first egress word. Right
after the old sweep, the first word waits for the write-backs in flight and
issues 21 cycles after the word before it, a stall of 20 cycles against 26
allowed. After a slot-3 first word, the next word issues 28 cycles after
the word before, a stall of 26 against 33 allowed. After the pause, the
first word's stall is 6 cycles, the most that the page allows.

The cases in the current group hold the word to a tighter bound than the
scoreboard does. The scoreboard allows an order error 6 cycles for a fetch of
its Q and R, because it does not track which group is current. With no
write-back in flight and the group current, the interface page leaves no
wait at all, and the mended sequencer issues each of these words with a
stall of 0. A sequencer that takes every current group for the old table's
fetches the group again and stalls the word 6 cycles, which only these
cases catch.

The test does not move the swap request to the cycle of the first update of
tone 508, and it cuts the old sweep only within tone 508.

Swap at the wrap faults
~~~~~~~~~~~~~~~~~~~~~~~

Five faults in ``tests/faults/wrap_*.patch`` each break one part of the
mend in the patched sequencer. They are listed in
``signoff/bvct_top_eco.faults.toml`` with the last order error faults. Each
fails the test ``swap_wrap_first`` run alone at 8.333 ns and at 7.142 ns
(run wrap-bench-1).

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Fault
     - Left out
     - How the test fails
   * - ``wrap_first_hits_old_group``
     - A first flag no longer misses the old table's group 127.
     - egress data of tone 509 slot 0 in the first case
   * - ``wrap_slot3_first_keeps_old_group``
     - A first word with slot 3 no longer drops that group.
     - egress data of tone 508 slot 0 after the first word at tone 508
       slot 3
   * - ``wrap_broadcast_ignores_old_mark``
     - The broadcast sets select the current group without their copy of
       the mark.
     - egress data of tone 509 slot 0 in the first case
   * - ``wrap_old_sweep_misses_group``
     - Every word misses the marked group, not only a first flag, so the
       old sweep fetches group 127 again from the new table.
     - the old sweep's word of tone 508 slot 1 is missing at its latest
       edge, since it stalls 12 cycles where none are allowed. With
       ``+keep_going`` the old sweep's words from tone 508 slot 2 on also
       fail on egress data.
   * - ``wrap_first_always_old``
     - The mark is taken as set for every current group, so a first flag
       misses the group and a first word with slot 3 drops it also without
       a swap at the wrap.
     - tone 202 slot 0 in the first current group case stalls 6 cycles,
       where 0 are allowed

Coverage and mutants
--------------------

The bench covers all 413 lines and 227 of the 229 branches (99.1%) of the
top's RTL with the clip flags, at both periods (run bench-periods-1). The
two branches left lie in the reset synchronizer and the ring crossing, as on
the RTL of releases 1.1 and 2.0. On release 3.1's RTL, with the header
line's rows, sign-off counts all 426 lines and 231 of the 233 branches
(99.1%), and leaves the same two (run grade-signoff-2).
On release 3.3's patched RTL the bench covers all 433 lines and 236 of the
238 branches (99.2%), leaving the same two, and catches 29 of the 30
mutants, with the same survivor, and all 20 of the control draw; a second
draw (``--seed 7``) caught 28 of 30 and 20 of 20 (run last-error-bench-1).
On release 3.4's RTL the bench covers all 437 lines and 236 of the 238
branches, leaving the same two. The first draw on it left one survivor,
``cur_old`` held at 1 where it meets the first flag, which only lengthened a
first word's wait (run wrap-signoff-1). With the current group cases of
``swap_wrap_first`` the bench catches 30 of 30 and 20 of 20 (run
release-10).

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
bench catches 29 of the 30 and all 20 of the control draw at both periods
(run bench-periods-1), after it proved two more mutants equivalent and left
them out of the draw. The one survivor is the first of the two below, as in
release 2.0 (run top-signoff-6). CI runs coverage and mutants at 8.333 ns
only. On the RTL of releases 1.0 and 1.1 the bench caught 28 of the 30, up
from 26 before the ``rounding`` script and the last cases of the ``swap``
run were added, and all 20 of the control draw. Two survived. Neither
changes a value at the ports, but only the first is equivalent.

* ``saturations != 16'hffff`` held at 1 in the enable of the
  ``SATURATIONS`` clock gate. At 65,535 a clipped update then clocks the
  register, but the sum overflows and the overflow loads 65,535 again, so
  the register holds the same value in every cycle and only the gate's
  enable differs. The ``order`` run steps the counter over its ceiling and
  holds it there, which catches a counter that wraps, but no test can tell
  this mutant apart.
* ``read_enable & ~active_table`` held at 1 in the read enable of table 0.
  Table 0 is then read in every cycle without an initialization write, at
  the prefetch address while it is active and at the ring address while
  table 1 is active. The prefetch takes the capture register behind the
  macro only two edges after its own read of the active table, and the
  active table changes only while no fetch is running. A ring write to table
  0 in a cycle with an extra read writes through and stores the same word.
  No egress word or register read differs, so the bench cannot see the
  mutant. It is still a fault and not equivalent, because it reads a table
  that must stay idle and wastes power in every cycle. The table read check
  catches it at the first read of table 0 outside a prefetch. That check
  runs outside sign-off, so sign-off's count still lists the mutant as a
  survivor.

A second draw (``--seed 1``) on release 1.1's RTL caught 29 of 30 and 19 of
20, and two survived.

* ``~active_table`` held at 1 in the read enable of table 0, in the control
  draw. While table 1 is active, every prefetch then reads table 0 as well.
  It is of the same kind as the read enable survivor above, invisible at the
  ports and not equivalent. The table read check's rule forbids any read of
  table 0 while table 1 is active.
* ``g_broadcast[0].init_copy`` never reset. The register is clocked in every
  cycle and loads ``init_active_next``, which is 1 while the core reset is
  asserted. A reset lasts at least three cycles with the clock running, so
  the register loads 1, its reset value, before the reset ends. Within the
  reset rules of the interface page the mutant is equivalent.

Two former survivors are now caught:

* Bit 7 of the divisor held at 1 in the last quotient digit of ``u_trk2``
  lowers the gain by one when bit 7 of S is 0 and 4r lies less than 128
  above S. The first pair of the ``rounding`` script (P1 = 1, S = 3) puts
  4r one above S, and ``vectors_rounding`` fails on victim line 2.
* The idle prefetch of group 0 running during a pending REINIT. When SWAP
  and REINIT come in one write while write-backs are in flight, the swap is
  taken at once and the mutant starts a fetch of group 0. If that fetch is
  still busy when the last write-back lands, the initialization starts up
  to five cycles late. The REINIT bound on ``in_ready`` catches it in the
  ``swap`` run, where ``in_ready`` falls for the REINIT 5 or 6 cycles
  before the last egress word. The bound follows the Bitterling-VCT
  interface page, section Initialization, where the 512-cycle
  initialization runs once every accepted word has left.

A second draw with ``--seed 1`` on release 2.1's RTL passed the bars as
well. Its mutant in the clip flag logic, ``clip_event[1]`` stuck at 1, was
caught. Of its survivors, the ``init_copy`` reset and the ``~active_table``
read enable of table 0 are the known ones above, and ``full_start`` stuck at
0 in the sequencer's next-group tag has not been examined (run
eco-signoff-2).

Clip flag tests
---------------

Release 2.1 added the clip flags of ``STATUS`` bits 7 to 4, as the
Bitterling-VCT interface page gives in section "Clip flags". Its RTL, bench
and model changes were patches on release 2.0's sources. Release 3.0 folds
them into ``rtl/``, ``tb/`` and ``model/``, and ``tb/`` and ``tests/cases``
equal the locked bench, which is release 2.1's patched bench made ready for
both periods.

The bench's model sets a line's flag at the rising edge of ``clk`` after an
egress word whose coefficient of that line was clipped, and keeps the time of
each set. It holds, for each flag, the values that the flag may have: one
value, or both where the ports leave the outcome open. Every flag of every
accepted ``STATUS`` read of every run is judged against them. Wherever the
bench compares a whole ``STATUS`` value, as a case's expected value, against
the model or against a script of ``tests/cases``, it leaves bits 7 to 4 out,
so that only the flag check judges them. ``python3 model/bvct_model.py check``
also runs the model's own clip flag check and prints ``model: clip flag check
passed``. That check was seen to fail on a model in which the clear wins.

The interface page, section "Clip flags", fixes a ring access only to an
edge of ``clk`` after the ``ring_clk`` edge that takes the request and before
the one that sends its response. A read sees a set made before that window,
not one made after it, and either value for a set inside it. An accepted
clear leaves a flag cleared if it was set before the window, set if it was
set after it, and either if it was set inside it, since a set at the edge of
the clear wins. A read that crossed a core reset may also see the flags
cleared, and a clear whose answer a ring reset lost may have cleared its
flags or not. Where a read sees one of two allowed values on a flag whose
value was open, that value holds for every later read until the next set or
clear. Each run ends with ``checked the clip flags at N STATUS reads: J flags
judged, A against one allowed value and B against two, D open values decided
by a read, U flags left unjudged``. The bench counts the reads as their
answers arrive, apart from the judging, and fails if U is not 0.

Sign-off takes at most 12 runs, so the three clip tests join the ``order`` run
of ``design.json``, which is
``+test=order,clip_flags,clip_ceiling,clip_timing``. The other 11 runs are
release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Test
     - Cases
     - What it covers
   * - ``clip_flags``
     - ``clip_reset_value``, ``clip_line_0_alone`` to ``_3``,
       ``clip_lines_with_others``,
       ``clip_clear_of_line_0_keeps_the_others`` to ``_3``,
       ``clip_clear_of_two_lines``, ``clip_writes_with_bits_7_to_4_clear``,
       ``clip_kept_by_reinit``, ``clip_kept_by_line_initialization``,
       ``clip_kept_by_saturations_write``, ``clip_kept_by_reads_with_data``,
       ``clip_kept_by_clears_refused_during_initializations``,
       ``clip_set_between_read_and_clear``, ``clip_cleared_by_core_reset``
     - The reset value 0, then each line alone, with even lines clipped in the
       real part and odd lines in the imaginary part, and lines together
       (0101, 0111 and 1111). A clear of one line's bit keeps the other three,
       and a clear of two bits keeps the other two. Writes of 0, 0x0F and
       0xFFFFFF0F clear nothing, and 0xFFFFFFFF clears every flag and leaves
       the low bits. The flags survive a REINIT, two line initializations and
       a ``SATURATIONS`` write, after which the counter reads 0, and reads of
       ``STATUS`` and ``SATURATIONS`` whose data field is all ones. A clear
       refused during a REINIT and one refused during a line initialization
       clear nothing. A clip between a ``STATUS`` read and the write-back of
       the value read survives, and a core reset clears every flag.
   * - ``clip_ceiling``
     - ``clip_ceiling_approach``, ``clip_below_the_ceiling``,
       ``clip_step_over_the_ceiling``, ``clip_line_0_at_the_ceiling`` to
       ``_3``, ``clip_every_line_at_the_ceiling``
     - 16,383 words that clip all four lines take ``SATURATIONS`` to 65,532,
       two more clips take it to 65,534, and the next step holds it at
       0xFFFF. Each line alone, then all four, must set their flags with the
       counter at 0xFFFF.
   * - ``clip_timing``
     - ``clip_timing_setup``, ``clip_timing_pass_P_step_S_delay_D`` for each
       step of the two passes
     - A set wins over a clear in the same cycle, and a flag is set at the
       edge of the counter's increment. Each trial sends its request on a
       ``ring_clk`` edge of one phase class against ``clk`` (below) and has a
       clip word taken ``D - 32`` ``clk`` cycles after the first rising edge
       of ``clk`` that follows that ring edge. At each delay the bench reads
       ``STATUS``, reads ``SATURATIONS``, clears the flags, writes
       ``SATURATIONS``, clears the flags again and reads ``STATUS`` again. The
       first clear's word clips lines 0 and 2 and the second's lines 1 and 3,
       each with all four flags set, so the other two lines must come out
       cleared. After the ``SATURATIONS`` write all four flags must be set.
       The bench takes the edge at which each word set its flags from its own
       record of the sets. A delay is judged only where all six words set
       their flags at the same edge and the two ``STATUS`` reads agree, and
       then the counter and both clears must find the clip on the same side of
       the access as the read. Each pass starts at delay 16 (the second at the
       first's end), steps one cycle later while the clip comes before the
       access and one earlier while it comes after, and closes when three
       judged delays in a row set the flags at edges ``e``, ``e + 1`` (or
       ``e - 1``) and ``e`` again, on alternate sides of the access. The later
       edge is then the access edge. A pass that does not close within 24
       delays, or leaves delays 0 to 64, fails the test, and so does a run
       with fewer than two closed passes. The second pass takes another phase
       class where one exists.

A request taken at a ``ring_clk`` edge reaches the register file a fixed
number of ``clk`` edges after the first ``clk`` edge that follows, unless an
edge of ``clk`` coincides with that ring edge or with one of the next four,
which the crossing may wait for, and the same for every kind of request (the
interface page, section "Register ring"). The bench therefore cuts the ``clk``
period at each phase where a rising or falling ``clk`` edge meets one of those
ring edges, and takes all trials of a pass from ring edges whose phase lies in
one arc between two cuts, or exactly on one cut. It reads the phase from the
edges' times in ps, so the classes hold at any ``clk`` period and any phase of
``ring_clk``. ``+ring_offset_ns`` moves the first ``ring_clk`` edge (3.717 ns
by default). Across ten periods from 7.0 to 8.4 ns and eight phases of
``ring_clk``, every pass closed, the access came at flag edge 6, 7 or 8
depending on the period and the phase class, and every step tried was judged
(run bench-periods-1).

The ``clip_timing`` test was seen to fail on a flag set one edge late
(``SATURATIONS took the clip before the access, the flag after it``). The
search was seen to fail with its passes cut to one delay (``+clip_steps=1``:
``pass 0 found no edge where the clip meets the access within 1 delays``), the
fault ``clip_clear_wins`` stops it at both periods (``a clear in the cycle of
a set removed the flag``), and the count of unjudged flags was seen to fail on
a copy of the bench that skips the flags of one read (run bench-periods-1).

Results at both periods
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: The clip run through sign-off's checks, on release 2.1's patched sources with the bench of commit de8133e (run bench-periods-1)
   :header-rows: 1

   * - Figure
     - 8.333 ns
     - 7.142 ns
   * - Runs
     - all 12 pass, 16 of 16 items
     - all 12 pass, 16 of 16 items
   * - ``STATUS`` reads judged
     - 155, 90 of them in the ``order`` run
     - 155, 90 of them in the ``order`` run
   * - Flags in the ``order`` run judged against one value, against two
     - 264, 96 (32 open values settled by a read)
     - 264, 96 (32 settled)
   * - Flags left unjudged
     - 0
     - 0
   * - ``clip_timing``
     - 8 steps judged, 2 crossings, access at flag edges 7 and 7
     - 8 steps judged, 2 crossings, access at flag edges 7 and 8
   * - Faults
     - 5 of 5 caught, each in the ``order`` run
     - 5 of 5 caught, each in the ``order`` run
   * - Line and branch coverage
     - 413 of 413 lines, 227 of 229 branches (99.1%)
     - the same
   * - Mutants caught
     - 29 of 30 (96.7%), with 2 more proved equivalent, and 20 of 20 in
       the control draw
     - the same
   * - Run time of the 12 runs
     - 4.3 s, against the design description's budget of 40 s
     - 4.4 s

The faults are listed under `Clip flag faults`_. The patched sources of
this run are the RTL, bench and model that release 3.0 folds in, and the
folded RTL was proved equal to them (run rtl-equiv-2).

Weaknesses
~~~~~~~~~~

* The phase classes of ``clip_timing`` assume that the crossing reaches the
  register file within four ``ring_clk`` edges of taking a request and
  samples on ``clk`` edges. A crossing that waited longer would need more
  cuts of the ``clk`` period. The test would then fail on a judged delay
  rather than pass, since every trial of a pass must agree.
* Every accepted ``STATUS`` answer goes through the flag check, so the count
  of unjudged flags is 0 by construction. It guards against a change that
  skips the check for some reads, and it was seen to fail on such a copy.
* A ``STATUS`` write whose answer a ring reset lost may have cleared its
  flags, also those set in the next two ring cycles. No test sends such a
  write, so this rule has not run.
* The flag check places each read and clear anywhere between the
  ``ring_clk`` edge that takes its request and the one that answers it, as
  the ports allow. A clip inside that span passes with either value (96 of
  360 flag judgements in the clip run at each period), and a flag set or
  cleared one ``clk`` edge late within it would pass there. The
  ``clip_timing`` search, not the flag check, pins the edge.
* The ``gaps``, ``phases`` and ``xcore,xring`` runs never read ``STATUS``,
  so the flag check judges nothing in them.

In CI
-----

``make ci``, the test command of the README, runs the bench at both periods
through the configurations of both grades.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make check-designs``
     - writes the 140 MHz design files again and fails where a committed
       copy differs
   * - ``make function-eco``, ``make function-trk``
     - sign-off's lock, design, bench, coverage and mutant checks of the
       120 MHz configurations ``bvct_top_eco`` and ``bvct_trk``, at
       8.333 ns
   * - ``make function-eco-140``, ``make function-trk-140``
     - the lock, design and bench checks of the 140 MHz configurations, at
       7.142 ns
   * - ``make table-reads``
     - the table read check on the patched RTL
   * - ``make place-trk``, ``make check-trk``, ``make check-top``
     - the placements and the floorplan check of both levels
   * - ``make equiv-place-trk``
     - the placed partition's netlist against the RTL
   * - ``make early-trk``, ``make early-top``
     - the early sign-off of both grades at each level
   * - ``make bench-last-error``
     - the tests ``last_order_error`` and ``swap_wrap_first`` alone at
       8.333 and 7.142 ns, at two phases of ``ring_clk``, both
       periods side by side on two cores each

A change that breaks the bench at either period fails CI. Coverage and
mutants run at 8.333 ns only, and held the same bars at 7.142 ns (run
bench-periods-1). The faults are not part of CI, because together they take
more than 25 minutes. The top's nine, release 3.3's eleven and the mend's
five run in the sign-off of ``bvct_top_eco`` and ``bvct_top_eco_140`` (``make
signoff``). ``make function-top`` and ``make function-top-140`` still run
release 3.2's bench on its RTL, outside CI.

``make clip-sweep`` runs ``clip_timing`` alone at ten periods from 7.0 to
8.4 ns and eight phases of ``ring_clk`` on ``signoff/bvct_top_eco.toml``, and
judges the 80 runs with ``scripts/clip_sweep.py``. It takes about 6 minutes
and is not part of CI.

RTL equivalence
---------------

Release 3.0 must keep the function of release 2.1 exactly. ``make
equiv-rtl-top`` and ``make equiv-rtl-trk`` prove each level's RTL equal to
release 2.1's, which the job rebuilds from commit 52bb152 by applying that
release's RTL patch, so it needs the repository's history back to that
commit. The equivalence tool runs twice on each level, once with each design
as the golden. Registers are free, the level's resets are held for the first
cycles, ``scan_en`` is held at 0, and the SRAMs, and at the top the four
partitions, are compared at their pins. ``tools/`` holds the command. Only a
proof passes, and a run that ends without an answer fails.

.. list-table:: Proofs against release 2.1 (run rtl-equiv-2)
   :header-rows: 1

   * - Input
     - Golden release 2.1
     - Golden release 3.0
     - Exit
   * - RTL of ``bvct_top``
     - equivalent, 1 s
     - equivalent, 1 s
     - 0
   * - RTL of ``bvct_trk``
     - equivalent, 7 s
     - equivalent, 7 s
     - 0
   * - Partition copy whose divider takes digit 1 where the last stage's
       compare gives 2
     - not equivalent, 2 s
     - not equivalent, 1 s
     - 1
   * - Release e76f3d3, which carries no RTL patch
     - not run
     - not run
     - 5

The partition's RTL did not change in release 2.1 or in the fold-in. No
RTL change was made for timing (run speed-place-1), so these two proofs are
the whole of the equivalence to release 2.1, and none of it rests on
simulation. The netlists synthesized at 7.142 ns were proved equal to the
RTL as well (``make equiv-trk`` and ``make equiv-top``, run rtl-equiv-2).
Sign-off's own RTL check still leaves 196 of 9,844 compare points of the
multipliers' high stages to 20,000 random cycles rather than a proof, as in
release 2.1.

Release 2.0 was proved equal to release 1.1 in the same way, by comparing
outputs, because its table write enable comes from a register of its own
and the registers of the two releases do not match one to one (run
rtl-equiv-1). Clock domain crossings are not judged by these proofs.
Sign-off's crossing check covers them.

Row buffer proofs
-----------------

Release 3.1 replaces two delay lines with row buffers. A delay of DEPTH
stages becomes DEPTH - 1 rows, which a one-hot pointer writes in turn, and an
output register that reads the rows through an AND-OR mux on the same
pointer. The pointer advances every cycle and is cleared by the level's
``rst_n``. A row written at edge t is read at edge t + DEPTH - 1, when the
pointer has come back to it.

.. list-table:: Changed delay lines
   :header-rows: 1

   * - Instance
     - Module
     - Width
     - Depth
     - Rows
     - Loads
   * - ``u_divided`` in ``bvct_trk``
     - ``bvct_trk_delay`` with ``ROWS`` 1
     - 109
     - 9
     - 8
     - ``pipe_valid[11:3]``
   * - ``u_header_line`` in ``bvct_sequencer``
     - ``bvct_header_line``
     - 12
     - 23
     - 22
     - every cycle

The proofs rest on a reference, which is release 3.0's RTL (commit fd38f49)
with only the header line moved into a module ``bvct_header_line`` of its
own, as a plain 23-stage chain. ``make rows-reference`` takes the release's
RTL from the repository's history and applies
``tests/reference/header_line.patch``. A second copy also applies
``tests/reference/box_pins.patch``, which gives the reference's delay modules
the row buffers' ``rst_n`` input and ``ROWS`` parameter, unused, so that the
black boxes of both designs have the same names and pins.

Equivalence
~~~~~~~~~~~

``make equiv-reference`` proves the reference equal to release 3.0 register
for register at both levels. ``make equiv-rows`` proves the RTL equal to the
reference with ``bvct_header_line`` (top) and ``bvct_trk_delay`` (partition)
as black boxes, compared at their pins. Before the jobs run, the script
checks that the boxes of the RTL differ from those of the plain reference in
``rst_n`` alone, so the pointer's reset is the one added input. Boxing
``bvct_trk_delay`` also boxes the unchanged chains ``u_multiplied`` (27 by 3)
and ``u_carried`` (67 by 3), so the same target proves the module with
``ROWS`` 0 equal to release 3.0's at those two shapes. The divider's padding
chain is not built at ``QUOTIENT_WIDTH`` 18.

Formal proofs
~~~~~~~~~~~~~

``make formal-rows`` runs four unbounded proofs with SymbiYosys and ABC's
PDR. Each models the clock gates by the kit cell's latch function
(``tests/formal/gate_cell.v``) and steps in half cycles. The clock toggles
every step, the inputs change only with a rising edge, ``scan_en`` is held
at 0, and every run starts in reset, so the pointer starts at its reset
value. The reset may rise or fall at any other step. The rows, the release
chain's stages and the clock gates' latches start at any value. A proof that
ends without a verdict, or runs past 30 minutes, fails.

The delay proofs take the loads under one rule, which
``tests/formal/load_chain.sv`` states. If stage i + 1 loads at an edge,
stage i loaded at the edge before, and ``rst_n`` stayed high from that edge
on. No stage counts as loaded before the first edge. The reset belongs in
the rule because the pointer's reset would break the equality if it fell
between a row's write and its read. The partition's valid chain is cleared
by the same reset, so no load chain spans one, and the valid chain proof
shows exactly that.

The width is cut to 2 bits in both delay proofs and the depth is kept. Each
bit of a row buffer is its own copy of the same rows, mux and output register
on the shared pointer and loads, so the proof for 2 bits holds for 109 and
12, and the second bit shows that no bit reads another's row.

.. list-table:: Proofs of the row buffers
   :header-rows: 1

   * - Target and task
     - Claim
     - Result
   * - ``equiv-reference``
     - the reference equals release 3.0 register for register, 948 compare
       points at the top and 1,023 in the partition
     - equivalent each way, 16 s in all
   * - ``equiv-rows``
     - the RTL equals the reference with the delay modules boxed, 963
       compare points at the top and 1,205 in the partition, and the chain
       form equals release 3.0's at 27 by 3 and 67 by 3
     - equivalent each way, 22 s in all
   * - ``formal-rows``, ``divided``
     - the output register of ``u_divided`` (2 by 9) equals the release
       chain's last stage on every step, from equal output registers, under
       the load chain rule
     - PASS, 9 s
   * - ``formal-rows``, ``header``
     - the header line's output (2 by 23) equals the release chain's last
       stage on every step after 23 edges without a reset
     - PASS, 415 to 917 s
   * - ``formal-rows``, ``valid_chain``
     - ``pipe_valid[11:3]`` of ``bvct_trk`` keeps the load chain rule on
       every edge, across a reset in mid-traffic too
     - PASS, 1 s
   * - ``formal-rows``, ``header_settled``
     - whenever ``header_valid`` is 1 in ``bvct_sequencer``, 23 edges have
       passed without a reset
     - PASS, 1 s

The last two proofs make the assumptions of the first two hold in the
design. ``line_valid`` and the header line's pointer share ``rst_n``, so a
valid header was written after the last reset and the header line's proof
applies to it. No compare point of the equivalence runs rests on simulation,
and the tool's proof checker accepted every verdict.

``make formal-rows-bad`` runs each proof on a bad input and passes only if
every one of them ends with a counterexample. ``make equiv-rows-bad`` does
the same for the partition's equivalence.

.. list-table:: Bad inputs, all found to fail
   :header-rows: 1

   * - Proof
     - Bad input
     - Counterexample at step
   * - ``divided``
     - mux reads the row one past the pointer
     - 28
   * - ``divided``
     - rows written by the pointer of the cycle before
     - 18
   * - ``divided``
     - load chain rule dropped
     - 1
   * - ``divided``
     - rule without its reset clause
     - 20
   * - ``header``
     - mux reads the row one past the pointer
     - 52
   * - ``header``
     - rows written by the pointer of the cycle before
     - 48
   * - ``header``
     - equality claimed one edge early (22 edges)
     - 44
   * - ``valid_chain``
     - ``pipe_valid`` reset to ``20'hfff00``
     - 1
   * - ``valid_chain``
     - ``pipe_valid`` reset synchronously
     - 1
   * - ``header_settled``
     - ``line_valid`` reset synchronously
     - 1
   * - ``equiv-rows-bad``
     - ``u_divided`` with ``rst_n`` tied high
     - not equivalent, exit 1

The proofs hold ``scan_en`` at 0 and do not cover scan shifting. They do not
judge the reset's release at a clock edge, which the reset synchronizer and
the recovery check cover. The padding chain of the divider is not built at
``QUOTIENT_WIDTH`` 18 and is not proved.

Spare cells in the project checks
---------------------------------

Both levels hold clusters of spare cells (the Bitterling-VCT floorplan page,
section "Spare cells"), and the name of every spare instance begins with
``spare_``. A spare flop is a scan flop held in reset, with its clock on
``clk``, and no chain holds it. The clock tree measurements require every
spare flop on ``clk`` and fail on one off it, but leave the spare flops out
of the skew, because they hang on leaves of their own and hold no data. The
scan shift check leaves ``spare_*`` out by name and prints how many, so a
design register that no chain holds still fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Registers taken from
     - Spare flops
   * - Clock tree measurement of ``bvct_trk``
     - every flip-flop of the level
     - 25, left out of the skew
   * - Clock tree measurement of ``bvct_top``
     - the flip-flops that each clock reaches, and it fails on any other
       flip-flop
     - 41, on ``clk`` and left out of the skew
   * - Scan shift
     - every scan flop of the final netlist must lie on a chain, spares
       left out by name
     - 25 in the partition, 41 at the top, left out
   * - Reset X check
     - none, because it judges the control outputs only
     - none

Project checks at both grades
-----------------------------

``make project-checks`` runs the scan shift check, the reset X check, the
table read check and the flat timing check on the routed levels, and
``make signoff`` runs it after the sign-off of the four configurations.
The Bitterling-VCT floorplan page, section "Project checks", gives how each
check works.

.. list-table::
   :header-rows: 1

   * - Check
     - What it runs
     - ``clk`` period
   * - Scan shift
     - the 8 chains of the partition and the 9 of the top on the final
       netlists
     - 40 ns, as in shift
   * - X on control outputs
     - the RTL of ``designs/bvct_top_eco.json`` and the final netlists,
       4,000 ``clk`` cycles after reset
     - 8.333 ns and 7.142 ns (``XCHECK_PERIODS``)
   * - Table reads
     - the 12 bench runs of ``designs/bvct_top_eco.json`` and of
       ``designs/bvct_top_eco_140.json`` on the patched RTL, with the
       checker bound in
     - 8.333 ns and 7.142 ns, the periods of the two descriptions
   * - Flat timing
     - ``func`` and ``shift`` at the slow and fast corners
     - 8.333 ns and 7.142 ns, eight sessions

Every check but the scan shift judges both grades. The bench at 7.142 ns
also runs in the sign-off and CI jobs of the 140 MHz configurations. In
release 3.0 the reset and table read checks ran at 8.333 ns only.

Results of release 3.4
----------------------

Release 3.4 is release 3.3's RTL with the mend of group 127's table, on a
new top layout and release 3.2's partition. Sign-off ran the patched
bench with ``swap_wrap_first``, coverage, mutants, the 25 faults and the
RTL check on the top, and passed in all four configurations with the
release bars, each with its power goal (run release-10). Every project check
passed at both grades (run wrap-signoff-1).

.. list-table:: Sign-off and power goals of release 3.4 (run release-10)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Workload power
     - Goal
   * - ``bvct_trk``, 8.333 ns
     - SIGNOFF PASS
     - 33.72 mW
     - <= 36.9 mW
   * - ``bvct_trk_140``, 7.142 ns
     - SIGNOFF PASS
     - 39.24 mW
     - <= 43.0 mW
   * - ``bvct_top_eco``, 8.333 ns
     - SIGNOFF PASS
     - 152.37 mW
     - <= 165.7 mW
   * - ``bvct_top_eco_140``, 7.142 ns
     - SIGNOFF PASS
     - 177.31 mW
     - <= 193.1 mW

.. list-table:: Project checks of release 3.4 (run wrap-signoff-1)
   :header-rows: 1

   * - Check
     - ``bvct_top``
   * - Bench runs, coverage, mutants, faults, both grades
     - all pass, 1,560 cycles a sweep, 437 of 437 lines and 236 of 238
       branches, 30 of 30 mutants and 20 of 20 in control logic, all 25
       faults caught (run release-10)
   * - Scan shift
     - ``clk`` chains of 1,795 and 1,799 flops and a ``ring_clk`` chain of
       166, ``SCAN SHIFT PASS``
   * - X on control outputs, patched RTL and final netlists
     - ``XCHECK PASS`` at 8.333 ns and at 7.142 ns
   * - Table reads, on the patched RTL
     - ``TABLE READS PASS`` at 8.333 ns and at 7.142 ns
   * - Flat timing, every mode and corner at both periods
     - pass, worst ``func`` setup +0.136 ns at 7.142 ns and +1.029 ns at
       8.333 ns, worst hold +0.063 ns
   * - ``clk`` skew, slow corner
     - 0.143 ns against 0.20 ns
   * - Capacitance on global routes against OpenRCX
     - -0.7%
   * - Slack on global routes against sign-off, 140 MHz
     - 18 ps, within 150 ps

The partition is release 3.2's, byte for byte, and its results are those
under `Results of release 3.2`_.

Results of release 3.2
----------------------

Release 3.2 is release 3.1's RTL on new layouts, so the row buffer proofs
are release 3.1's (run rows-proof-1). Sign-off ran the bench, coverage,
mutants, faults and RTL check again, with release 3.1's outcome: coverage
100% of lines and 99.1% of branches at the top, 100% of both in the
partition, 29 of 30 mutants at each level, every fault caught. Sign-off passed in all four
configurations, each with its power goal (run grade-signoff-3), and every
project check passed at both grades (run own-checks-9), the two misses of
release 3.1 among them: the top's ``clk`` skew (run clock-skew-1) and the
partition's capacitance correlation (run kit-fit-2).

.. list-table:: Sign-off and power goals of release 3.2 (run
   grade-signoff-3)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Workload power
     - Goal
   * - ``bvct_trk``, 8.333 ns
     - SIGNOFF PASS
     - 33.72 mW
     - <= 36.9 mW
   * - ``bvct_trk_140``, 7.142 ns
     - SIGNOFF PASS
     - 39.24 mW
     - <= 43.0 mW
   * - ``bvct_top``, 8.333 ns
     - SIGNOFF PASS
     - 152.17 mW
     - <= 165.7 mW
   * - ``bvct_top_140``, 7.142 ns
     - SIGNOFF PASS
     - 177.08 mW
     - <= 193.1 mW

.. list-table:: Project checks of release 3.2 (run own-checks-9)
   :header-rows: 1

   * - Check
     - ``bvct_top``
     - ``bvct_trk``
   * - Bench runs, coverage, mutants, faults, both grades
     - as release 3.1: all pass, 1,560 cycles a sweep, 29 of 30 mutants,
       all nine faults caught
     - as release 3.1: all pass, 29 of 30 mutants
   * - Scan shift
     - ``clk`` chains of 1,792, 1,793 and 1,797 flops and a ``ring_clk``
       chain of 166, ``SCAN SHIFT PASS``
     - chains of 374 and 375 flops, ``SCAN SHIFT PASS``
   * - X on control outputs, RTL and final netlists
     - ``XCHECK PASS`` at 8.333 ns and at 7.142 ns
     -
   * - Table reads, on the RTL
     - ``TABLE READS PASS`` at 8.333 ns and at 7.142 ns
     -
   * - Flat timing, every mode and corner at both periods
     - pass, worst ``func`` setup +0.231 ns at 7.142 ns and +1.337 ns at
       8.333 ns, worst hold +0.081 ns
     -
   * - ``clk`` skew, slow corner
     - 0.124 ns against 0.20 ns
     - 0.118 ns against 0.15 ns
   * - Capacitance on global routes against OpenRCX
     - -0.9%
     - -3.2%
   * - Slack on global routes against sign-off, 140 MHz
     - +58 ps, within 150 ps
     - +80 ps

The release bars and the rebuild from a clean checkout are recorded by run
release-7.

Results of release 3.1
----------------------

Sign-off passed in all four configurations on release 3.1's layouts, each
with its power goal (run grade-signoff-2). The RTL was proved equal to
release 3.0's, as given under `Row buffer proofs`_ (run rows-proof-1). The
project checks passed at both grades but for two misses of the layout's own
targets, which no limit of the specification covers (run own-checks-8), and
which release 3.2 clears:

* The top's ``clk`` skew is 0.204 ns at the slow corner, against the
  floorplan page's 0.20 ns. Sign-off's clock checks and the flat timing
  across the hierarchy pass.
* The partition's capacitance on global routes is 5.7% under its
  extraction, against a target of 5%. The Bitterling-VCT kit setup and
  correlation page, section "Results on the final runs", gives the cause.

The Bitterling-VCT floorplan page gives the timing and layout figures.

.. list-table:: Sign-off and power goals of release 3.1 (run
   grade-signoff-2)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Workload power
     - Goal
   * - ``bvct_trk``, 8.333 ns
     - SIGNOFF PASS
     - 34.46 mW
     - <= 36.9 mW
   * - ``bvct_trk_140``, 7.142 ns
     - SIGNOFF PASS
     - 40.10 mW
     - <= 43.0 mW
   * - ``bvct_top``, 8.333 ns
     - SIGNOFF PASS
     - 155.31 mW
     - <= 165.7 mW
   * - ``bvct_top_140``, 7.142 ns
     - SIGNOFF PASS
     - 180.73 mW
     - <= 193.1 mW

.. list-table:: Function and project checks of release 3.1 (runs
   grade-signoff-2, rows-proof-1 and own-checks-8)
   :header-rows: 1

   * - Check
     - ``bvct_top``
     - ``bvct_trk``
   * - Bench runs, both grades
     - all pass, the worst sweep 1,560 cycles at both periods
     - all pass
   * - Line and branch coverage
     - 100% of 426 lines, 231 of 233 branches (99.1%)
     - 100% of lines, 100% of branches
   * - Mutants caught
     - 29 of 30 (96.7%), control draw 100%
     - 29 of 30 (96.7%), control draw 85%
   * - Faults, both grades
     - all nine caught, each by the bench
     -
   * - RTL check
     -
     - 196 of 9,868 compare points of the multipliers' high stages rest on
       20,000 random cycles (196 of 9,844 in release 3.0)
   * - Row buffers against release 3.0
     - equivalent with the header line boxed, formal proofs of the header
       line and of a settled header
     - equivalent with ``u_divided`` boxed, formal proofs of ``u_divided``
       and the valid chain
   * - Scan shift
     - ``clk`` chains of 1,792, 1,793 and 1,797 flops and a ``ring_clk``
       chain of 166, ``SCAN SHIFT PASS``
     - chains of 374 and 375 flops, ``SCAN SHIFT PASS``
   * - X on control outputs, RTL and final netlists
     - ``XCHECK PASS`` at 8.333 ns and at 7.142 ns
     -
   * - Table reads, on the RTL
     - ``TABLE READS PASS`` at 8.333 ns and at 7.142 ns
     -
   * - Flat timing, every mode and corner at both periods
     - pass, worst ``func`` setup +0.176 ns at 7.142 ns and +1.364 ns at
       8.333 ns, worst hold +0.093 ns
     -
   * - ``clk`` skew, slow corner
     - 0.204 ns against 0.20 ns, a miss
     - 0.137 ns against 0.15 ns
   * - Capacitance on global routes against OpenRCX
     - +3.4%
     - -5.7% against 5%, a miss
   * - Slack on global routes against sign-off, 140 MHz
     - -143 ps, within 150 ps
     - -29 ps

The release bars and the rebuild from a clean checkout are recorded by run
release-6.

Results of release 3.0
----------------------

Sign-off passed in all four configurations on release 3.0's layouts (run
grade-signoff-1), and every project check passed at both grades (run
own-checks-7). The timing, power and layout figures are given in the
Bitterling-VCT floorplan page and the Bitterling-VCT integration page.

.. list-table:: Function and project checks of release 3.0 (runs
   grade-signoff-1 and own-checks-7)
   :header-rows: 1

   * - Check
     - ``bvct_top``
     - ``bvct_trk``
   * - Bench runs, both grades
     - all pass, the worst sweep 1,560 cycles at both periods
     - all pass
   * - Line and branch coverage
     - 100% of lines, 227 of 229 branches (99.1%)
     - 100% of lines, 100% of branches
   * - Mutants caught
     - 29 of 30 (96.7%), control draw 100%
     - 29 of 30 (96.7%), control draw 85%
   * - Faults, both grades
     - all nine caught, four of the line initialization and five of the
       clip flags, each by the bench
     -
   * - RTL check
     -
     - 196 of 9,844 compare points of the multipliers' high stages rest on
       20,000 random cycles, as in release 2.1
   * - Scan shift
     - ``clk`` chains of 1,786 and 1,790 flops and a ``ring_clk`` chain of
       166, ``SCAN SHIFT PASS``
     - chains of 373 and 374 flops, ``SCAN SHIFT PASS``
   * - X on control outputs, RTL and final netlists at 8.333 ns
     - pass
     -
   * - Table reads, on the RTL at 8.333 ns
     - ``TABLE READS PASS``
     -
   * - Flat timing, every mode and corner at both periods
     - pass, worst ``func`` setup +0.366 ns at 7.142 ns and +1.557 ns at
       8.333 ns, worst hold +0.082 ns
     -

The release bars and the rebuild from a clean checkout are recorded by run
release-5.
