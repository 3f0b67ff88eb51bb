speed-place-1: release 2.1's function at 7.142 ns, synthesized and placed
=========================================================================

The first run of the 140 MHz grade synthesized release 2.1's function, as
folded into the RTL at commit 8ed37f6, with ``clk`` at 7.142 ns and placed
both levels on release 2.1's floorplans with the kit's margins derived again
at that period (commit 3f40883). No RTL changed. The worst paths below come
from ``make worst-paths`` (``scripts/worst_paths.tcl``) on each placed
database at the slow corner, with scan flops swapped in, the clock gates of
the RTL, 5% OCV and 250 ps setup uncertainty. The clocks are still ideal, so
the script gives each SRAM clock pin the 0.84 ns lead that the clock stage
builds. Without it every SRAM read shows 0.84 ns less, which is the -0.197 ns
that the placement stage's own report gives for the partition.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
   * - partition at 7.142 ns
     - 11,486
     - 2,986
     - 680,422
   * - partition at 8.333 ns (release 2.1's constraints, for comparison)
     - 11,371
     - 2,986
     - 679,074
   * - top at 7.142 ns
     - 4,965
     - 2,518
     - 305,366

Synthesis sizes each sum's carry network to the time it has, so at 7.142 ns
the multipliers' stage sums were built with wider carry networks than at
8.333 ns for 115 more cells in the partition (0.2% of its area).

Worst paths at placement
------------------------

.. list-table:: Worst setup slack by path class (slow corner, ns)
   :header-rows: 1

   * - Path class
     - Plan's projection
     - Partition netlist of 8.333 ns
     - At 7.142 ns
     - Worst path at 7.142 ns
   * - Multiplier stage sums (``u_multiply_*``)
     - -0.220 (routed)
     - +0.294
     - +0.477
     - ``u_multiply_im.u_mid`` to ``u_multiply_im.u_high``
   * - Divider digit stages (``u_divider.digit_stage[*]``)
     - measure first
     - +0.458
     - +0.642
     - stage 2 to stage 3
   * - Prior register (``u_prior``)
     - none given
     - +0.403
     - +0.524
     - ``u_moved`` to ``u_prior``
   * - Bank reads (``u_bank*``)
     - about +0.6 (routed)
     - +0.645
     - +0.643
     - bank 2 to ``u_capture2``
   * - Partition return outputs
     - none given
     - above +1.0
     - +0.752
     - ``pipe_valid[19]`` to ``rt_valid``
   * - Table reads at the top (``u_qr_table``)
     - +0.441 (table 1, routed)
     - 
     - +0.651
     - table 0 to ``capture_0``
   * - SRAM inputs at the top
     - none given
     - 
     - +0.581
     - ``u_ingress.header_buffered`` to table 0's ``A_MEN``
   * - Top registers and ports
     - +0.441 or more
     - 
     - above +1.0
     - 

The partition netlist of 8.333 ns was placed at 7.142 ns in a scratch
folder for this comparison only. Every path class meets at placement, by
6.7% of the period or more, and none misses by 5% of the period (0.357 ns),
so no RTL change follows from this run. The plan's -0.220 ns for the
multipliers came from release 2.0's routed slack at 120 MHz less the 1.191
ns of period, which assumed that the path keeps its length at the new
clock. At 7.142 ns synthesis builds a wider carry network, and placement
times the paths against the tighter clock.

Routing the partition (first pass)
----------------------------------

The partition went on through the clock tree, routing and the routed ECO
stage without a change. Its flow timing after routing was +0.346 ns setup at
the slow corner and +0.086 ns hold at the fast corner, with the bank clocks
leading the registers by 0.819, 0.844 and 0.823 ns. The top then stopped in
global routing with 1 track of overflow after the repair on global routes, at
one gcell of the strip at x = 1,289 um, y = 216 um (capacity 22, usage 23).
Both levels were run again from placement with the spare cluster change of
run spare-leaves-1.
