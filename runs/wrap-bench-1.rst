wrap-bench-1: the first word after a swap taken at the wrap
===========================================================

A swap that is pending during a sweep is taken when the first update of tone
508 issues. The current group then holds the old table's words of group 127,
which the rest of that sweep uses. In release 3.3's patched sequencer before
commit bbaf069 (``eco/rtl.patch`` of commit e2f1811), a first flag at tones
508 to 511 found that group current, so the new sweep's updates in group 127
used the old table. The interface page, section "Drift and noise tables",
requires every update of the next sweep to use the new table. Commit bbaf069
marks the group as the old table's: a first flag misses it, a first word
with slot 3 drops it, and each broadcast set keeps its own copy of the mark.

The new bench test ``swap_wrap_first`` (``eco/tb.patch``) sends a first word
at each tone from 508 to 511 and each slot from 0 to 3, right after the old
sweep's last word and cutting the old sweep after tone 508, with the words
after it, two cases after a pause of 40 cycles, and a swap held through a
line initialization and taken at tone 508 of the resumed sweep. The
verification guide, section "Swap at the wrap tests", describes the cases
and four faults in ``tests/faults/wrap_*.patch``. The test joins the
``swap`` run of both release 3.3 design files, and ``make bench-last-error``
runs it beside ``last_order_error``.

All runs were made through the sign-off command at commit 0167fac with the
working tree's changes, on two cores a run and at most two runs at a time
(the last full bench on four). The release before the mend, and each fault,
was run as a copy of the patched sources with ``swap_wrap_first`` alone at
8.333 and 7.142 ns and ``ring_clk`` at 3.717 ns, in one build each.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sources
     - 8.333 ns
     - 7.142 ns
   * - Sequencer of e2f1811's ``eco/rtl.patch``
     - FAIL, tone 509 slot 0 of the first case
     - FAIL, tone 509 slot 0 of the first case
   * - Sequencer of bbaf069 (the mend)
     - PASS, 36 cases
     - PASS, 36 cases
   * - ``wrap_first_hits_old_group``
     - FAIL, tone 509 slot 0 of the first case
     - FAIL, the same
   * - ``wrap_slot3_first_keeps_old_group``
     - FAIL, tone 508 slot 0 after the first word at tone 508 slot 3
     - FAIL, the same
   * - ``wrap_broadcast_ignores_old_mark``
     - FAIL, tone 509 slot 0 of the first case
     - FAIL, the same
   * - ``wrap_old_sweep_misses_group``
     - FAIL, the old sweep's tone 508 slot 1 missing at its latest edge
     - FAIL, the same
   * - Sequencer of bbaf069, test with the current group cases
     - PASS, 40 cases
     - PASS, 40 cases
   * - ``wrap_first_always_old``
     - FAIL, tone 202 slot 0 stalls 6 cycles of 0
     - FAIL, the same

On the release before the mend the first case stops on the first egress
word of the new sweep. Every victim line differs from the update with table
1's Q 0x2000 and R 0x0010 that the model expects:

.. code-block:: text

   CASE swap_wrap_first_from_the_initial_tables (core cycle 881)
     victim line 0: expected real -2870 imaginary 13225, got real -7735 imaginary 5919
     victim line 1: expected real 5465 imaginary -21299, got real 5195 imaginary 4678
   BENCH FAIL egress word for tone 509 slot 0: expected 1fd022393f575450abcaccd155933a9f4ca, got 1fdf9dccffd2c54e0a01246144b171fe1c9 (core cycle 2549, ring cycle 531, 21243366)

The fault ``wrap_old_sweep_misses_group`` stops on the stall of the old
sweep's second word of group 127, which fetches the group again. Run again
with ``+keep_going``, its old sweep's words from tone 508 slot 2 on fail on
egress data as well, since they use the new table's group 127.

The mended sources
------------------

The sign-off of both release 3.3 configurations, limited to its lock,
design and bench checks, passed with the new run:

.. code-block:: text

   bvct_top_eco      PASS  lock         2 of 2 items passed, 0 s
   bvct_top_eco      PASS  design       14 of 14 items passed, 1 s
   bvct_top_eco      PASS  bench        16 of 16 items passed, 327 s
   bvct_top_eco_140  PASS  lock         2 of 2 items passed, 0 s
   bvct_top_eco_140  PASS  design       14 of 14 items passed, 1 s
   bvct_top_eco_140  PASS  bench        16 of 16 items passed, 227 s

The bench still holds 12 runs, and its worst sweep is 1,560 cycles. The 12
runs took 10.5 s of simulation at 8.333 ns and 9.9 s at 7.142 ns on a loaded
machine, of the 40 s budget, and the ``swap`` run, which now holds
``swap_wrap_first``, 2.7 s and 1.6 s. ``swap_wrap_first`` uses 65,595 of its
100,000-cycle watchdog at 8.333 ns and 57,213 at 7.142 ns.

In each case where the first word follows the old sweep at once, it waits for
the write-backs in flight and issues 21 cycles after the word before it, a
stall of 20 cycles of the 26 allowed. After a slot-3 first word the next word
stalls 26 cycles of 33. After the pause of 40 cycles the first word stalls 6
cycles, the most that the interface page allows for a fetch of its Q and R.
The resumed sweep's first word after the line initialization is accepted 1
and issued 2 cycles after ``in_ready`` rises, as the page gives.

``make bench-last-error`` ran both tests alone at both periods and two
``ring_clk`` phases in 4 minutes 44 seconds:

.. code-block:: text

   == last_order_error,swap_wrap_first at 8.333 ns
   PASS  bench        8 of 8 items passed, 221 s
   == last_order_error,swap_wrap_first at 7.142 ns
   PASS  bench        8 of 8 items passed, 282 s
   RELEASE 3.3 BENCH PASS: last_order_error,swap_wrap_first at 8.333 7.142 ns

Current group cases
-------------------

Sign-off's mutant check on the patched RTL left ``cur_old`` held at 1 in
``old_first`` of the sequencer as a survivor. Every first word then misses
the current group and fetches it again, and a first word with slot 3 drops
the group. The data stay right, since the group is fetched again from the
same table, and the 6-cycle stall fits the scoreboard's bound for an order
error. Four cases were added to ``swap_wrap_first``. Each cuts a sweep in
order after tone 201 or 509 slot 1, drains it, and after 40 idle cycles
opens a sweep in the same group with no swap, at slot 0, 2 or 3. The word
that opens the sweep must issue with a stall of 0. The mutant was added as
the fault ``wrap_first_always_old``. These runs were made at commit d1e4dd2
with the working tree's changes, in the same way as the faults above.

.. code-block:: text

   mended, 8.333 ns and 7.142 ns alike:
   first egress word of the new sweep, tone 202 slot 0: stalled 0 cycles, 6 allowed, issued 91 cycles after the word before
   first egress word of the new sweep, tone 202 slot 0: stalled 0 cycles, 14 allowed, issued 92 cycles after the word before
   first egress word of the new sweep, tone 510 slot 2: stalled 0 cycles, 6 allowed, issued 91 cycles after the word before
   first egress word of the new sweep, tone 511 slot 0: stalled 0 cycles, 14 allowed, issued 92 cycles after the word before
   wrap_first_always_old, 8.333 ns:
   first egress word of the new sweep, tone 202 slot 0: stalled 6 cycles, 6 allowed, issued 97 cycles after the word before
   BENCH FAIL the word opening group 50 after 40 idle cycles stalled 6 cycles, more than 0, with its Q and R current (core cycle 67844, ring cycle 14135, 565416063)

The fault fails on the first new case at both periods. The test now uses
73,206 of its 100,000-cycle watchdog at 8.333 ns and 63,783 at 7.142 ns.
The fault's stall in the other three new cases is not known, since it was
not run with ``+keep_going``. ``make bench-last-error`` then passed in 4
minutes 2 seconds, with a stall of 0 in all four cases at both periods and
both phases of ``ring_clk``:

.. code-block:: text

   == last_order_error,swap_wrap_first at 8.333 ns
   PASS  bench        8 of 8 items passed, 234 s
   == last_order_error,swap_wrap_first at 7.142 ns
   PASS  bench        8 of 8 items passed, 240 s
   PATCHED BENCH PASS: last_order_error,swap_wrap_first at 8.333 7.142 ns

The whole bench and sign-off's faults and mutants checks were not run with
the new cases, so the survivor is not yet shown caught in sign-off's own
count.

The bench's model and ``model/bvct_model.py`` open each sweep on the table
that is active at its first flag. A check of the Python model on the same
inputs (first words at tones 508 to 511 and slots 0 to 3, after the end and
after cuts at tone 508 slots 0 to 2) found the new sweep on table 1 and the
old sweep's words of group 127 on table 0 in all 64 cases, so neither model
was changed.

Not run
-------

* The faults were run only as single-test runs. Sign-off's faults check,
  which plants all fifteen faults of release 3.3 and runs the whole bench,
  was not run, and neither were coverage and mutants.
* The release before the mend and the faults were run at one phase of
  ``ring_clk`` (3.717 ns), and only the first failure of each run is known.
* The mend is in the patched RTL alone. No synthesis, layout or equivalence
  run was made with it.
* The test does not move the swap request to the cycle of the first update of
  tone 508, and it cuts the old sweep only within tone 508.
