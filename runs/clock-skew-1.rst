clock-skew-1: the routed clock balanced by resizing tree cells
==============================================================

The top of release 3.1 missed the project's clock tree check by 4 ps: its
``clk`` registers spread over 0.204 ns at the slow corner against the
floorplan page's 0.20 ns (run top-cts-7). Three other trees had not helped.
The arrivals of that routed top, read by the clock tree check's own timing
(slow corner, ``func``), show where the spread lies:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Arrival (ns)
   * - on the free clock, the header line's pointer earliest
     - 1,041
     - 2.333 to 2.521
   * - behind ingress entry 1's gate
     - 174
     - 2.339 to 2.417
   * - behind the other gates of 12 to 174 registers
     - 1,159
     - 2.363 to 2.518
   * - behind ingress entry 0's gate
     - 174
     - 2.497 to 2.537

The free clock's own leaves spread over 0.19 ns, so no single gated branch
sets the figure. The tree builder had put the tree at 0.101 ns on its
estimates and warned that routing might add 0.104 ns.

The step
--------

``flow/lib/skew.tcl`` runs in each level's ECO stage on the extracted
routes (12% over the rules at the slow corner, as sign-off extracts). While
the register arrivals of ``clk`` spread over the level's target, it tries
every other drive of each tree buffer or inverter above the earliest or the
latest registers, and not above both, and keeps the one that narrows the
spread most. Cells under dont_touch (trunk, tap, bank and table buffers) and
the clock gates keep their size, and a size that pushes a register's clock
slew past 0.15 ns or adds a slew, load or fanout violation is refused. It
stops when no size narrows the spread by 0.5 ps. The resized cells are
legalized and their nets, with those of any cell that legalization moved,
routed again by the stage's detailed route. The targets are 0.16 ns on the
top and 0.12 ns on the partition, under the checks' 0.20 and 0.15 ns.

On release 3.1's routed top
---------------------------

A scratch run of the ECO, recovery and finish stages on release 3.1's
``5_route.odb`` (commit 7821cb5 with ``skew.tcl``, the kit setup of release
3.1). The finish stage wrote ``6_final.odb`` and stopped at the GDS merge,
since the scratch folder held no partition GDS; the clock tree check ran on
that database.

.. code-block:: text

   skew of clk: 0.223 ns over 2374 registers, worst clock slew 0.090 ns, target 0.160 ns
   round 1: clkbuf_leaf_0_clk sg13g2_buf_8 -> sg13g2_buf_4, spread 0.125 ns, worst clock slew 0.090 ns
   clock skew balance: 1 cells resized, 2 nets to route again

.. list-table:: Clock tree check on the top (``scripts/clock_tree_top.tcl``)
   :header-rows: 1

   * - Figure
     - Release 3.1
     - With the step
   * - ``clk`` skew, slow
     - 0.204 ns, a miss
     - 0.105 ns
   * - ``clk`` skew, fast
     - 0.122 ns
     - 0.100 ns
   * - earliest, latest register, slow
     - 2.333, 2.537 ns
     - 2.429, 2.534 ns
   * - table leads, slow
     - 0.814, 0.813 ns
     - 0.881, 0.883 ns
   * - partitions against their lanes, slow
     - +0.062, +0.085, +0.063, +0.063 ns
     - +0.063, +0.062, -0.034, -0.033 ns

The one buffer drives the subtree of the free clock's early leaves; at half
the drive it holds them back by about 0.1 ns. Setup at the slow corner read
+0.531 ns after the step against +0.529 ns before, and hold at the fast
corner +0.083 ns against +0.087 ns (ECO stage timing on the extracted
routes).

On the rebuilt levels
---------------------

In the build of commit 8156520 (run grade-signoff-3) the partition's tree
spread over 0.135 ns at its ECO and the step resized nine cells, all to
the next drive up, for 0.117 ns. The top's tree spread over 0.139 ns, under
its target, and the step changed nothing.
