Bitterling-VCT integration
==========================

``bvct_top`` goes into the vectoring chip as one hard block. It holds a strip
of top-level logic, the two table SRAMs and four placements of the tracker
partition ``bvct_trk``, 14 SRAMs in all, and runs at 120 MHz or 140 MHz on
IHP SG13G2. Each figure on this page names the run that gave it, and the
runs are recorded under ``runs/``.

Release 3.3
-----------

Release 3.3 is release 3.2 with one more register, ``LAST_ORDER_ERROR`` at
0x09, which gives the tone, slot and flags of the most recent order error
(the interface page, section "Last order error"). It was made as a
metal-only change from 78 spare cells of release 3.2's routed top. Every
cell stands where it stood, with its master, and only Metal1 to Metal3 and
Via1 to Via2 changed (runs eco-top-5 and eco-top-6). The partition, its views, the outline,
the pins, the port budgets and both speed grades are release 3.2's, and the
hand-off lists the changed masks and the spare map.

The figures of release 3.3 come from the sign-off of the six configurations
and the project checks on the changed top at both grades (runs
eco-signoff-4 and own-checks-11). Run release-9 records the release bars
and the rebuild from a clean checkout. All six configurations give SIGNOFF
PASS with the release bars, and every project check passes: release 3.3 is
signed off.

What changed for the chip since release 3.2:

* Reads of 0x09 return the position of the last order error instead of 0.
  Nothing else at the ports differs.
* The top's masks Metal1, Metal2, Metal3, Via1 and Via2 changed; every
  base layer and every layer from Via3 up is release 3.2's.
* The top's worst setup path at 140 MHz has +0.229 ns (+0.281 ns in
  release 3.2). It runs from the header register ``pin_data[170]`` through
  the net that carries ``pin_error``, which the change taps, into
  ``u_trk3``'s lane. Release 3.2's worst path, from ``header_buffered`` into
  ``u_trk0``'s lane, has +0.261 ns: the new wires keep two tracks away from
  the nets of every near-critical path. Hold at the fast corner is
  +0.081 ns (+0.082 ns).
* The block takes 152.21 mW at 120 MHz and 177.12 mW at 140 MHz on
  the workload (152.17 and 177.08 mW).
* Scan chains 1 to 5 of the top are longer by the 13 new registers (see
  `Test mode`_), and the clock arrivals at the ports are unchanged, since no
  clock net was edited.
* 13 of the top's 41 spare flops and 65 of its other spares are used (see
  `Spare cells`_). The partitions' spares have not been used.

Earlier releases
----------------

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
Both grades use the same views but for the functional constraints, and run
release-5 records the hand-off built from a clean checkout. Use the top's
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
east, and the strip of top-level logic lies below them. Release 3.2 keeps the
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

.. list-table:: Power on the workload (runs eco-signoff-4 and grade-signoff-3)
   :header-rows: 1

   * - Level
     - 120 MHz
     - 140 MHz
     - Specification's goal, 120 / 140 MHz
     - Release 3.2, 120 / 140 MHz, and release 3.1 (run grade-signoff-2)
   * - ``bvct_top``, whole block
     - 152.21 mW
     - 177.12 mW
     - 165.7 / 193.1 mW
     - 152.17 / 177.08 mW, 155.31 / 180.73 mW
   * - ``bvct_trk``, each
     - 33.72 mW
     - 39.24 mW
     - 36.9 / 43.0 mW
     - 33.72 / 39.24 mW, 34.46 / 40.10 mW
   * - of which the clock tree, each partition
     - 4.80 mW
     - 5.59 mW
     -
     - 5.29 / 6.16 mW
   * - of which the three banks, each partition
     - 11.65 mW
     - 13.54 mW
     -
     - 11.65 / 13.54 mW

The activity comes from a simulation without cell delays, so glitch power is
left out.

TopMetal2
~~~~~~~~~

TopMetal2 carries the 67 supply straps and some signal wire of the strip.
The partitions use no TopMetal2.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them
is wider than 5 um and they run side by side for over 50 um. Every strap is
wider than 5 um, so the rule applies beside each of them. The router is kept
out of TopMetal2 for 3 um beside each strap and adds the layer's own 2 um of
spacing to that blockage. The project's TopMetal2 spacing script holds every
signal wire beside a strap to 5 um in ``make signoff``. On release 3.2's
layout the closest is 7.18 um away over 68 runs (run own-checks-9), against
6.82 um over 68 runs in release 3.1 and 5.62 um over 74 runs in release 3.0.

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

Release 3.3 changes no supply wire, and its top's drop is 0.052% at
120 MHz and 0.060% at 140 MHz, the worse rail (run eco-signoff-4).

.. list-table:: Static IR drop of release 3.2 (run grade-signoff-3)
   :header-rows: 1

   * - Level
     - Counted from
     - Limit
     - ``VDD``, 120 MHz
     - ``VSS``, 120 MHz
     - ``VDD``, 140 MHz
     - ``VSS``, 140 MHz
   * - top
     - 34 ``VDD`` and 33 ``VSS`` straps on TopMetal2
     - 1.5%
     - 0.052%
     - 0.047%
     - 0.060%
     - 0.055%
   * - partition
     - 11 ``VDD`` and 10 ``VSS`` straps on TopMetal1
     - 1.5%
     - 0.051%
     - 0.046%
     - 0.059%
     - 0.053%

Added, the two levels drop 0.103% on ``VDD`` and 0.093% on ``VSS`` at
120 MHz and 0.120% and 0.109% at 140 MHz, against the block's 3%. In release
3.1 the top dropped 0.051% on ``VDD`` and the partition 0.067% at 120 MHz
(run grade-signoff-2).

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
The layouts of releases 3.0 to 3.2 are new, and they have not been examined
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
section "Top clock and routing". The ``clk`` tree of the strip has 2,352
registers and 41 spare flops among its sinks, and the ``ring_clk`` tree 166
registers. The top's timing views give the insertion delay of each clock
pin at each corner. In release 3.2 sign-off gives ``clk`` a latency of
2.484 ns at the slow corner, a skew of 0.132 ns and a slew of 66.0 ps, and
``ring_clk`` a latency of 0.590 ns. Each partition's registers lie +0.038 to
+0.090 ns from the registers of its lanes (runs grade-signoff-3 and
own-checks-9). Release 3.3 edits no clock net: its 13 new registers are spare
flops that were already ``clk`` sinks, and with them counted the top's
registers spread over 0.125 ns (run own-checks-11). The trees are new, so release 3.1's figures (2.372 ns, 0.202
ns and 0.740 ns) do not carry over.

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
The arrivals differ from release 3.1's, because the clock trees are new, so
take them from release 3.2's netlist and extraction. With the chip's side
at these budgets, the flat timing of release 3.2 leaves at the slow corner
+1.991 ns on the ingress inputs and +1.515 ns on ``in_ready`` and the egress
outputs at 7.142 ns, and +3.182 ns and +2.706 ns at 8.333 ns. The ring
inputs and outputs leave +20.985 ns and +20.882 ns (run own-checks-9).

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
strip's ``clk`` flip-flops, the clip flags' registers and release 3.3's 13
registers among them, are split among the eight ``clk`` chains by location,
and each partition holds 2,994 flip-flops on its eight chains. In release
3.3 the ``clk`` chains 0 to 7 hold 1,792, 1,796, 1,796, 1,801, 1,794, 1,794,
1,793 and 1,797 flip-flops, the partitions' included, and chain 8 holds 166
(run own-checks-11). Release 3.2's chains held 1,792, 1,793, 1,793, 1,797,
1,792, 1,793, 1,793 and 1,797: each new register joined the chain of its
neighbours, between two registers whose clocks arrive within 0.1 ns of its
own. Each output repeats its chain's input exactly the chain's length
later, with no inversion. The unused spare flip-flops lie on no chain. The SRAMs' BIST ports are
tied off in their wrappers, so the block offers no memory test of its own.

Spare cells
-----------

The block holds clusters of spare cells, so that a late fix can be made in
the metal layers alone. Each partition holds 25 clusters and the strip 41,
141 in the chip. Release 3.3 used 78 of the strip's spares for
``LAST_ORDER_ERROR``; the partitions' spares have not been used. The Bitterling-VCT floorplan
page, section "Spare cells", gives the grid, the reach, the clock leaves and
the reason for each kind, and draws each level with its spares marked.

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

Release 3.3's change was made with the metal-only ECO library of the flow
(``flow/lib/metal_eco.tcl`` and its procedures), the first on the clocked
spare flops: each used flop kept its clock leaf, and the stage refuses any
clock net edit. ``bvct_top.spare_map.txt`` in the hand-off lists every used
spare with what it implements and each pin's net, and the spares' names are
unchanged. What is left is the chip's ECO resource:

.. list-table:: Spares used and left after release 3.3 (runs eco-top-5 and own-checks-11)
   :header-rows: 1

   * - Kind
     - Strip, used
     - Strip, left
     - Each partition, left
     - Chip, left
   * - ``flop``
     - 13
     - 28
     - 25
     - 128
   * - ``mux``
     - 22
     - 60
     - 50
     - 260
   * - ``nand2``
     - 1
     - 81
     - 50
     - 281
   * - ``nor2``
     - 12
     - 70
     - 50
     - 270
   * - ``inv``
     - 25
     - 57
     - 50
     - 257
   * - ``nand3``
     - 1
     - 40
     - 25
     - 140
   * - ``aoi21``
     - 4
     - 37
     - 25
     - 137
   * - ``oai21``
     - 0
     - 41
     - 25
     - 141
   * - all but ties
     - 78
     - 414
     - 300
     - 1,614

The used spares lie in 14 clusters along the corridor from the ingress's
header registers to the register file (clusters 3 to 8 and 25 to 32). The
clusters within 150 um of the sequencer, the register file and the ring
crossing still hold release 1.1's need, with 20 flops, 44 muxes, 65 NAND2,
54 NOR2, 41 inverters and 32 NAND3 left unused among them (run
own-checks-11). Of the 28 spare flops left at the top, 15 arrive 10 ps or
more inside the core registers' clock window at both corners and need no
clock work for a register (run eco-top-5). The partitions' 1,600 spares
serve a change inside the partition, which changes all four placements,
since the partition is hardened once.

Speed
-----

Release 3.3 meets both grades on one layout, and the 140 MHz grade is the
tighter.

.. list-table:: Worst slack of release 3.3 (runs eco-signoff-4 and grade-signoff-3)
   :header-rows: 1

   * - Level
     - Setup, slow corner, 120 MHz
     - Setup, slow corner, 140 MHz
     - Hold, fast corner, both grades
     - Release 3.2, setup at 120 / 140 MHz and hold
   * - ``bvct_top``
     - +1.420 ns
     - +0.229 ns
     - +0.081 ns
     - +1.472 / +0.281 ns, +0.082 ns
   * - ``bvct_trk``
     - +0.772 ns
     - +0.232 ns
     - +0.081 ns
     - the same layout

At 140 MHz the top's worst path runs from the header register
``pin_data[170]`` through the ``pin_error`` net, which release 3.3 taps,
into the broadcast registers of ``u_trk3``'s lane. The partition's
worst path is the divider's gain register into the imaginary-part
multiplier's low stage. The sizing recovery stage takes cells down a drive
while paths keep the route margin, and took the flow's slack at 140 MHz
from +0.344 to +0.140 ns in the partition. Flat timing of the whole block
with the partitions' netlists gives +0.228 ns at 140 MHz and +1.338 ns
at 120 MHz on release 3.3 (run own-checks-11), against +0.231 and +1.337 ns
on release 3.2 (run own-checks-9).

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
