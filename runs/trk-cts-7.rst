trk-cts-7: the partition's clock tree with named cells
======================================================

Release 3.0's partition tree reaches its registers in 1.430 ns at the slow
corner, against 1.148 ns in release 2.1, and its clock network takes 7.77 mW
at 120 MHz against 6.64 mW (run grade-signoff-1). Release 2.1's partition
was built again to its clock stage from commit 52bb152, and both trees were
measured on their placements with the wire estimates of the clock stage.

.. list-table::
   :header-rows: 1

   * - Tree at the clock stage
     - Release 2.1
     - Release 3.0
   * - Tree built
     - with skew on purpose
     - balanced
   * - Cells of the tree and the bank branches, without the 43 clock gates
     - 713, of which 683 inverters
     - 998, all buffers
   * - Leaves, and leaves with 1 to 3 sinks
     - 468 and 32
     - 787 and 364
   * - Stages from the pin to a register
     - 8 to 11
     - 7 to 8
   * - Longest branch, pin to register
     - 2,076 um
     - 2,758 um
   * - Mean and latest insertion delay, skew, slow corner (ns)
     - 1.173, 1.221, 0.091
     - 1.506, 1.540, 0.091
   * - Clock power, typical corner, 120 MHz workload
     - 6.95 mW (internal 1.50 mW)
     - 8.06 mW (internal 3.89 mW)

The tree builder first tries a tree with skew on purpose. On release 3.0's
placement at 7.142 ns its best such tree passed the 0.15 ns bound by 18 ps
once a reserve for routing was added, so it built a balanced tree instead.
A balanced tree is kept to one cell family, so that every branch tracks
alike over the corners, and it took the buffers. The builder itself puts
that choice at 20% of the latency. Each buffer is two stages, so the tree
is shallower but every stage is slower. A register's clock passes 7.4 stages
on average at 0.20 ns each, against 9.7 stages at 0.12 ns in release 2.1,
and the internal power of the tree cells more than doubled. The leaves of 6
sinks within 80 um add two thirds more leaves, most of them small, but a run
with leaves of 8 sinks and the trials of run top-cts-6 without the spare
flops stayed on buffers too. Release 3.0's root buffer also stands in the
south-west corner, about 100 um from the ``clk`` pin, and drives a single
buffer 1,100 um away beside bank 2, from where the trunk turns back west
into the datapath. Release 2.1's root stands at the pin and its trunk runs
up the middle of the column.

The choice between the two kinds of tree is narrow on this partition. The
same placement at 8.333 ns also gave a balanced tree, and release 2.1's
placement at 7.142 ns gave a skewed one. Naming the cells (``-buf_list``)
lets a balanced tree use the inverters as well, whichever way the choice
falls.

Fix
---

``flow/bvct_trk/clock.tcl`` now names the library's five inverters and five
buffers for the tree. Leaf size, leaf span and the skew bound are unchanged.
The clock stage ran from release 3.0's ``2_place.odb`` with 4 threads at
7.142 ns.

.. code-block:: text

   TREE cells 979 area 11986 um2 nets 980 hpwl 90441 um
   CLOCK slow 2986 flops mean 1.159 latest 1.197 earliest 1.125 skew 0.072
   bank clock u_bank0.u_sram/A_CLK   on clknet_1_0_0_clk     through sg13g2_buf_1  beside the pin    leads by 0.749 ns, slew 0.060 ns
   spare cluster 17: leaf clknet_leaf_34_clk           52.8 um away, 1 of 8 pins

.. list-table::
   :header-rows: 1

   * - Clock stage figure
     - Release 3.0
     - This run
   * - Mean and latest insertion delay, slow corner (ns)
     - 1.506, 1.540
     - 1.159, 1.197
   * - Skew, slow corner, spare flops left out (ns)
     - 0.091
     - 0.072
   * - Clock power at 120 and 140 MHz, typical corner (mW)
     - 8.06, 9.38
     - 6.74, 7.85
   * - Workload power at 120 and 140 MHz (mW)
     - 40.16, 46.74
     - 38.93, 45.31
   * - Tree cells and their area, clock gates included
     - 1,041, 14,561 um2
     - 979, 11,986 um2
   * - Bank leads at the clock stage (ns)
     - 0.805, 0.811, 0.833
     - 0.749, 0.772, 0.753
   * - Clusters with a leaf with room within 100 um
     - 25 of 25, farthest 80.4 um
     - 25 of 25, farthest 52.8 um
   * - Worst setup slack of ``func``, slow corner, at 7.142 and 8.333 ns
     - +0.500, +1.068 ns
     - +0.434, +1.094 ns
   * - Worst hold slack of ``func``, fast corner, at 7.142 and 8.333 ns
     - +0.107, +0.101 ns
     - +0.100, +0.100 ns

Power comes from the sign-off workload activity of each grade, read onto
the clock stage's DEF at the typical corner with the stage's wire
estimates. Release 3.0's stage reads 8.06 mW where its routed layout signed
off at 7.77 mW, so the routed saving is expected near 1.2 mW at 120 MHz.

Scratch runs
------------

Each run built the tree from the same placement in a folder of its own, with
the clock stage's steps and 4 threads. Delays are the slow corner's mean and
latest register clock arrival and the skew without the spare flops. Power
is at 120 and 140 MHz. Slacks are the ``func`` mode's worst setup at the slow
corner and hold at the fast corner, at 7.142 and 8.333 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings beyond 6 sinks, 80 um, 0.15 ns
     - Delay, skew (ns)
     - Power (mW)
     - Cells
     - Leaf room
     - Bank leads (ns)
     - Setup, hold (ns)
   * - base
     - none (release 3.0)
     - 1.506, 1.540, 0.091
     - 8.06, 9.38
     - 995
     - 25, 80 um
     - 0.805, 0.811, 0.833
     - +0.500, +1.068, +0.107, +0.101
   * - 2.1
     - release 2.1's flow and placement
     - 1.173, 1.221, 0.091
     - 6.95, 8.10
     - 710
     - none clocked
     - 0.769, 0.803, 0.773
     - -0.113, +1.078, +0.102, +0.100
   * - f1
     - inverters only
     - 1.266, 1.304, 0.070
     - 6.58, 7.66
     - 1,018
     - 25, 73 um
     - 0.839, 0.840, 0.845
     - +0.524, +1.096, +0.100, +0.101
   * - f3
     - inverters of drive 2 to 16 only
     - 1.246, 1.290, 0.080
     - 6.62, 7.71
     - 1,005
     - 25, 73 um
     - 0.826, 0.844, 0.828
     - +0.487, +1.110, +0.106, +0.100
   * - f5
     - inverters and ``sg13g2_buf_2``, 8 sinks
     - 1.353, 1.409, 0.108
     - 6.66, 7.75
     - 916
     - 25, 95 um
     - 0.766, 0.787, 0.782
     - +0.461, +1.020, +0.100, +0.100
   * - f6
     - inverters and ``sg13g2_buf_2``
     - 1.412, 1.460, 0.098
     - 6.24, 7.27
     - 1,043
     - 25, 82 um
     - 0.769, 0.790, 0.785
     - +0.465, +1.081, +0.101, +0.101
   * - h1
     - all inverters and buffers (this fix)
     - 1.159, 1.197, 0.072
     - 6.74, 7.85
     - 933
     - 25, 53 um
     - 0.749, 0.772, 0.753
     - +0.434, +1.094, +0.100, +0.100
   * - h5
     - as h1, ``sg13g2_buf_8`` at the root
     - 1.502, 1.546, 0.110
     - 6.32, 7.36
     - 902
     - 24 of 25
     - 0.767, 0.779, 0.778
     - +0.423, +1.116, +0.100, +0.100
   * - k2
     - as h1, 0.14 ns bound
     - 1.338, 1.379, 0.083
     - 6.25, 7.28
     - 955
     - 24 of 25
     - 0.859, 0.898, 0.875
     - +0.553, +1.051, +0.100, +0.102

The tree builder could not close a tree of inverters alone in four other
runs (leaves of 8 sinks, leaves of 100 um, a buffer at the root, and release
2.1's placement), so a list without buffers is not safe on a netlist that
changes. Inverters with ``sg13g2_buf_1`` alone gave a tree with 0.241 ns of
skew, over the bound. With the cells of run h1, the clock stage at 8.333 ns
gave a balanced tree of 1.351 ns whose cluster 20 had its nearest leaf 137.2
um away. Run k2 missed the same cluster and run h5 missed cluster 18.
Release 3.0's own settings stay at 25 of 25 at both periods, so the leaf
room depends on the tree and can fail after any change to the netlist.

Not checked
-----------

The tree was not routed. Bank 0 leads by 0.749 ns at the clock stage, 9 ps
inside the tolerance, and by 0.739 ns when measured against the flip-flops
alone as the routed measurement does. In release 3.0, routing moved the
leads by -0.016 to +0.006 ns, so the routed partition must be measured
before the change is taken. Release 2.1's clock stage hung bank 0 on the
same kind of branch at 0.769 ns. Sign-off, the top's tap delay stages (run
top-cts-6), which follow the partition's insertion delay, and the fast
corner's tree were not run. The new delay line of the divider, with eight
rows behind clock gates of their own, will change the gated branches, and
the divider's stage registers already hold the longest branch of this tree
(2,266 um).
