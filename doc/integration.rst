Bitterling-VCT integration
==========================

``bvct_top`` goes into the vectoring chip as one hard block. It holds a strip
of top-level logic, the two table SRAMs and four placements of the tracker
partition ``bvct_trk``, 14 SRAMs in all, and runs at 120 MHz on IHP SG13G2.
Each figure on this page names the run that gave it, and the runs are
recorded under ``runs/``.

Release 2.1
-----------

Release 2.1 adds four sticky clip flags in ``STATUS`` bits 7 to 4, which
show the victim lines that have clipped since you last cleared them. The
Bitterling-VCT interface page gives them in section "Clip flags". The flags
are a metal-only change of release 2.0's routed top. They are built from 41
of the top's spare cells, every cell keeps its place and master, and only
the wiring on Metal1 to Metal3 changes (run eco-top-4). The partition
``bvct_trk`` is release 2.0's.

The top's figures on this page come from the change of run eco-top-4, its
sign-off run eco-signoff-2 and the project checks of run own-checks-6, and
the partition's from run trk-signoff-3. Run release-4 records the release
runs and the hand-off built from a clean checkout.

What changed for the chip since release 2.0:

* ``STATUS`` bits 7 to 4 read the clip flags, and a write of ``STATUS``
  clears the flags whose bits it writes with 1. Release 2.0 reads these
  bits as 0 and ignores writes of ``STATUS``. Nothing else of the function
  differs. The changed netlist was proved equal to the synthesis of the new
  RTL and to the new RTL itself (run eco-signoff-2).
* Five of the top's masks change, those of Metal1, Via1, Metal2, Via2 and
  Metal3. Every other mask of the top and every mask of the partition is
  release 2.0's. The table below gives the shapes.
* Chains 1 to 4 hold the eight new registers and are one to three
  flip-flops longer, as given under `Test mode`_.
* The worst setup slack is +1.632 ns, as before. The worst hold slack at the
  fast corner fell from +0.060 ns to +0.054 ns, on the same path from
  ``scan_in[2]`` into ``u_egress.eg_data[46]``, whose clock net gained
  loads (run eco-signoff-2).
* Five new registers hang one level above the clock tree's leaves, behind a
  pair of inverting spares. This widens the ``clk`` skew of the strip's
  registers at the slow corner from 0.157 ns to 0.194 ns, within the
  floorplan's limit of 0.20 ns, and tables 0 and 1 lead the registers by
  0.804 ns and 0.746 ns (run own-checks-6). The ``clk`` arrivals that the
  port budgets count from are up to 0.004 ns later, as given under
  `Port budgets`_.
* The power rose from 172.9 mW to 173.0 mW and the signal wire from
  1,132,462 um to 1,142,488 um. The static IR drop of the top stays at
  0.101%, as explained under `Static IR drop`_ (run eco-signoff-2).

.. list-table:: Layers of the top against release 2.0 (run eco-top-4)
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
   * - Metal1
     - 327
     - 174
   * - Via1
     - 203
     - 164
   * - Metal2
     - 1,025
     - 493
   * - Via2
     - 321
     - 104
   * - Metal3
     - 616
     - 221
   * - Via3 to TopMetal2
     - 0
     - 0

The shapes belong to 113 nets. Every layer below Metal1 is unchanged,
because no cell was added, removed, moved or resized, and sign-off held the
base layers and every layer from Via3 up to release 2.0's (run
eco-signoff-2).

Release 2.0
-----------

Release 2.0 carries the line initialization, which ``CONTROL`` bits 5 to 2
start, in its RTL. Release 1.1 had added it as an all-layer ECO on release
1.0's routed top. Both levels were laid out again from the RTL on release
1.1's outlines, power grids, clock plans and pin order, so the outline, the
pins and the supply straps that you see are as before. Release 2.0's
figures come from the sign-off runs trk-signoff-3 and top-signoff-6 and the
project checks of run own-checks-5, and run release-3 records its release
runs and the hand-off built from a clean checkout.

What changed for the chip since release 1.1:

* The function is exactly release 1.1's. The top's RTL was proved equal to
  release 1.1's patched RTL (run rtl-equiv-1).
* The sequencer holds the tables' write enable in a register of its own, so
  the gate that release 1.1 put in front of each table's ``A_MEN`` and
  ``A_WEN`` is gone. The top's worst setup slack rose from +0.831 ns to
  +1.632 ns.
* Both levels hold spare cells, 140 clusters in the chip, described under
  `Spare cells`_.
* The clock trees are new, and the ``clk`` arrivals are later than release
  1.1's. Take the figures under `Port budgets`_.
* Every ``clk`` chain holds 293 flip-flops of the strip, so the chains are
  1,785 or 1,789 long (1,784 to 1,794 before).
* The static IR drop of the top rose from 0.048% to 0.101%, and the power
  fell from 173.2 mW to 172.9 mW.

Views
-----

``make handoff`` writes the views of both levels from their signed-off
databases into ``build/handoff/bvct_top/`` and ``build/handoff/bvct_trk/``.
The top's views are release 2.1's, written from the changed top in
``build/eco/bvct_top``, and the partition's are release 2.0's, which release
2.1 keeps. Run release-4 records the hand-off of release 2.1. Use the top's
views to place the block. The partition's views are there for a flat check
of the hierarchy.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout, the top with the partitions and SRAMs in it
   * - ``LEVEL.lef``
     - the abstract, with pins, obstructions by layer and supply pins
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, written one corner a session from the ``func``
       constraints without driving cells
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - the final netlist, without and with supply pins, fill, diode and
       spare cells included
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the OpenRCX extraction, with capacitance scaled by 1.12, 1 and 0.88
       as sign-off takes its corners
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, written out resolved, so that each port
       budget names its reference register
   * - ``bvct_top.spare_map.txt``
     - the top's committed spare map, one line for each used spare with the
       cell that it implements and the net on each pin, as the
       Bitterling-VCT floorplan page gives in section "Spare cells"
   * - ``bvct_top.masks.txt``
     - each layer of the top, changed or unchanged against release 2.0, with
       the shapes added and removed
   * - ``MANIFEST``
     - each file with its level, corner or mode, size, checksum and the
       commit that built it

The layout tool leaves the path exceptions that use ``-to`` out of the top's
timing views. Those exceptions bound the crossings between ``clk`` and
``ring_clk`` inside the block, so the views can only be tighter than the
block there, and sign-off times those paths with the exceptions in place.

Outline and pins
----------------

The block is 3,460.32 um wide and 1,701.00 um high, with its long side south
(run top-signoff-6, as in release 1.1). The
outline is frozen, as the specification gives in section "Outlines and RTL
freeze". The four partitions stand in a row along the north edge,
``u_trk0`` to ``u_trk3`` from west to east, and the strip of top-level logic
lies below them. Release 2.1 changes neither the outline nor any pin (run
eco-signoff-2).

Signal pins lie on the south and west edges only. Each is 0.20 um wide and
reaches 0.72 um in from the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch (um)
     - Pins
   * - south
     - Metal4
     - 2.88
     - ``in_valid``, ``in_ready``, ``in_data``, ``eg_valid`` and
       ``eg_data``, 316 in all
   * - west
     - Metal3
     - 3.36
     - clocks, resets, ring, ``scan_en``, ``scan_mode`` and the scan chains,
       122 in all
   * - whole die
     - TopMetal2
     - 25.2
     - ``VDD`` and ``VSS`` straps, given under Supply

The south pins follow the order of the Bitterling-VCT interface page, section
"South-edge pin order". Each victim line's group is centred under its
partition and the header group on the die. The pin centres lie at these
distances from the west edge (run top-signoff-6, as in release 1.1).

.. list-table::
   :header-rows: 1

   * - Group
     - First pin
     - At (um)
     - Last pin
     - At (um)
   * - victim 0
     - ``in_data[0]``
     - 336.96
     - ``eg_data[31]``
     - 541.44
   * - victim 1
     - ``in_data[40]``
     - 1,197.60
     - ``eg_data[63]``
     - 1,402.08
   * - header
     - ``in_valid``
     - 1,691.04
     - ``eg_data[139]``
     - 1,768.80
   * - victim 2
     - ``in_data[80]``
     - 2,058.24
     - ``eg_data[95]``
     - 2,262.72
   * - victim 3
     - ``in_data[120]``
     - 2,918.88
     - ``eg_data[127]``
     - 3,123.36

The west pins run from north to south in the order below, within the strip.
Their centres lie at these heights above the south edge (run top-signoff-6,
as in release 1.1).

.. list-table::
   :header-rows: 1

   * - Pins
     - At (um)
   * - ``clk``
     - 419.58
   * - ``rst_n``
     - 416.22
   * - ``ring_clk``
     - 412.86
   * - ``ring_rst_n``
     - 409.50
   * - ``ring_in_valid``
     - 406.14
   * - ``ring_in_data[0]`` to ``ring_in_data[47]``
     - 402.78 to 244.86
   * - ``ring_out_valid``
     - 241.50
   * - ``ring_out_data[0]`` to ``ring_out_data[47]``
     - 238.14 to 80.22
   * - ``scan_en``
     - 76.86
   * - ``scan_mode``
     - 73.50
   * - ``scan_in[0]`` to ``scan_in[8]``
     - 70.14 to 43.26
   * - ``scan_out[0]`` to ``scan_out[8]``
     - 39.90 to 13.02

Supply
------

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``. Inside it each
SRAM's ``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and its ``VSS!``
to ``VSS``, so the arrays need no supply of their own.

Both supply pins are TopMetal2 straps that run east to west across the whole
die, 34 for ``VDD`` and 33 for ``VSS`` (run top-signoff-6). Each is 8.0 um
wide. They alternate every 25.2 um, which leaves 17.2 um between neighbours,
and start and end with ``VDD``. The
lowest strap lies 9.78 um above the south edge and the highest 20.02 um
below the north edge. The straps stop 4.80 um inside the west edge, and
4.80 um (``VDD``) or 3.72 um (``VSS``) inside the east edge. Your grid joins
them on TopMetal2. Release 2.1 leaves every layer from Via3 up as in release
2.0 (run eco-signoff-2).

Below the straps the strip has TopMetal1 straps, Metal5 straps over the
tables and Metal1 rails. Each partition has its own grid on TopMetal1, Metal5
and Metal1, joined to the TopMetal2 straps through its TopMetal1 pins. The
Bitterling-VCT floorplan page, section "Power grid", gives their widths and
pitches.

On the testbench's workload the block draws 173.0 mW at the typical corner,
of which 38.8 mW in each partition (runs eco-signoff-2 and trk-signoff-3).
Release 2.0 drew 172.9 mW and release 1.1 173.2 mW. The activity comes from
a simulation without cell delays, so glitch power is left out.

TopMetal2
~~~~~~~~~

TopMetal2 carries the 67 supply straps and 1,886 um of signal wire in the
strip (runs top-signoff-6 and eco-signoff-2). The partitions use no
TopMetal2.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them
is wider than 5 um and they run side by side for over 50 um. Every strap is
wider than 5 um, so the rule applies beside each of them. The router is kept
out of TopMetal2 for 3 um beside each strap and adds the layer's own 2 um of
spacing to that blockage. The closest signal wire beside a strap is 6.42 um
away over 72 runs, measured with the project's TopMetal2 spacing script on
the layouts of releases 2.0 and 2.1 (runs own-checks-5 and own-checks-6).

For the chip this means:

* Route none of your own wires on TopMetal2 inside the outline.
* A line of yours outside the outline stays at least 9.78 um from the
  lowest strap and 20.02 um from the highest, so the rule holds along the
  south and north edges without further care.
* At the east and west edges the straps end head on, 8.0 um wide, so a line
  of yours along those edges never runs beside one of them for 50 um.

Static IR drop
~~~~~~~~~~~~~~

The block may drop 3% of the supply on each rail. Because the drops of the
two levels add, the specification's limits give 1.5% of it to the top,
counted from its TopMetal2 straps, and 1.5% to each partition, counted from
its own TopMetal1 pins. Sign-off measures each level with ideal supplies on
those pins and the power of the workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Counted from
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - top
     - 34 ``VDD`` and 33 ``VSS`` straps on TopMetal2
     - 1.5%
     - 0.101%
     - 0.053%
     - eco-signoff-2
   * - partition
     - 11 ``VDD`` and 10 ``VSS`` straps on TopMetal1
     - 1.5%
     - 0.063%
     - 0.059%
     - trk-signoff-3
   * - both levels, added
     -
     - 3%
     - 0.164%
     - 0.112%
     - eco-signoff-2, trk-signoff-3

The two levels take the whole 3% between them, and none of it is set aside
for the chip. The measurement holds every strap at the ideal supply along its
whole length. The drop along the straps from the points where you feed them,
and the drop in your grid and package, are therefore not in these figures.
The block uses 0.164% of its 3% on the worse rail, ``VDD``, and leaves
2.836% unused. If the drop of your own grid counts within the same 3%, that
is the most it may take at the block's straps.

The top's worst ``VDD`` point is the input buffer ``input3330`` at the
south edge beside table 1, at the dead end of a Metal1 rail fed from one
strap stack. Its figure doubled from release 1.1's 0.044% with almost the
same power, and the cause is the analysis, not the grid or the load (run
top-ir-1). Release 2.0 placed ``input3349`` and
``u_ingress.pin_data[55]`` so that their ``VDD`` pin tabs overlap by 5 nm on
that rail, 0.9 um west of the strap stack. The analysis merges rail and tabs
into one polygon and slices it, and the 5 nm slice becomes a link of
24 ohm in series with the whole 59 um stub. With ``input3349`` moved one
site west, the same analysis gives 0.044% again.

The top's figure of 0.101% stands as signed off. It is pessimistic, and the
drop of both levels added on ``VDD`` lies about 0.057% below the table's
0.164%. Release 2.1 keeps every cell in place, so the overlap stays and the
top's drop of both rails is release 2.0's (run eco-signoff-2).

Clocks
------

``clk`` runs at 120 MHz and ``ring_clk`` at 25 MHz. Both enter on the west
edge, at the heights given under Outline and pins, and they are asynchronous
to each other, so don't balance one against the other.

Inside the block ``clk`` runs along a trunk to the four partitions' clock
pins and through a tree to the strip's registers, and ``ring_clk`` has a tree
of its own at the west end. The partitions' registers are balanced against
the registers south of them, as the Bitterling-VCT floorplan page gives in
section "Top clock and routing". The insertion delays below run from each
clock pin to the strip's registers, 2,352 on ``clk`` with the eight new
ones, and 166 on ``ring_clk`` (run eco-signoff-2).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ns)
     - Latest (ns)
   * - ``clk``
     - slow
     - 2.408
     - 2.541
   * - ``clk``
     - fast
     - 1.017
     - 1.078
   * - ``ring_clk``
     - slow
     - 0.545
     - 0.586
   * - ``ring_clk``
     - fast
     - 0.224
     - 0.240

At the slow corner the ``clk`` arrivals spread over 0.198 ns, against
0.160 ns in release 2.0 (runs eco-signoff-2 and top-signoff-6). The latest
is now ``spare_c4_flop0``, a new register on a leaf. The ``ring_clk`` tree
is release 2.0's.

To your tree each clock pin is a sink whose registers are reached this
insertion delay later. Balance the chip's registers that exchange data with the
block against the block's own, at the clock pin's arrival plus the reference
arrival given under Port budgets. A clock pin that arrives early or late
moves every port of that clock by the same amount.

Port budgets
------------

The block is timed with the delays below outside its ports. A largest delay
is what your side of a path may take, from your launching edge to an input
pin, or from an output pin to your capturing register with its setup. Every
smallest delay is 0. The ``clk`` period is 8.333 ns in functional operation
and both periods are 40 ns in shift.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Largest delay, functional
     - Largest delay, shift
   * - ``in_valid``, ``in_data`` in
     - ``clk``
     - 3.3 ns
     - 3.3 ns
   * - ``in_ready`` out
     - ``clk``
     - 3.75 ns
     - 3.75 ns
   * - ``eg_valid``, ``eg_data`` out
     - ``clk``
     - 3.75 ns
     - 3.75 ns
   * - ``ring_in_valid``, ``ring_in_data`` in
     - ``ring_clk``
     - 18 ns
     - 18 ns
   * - ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 18 ns
     - 18 ns
   * - ``scan_in``, ``scan_out``
     - bit 8 ``ring_clk``, the others ``clk``
     - a quarter of the period
     - 10 ns
   * - ``scan_en`` in
     - both
     - held at 0
     - 10 ns against each clock

The delays assume each input driven by an ``sg13g2_buf_4`` and each output
loaded with 10 fF. Where your drivers are weaker or your loads larger, time
the block's side of those paths again. The resets are asynchronous and have
no budget.

Each budget counts from the mean clock arrival at the top's own registers,
outside ``u_trk0`` to ``u_trk3``, and names one reference register near that
mean. The partitions' registers are left out, because sign-off times the top
on the partition's timing views, where they are hidden. The project's flat
timing check takes the same mean. The arrivals of run eco-signoff-2 are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - 2.408
     - 1.511
     - 1.017
   * - ``ring_clk``
     - 0.545
     - 0.340
     - 0.224

Release 2.0's clock trees are new. Its ``clk`` arrivals are 0.335 ns (slow),
0.187 ns (typical) and 0.125 ns (fast) later than release 1.1's, and its
``ring_clk`` arrivals 0.009 to 0.018 ns earlier. In release 2.1 the new
registers and the old ones on the clock nets that gained loads move the
``clk`` arrivals 0.004 ns (slow), 0.003 ns (typical) and 0.001 ns (fast)
later than release 2.0's, and the ``ring_clk`` arrivals stay. Time the
block with the figures in this table.

When you time the block in the chip, count every port delay from the clock
at the block's clock pin plus the arrival in this table for the corner. A
mean taken over every register of a flat netlist takes in the partitions'
registers. On the layout of run top-signoff-4 their clocks arrived later
than the strip's, and such a mean moved the hold on ``eg_*`` at the fast
corner from +0.149 ns to +0.004 ns.

Resets
------

The block has two active-low resets, ``rst_n`` for the ``clk`` domain and
``ring_rst_n`` for the ``ring_clk`` domain. Each is asserted asynchronously
and released on the second rising edge of its own clock by a synchronizer in
its domain, as the specification gives in section "Clocks, resets and
test".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 3 cycles of ``clk``
     - the ``clk`` domain, the registers at 0x00 to 0x08 among it, after
       which the block initializes
   * - ``ring_rst_n``
     - 3 cycles of ``ring_clk``
     - the ``ring_clk`` domain, ``OVERRUNS`` among it

The lengths count cycles of a running clock, so keep each clock running while
its reset is held. The resets need no order. A reset of one domain alone
leaves the other running, and the Bitterling-VCT interface page, section
"Resets", gives what each does alone. At power-up:

#. Start both clocks and assert both resets.
#. Release each reset after at least three cycles of its clock, in either
   order.
#. Once ``rst_n`` is released the block initializes its banks and tables.
   ``in_ready`` rises at most 520 ``clk`` cycles after the synchronized
   release, and the block takes words from then on.
#. Once ``ring_rst_n`` is released the ring node drops frames for two ring
   cycles and answers requests for node 3 not accepted for two more. It also
   answers them not accepted while the core is in reset or initializing, so
   the ring master must retry them.

Test mode
---------

Every flip-flop of the block is a scan flip-flop. In functional operation
hold ``scan_en`` and ``scan_mode`` low.

For a test, hold ``scan_mode`` high throughout. It bypasses both reset
synchronizers, so each reset pin then reaches its flip-flops directly. Raise
``scan_en`` to shift and lower it to capture. Every clock gate takes
``scan_en`` on its test enable, so every register is clocked while you
shift. Run both clocks at 25 MHz (40 ns) while you shift.

The nine chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge.
Each ``clk`` chain passes through its segment of the strip and then through
the matching chain of ``u_trk0`` to ``u_trk3`` in turn. Release 2.1 stitched
its eight new registers into chains 1 to 4 of the strip, and the
partitions' chains are as before (run own-checks-6).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Of which in the strip and in each partition
   * - 0, 5 and 6
     - ``clk``
     - 1,785
     - 293 and 373
   * - 1 and 2
     - ``clk``
     - 1,787
     - 295 and 373
   * - 3
     - ``clk``
     - 1,792
     - 296 and 374
   * - 4
     - ``clk``
     - 1,786
     - 294 and 373
   * - 7
     - ``clk``
     - 1,789
     - 293 and 374
   * - 8
     - ``ring_clk``
     - 166
     - 166 and none

Release 2.0's chains were 1,785 long, or 1,789 for chains 3 and 7. Each
output repeats its chain's input exactly the chain's length later, with no
inversion. The unused spare flip-flops lie on no chain. The SRAMs' BIST ports
are tied off in their wrappers, so the block offers no memory test of its
own.

Spare cells
-----------

The block holds clusters of spare cells, so that a late fix can be made in
the metal layers alone. Each partition holds 25 clusters and the strip 40,
140 in the chip. Release 2.1 used 41 spares of the strip for the clip flags,
and the spares left are the chip's ECO resource. The Bitterling-VCT
floorplan page, section "Spare cells", gives the grid, the reach, the reason
for each kind and how release 2.1 used them, and draws each level with its
spares marked.

.. list-table:: Spares as inserted, and left after release 2.1 (runs
   own-checks-5 and own-checks-6)
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In each partition
     - In the strip
     - Left in the strip
     - Left in the chip
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 25
     - 40
     - 32
     - 132
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 2
     - 50
     - 80
     - 72
     - 272
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 50
     - 80
     - 76
     - 276
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 50
     - 80
     - 75
     - 275
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - 50
     - 80
     - 68
     - 268
   * - ``nand3``
     - ``sg13g2_nand3_1``
     - 1
     - 25
     - 40
     - 40
     - 140
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - 25
     - 40
     - 36
     - 136
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 25
     - 40
     - 40
     - 140
   * - ``tie``
     - ``sg13g2_tielo``
     - 4
     - 100
     - 160
     - 160
     - 560
   * - all
     -
     - 16
     - 400
     - 640
     - 599
     - 2,199

Each spare is named ``spare_c<N>_<kind><k>``, for example ``spare_c3_mux1``,
and its tie net ``spare_c<N>_tie<k>_net``. Inside a partition the names take
the instance's prefix, as in ``u_trk2/spare_c3_mux1``. The clusters stand on
a grid of 150 um pitch over the rows, where no macro is in the way. No
register lies farther than 106.6 um from a cluster in a partition or
149.3 um in the strip (runs own-checks-5 and own-checks-6).

Every input of an unused spare is tied low and every output is left open.
An unused spare flop's clock, reset and scan enable are therefore low, so it
sits in reset with its clock low, and no chain holds it. The used spares
are listed in the spare map ``bvct_top.spare_map.txt``, each with the cell
that it implements and the net on each pin. The project's checks count the
used spare flops as registers, leave the unused ones out by name, and fail
on any other flop that no clock reaches or no chain holds.

In the hand-off views the spares are ordinary cells. The netlists
(``LEVEL.v`` and ``LEVEL.pg.v``) list each unused spare with its inputs on
its tie net and no net on its outputs, and each used spare on the nets of
its map line. The GDS holds their layout, and the SPEF holds their nets. The
abstract and the timing views show no spare. Sign-off's DRC and LVS took
them in like any other cell (runs trk-signoff-3 and eco-signoff-2).

To make a metal-only change, write it as a Tcl file like
``flow/eco/clip_flags.tcl``. It lists the new gates and registers in the
kinds of the mix, with the nets of their pins, and the procedures of
``flow/lib/eco_spares.tcl`` map each onto the nearest free spare of its kind.
They hang a new register on a clock net chosen for hold, with a pair of
inverting spares where that net lies above the leaves, and take its reset and
scan enable from nets with room under the fanout limit of 8. They stitch it
into a chain of its clock, which then grows by one. The metal-only ECO stage
runs the change on the routed top, routes only the new wiring on Metal1 to
Metal3 among the held old wires, and writes the spare map, which must match
the committed ``eco/spare_map.txt``. The stage checks the start's spares as
inserted, and the procedures take as free every spare that the change itself
has not used, so the stage works on release 2.0's top only. A change on top
of release 2.1 needs both to read release 2.1's spare map first, so that no
used spare is taken again. The make targets run the stage on the top only.
The partitions' 1,600 spares are all unused. A change inside the partition
changes all four placements, since the partition is hardened once.

Speed
-----

The block meets 120 MHz at the slow corner with +0.971 ns of setup slack
(run trk-signoff-3). That worst path lies inside every partition, in the
middle stage of the real-part multiplier, from ``u_multiply_re.u_low.q[0]``
to ``u_multiply_re.u_mid.q[48]``. It is a ripple-carry chain of 42 gates,
whose data arrive 6.67 ns after the launching clock pin, and it limits the
block's speed. The strip's own worst path, a read of table 1 with 6.78 ns of
access time, has +1.632 ns in releases 2.0 and 2.1 (runs top-signoff-6 and
eco-signoff-2). The flat timing of the whole block finds the partition's
path with the same slack (runs own-checks-5 and own-checks-6).

Antennas at the pins
--------------------

Each of the 238 input pins has an ``sg13g2_antennanp`` diode beside it,
inside the outline, and each of the 200 outputs is driven by a buffer or a
delay cell (run top-signoff-6). When you check the antenna ratio of a chip
wire that ends on an input pin, count that diode's diffusion like a
driver's. Sign-off found no net inside the block over its antenna ratio
(runs eco-signoff-2 and trk-signoff-3).

Left to the chip
----------------

Some checks were not run on the block, and they fall to the chip.

* Density and fill. Sign-off ran no density rules at either level, and
  neither level holds metal fill. The rows are closed with plain fill cells
  and hold no decap cells, which break the Metal1 spacing rule M1.b. Density,
  metal fill and supply decoupling are therefore left to the chip.
* The SRAMs. The 12 banks (``RM_IHPSG13_1P_512x64_c2_bm_bist``) and the two
  tables (``RM_IHPSG13_1P_512x32_c2_bm_bist``) were judged on the kit's
  views. DRC and LVS took them as black boxes, and timing read the kit's
  Liberty.
* The whole layout at once. DRC and LVS of the top took each partition as a
  black box, and the partition passed both in a run of its own
  (trk-signoff-3). No run has checked the merged layout of both levels in
  one piece.
* The supply beyond the straps. The static drop was measured with ideal
  supplies on the pins, and no package or bump model was given, as described
  under Static IR drop.
