last-error-bench-1: release 3.3's bench, faults, coverage and mutants
=====================================================================

Release 3.3's bench, model and faults (``eco/tb.patch``, ``eco/model.patch``
and ``tests/faults/last_error_*.patch``, commit 39f84bd) were run through the
sign-off command on the patched copy that ``make eco-src`` writes, with the
configurations ``bvct_top_eco`` (``clk`` at 8.333 ns) and
``bvct_top_eco_140`` (7.142 ns), at 6 cores. The verification guide,
section "Last order error tests", describes the cases and faults.

.. code-block:: text

   bvct_top_eco      PASS  bench        16 of 16 items passed, 146 s
   bvct_top_eco_140  PASS  bench        16 of 16 items passed, 142 s
   bvct_top_eco      PASS  faults       11 of 11 items passed, 544 s
   bvct_top_eco_140  PASS  faults       11 of 11 items passed, 533 s
   bvct_top_eco      PASS  lock         2 of 2 items passed, 0 s
   bvct_top_eco      PASS  design       14 of 14 items passed, 1 s
   bvct_top_eco      PASS  coverage     3 of 3 items passed, 151 s
   bvct_top_eco      PASS  mutants      2 of 2 items passed, 294 s

Coverage is 433 of 433 lines and 236 of 238 branches; the two branches left
lie in the reset synchronizer and the ring crossing, as in release 3.2.
Mutants: 29 of 30 over all modules and 20 of 20 in control logic, the
survivor being ``saturations != 16'hffff`` held at 1, which the guide shows
to be equivalent. No mutant of that draw fell in the new logic. A second
draw with ``--seed 7`` caught 28 of 30 and 20 of 20; its survivors were a
clock mutant of a RAM wrapper and the register file's response mask held
off, which no port shows.

The bench's simulated time grew from 4.9 to 5.6 s at 8.333 ns and 5.5 s at
7.142 ns. The ``last_order_error`` run uses about 94,000 of its 140,000-cycle
watchdog, most of it in the 65,534 slot-3 words that take ``ORDER_ERRORS``
to 0xFFFF.

With ``+test=last_order_error`` added the design check failed
(``bench/runs: 13 runs (at most 12)``), so the release 3.3 design files run
``phases`` and ``cutshort`` as one run.

A twelfth fault, the read term without the read mask, passed the bench at
both periods: it changes only the answer to a write of 0x09 or to a refused
access, and the ring node answers every write with its own copy of the
write data, while the core can no longer refuse a read once the ring opens.
It is not in the list, and the equivalence of the changed netlist with the
patched RTL covers that case (run eco-signoff-3).

``make bench-last-error``, the CI job, ran the new test alone at both
periods and two ``ring_clk`` phases in 2 minutes 23 seconds:

.. code-block:: text

   == last order error test at 8.333 ns
   PASS  bench        6 of 6 items passed, 141 s
   == last order error test at 7.142 ns
   PASS  bench        6 of 6 items passed, 142 s
   LAST ORDER ERROR BENCH PASS: 8.333 7.142 ns
