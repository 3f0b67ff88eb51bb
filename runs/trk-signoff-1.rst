trk-signoff-1: whole sign-off of the partition
==============================================

The first whole run of the sign-off command on the routed partition, with
the testbench, gate-level runs, power and drop included, ended in SIGNOFF
PASS at commit 58d236e. An earlier whole run had stopped at the bench,
because the testbench around the partition also needs the top's table SRAM,
which then got its entry in the partition's configuration.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bvct_trk: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ``func`` and ``shift``, slow corner
     - +1.640 ns and +12.654 ns
   * - Worst hold slack, fast corner
     - +0.087 ns
   * - Clock latency, skew, port skew
     - 1.447 ns, 0.083 ns, 0.047 ns
   * - Placed cells, standard-cell area
     - 14,397, 300,133 um2
   * - Power, static IR drop
     - 39.1 mW, 0.067%
   * - Mutants caught, all and control
     - 96.7%, 85%

``make measure-trk`` then read this run's report. Global-route capacitance
on the 1,763 nets over 100 um was 59.00 pF against 59.02 pF from OpenRCX,
and the slack foretold on global routes was within 32 ps of the signed-off
+1.640 ns. The clock tree met its skew, insertion and bank-lead limits.
