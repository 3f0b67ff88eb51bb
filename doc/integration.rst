Bitterling-VCT integration
==========================

``bvct_top`` goes into the vectoring chip as one hard block. It holds a strip
of top-level logic, the two table SRAMs and four placements of the tracker
partition ``bvct_trk``, 14 SRAMs in all, and runs at 120 MHz or 140 MHz on
IHP SG13G2. Each figure on this page names the run that gave it, and the
runs are recorded under ``runs/``.

Release 3.4
-----------

Release 3.4 is release 3.3 with a mend of the sequencer. In release 3.3 a
new sweep whose first word fell in tone group 127, after a swap taken at the
first update of group 127, was updated with the old table's Q and R. The
mend marks the current group as the old table's, so that such a word
fetches its group from the new table, as the interface page gives in
section "Drift and noise tables" (run wrap-bench-1). It adds five
flip-flops, ``cur_old`` in the sequencer and ``tag_old`` in each of the four
broadcast sets.

Release 3.4 is not a metal-only change. The top is laid out again by the
normal flow from the patched RTL, which is release 3.3's RTL with the mend
(run wrap-top-1). The partition is release 3.2's, rebuilt byte for byte from
the same inputs. No spare cell of either level is used. The outline, the
pins, the port budgets and both speed grades are those of the earlier
releases.

The figures of release 3.4 come from the sign-off of the four
configurations (``bvct_trk``, ``bvct_trk_140``, ``bvct_top_eco`` and
``bvct_top_eco_140``) and the project checks on the new top at both grades
(run wrap-signoff-1). All four configurations give SIGNOFF PASS, and every
project check passes. That run's bench lacks the test ``swap_wrap_first``.
Run release-10 rebuilt the release from a clean checkout of commit e82b611
and repeated every check with that test and the release bars: all four
configurations give SIGNOFF PASS, every project check passes, and the final
DEFs equal those of run wrap-signoff-1 byte for byte.

What changed for the chip since release 3.3:

* After a swap taken at the first update of group 127, a new sweep whose
  first word falls in group 127 uses the new table's Q and R. Nothing else
  at the ports differs.
* The top is a new layout, built from its RTL like release 3.2's, so take
  every view of the top from release 3.4's hand-off. The hand-off carries
  no spare map and no list of changed masks.
* The top's worst setup slack at the slow corner is +1.253 ns at 120 MHz
  and +0.258 ns at 140 MHz (+1.420 and +0.229 ns in release 3.3). Hold at
  the fast corner is +0.063 ns (+0.081 ns).
* The block takes 152.37 mW at 120 MHz and 177.31 mW at 140 MHz on the
  workload (152.21 and 177.12 mW).
* The clock trees of the top are new, so the clock arrivals and the scan
  chains' lengths differ (see `Clocks`_ and `Test mode`_).
* No spare is used at either level (see `Spare cells`_).

Earlier releases
----------------

Release 3.3 (commit e2f1811) added ``LAST_ORDER_ERROR`` at 0x09, which
gives the tone, slot and flags of the most recent order error (the
interface page, section "Last order error"). It was made as a metal-only
change from 78 spare cells of release 3.2's routed top, with every cell in
place and only Metal1 to Metal3 and Via1 to Via2 changed (runs eco-top-5
and eco-top-6). Its hand-off carried a spare map and a list of the changed
masks. Its layout is rebuilt from that commit, whose Makefile holds the
metal-only change's steps.

Release 3.2 (commit 62f2105) laid out release 3.1's RTL again with the
kit's wire values fitted layer by layer and a clock skew balance on the
routed trees (runs kit-fit-2 and clock-skew-1). Its top takes 152.17 mW at
120 MHz and 177.08 mW at 140 MHz, and its ``clk`` registers spread over
0.124 ns at the slow corner. No spare was used.

Release 3.1 (commit dcd64cf) took the block's power down at both grades:
two delay lines became row buffers that clock one row a cycle, proved equal
to release 3.0's RTL (run rows-proof-1), and the partition's clock tree and
a sizing recovery stage were new. In the first 22 cycles after a reset the
egress header's value under a low ``eg_valid`` can differ from release
3.0's, as in release 3.2.

Release 3.0 (commit fd38f49) added the 140 MHz grade on one layout that also
meets every 120 MHz limit. It folded release 2.1's clip flags into the RTL,
proved equal to release 2.1's (run rtl-equiv-2), clocked the spare flops and
added a 41st spare cluster at the top.

Release 2.1 (commit 52bb152) added the clip flags as a metal-only change of
release 2.0's routed top. It built them from 41 of the top's spares, kept
every cell in place, and changed Metal1 to Metal3 and Via1 to Via2 only
(run eco-top-4). Its hand-off carried a spare map and a list of the changed
masks.

Release 2.0 (commit e76f3d3) carried the line initialization, which
``CONTROL`` bits 5 to 2 start, in its RTL, where release 1.1 had added it as
an all-layer ECO on release 1.0's routed top. It added the spare cells and
took the tables' write enable from a register of its own. Both levels were
laid out again on release 1.1's outlines, power grids, clock plans and pin
order.

Each release rebuilds from its own commit, as the Bitterling-VCT release
notes give for every release.

Views
-----

``make handoff`` writes the views of both levels from their signed-off
databases into ``build/handoff/bvct_top/`` and ``build/handoff/bvct_trk/``.
The hand-off of release 3.4 holds release 3.4's top and release 3.2's
partition, and its manifest gives release 3.4. Both grades use the same
views but for the functional constraints. Use the top's views to place the
block. The partition's views are there for a flat check of the hierarchy.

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
   * - ``LEVEL.func.sdc``
     - the functional constraints of the 120 MHz grade, ``clk`` at 8.333 ns
   * - ``LEVEL.func_140.sdc``
     - the functional constraints of the 140 MHz grade, ``clk`` at 7.142 ns
   * - ``LEVEL.shift.sdc``
     - the scan shift constraints, both clocks at 40 ns
   * - ``MANIFEST``
     - each file with its level, corner or mode, size, checksum, release
       and the commit that built it

Each SDC is written out resolved, so that each port budget names its
reference register. The timing views are written with ``clk`` at
7.142 ns, the flow's period, and serve both grades.

The layout tool leaves the path exceptions that use ``-to`` out of the top's
timing views. Those exceptions bound the crossings between ``clk`` and
``ring_clk`` inside the block, so the views can only be tighter than the
block there, and sign-off times those paths with the exceptions in place.

Outline and pins
----------------

The block is 3,460.32 um wide and 1,701.00 um high, with its long side south
(run top-signoff-6, as in release 1.1). The outline is frozen, as the
specification gives in section "Outlines and RTL freeze". The four partitions
stand in a row along the north edge, ``u_trk0`` to ``u_trk3`` from west to
east, and the strip of top-level logic lies below them. Release 3.4 keeps the
outline and the pin plan of the earlier releases.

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
and start and end with ``VDD``. The lowest strap lies 9.78 um above the
south edge and the highest 20.02 um below the north edge. The straps stop
4.80 um inside the west edge, and 4.80 um (``VDD``) or 3.72 um (``VSS``)
inside the east edge. Your grid joins them on TopMetal2.

Below the straps the strip has TopMetal1 straps, Metal5 straps over the
tables and Metal1 rails. Each partition has its own grid on TopMetal1, Metal5
and Metal1, joined to the TopMetal2 straps through its TopMetal1 pins. The
Bitterling-VCT floorplan page, section "Power grid", gives their widths and
pitches.

Sign-off gives the power of each grade on the testbench's workload at the
typical corner. The top's figure takes in its four partitions. Plan your
supply for the grade you run.

.. list-table:: Power on the workload (run wrap-signoff-1)
   :header-rows: 1

   * - Level
     - 120 MHz
     - 140 MHz
     - Specification's goal, 120 / 140 MHz
     - Release 3.3, 120 / 140 MHz (run eco-signoff-4)
   * - ``bvct_top``, whole block
     - 152.37 mW
     - 177.31 mW
     - 165.7 / 193.1 mW
     - 152.21 / 177.12 mW
   * - ``bvct_trk``, each
     - 33.72 mW
     - 39.24 mW
     - 36.9 / 43.0 mW
     - the same
   * - of which the clock tree, each partition
     - 4.80 mW
     - 5.59 mW
     -
     - the same
   * - of which the three banks, each partition
     - 11.65 mW
     - 13.54 mW
     -
     - the same

The partition's split into clock tree and banks is that of run
grade-signoff-3. The activity comes from a simulation without cell delays,
so glitch power is left out.

TopMetal2
~~~~~~~~~

TopMetal2 carries the 67 supply straps and some signal wire of the strip.
The partitions use no TopMetal2.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them
is wider than 5 um and they run side by side for over 50 um. Every strap is
wider than 5 um, so the rule applies beside each of them. The router is kept
out of TopMetal2 for 3 um beside each strap and adds the layer's own 2 um of
spacing to that blockage. The project's TopMetal2 spacing script holds every
signal wire beside a strap to 5 um in ``make signoff``. On release 3.4's
layout the closest is 5.62 um away (run wrap-signoff-1). On release 3.2's
layout, which release 3.3 kept, it was 7.18 um over 68 runs (run
own-checks-9).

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

.. list-table:: Static IR drop of release 3.4 on the worse rail (run
   wrap-signoff-1, the partition's run grade-signoff-3)
   :header-rows: 1

   * - Level
     - Counted from
     - Limit
     - 120 MHz
     - 140 MHz
     - Release 3.3, 120 / 140 MHz (run eco-signoff-4)
   * - top
     - 34 ``VDD`` and 33 ``VSS`` straps on TopMetal2
     - 1.5%
     - 0.052%
     - 0.061%
     - 0.052% / 0.060%
   * - partition
     - 11 ``VDD`` and 10 ``VSS`` straps on TopMetal1
     - 1.5%
     - 0.051%
     - 0.059%
     - the same

Added, the two levels drop at most 0.103% at 120 MHz and 0.120% at
140 MHz, against the block's 3%.

The two levels take the whole 3% between them, and none of it is set aside
for the chip. The measurement holds every strap at the ideal supply along its
whole length. The drop along the straps from the points where you feed them,
and the drop in your grid and package, are therefore not in these figures.
If the drop of your own grid counts within the same 3%, it may take what the
block leaves unused at its straps, on the worse rail.

On the layouts of releases 2.0 and 2.1 the top's worst ``VDD`` point was
the input buffer ``input3330`` at the south edge beside table 1, at the dead
end of a Metal1 rail fed from one strap stack. Its figure doubled from
release 1.1's 0.044% with almost the same power, and the cause was the
analysis, not the grid or the load (run top-ir-1). Release 2.0 placed
``input3349`` and ``u_ingress.pin_data[55]`` so that their ``VDD`` pin tabs
overlap by 5 nm on that rail, 0.9 um west of the strap stack. The analysis
merges rail and tabs into one polygon and slices it, and the 5 nm slice
becomes a link of 24 ohm in series with the whole 59 um stub. With
``input3349`` moved one site west, the same analysis gives 0.044% again.
The top's layouts from release 3.0 on are new, and none has been examined
for such an overlap.

Clocks
------

``clk`` runs at 120 MHz or 140 MHz, by grade, and ``ring_clk`` at 25 MHz.
Both enter on the west edge, at the heights given under Outline and pins.
They are asynchronous to each other, so don't balance one against the
other.

Inside the block ``clk`` runs along a trunk to the four partitions' clock
pins and through a tree to the strip's registers, and ``ring_clk`` has a tree
of its own at the west end. The partitions' registers are balanced against
the registers south of them, as the Bitterling-VCT floorplan page gives in
section "Top clock and routing". The ``clk`` tree of the strip has 2,392
registers and 41 spare flops among its sinks, and the ``ring_clk`` tree 166
registers. The top's timing views give the insertion delay of each clock
pin at each corner.

.. list-table:: Clocks of release 3.4's top (run wrap-signoff-1)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` registers, mean insertion delay
     - 2.735 ns (earliest 2.675 ns, latest 2.818 ns)
     - 1.229 ns
   * - ``clk`` skew
     - 0.143 ns (limit 0.20 ns)
     -
   * - ``ring_clk`` registers, insertion delay and skew
     - 0.905 ns, 0.037 ns
     -
   * - Partitions' registers against the registers of their lanes
     - +0.042 to +0.078 ns
     -

The top's trees are new in release 3.4, so the arrivals of releases 3.2
and 3.3 do not carry over.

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
smallest delay is 0. The ``clk`` period is 8.333 ns at 120 MHz and
7.142 ns at 140 MHz in functional operation, and both periods are 40 ns in
shift. The delays are the same in both grades, apart from the scan ports'
quarter of the period.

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
     - a quarter of the period, 2.083 ns at 120 MHz and 1.786 ns at
       140 MHz on ``clk``, 10 ns on ``ring_clk``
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
timing check takes the same mean. Each budget in the resolved SDC of the
hand-off names its reference register with ``-reference_pin``, so a timing
run of the chip takes the arrival from the block's netlist and extraction.
The arrivals differ from release 3.3's, because the top's clock trees are
new, so take them from release 3.4's netlist and extraction. With the chip's
side at these budgets, the flat timing of release 3.4 leaves +1.814 ns on
the ingress inputs and +1.525 ns on ``in_ready`` and the egress outputs at
7.142 ns and the slow corner (run wrap-signoff-1).

When you time the block in the chip, count every port delay from the clock at
the block's clock pin plus the arrival at the reference register for the
corner. A mean taken over every register of a flat netlist takes in the
partitions' registers. On the layout of run top-signoff-4 their clocks arrived
later than the strip's, and such a mean moved the hold on ``eg_*`` at the fast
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
     - the ``clk`` domain, the registers at 0x00 to 0x09 among it, after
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
   cycles and answers requests for node 3 not accepted for one more, except
   those of ``OVERRUNS``. It also answers them not accepted while the core is
   in reset or initializing, so the ring master must retry them.

Test mode
---------

Every flip-flop of the block is a scan flip-flop. In functional operation
hold ``scan_en`` and ``scan_mode`` low.

For a test, hold ``scan_mode`` high throughout. It bypasses both reset
synchronizers, so each reset pin then reaches its flip-flops directly, and
the shift constraints leave the release of ``rst_n`` and ``ring_rst_n``
untimed. While ``scan_mode`` is high, hold both resets deasserted or change
them only while both clocks are stopped, because a reset released near a
clock edge can let flip-flops leave reset a cycle apart. Raise ``scan_en`` to
shift and lower it to capture. Every clock gate takes ``scan_en`` on its test
enable, so every register is clocked while you shift. Run both clocks from
one 25 MHz (40 ns) source while you shift. The shift sign-off waives the
paths between the two domains on that condition.

The nine chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge.
Each ``clk`` chain passes through its segment of the strip and then through
the matching chain of ``u_trk0`` to ``u_trk3`` in turn. Chain 8 runs on
``ring_clk`` through the strip's 166 ``ring_clk`` flip-flops alone. The
strip's 2,392 ``clk`` flip-flops are split among the eight ``clk`` chains by
location, and each partition holds 2,994 flip-flops on its eight chains. In
release 3.4 the ``clk`` chains 0 to 7 hold 1,795, 1,795, 1,795, 1,799,
1,795, 1,795, 1,795 and 1,799 flip-flops, the partitions' included, and
chain 8 holds 166 (run wrap-signoff-1). Each output repeats its chain's
input exactly the chain's length later, with no inversion. The spare
flip-flops lie on no chain. The SRAMs' BIST ports are tied off in their
wrappers, so the block offers no memory test of its own.

Spare cells
-----------

The block holds clusters of spare cells, so that a late fix can be made in
the metal layers alone. Each partition holds 25 clusters and the strip 41,
141 in the chip. Release 3.4 uses no spare at either level, so every spare
in the table below is free. The Bitterling-VCT floorplan page, section
"Spare cells", gives the grid, the reach, the clock leaves and the reason
for each kind, and draws each level with its spares marked.

.. list-table:: Spares as inserted
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In each partition
     - In the strip
     - In the chip
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 25
     - 41
     - 141
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 2
     - 50
     - 82
     - 282
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 50
     - 82
     - 282
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 50
     - 82
     - 282
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - 50
     - 82
     - 282
   * - ``nand3``
     - ``sg13g2_nand3_1``
     - 1
     - 25
     - 41
     - 141
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - 25
     - 41
     - 141
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 25
     - 41
     - 141
   * - ``tie``
     - ``sg13g2_tielo``
     - 4
     - 100
     - 164
     - 564
   * - all
     -
     - 16
     - 400
     - 656
     - 2,256

Each spare is named ``spare_c<N>_<kind><k>``, for example ``spare_c3_mux1``,
and its tie net ``spare_c<N>_tie<k>_net``. Inside a partition the names take
the instance's prefix, as in ``u_trk2/spare_c3_mux1``. The clusters stand on
a grid of 150 um pitch over the rows, where no macro is in the way, and at
the top one point beside table 1 slides 45.6 um east to clear the table.
The floorplan check holds every register within 150 um of a cluster at
both levels.

Every data input of a spare is tied low and every output is left open. The
spare flop's clock pin is on ``clk``, while its reset, data, scan data and
scan enable are low, so it sits in reset and no chain holds it. Its clock
leaf, within 100 um of the cluster, has room for two more sinks under the
fanout limit of 8. A register made from a spare flop therefore needs no
clock edit. Release 2.1's spare flops had their clock tied low. The
project's checks count the spare flops among the ``clk`` sinks, leave them
out of the chains by name, and fail on any other flop that no clock reaches
or no chain holds.

In the hand-off views the spares are ordinary cells. The netlists
(``LEVEL.v`` and ``LEVEL.pg.v``) list each spare with its data inputs on its
tie net, the flop's clock on a ``clk`` leaf and no net on its outputs. The
GDS holds their layout, and the SPEF holds their nets. The abstract shows
no spare. Sign-off's DRC and LVS take them in like any other cell.

On release 3.4's top every one of the 41 clusters has a ``clk`` leaf with
room within 100 um, and the farthest register, ``u_egress.eg_data[71]``,
lies 148.4 um from its nearest cluster. The clusters within reach of the
sequencer, the register file and the ring crossing hold enough spares of
each kind for a change the size of release 1.1's (floorplan check, run
wrap-signoff-1). The partitions' 1,600 spares serve a change inside the
partition, which changes all four placements, since the partition is
hardened once.

The metal-only ECO library (``flow/lib/metal_eco.tcl`` and its
procedures), with which release 3.3 built its change from the spares, and
release 3.3's change scripts are not part of release 3.4's build. They run
from the Makefile of commit e2f1811.

Speed
-----

Release 3.4 meets both grades on one layout, and the 140 MHz grade is the
tighter.

.. list-table:: Worst slack of release 3.4 (run wrap-signoff-1, the
   partition's run grade-signoff-3)
   :header-rows: 1

   * - Level
     - Setup, slow corner, 120 MHz
     - Setup, slow corner, 140 MHz
     - Hold, fast corner, both grades
     - Release 3.3 (run eco-signoff-4), setup at 120 / 140 MHz and hold
   * - ``bvct_top``
     - +1.253 ns
     - +0.258 ns
     - +0.063 ns
     - +1.420 / +0.229 ns, +0.081 ns
   * - ``bvct_trk``
     - +0.772 ns
     - +0.232 ns
     - +0.081 ns
     - the same layout

The partition's worst path is the divider's gain register into the
imaginary-part multiplier's low stage. The sizing recovery stage takes
cells down a drive while paths keep the route margin. It took the flow's
slack at 140 MHz from +0.344 to +0.140 ns in the partition, and at the top
it resized 183 scan flops, saving 0.138 mW, and took it from +0.475 to
+0.135 ns (run wrap-top-1).

Flat timing of the whole block with the partitions' netlists gives, at the
slow corner, a ``func`` setup slack of +0.136 ns at 140 MHz and +1.029 ns at
120 MHz and a ``shift`` setup slack of +20.825 ns. Hold at the fast corner
is +0.063 ns (run wrap-signoff-1). Its worst ``func`` path runs from the
last flop of chain 2 in ``u_trk3`` (``u_trk3/u_issue.q[64]``) to the port
``scan_out[2]``, which the scan ports' budget of a quarter period holds in
``func`` as well.

Antennas at the pins
--------------------

Each of the 238 input pins has an ``sg13g2_antennanp`` diode beside it, inside
the outline, and each of the 200 outputs is driven by a buffer or a delay cell
(run top-signoff-6), and release 3.0's flow inserts them in the same way. When
you check the antenna ratio of a chip wire that ends on an input pin, count
that diode's diffusion like a driver's. Sign-off checks every net inside the
block against its antenna ratio.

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
  black box, and the partition is checked in a sign-off of its own. No run
  has checked the merged layout of both levels in one piece.
* The supply beyond the straps. The static drop was measured with ideal
  supplies on the pins, and no package or bump model was given, as described
  under Static IR drop.
