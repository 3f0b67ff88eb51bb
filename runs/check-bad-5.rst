check-bad-5: the spare cell checks on bad input
===============================================

The floorplan check now counts the spare clusters, measures how far the
registers lie from them, sums the spares within reach of the top's control
logic and checks their ties. The clock tree measurements and the scan shift
check leave the spare flops out by name. Each check was run once on a copy of
a trial database of release 2.0 with spare clusters, spoiled by a small
database or netlist edit.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan check
     - the placed partition with ``spare_c3_mux1`` removed
     - exit 1, ``spare cluster 3 is short of mux (1 of 2)``, 24 of 25
       clusters complete
   * - floorplan check
     - the placed partition with the 12 clusters of the column between
       banks 1 and 2 (x 217 to 613 um, y 250 to 900 um) moved to x = 222 um
     - exit 1, 553 registers lie over 150 um from a cluster, the farthest
       379.4 um, against 105.9 um before the edit
   * - floorplan check
     - the placed partition, with ``spare_pitch`` taken out of a copy of the
       partition's setup
     - exit 1, ``spare_pitch is not set for bvct_trk, so the distance has no
       limit``
   * - floorplan check
     - the placed top with the 15 of 31 clusters in reach that lie nearest
       the sequencer, register file and ring crossing deleted
     - exit 1, 32 NOR2 within 150 um against 34 needed, while every other
       kind still suffices. 590 registers then lie over 150 um from a
       cluster, the farthest 303.6 um
   * - floorplan check
     - the placed partition with ``spare_c0_mux1/A0`` moved from tie cell 1
       to tie cell 0 of its cluster
     - exit 1, ``spare_c0_tie0`` drives 9 inputs, over the limit of 8
   * - floorplan check
     - the placed top with ``spare_c2_nand30/C`` taken off its tie net
     - exit 1, 1 of 1,200 spare inputs not tied low
   * - floorplan check
     - the placed top with ``spare_c2_inv0/Y`` on a new net
     - exit 1, 1 of 480 spare outputs on a net
   * - clock tree, partition
     - the routed partition with the clock pin of ``u_capture0.q[0]`` moved
       to a spare tie net
     - exit 1, no rising clock arrives at its ``CLK`` in ``func_slow``, with
       the 25 spare flops left out by name
   * - clock tree, top
     - the routed top with the clock pin of ``u_registers.p_init[0]`` moved
       to a spare tie net
     - exit 1, one flop other than the 40 spares is on no clock
   * - scan shift
     - the routed partition netlist with ``spare_c5_flop0`` renamed
       ``u_stray_flop``
     - exit 1, one scan flop of ``bvct_trk`` is on no chain, first
       ``u_stray_flop``, with 24 spare flops left out by name

Before this change the top's clock tree measurement passed the spoiled top
of its row, because it took its sinks from the clocks alone and never looked
for a register that no clock reaches. The partition's measurement, the
floorplan check and the scan shift check failed on every spare flop of the
good trial databases (no rising clock at ``spare_c0_flop0/CLK``, 25 scan flops
off the chains).

On the good trial databases every changed check passes. On release 1.1's
databases the older sections of the floorplan check give the same lines as
before, and only the spare sections miss, because those databases hold no
spares.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Clusters
     - Farthest register
     - Largest tie fanout
     - Utilization with and without spares
   * - ``bvct_trk`` 2_place
     - 25
     - 105.9 um
     - 8
     - 54.0% and 53.1%
   * - ``bvct_trk`` 6_final
     - 25
     - 106.6 um
     - 8
     - 56.3% and 55.4%
   * - ``bvct_top`` 2_place
     - 40
     - 147.4 um
     - 8
     - 17.5% and 16.9%
   * - ``bvct_top`` 6_final
     - 40
     - 147.4 um
     - 8
     - 18.6% and 18.0%

At the top, 31 of the 40 clusters lie within 150 um of the control logic,
with 31 flops, 62 each of MUX2, NAND2, NOR2 and INV, and 31 NAND3 against a
need of 5, 17, 7, 34, 28 and 2. The sequencer's broadcast registers stand in
the lanes along the whole strip, so the reach covers most clusters, and only
deleting clusters near the control logic in bulk makes the reach fail.
