Design review
=============

The plan was reviewed against the requirements before design work started,
and again by a second reading of the plan. The line initialization of
release 1.1, the revision of release 2.0, the clip flags of release 2.1 and
the 140 MHz grade of release 3.0 were reviewed in the same way before their
work started. Each finding below gives the failing case, its
severity, the fix that the design carries and the test or run that covers
it. Bench cases are named by the test (``+test=``) and the ``CASE`` line
that the bench prints.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - After ``rst_n`` nothing writes either Q and R table, so every sweep
       runs on power-up contents and no gate-level run can be bit-exact. A
       core reset alone leaves the table select on a half-loaded table.
     - high
     - The 512-cycle initialization writes both tables from ``Q_INIT`` and
       ``R_INIT`` (nonzero reset values). ``rst_n`` selects table 0 and drops
       a pending swap.
     - bench ``reset`` (cases ``dr1_core_reset_mid_traffic_half_loaded_shadow``,
       ``dr1_first_sweep_after_reset_bit_exact``, ``dr1_shadow_table_discarded``),
       gate-level runs of sign-off from random and all-ones starts
   * - DR2
     - A sweep cut short after 1 to 6 tones and restarted reads tone 0
       before its write-back from the cut sweep lands.
     - medium
     - A first flag while a sweep is in progress, or an order error, holds
       issue until every write-back in flight has landed.
     - bench ``cutshort`` (cases ``dr2_cut_after_1_tone``, ``_3_tones``,
       ``_6_tones``)
   * - DR3
     - A fixed slot phase makes a sweep that starts in the wrong phase wait
       one or two cycles, so it takes 1,561 or 1,562 cycles.
     - high
     - Issue by bank hazard with a rotation phase that is set by the first
       word when nothing is in flight. The limit is 1,562 cycles.
     - bench ``phases`` (cases ``dr3_after_idle_phase_0`` to ``_2`` and
       ``dr3_with_write_backs_in_flight_phase_0`` to ``_2``), ``workload``
       (figure ``sweep_cycles``)
   * - DR4
     - ``scan_en`` held by case analysis in both modes leaves every scan
       enable pin untimed.
     - medium
     - ``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` holds only
       ``scan_mode`` at 1 and times ``scan_en`` as an input.
     - sign-off timing in ``shift``, scan shift simulation through every
       chain
   * - DR5
     - A second ring frame one or two ring cycles after the first finds the
       crossing busy and is lost, and a command pending across a core reset
       lands in mid-initialization.
     - medium
     - A frame that cannot be taken is answered not accepted in its own slot
       and counted in ``OVERRUNS``. The core side answers a request that it
       finds after reset not accepted. The interface page states the frame
       spacing and response slots.
     - bench ``ring`` (cases ``ring_back_to_back_to_node_3``,
       ``dr5_frame_during_reinit``), ``reset`` (case
       ``dr5_frame_during_core_reset``), ``xcore`` (a core reset in each ring
       cycle of one handshake)
   * - DR6
     - A swap taken at the last flag splits group 0, prefetched earlier, from
       the rest of the next sweep.
     - low
     - The swap is taken when the prefetch of group 0 starts, and the ring
       cannot write the shadow table while a swap is pending.
     - bench ``swap`` (cases ``dr6_swap_mid_sweep``,
       ``dr6_table_data_refused_while_pending``,
       ``dr6_swap_after_tone_508_back_to_back``)
   * - DR7
     - The rotated banks' Metal4 supply pins run parallel to Metal5, and the
       table SRAMs' pins have no crossing in the top's grid.
     - medium
     - TopMetal1 straps with stacked vias over the rotated banks, and a
       Metal5 macro grid over the table SRAMs.
     - placement with the grid at both levels (supply check), sign-off
       ``grid`` and ``ir``
   * - DR8
     - An SRAM clock lead sized from the address pin's 0.85 ns hold leaves
       the data and mask pins 0.2 ns short.
     - low
     - Size the lead from 1.05 ns plus the 0.05 ns hold uncertainty, less
       the flop's minimum clock-to-output.
     - sign-off hold at the slow and fast corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2.1
     - With the rule "slot d unless bank d is written now", gaps in cycles
       100, 105 and 121 to 123 followed by continuous input leave a stall of
       three cycles in every 21 for as long as input runs.
     - high
     - While a write-back is in flight, slot d issues only in its cycle of
       the rotation phase. A new phase is chosen only when nothing is in
       flight.
     - bench ``gaps`` (case ``gaps_100_105_121_to_123``)
   * - R2.2
     - A sweep stopped at tone 100 and restarted at tone 0 after 30 idle
       cycles issues with the Q and R of group 25.
     - high
     - Issue waits until the four Q and R words of the waiting word's group
       are loaded, also after initialization and order errors.
     - bench ``cutshort`` (case ``dr2_stop_at_tone_100_idle_30_restart``)
   * - R2.3
     - A swap requested while idle, including before the first sweep after
       reset, misses the next sweep.
     - medium
     - A request is taken at once while no sweep is in progress, and group 0
       is fetched again from the new table.
     - bench ``swap`` (cases ``dr6_swap_idle_before_first_sweep``,
       ``dr6_swap_idle_between_sweeps``)
   * - R2.4
     - ``P_INIT``, ``Q_INIT`` and ``R_INIT`` are reset by the same reset that
       starts initialization, so a written value is never used.
     - medium
     - A REINIT command drains the block and reruns initialization from the
       registers' current values.
     - bench ``swap`` (case
       ``reinit_drops_pending_swap_and_takes_new_values``)

Line initialization
-------------------

Release 1.1 added the line initialization to release 1.0's routed top as an
ECO, and release 2.0 carries it in the RTL. The review of the change gave
the five findings below. The tests of E1 to E4 are part of the top's own
bench, in its line initialization run. E5 concerned the ECO of release 1.1
alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Table 1 is active after a SWAP, and line 0 is initialized between
       sweeps. Release 1.0's start of an initialization resets the table
       select and drops a pending swap.
     - high
     - A line initialization leaves the table select, the shadow table and a
       pending swap as they are.
     - bench ``line_between`` and ``line_cut``, with table 1 active and a
       swap pending, checked against the model, and the faults
       ``line_table_select_cleared``, ``line_swap_dropped`` and
       ``line_tables_overwritten``
   * - E2
     - The start of an initialization loads the prefetched group words with
       ``Q_INIT`` and ``R_INIT``.
     - high
     - A line initialization keeps the prefetched group words and their
       tags.
     - bench ``line_between`` and ``line_cut``, on a table whose group 0
       differs from the initial values, with an in-order resume, and the
       fault ``line_prefetch_reloaded``
   * - E3
     - Every ring access is refused from an accepted initialization request
       until the initialization ends, so only requests in one write can
       meet.
     - medium
     - A line initialization refuses ring requests as a REINIT does, and
       the interface page gives the refusal and the retry.
     - bench ``line_refused`` (a request refused during an initialization,
       retried, and counted in ``OVERRUNS``)
   * - E4
     - SWAP and LINE_REINIT come in one write during a sweep, which the
       drain cuts short.
     - medium
     - The cut sweep is still in progress, so the swap stays pending through
       the line initialization and then waits for tone 508 or the end of the
       sweep.
     - bench ``line_swap`` (idle, an in-order resume of a cut sweep, and a
       new sweep)
   * - E5
     - Every empty site of the routed top holds a fill cell, so the new
       cells have nowhere to go.
     - low
     - The ECO removed the fill cells where new cells went and legalized
       only the new cells. Its ``[frozen]`` table named the five new flops,
       which hung on existing clock leaves, as its exception, and a goal
       allowed 0 start cells moved. Release 2.0 builds the top from its RTL
       again, and the flow library keeps the same handling of fill for an
       all-layer change (S4).
     - release 1.1's sign-off of the ECO, with its ``[frozen]`` table and
       goals (run eco-signoff-1)

The line initialization run also holds ``line_reinit`` (REINIT with
LINE_REINIT in one write), ``line_ingress`` (the first ingress word in the
cycle after the end), ``line_workload`` (a sustained workload with a line
initialization between two sweeps, whose sweep time of 1,560 cycles is
within the limit of 1,562) and ``line_reset`` (a core reset during a line
initialization).

Release 2.0
-----------

Release 2.0 moves the line initialization into the RTL and adds clusters of
spare cells at both levels. The review of the revision gave the five
findings below. The floorplan check counts the spares at each level, and
the Bitterling-VCT floorplan page, section "Spare cells", gives the mix, the
pitch and the mapping of release 1.1's change onto the mix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A floor of 60 gates and 5 flops near the top's control logic is met
       by 7 clusters with one MUX2 each. Release 1.1's change needs 17 muxes
       and 4 four-input gates, and built from two- and three-input gates it
       takes about 90 gates, so a layout that passes the floor cannot take
       a change of that size.
     - high
     - Every cluster holds two MUX2. The clusters within 150 um of the
       sequencer, the register file and the ring crossing (the reach at the
       top) are counted kind by kind against release 1.1's gate list mapped
       onto the mix, about 90 gates with 17 muxes, and 5 flops.
     - floorplan check, reach by kind at the top (run own-checks-5), seen
       to fail on a layout with too few clusters near the control logic
       (run check-bad-5)
   * - S2
     - A share of 2% to 3% of the top's 9,380 cells gives 16 to 23
       clusters, but a pitch of 100 to 150 um over the top's rows of
       3,451 x 416 um needs about 55, so the top cannot meet both rules.
     - medium
     - The pitch sets the amount at both levels, one cluster about every
       150 um. That is 2% to 3% of the partition's cells, and about 55
       clusters at the top, under one point of its utilization. The grid
       holds whole pitches and the tables take six points, so the top has
       40 (the floorplan page, section "Spare cells").
     - floorplan check, largest distance from a register to its nearest
       cluster at each level (run own-checks-5), seen to fail on a layout
       with a region far from every cluster (run check-bad-5)
   * - S3
     - The partition's clock tree measurement takes every ``sg13g2_sdf*``
       instance as a sink and fails where no rising clock arrives. A spare
       flop's clock is tied low, so ``make signoff`` fails at the
       partition.
     - medium
     - Every project check that lists registers takes its sinks from the
       clock's registers or leaves ``spare_*`` out by name, and its output
       says which.
     - ``make signoff`` from a clean checkout with the spares in, where the
       clock tree, scan shift and reset X checks pass at both levels (run
       release-3)
   * - S4
     - The ECO procedures kept from release 1.1 create new cells, remove
       fill, legalize and move a new flop beside its clock leaf. A change
       made with them rewrites every layer again and uses no spare.
     - medium
     - The procedures stay in the flow library for all-layer changes only.
       Procedures that take unused spares and move no cell came with the
       first metal-only change, release 2.1 (below).
     - release 2.1's clip flags, built by ``flow/lib/eco_spares.tcl`` and
       signed off with a ``[frozen]`` table that keeps the base layers and
       every layer from Metal4 up, and goals of 0 cells added, removed,
       moved and resized (runs eco-top-4 and eco-signoff-2)
   * - S5
     - Tying a cluster's spare inputs to one tie-low and one tie-high cell
       puts 12 or more loads on one tie cell, over the fanout limit of 8,
       and no stage or sign-off check reports the fanout of a tie net.
     - low
     - Every spare input is tied low through the tie-low cells of its own
       cluster, with at most 8 loads on each (four tie cells for the 30
       inputs of a cluster).
     - floorplan check, largest tie-cell fanout among the spares (run
       own-checks-5), seen to fail on a layout with a tie cell over the
       limit (run check-bad-5)

Release 2.1
-----------

Release 2.1 adds four sticky clip flags to ``STATUS`` and builds them from
the spare cells of release 2.0's routed top, with every base layer
unchanged. The review of the plan for this first metal-only change gave the
seven findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A new flop stitched between two chain flops, on a clock leaf chosen
       by reach and free fanout, can arrive up to 0.123 ns later than its
       chain predecessor, while the top's worst hold is +0.060 ns and the
       mix holds no delay cell.
     - high
     - Hold decides the clock net. The top's leaves have room for four
       registers in all, so a register goes to the nearest leaf with room
       or to the tree level above the leaves behind a pair of inverting
       spares of its own cluster, on a net that arrives at most 0.1 ns
       before the registers that launch its data. Its chain neighbour must
       arrive no more than 0.1 ns after it. Hold is timed in ``func`` and
       ``shift`` at the fast corner before routing.
     - hold of every new register's data and scan inputs before routing,
       +0.200 ns and better, and the worst hold of the top +0.072 ns after
       routing (run eco-top-4); sign-off hold of +0.054 ns in both modes at
       the fast corner (run eco-signoff-2)
   * - M2
     - Rerouting every touched net whole sends wire onto Metal3 alone with
       Metal4 and above held, where the tables' bus wires run, and
       retimes the registers of a rerouted clock leaf.
     - high
     - The old wiring of every touched net is held, as blockages in a
       scratch routing of the new wires on Metal1 to Metal3, and each new
       branch joins its net at one tap on a Metal2 or Metal3 wire or via.
       Only 24 spare tie nets and one chain net whose wire ran over a moved
       pin are routed again whole, all below Metal4.
     - ``[frozen]`` with every layer from Metal4 up, 0 changes on each;
       changes per layer, and the clock arrival of the 276 old registers
       under the touched clock nets before and after (run eco-top-4)
   * - M3
     - The spare check in the flow's stages fails on any spare that is
       wired, so the rebuild of release 2.0 and the change cannot both
       pass it.
     - high
     - The spare check takes the committed spare map: a mapped spare is
       held to its mapped nets with dont_touch cleared, every other spare
       as inserted. Release 2.0's stages run it without the map.
     - ``make signoff`` from a clean checkout through the change (run
       release-4); the check seen failing on a mapped spare wired wrongly
       (run check-bad-6)
   * - M4
     - One write that clears all four flags loses a clip of another line
       that lands between the ``STATUS`` read and the clearing write.
     - high
     - Write-one-to-clear per bit, a set winning over a clear in the same
       cycle, and a write to ``SATURATIONS`` leaving the flags.
     - bench ``clip_flags`` (a clip between the ``STATUS`` read and the
       write-back of the value read, the clear of one bit leaving the
       others, a ``SATURATIONS`` write) and ``clip_timing`` (a set and a
       clear in one cycle), and the faults ``clip_clear_dropped``,
       ``clip_clear_unwritten`` and ``clip_clear_wins`` caught (run
       eco-signoff-2)
   * - M5
     - A new register's reset and scan enable need nets with room under the
       fanout limit of 8, and a scan enable left tied loads D during shift.
     - low
     - Reset from the core reset tree and scan enable from the ``scan_en``
       tree, each the nearest net with room.
     - scan shift simulation through every chain of the changed top, and
       sign-off's electrical checks (runs own-checks-6 and eco-signoff-2)
   * - M6
     - The register file puts each group behind a clock gate, which the mix
       does not hold, so gated flags in the RTL would not match the change
       register by register.
     - low
     - The RTL holds the flags through a feedback path on the ungated
       clock and says why.
     - equivalence of the changed netlist with the new RTL's synthesis and
       with the new RTL (run eco-signoff-2)
   * - M7
     - Using cells of cluster 3 could move the floorplan check's cluster
       centre and push the farthest register past 150 um.
     - low
     - Cluster centres are those of the clusters as inserted, with used
       spares counted as the registers they now are.
     - floorplan check on the changed top, farthest register 149.3 um
       (run own-checks-6)

Release 3.0
-----------

Release 3.0 is a 140 MHz grade of the block (``clk`` at 7.142 ns) on one
layout that still meets every 120 MHz limit. The review of its plan gave five
findings. F5 concerns the bench, which had to be ready for both periods
before it was locked. F1 to F4 belong to the 140 MHz work itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A carry-save multiplier registers a sum and a carry vector where
       release 2.1 registers one resolved sum. The old registers lose their
       partners, the proof against release 2.1 falls back to the whole
       multiplier across a register stage, and each partition gains about
       240 scan flops.
     - high
     - Every register of release 2.1 keeps its contents in the same cycle,
       and timing fixes stay inside a stage. A register that must move
       needs a named sequential equivalence method first. At 7.142 ns no
       path class missed by 5% of the period at placement, so the RTL was not
       changed for timing.
     - the folded RTL of both levels proved equal to release 2.1's
       (``make equiv-rtl-top`` and ``make equiv-rtl-trk``, run rtl-equiv-2);
       the worst paths by unit and class at placement (``make worst-paths``,
       run speed-place-1)
   * - F2
     - Port budgets scaled to 39.6% and 45% of 7.142 ns leave the
       neighbours 2.83 and 3.21 ns, but their clock-to-output and wires do
       not shrink: the ingress needs 7.364 ns against 6.892 ns, and a
       receiver built for 3.75 ns is 0.536 ns short at the egress.
     - high
     - The 140 MHz limits keep 3.3 ns in and 3.75 ns out, and the top's
       constraints keep those delays at both grades.
     - sign-off of ``bvct_top_140`` with the locked port budgets (run
       grade-signoff-1)
   * - F3
     - The dynamic current rises by 1.167 at 140 MHz with the grid kept, so
       a level above 1.29% at 120 MHz would miss 1.5%.
     - medium
     - Release 2.1's drops of 0.063% and 0.101% scale to about 0.074% and
       0.118%, so the grid stays.
     - static IR drop of both levels in the sign-off of ``bvct_trk_140`` and
       ``bvct_top_140`` (run grade-signoff-1)
   * - F4
     - A bench item that fails at 140 MHz could stand as a listed miss while
       the grade claims SIGNOFF PASS. The swap window lasts 85.7 ns at 140
       MHz, about 2.1 ring cycles, so a ring request can land in another
       phase of the sweep.
     - medium
     - A bench failure at 140 MHz is a design fault, fixed in the RTL with
       the locked bench unchanged, and the grade is not signed off until
       then.
     - every bench run at ``+period_ns=7.142``, the swap and ring runs among
       them, in CI (``make function-top-140`` and ``make function-trk-140``)
       and in the sign-off of both 140 MHz configurations (run
       grade-signoff-1)
   * - F5
     - Release 2.1's bench at a ``clk`` period of 7.142 ns: the clip run
       fails in ``clip_timing`` with ``14 delays judged, 0 crossings of the
       access``. The test stepped a clip through seven fixed ``clk`` delays
       from a ``ring_clk`` edge, and with more ``clk`` cycles in each ring
       cycle the range no longer reached the clearing write. Its anchor, every
       fifth ring cycle, also kept one phase against ``clk`` only where 200 ns
       is close to a whole number of ``clk`` cycles (8.333 and 7.142 ns, not
       7.9 or 8.4 ns). At 8.333 ns the clip run left 168 flags unjudged.
     - high
     - ``clip_timing`` searches for the access: each trial's request goes on
       a ``ring_clk`` edge of one phase class against ``clk``, and the clip
       is placed in ``clk`` cycles from the first ``clk`` edge after it. The
       search steps the clip towards the access until three judged delays in
       a row show both sides of it, and fails if a pass does not close. Every
       clip flag of every ``STATUS`` read is judged against the values that
       the interface page allows, and a value seen settles any open one; the
       run fails on a flag left unjudged. The interface page now says what a
       read at the edge of a clip returns. The bench's watchdog scales with
       the clock that paces the test, and its time is read in ps.
     - the clip run at 7.142 and 8.333 ns in CI (``make function-top-140``
       and ``make function-top``); the clip test at ten periods from 7.0 to
       8.4 ns and eight phases of ``ring_clk`` (``make clip-sweep``); the five
       clip faults at both periods in sign-off; runs bench-periods-1 and
       grade-signoff-1

Release 3.1
-----------

Release 3.1 takes the workload power down at both grades with the same
function, latency, outlines, pins, port budgets and timing limits. The
review of its plan gave five findings, each fixed in the plan before work
started.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The first goals, 10% off, needed 4.74 mW off the partition at 140
       MHz, while the plan's own estimates gave 4.5 mW. The banks hold a
       fixed share of the partition, and the clock tree's saving had no run
       behind it.
     - high
     - The goals are release 3.0's figures less the row buffer estimate of
       ``u_divided`` alone: 43.0 / 36.9 mW a partition and 193.1 / 165.7 mW
       for the block. The breakdown is measured first, and each measure's
       saving comes from a run.
     - the power breakdown by group and by unit before and after at both
       grades (``make power-breakdown``, runs power-breakdown-1 and
       power-breakdown-2, and power-breakdown-3 on release 3.2's layouts);
       the power goals in the sign-off of all four configurations (runs
       grade-signoff-2 and grade-signoff-3)
   * - P2
     - Room for spare sinks within 100 um of a cluster covers nearly every
       row of the partition, so it does not explain the tree. Leaves of 6 or
       8 sinks kept one family of buffers at 1.26 to 1.44 ns, and the saving
       planned for the tree had no cause behind it.
     - high
     - The cause of the rise from 1.148 to 1.430 ns and from 6.64 to 7.77 mW
       is found and tried in scratch clock runs, and a saving is counted only
       from a run. Leaf room, skew bounds and SRAM leads stay.
     - insertion delay, skew, clock power and cluster leaf room of each
       level before and after (runs trk-cts-7, own-checks-8 and
       grade-signoff-2); the top's skew bound, missed by 4 ps on release
       3.1's layout, met on release 3.2's with the routed skew balance (runs
       clock-skew-1, own-checks-9 and grade-signoff-3)
   * - P3
     - An 8:1 mux of mux4 and mux2 cells costs about 94 um2 a bit and would
       take the partition's placement utilization to about 56.3%, over the
       floorplan check's 52 +- 4%.
     - medium
     - The muxes are AND-OR on one-hot selects (about 54 um2 a bit), and
       the 3-deep lines get rows only where the saving pays for the area.
     - the floorplan check's utilization at placement in CI (``make
       place-trk check-trk``): 55.8% with the spares; the 3-deep lines stay
       chains (Bitterling-VCT specification, section "Delay lines")
   * - P4
     - The planned proof could not pass: the header line had no module to
       black-box, the pointer's reset adds a box input, a reset in
       mid-traffic breaks a rule on shifting loads, and the delay registers
       have no reset to start from.
     - medium
     - A reference with the header line in a module, proved equal to
       release 3.0; the RTL proved equal to it with the delay modules boxed
       and ``rst_n`` named as the added input; the output registers start
       equal, and the load rule is only that a load of stage i + 1 follows a
       load of stage i with no reset between.
     - ``make equiv-reference``, ``make equiv-rows`` and ``make
       formal-rows``, with the bad inputs of ``make formal-rows-bad`` and
       ``make equiv-rows-bad`` (run rows-proof-1)
   * - P5
     - Rows for fewer than three stages break the divider's padding, which
       is 1 stage at ``QUOTIENT_WIDTH`` 16 and 2 at 14.
     - low
     - Rows only for three stages or more; shorter delays stay chains.
     - synthesis at ``QUOTIENT_WIDTH`` 12, 14, 16 and 18 in CI (``make
       synth-widths``, run synth-widths-1)

Release 3.3
-----------

Release 3.3 adds ``LAST_ORDER_ERROR`` at 0x09 as a metal-only change on the
clocked spares of release 3.2's routed top, with the partition unchanged.
The review of its plan gave four findings, each fixed in the plan before
work started.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A cluster holds one flop and the top's clusters stand 150 um apart,
       so 13 registers span about 900 um and both the taps and the read nets
       are long. The load select and the 0x09 select each reach 13 pins
       against a fanout limit of 8, and unbuffered tap wire would hang on
       header bits whose path family is the top's worst at 140 MHz.
     - high
     - Each bit's tap, register, mux and read term lie along the corridor
       from the header registers to the read value's gates; each tap is an
       inverting spare beside its header net's driver; each select reaches
       its pins through inverter groups of at most 7; the tapped paths are
       timed at 7.142 ns before and after the taps; the reach is checked
       with the used spares taken out.
     - the pre-route table of every new and tapped net and the tapped-path
       timing (run eco-top-5); sign-off's ``electrical`` and ``slack``
       checks at both grades (runs eco-signoff-3 and eco-signoff-4); the
       floorplan check's reach with the spare map (runs own-checks-10 and
       own-checks-11)
   * - L2
     - The plan took a count of 0 with a non-zero position for an error at
       the clearing write. An error at tone 5 slot 1 followed by a clear
       reads count 0 and position 0x0205 with no error at the write, and an
       error at tone 0 slot 0 with no flags loads the reset value.
     - medium
     - The interface page says that the register holds the most recent
       order error since ``rst_n``, is read while ``ORDER_ERRORS`` is not
       0, and that neither case can be told from the register alone.
     - bench test ``last_order_error``: an error then a clear then a read,
       an error at the clearing edge, an error at tone 0 slot 0 with no
       flags (run last-error-bench-1)
   * - L3
     - The spare flops are left out of every skew and arrival measure, so
       their clock arrival is unknown, and the plan timed hold only from
       the ingress's leaf, not the scan links into and out of each new
       register.
     - medium
     - Every spare flop's arrival is measured at both corners first, and
       only those 10 ps or more inside the registers' window are used; each
       register joins a chain between registers within 0.1 ns of its clock;
       both scan links are timed in ``func`` and ``shift`` at the fast
       corner before routing; used spares count in the skew.
     - the arrival table and the pre-route hold report of both links of
       each new register (run eco-top-5); the clock tree check with the
       spare map at both grades (runs own-checks-10 and own-checks-11)
   * - L4
     - ``response_data`` is 0 on a write or a refused access. Terms gated
       only by the 0x09 decode would answer the position to a write of
       0x09, and the equivalence against the patched RTL would fail on
       ``answer_data``.
     - low
     - The read select carries the read mask, and the RTL patch puts the
       term ahead of the register file's existing mask.
     - ``equiv`` and ``rtl`` against the patched RTL and its synthesis at
       both grades (runs eco-signoff-3 and eco-signoff-4); the bench's write of 0x09 followed
       by a read (run last-error-bench-1)
