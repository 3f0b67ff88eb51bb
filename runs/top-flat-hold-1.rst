top-flat-hold-1: reference of the port budgets in flat timing
==============================================================

The flat timing of the top on the final databases of top-signoff-4 left
+0.004 ns of hold on ``eg_data[51]`` at the fast corner. Sign-off, which
times the top on the partition's views, reads +0.149 ns on the same output.
Its +0.078 ns hold figure belongs to an ingress register
(``u_ingress.entry_3[66]``), so the gap on the egress outputs was 0.145 ns.

Cause
-----

Each port budget counts from a reference register that ``at_mean_arrival``
picks near the mean clock arrival at the registers (the specification,
section Constraints). Sign-off sees only the top's own 2,340 ``clk``
registers, because the partitions are macros there. Their mean arrival is
0.965 ns at the fast corner, and sign-off names
``u_sequencer.issued[13]$_DFF_PP0_/CLK``.

The flat check read the constraints before the extractions, with the
partitions linked flat. The mean then took in the 11,956 ``clk`` registers
inside ``u_trk0`` to ``u_trk3`` and was taken on wires without parasitics.
The reference landed in a partition, and its clock comes down the
partition's trunk, which leaves the top's tree at the ``clk`` port. The
hold check therefore lost the common-path credit as well as taking a later
reference.

The minimum path to ``eg_data[51]`` at the fast corner in ``func``, before
and after the change:

.. code-block:: text

   before
      0.001    0.880 ^ u_egress.eg_data[51]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
               1.116   data arrival time
      0.004    1.062 ^ u_trk0/u_divided.step[3].u_stage.q[38]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.050    1.112   clock uncertainty
      0.000    1.112   clock reconvergence pessimism
               0.004   slack (MET)

   after
      0.001    0.880 ^ u_egress.eg_data[51]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
               1.116   data arrival time
      0.001    1.013 ^ u_sequencer.read_late$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.050    1.063   clock uncertainty
     -0.068    0.995   clock reconvergence pessimism
               0.121   slack (MET)

Both causes were tried apart at the fast corner in ``func``.

.. list-table::
   :header-rows: 1

   * - Extractions read
     - Registers in the mean
     - Mean arrival
     - Reference register
     - Worst ``eg_*`` hold
   * - after the constraints
     - all 14,296
     - 0.636 ns
     - ``u_trk0/u_divided.step[3].u_stage.q[38]``
     - +0.004 ns
   * - before the constraints
     - all 14,296
     - 0.998 ns
     - ``u_trk2/u_capture2.q[18]``
     - +0.018 ns
   * - after the constraints
     - the top's 2,340
     - 0.674 ns
     - ``u_ring_crossing.acknowledge``
     - +0.111 ns
   * - before the constraints
     - the top's 2,340
     - 0.965 ns
     - ``u_sequencer.read_late``
     - +0.114 ns

Fix
---

``scripts/flat_timing.tcl`` now reads the extractions first, hides the
partitions' registers from ``all_registers`` while the constraints are read,
and then reads the extractions again, as sign-off does. It prints the
reference register and the mean of each clock, and it stops when a port
budget counts from a register inside a partition, or when the constraints
never listed the registers. No constraint changed.

The means now agree with sign-off's ``clock_arrival`` figures to the
picosecond.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Flat mean and reference
     - Sign-off mean and reference
   * - ``clk``, fast
     - 0.965 ns, ``u_sequencer.read_late``
     - 0.965 ns, ``u_sequencer.issued[13]``
   * - ``clk``, slow
     - 2.288 ns, ``u_ingress.entry_0[42]``
     - 2.288 ns, ``u_ingress.entry_0[61]``
   * - ``ring_clk``, fast
     - 0.228 ns, ``u_ring_node.ring_out_data[10]``
     - 0.228 ns, ``u_ring_node.ring_out_data[10]``
   * - ``ring_clk``, slow
     - 0.548 ns, ``u_ring_crossing.held_write``
     - 0.548 ns, ``u_ring_crossing.held_address[0]``

Results
-------

The flat-timing recipe's command ran on the same netlists and extractions
before and after the change, in both modes at both corners. Sign-off was not
run again, since its inputs did not change, and its figures are those of
top-signoff-4.

.. list-table::
   :header-rows: 1

   * - Figure, ``func``
     - Flat before
     - Flat after
     - Sign-off
   * - Worst hold, fast
     - +0.004 ns, ``eg_data[51]``
     - +0.078 ns, ``u_ingress.entry_3[66]``
     - +0.078 ns, ``u_ingress.entry_3[66]``
   * - Worst ``eg_*`` hold, fast
     - +0.004 ns, ``eg_data[51]``
     - +0.114 ns, ``eg_data[75]``
     - +0.149 ns, ``eg_data[51]``
   * - Worst ``in_data`` hold, fast
     - +0.131 ns
     - +0.087 ns
     - +0.087 ns
   * - Worst hold, slow
     - +0.191 ns, ``eg_data[94]``
     - +0.272 ns, inside ``u_trk2``
     - +0.276 ns
   * - Worst ``eg_*`` hold, slow
     - +0.191 ns, ``eg_data[94]``
     - +0.395 ns, ``eg_data[54]``
     - +0.483 ns, ``eg_data[94]``
   * - Worst setup, fast
     - +3.783 ns
     - +3.807 ns
     - +3.836 ns
   * - Worst setup, slow
     - +1.639 ns, inside ``u_trk1``
     - +1.639 ns, inside ``u_trk1``
     - +1.756 ns, on the partition's views

``shift`` gave the same hold figures at the fast corner. At the slow corner
its worst hold moved from +0.191 ns on ``eg_data[94]`` to +0.275 ns on
``in_data[78]``. Every run passed.

The new stop was seen to fail once on each of two spoiled copies of the
functional constraints, passed in through ``SDC``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``eg_*`` budgets counted from
       ``u_trk0/u_divided.step[3].u_stage.q[38]$_DFF_P_/CLK``
     - exit 1, ``port budgets of clk count from u_trk0/...``, inside a
       partition
   * - both clocks' references named directly, without ``at_mean_arrival``
     - exit 1, the constraints never listed the registers

Open points
-----------

On the egress outputs the flat check still reads 35 ps less than sign-off
at the fast corner and 88 ps less at the slow. The reference register is not
the cause. Both analyses pick one within a picosecond of the same mean, but
not the same one, and through the clock path that it shares with each
egress register the choice moves ``eg_data[51]`` by 17 ps. With
sign-off's register forced as the reference, the flat check gives
+0.104 ns on ``eg_data[51]`` at the fast corner, against +0.121 ns with its
own, and +0.394 ns on ``eg_data[54]`` at the slow. The top timed on the
partition's views with the project's own extraction gave the flat figures
to the picosecond at both corners. The rest therefore lies between that
extraction (nominal, with capacitance scaled by 0.88 or 1.12) and
sign-off's own, which was not checked further. The typical corner is not
part of the flat check.
