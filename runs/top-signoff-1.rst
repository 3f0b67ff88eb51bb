top-signoff-1 and top-signoff-2: partition views at sign-off
============================================================

The partial sign-off of the routed top (timing and layout) failed hold at the
return registers, with 132 endpoints missing in every mode and corner.

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.54684 ns (at least 0),
       u_trk0/rt_coefficient[10] to u_egress.g_return[0].coefficient_q[10]$_DFF_P_/D

On that path the clock reaches ``u_trk0/clk`` at 1.070 ns and the output
follows 0.673 ns later, while the return register is clocked at 2.599 ns.
The sign-off configuration names the partition's placement views, in which
the partition has no clock tree and its clock-to-output arcs leave out the
1.45 ns that its routed tree takes. The top's trees are balanced against the
routed views, and the flow's own timing of the same database met hold by
0.095 ns.

A copy of the configuration that differs only in the partition's LEF and
Liberty, taken from the routed views, passed every check of timing and
layout, power and IR drop included (top-signoff-2).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Worst setup (ns)
     - Worst hold (ns)
     - Verdict
   * - top-signoff-1
     - placement
     - +1.608
     - -0.547
     - fail, slack
   * - top-signoff-2
     - routed
     - +1.608
     - +0.095
     - partial, all run checks pass

With the routed LEF the antenna check also reads the partition's gate areas,
and passes with the diodes beside each partition input.
