top-cts-7: the top's clk skew with the header line's rows
=========================================================

The top of release 3.1 (flow of commit 16343dc) passed sign-off, but the
project's clock tree measurement of the routed top missed its skew bound by
4 ps:

.. code-block:: text

   clk      insertion delay mean 2.424 ns, earliest 2.333 ns, latest 2.537 ns, skew 0.204 ns
   MISS: clk skew 0.204 ns at the slow corner is over 0.20 ns

Release 3.0's top gave 0.124 ns with the same settings (run own-checks-7).
The routed database before the ECO and recovery stages gave 0.210 ns, so the
tree and its routes set the figure. The tree builder's own report put the
tree at 100.9 ps and warned that routing might add 103.5 ps. The latest
registers were ``u_ingress.entry_0``, at the foot of a five-stage branch
behind its clock gate (174 registers), and the earliest were the 22 pointer
registers of the new header line (``u_sequencer.u_header_line.select``), on
the free clock at 2.333 to 2.347 ns, with ``u_ingress.entry_1`` and
``u_egress.eg_data`` close behind. The header line's 22 row gates and their
branches replaced 276 registers on the free clock, and the tree that
balances them against the partitions came out wider.

Two trees were tried from the same placement, built to the routed database
and measured there:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells
     - Routed ``clk`` skew, slow
     - Global route
   * - flow
     - the tree builder's choice (buffers, ``sg13g2_buf_1`` at the root)
     - 0.204 ns
     - no overflow
   * - T1
     - buffers of drive 2 to 16
     - 0.223 ns (earliest 2.305 ns, latest 2.527 ns)
     - no overflow
   * - T2
     - inverters and buffers of drive 2 to 16
     - not routed
     - 1 track of overflow after the repair
   * - T3, T5
     - the tree builder's choice, skew bound 0.08 and 0.06 ns
     - 0.210 ns, the same tree as the flow's before the ECO and recovery
       stages
     - no overflow

None helped. The bound changes nothing, since the tree builder balances the
tree to 100.9 ps and counts the 103.5 ps that routing may add only as a
warning, and the other cell lists gave wider or unroutable trees. The flow
keeps the tree builder's choice. The 0.204 ns
stands as a miss of the project's clock tree check, an open point of the
README. Sign-off's own clock checks pass, and flat timing across the
hierarchy meets setup and hold at both periods (run own-checks-8).
