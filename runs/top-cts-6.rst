top-cts-6: the top's clock tree with the spare leaves
=====================================================

With the spare flops on the clock (run spare-leaves-1) both levels were
routed and passed all four sign-off configurations, but the project's clock
tree check of the routed top failed:

.. code-block:: text

   clk      insertion delay mean 2.661 ns, earliest 2.558 ns, latest 2.842 ns, skew 0.284 ns
   MISS: clk skew 0.284 ns at the slow corner is over 0.20 ns
   u_trk0   pin 1.152 ns + inside 1.447 ns against 127 lane registers at 2.763 ns: -0.164 ns
   MISS: u_trk0 registers lie -0.164 ns from its lane registers at the slow corner
   u_trk1   pin 1.154 ns + inside 1.447 ns against 127 lane registers at 2.775 ns: -0.174 ns
   MISS: u_trk1 registers lie -0.174 ns from its lane registers at the slow corner

The earliest registers were the broadcast registers under ``u_trk3`` and the
latest the ring crossing's answer registers behind their clock gate and the
lanes under ``u_trk0`` and ``u_trk1``. The partition's own tree now reaches
its registers in 1.447 ns at the slow corner against 1.174 ns in release 2.1.
Its tree builder kept to one family of buffers on this placement, with or
without the spare flops in the tree and with leaves of 6 or 8 sinks (scratch
runs of the clock stage alone, 1.26 to 1.44 ns by the builder's estimate).
The top's trunk taps arrive at about 1.15 ns, so the partitions' registers
stand near 2.60 ns, and the strip's tree, balanced against them, took its
whole 0.15 ns bound among the ungated leaves.

Each try ran the top's clock stage on the same placement in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Try
     - Skew bound, leaf size and span
     - Skew, slow corner
     - Partitions against lanes, slow corner
   * - as routed
     - 0.15 ns, 6, 80 um
     - 0.215 ns at the clock stage, 0.284 ns routed
     - -0.028 to -0.150 ns at the clock stage, -0.164 ns routed
   * - A
     - 0.15 ns, 8, 80 um
     - 0.199 ns at the clock stage
     - not measured
   * - E
     - 0.10 ns, 6, 80 um
     - 0.141 ns at the clock stage
     - -0.151 to -0.225 ns at the clock stage
   * - T1
     - as E, routed
     - 0.108 ns
     - -0.141 to -0.186 ns
   * - T3
     - as E, with a delay stage beside each early partition's tap, routed
     - 0.124 ns
     - +0.006 to +0.084 ns

A bound of 0.10 ns brought the strip's registers together, including the
gated branches. The partitions then came out early, because the trunk is
built before the strip's tree and the tree can only delay the strip. The top's
clock stage therefore measures each partition against its lanes once the tree
stands, and a partition over 50 ps early gets a delay stage beside its tap,
the cell of a short list (three buffers and three delay cells) that leaves it
nearest its lanes by trial. In try T3, ``u_trk0`` and ``u_trk1`` got an
``sg13g2_buf_4`` and ``u_trk2`` and ``u_trk3`` an ``sg13g2_buf_1``. The
stage has 0 router markers, and the tables lead the registers by 0.746 and
0.794 ns. Try T3 is the flow of commit 24794e1, which rebuilt the top for
run grade-signoff-1.
