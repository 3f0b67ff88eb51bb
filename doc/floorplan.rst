Bitterling-VCT floorplan
========================

This page gives the floorplans of the tracker partition ``bvct_trk`` and of
the top level ``bvct_top``, their power grids, pins and scan chains, and how
you check a placed level against them. The data flow sets both floorplans.
Every bus enters and leaves a partition on its south edge, and the four
partitions stand in one row over a strip of top-level logic, so no bus passes
a partition or an SRAM on its way to another partition.

Tracker partition
-----------------

The partition is 830.40 um wide and 1,262.52 um high (1,730 sites by 334
rows), with the core 4.80 um in from the east and west edges and 3.78 um from
the north and south edges. Bank 0 lies along the north edge with its pins
facing south, and a band 110 um high below it holds the bank's address, write
and read registers. Banks 1 and 2 stand on end along the west and east edges,
their pin edges facing the column of logic between them. The datapath fills
the column and the band along the south edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
     - Pins face
   * - ``u_bank0.u_sram``
     - R0
     - 22.56, 1065.96
     - south
   * - ``u_bank1.u_sram``
     - R90
     - 4.80, 170.10
     - east
   * - ``u_bank2.u_sram``
     - R270
     - 634.08, 170.10
     - west

No placement row lies within 10 um of a bank, and rows shorter than 20 um
beside a bank are removed. At placement the standard cells take 52% to 54% of
the core less the banks and their halos, against the target of 52%.

.. image:: images/bvct_trk_place.png
   :width: 50%

All 139 pins lie on Metal4 along the south edge, 4.8 um apart and centred on
the edge, in the order of the partition's ports: ``clk``, ``rst_n``, the
``bc_`` inputs, the ``rt_`` outputs, then ``scan_en``, ``scan_mode``,
``scan_in`` and ``scan_out``.

Top level
---------

The die is 3,460.32 um wide and 1,701.00 um high. The four partitions stand
in one row along the north edge, ``u_trk0`` to ``u_trk3`` from west to east,
in R0 so that their pins face the strip below. The channels between them are
30.24 um wide, and a halo of 15.12 um keeps placement rows out of the
channels and off the partitions' south edges.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
     - Pins face
   * - ``u_trk0`` to ``u_trk3``
     - R0
     - 24.00, 884.64, 1745.28 and 2605.92 at 434.70
     - south
   * - ``u_qr_table.u_table0.u_sram``
     - MX
     - 437.76, 22.68
     - north
   * - ``u_qr_table.u_table1.u_sram``
     - MX
     - 884.16, 22.68
     - north

The two table SRAMs sit side by side at the south edge of the west half,
centred under the channel between ``u_trk0`` and ``u_trk1``. They stand 20 um
above the core's south edge, and a placement blockage keeps that strip free,
so that the wires of the bus pins below them can run east and west on Metal3
and Metal5 before they turn north.

Each partition's broadcast and return registers (the sequencer's
``g_broadcast[k]`` and the egress's ``g_return[k]``) are held in a band
120 um deep directly south of partition k. The placer puts the ring node at
the west end beside its pins, and the ingress, sequencer and egress in the
middle of the strip behind the bus pins.

.. image:: images/bvct_top_place.png
   :width: 100%

The bus pins lie on Metal4 along the south edge, 2.88 um apart, in the order
of the Bitterling-VCT interface page, section "South-edge pin order". Each
victim line's group is centred under its partition and the header group on
the die. Clocks, resets, ring and scan pins lie on Metal3 along the west edge
of the strip, 3.36 um apart, from ``clk`` at the top to ``scan_out[8]``.

Power grid
----------

Both levels run Metal1 rails along the cell rows, and each SRAM's supply pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Purpose
   * - partition
     - TopMetal1
     - 4.0
     - 79.46
     - straps over the whole core, stacked down to the rails, and the supply pins
   * - partition
     - Metal5
     - 2.0
     - 20.0
     - straps over bank 0, crossing its upright Metal4 supply pins
   * - top
     - TopMetal1
     - 4.0
     - 75.6
     - straps over the strip, stacked down to the rails and the tables' Metal5
   * - top
     - TopMetal2
     - 8.0
     - 50.4
     - straps over the whole die, joined to each partition's TopMetal1 pins
   * - top
     - Metal5
     - 2.0
     - 20.0
     - straps over each table SRAM, crossing its upright Metal4 supply pins

The side banks' Metal4 supply pins run east to west, so the partition's
TopMetal1 straps reach them through stacked vias with Metal5 landing pads.
Their short ``VDD!`` pins end 39 um in from the pin edge, so the TopMetal1
pitch is set from the placed banks to put a ``VDD`` strap over each bank's
short pins. The top's TopMetal2 straps are wider than 5 um, and the gap
between neighbouring straps is 17.2 um.

Scan chains
-----------

After the floorplan, every flip-flop is swapped for its scan twin, and its
``SCE`` pin is tied to ``scan_en``. After a first global placement the flops
of each clock are split from west to east into strips of equal count, one a
chain, and each chain runs up the west half of its strip and back down the
east half. No chain ends on a synchronizer's first stage. The cells are then
placed again around the new nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - From
     - To
   * - partition
     - 8 on ``clk``
     - ``scan_in[i]``
     - ``scan_out[i]``
   * - top
     - 8 on ``clk``
     - ``scan_in[i]``
     - ``u_trk0/scan_in[i]``, then through ``u_trk1`` to ``u_trk3`` to ``scan_out[i]``
   * - top
     - 1 on ``ring_clk``
     - ``scan_in[8]``
     - ``scan_out[8]``

Running and checking
--------------------

Make runs each level's floorplan and placement stages (``make floorplan-trk``,
``place-trk``, ``floorplan-top``, ``place-top``) and writes ``1_floorplan``
and ``2_place`` databases with a DEF of each into the level's build folder.
``make views-trk`` writes the placed partition's abstract and a timing model
for each corner, one corner a session, from the functional constraints
without driving cells and derates, since the top derates the model's arcs
itself. The top is floorplanned and placed on these views. The placement stage reports timing at the slow corner with the
functional constraints and 5% derates. A stage stops with an error on an
endpoint without a constraint, a constraint that matches nothing, a macro
that is not fixed, off the grid, outside the core or overlapping another, a
supply pin on no net or a broken grid, or an illegal placement.

Two scripts hold a placed level to this page. Run them with the
place-and-route tool, with ``LEVEL``, ``BUILD`` and ``THREADS`` set as for
the stages, and ``STAGE`` for a database other than ``2_place``.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
   * - ``scripts/check_floorplan.tcl``
     - utilization against its target, cells inside halos and blockages,
       macro orientation and the edge their pins face, pin edges, layers,
       order and centring, every chain traced from input to output, routing
       layers against the locked limits, channel widths at the top, and the
       TopMetal2 spacing of wide straps
   * - ``scripts/check_access.tcl``
     - global routing overflow near each macro, access to every pin, global
       routes to every macro signal pin, grid vias on every macro supply pin,
       a trial detailed route, and the connectivity of each supply net

Each prints its figures as it runs and exits with 1 on a miss.
``scripts/layout_image.tcl`` draws a placed level with the open OpenROAD
build, with ``IMAGE`` naming the picture and ``QT_QPA_PLATFORM=offscreen``.

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup slack (ns)
     - Worst hold slack (ns)
     - Utilization
     - Global route overflow
     - Trial route violations
   * - partition
     - +0.996
     - -0.474
     - 53.1%
     - 0
     - 0
   * - top
     - +1.003
     - -0.074
     - 16.4%
     - 0
     - 0

The slacks come from the placement stage of trk-route-5 and top-route-4,
and the partition's utilization from ``make check-trk`` on the same
placement. The top's utilization and the trial routes at both levels were
measured on the placements of trk-place-3 and top-place-2, before the kit
setup was fitted, and were not run again. The overflow is that of the
routing stage's global route in trk-route-5 and top-route-4.

At both levels the worst setup path is an SRAM read into its capture register
(6.45 ns of clock to output at the slow corner). The hold misses of both
levels are at SRAM data inputs (the banks, and table 1 at the top) with ideal
clocks, and the early SRAM clocks of the clock tree stage cover them.

Clock tree
----------

The partition has one tree, on ``clk``. The tree builder puts at most eight
sinks under each leaf buffer, since the Liberty fanout limit of 8 holds for
clock nets too, and keeps the skew within 0.15 ns. From the clock tree on,
every stage estimates wires with the kit setup's fitted values for each
layer, which the Bitterling-VCT kit setup and correlation page derives. On
the routed partition the estimate on global routes comes within 3.6% of the
extraction.

The three banks are clocked early. Their data and mask inputs need up to
1.05 ns of hold at the slow corner, and the hold uncertainty adds 0.05 ns,
while the shortest path from a register brings 0.26 ns. Each bank clock
therefore leads the mean register clock by about 0.84 ns. The tree builder
ignores clock latency on pins, so the stage takes the bank clock pins off
the clock before it builds the tree. It then hangs each bank on a buffer of
its own from a tree net. It tries every tree net that arrives early enough,
every buffer from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, and a place beside
the net's driver or beside the bank pin. It keeps the branch whose lead
comes nearest 0.84 ns with an edge sharper than 0.15 ns at the pin. The
branch has the plain routing rule of a leaf net, and later repairs leave it
alone.

Once the tree stands, the stage reads the constraints of both modes again
with propagated clocks, so that the port delays count from the mean register
clock. It repairs slew, load and fanout, on ports under case analysis too, so
that ``scan_en`` drives its 2,986 scan enables through a buffer tree with a
fanout of 8 at most. It then repairs setup with the kit's margin of 0.133 ns
and hold with 0.1 ns in hand, in both modes at the slow and fast corners, and
legalizes the placement. The stage stops on a bank lead that misses 0.84 ns
by over 0.1 ns and on any pin beyond its slew, load or fanout limit.

.. list-table:: Clock tree of the routed partition
   :header-rows: 1

   * - Corner
     - Mean insertion delay (ns)
     - Latest insertion delay (ns)
     - Skew (ns)
     - Leads of banks 0, 1 and 2 (ns)
   * - slow
     - 1.166
     - 1.207
     - 0.086
     - 0.749, 0.785, 0.758
   * - fast
     - 0.563
     - 0.607
     - 0.074
     - 0.343, 0.378, 0.352

Routing
-------

The routing stage first puts an ``sg13g2_antennanp`` diode beside each of the
97 input pins. The top reaches these pins over up to 400 um of channel, and
the diode's area, which the partition's abstract states, keeps those wires
within the antenna ratio without diodes at the top.

Signal and clock nets route on Metal2 to Metal5, within the partition's top
routing layer Metal5, on tracks 0.48 um apart across and 0.42 um apart
upwards, the pitch of the cells' pins. The global
router keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
for the detailed router. The stage repairs timing on the global routes, with
the routed setup margin of 0.108 ns and 0.1 ns of hold in hand, and routes
the repaired nets again. It goes on to detailed routing only if no gcell
edge overflows, the worst setup slack is above -0.1 ns and the worst hold
slack above -0.05 ns. It then repairs antennas with 30% of each ratio in
hand, routes in detail and mends the markers that are left. Plain fill cells
close the rows. Decap cells are left out, since they break the Metal1
spacing rule M1.b.

The ECO stage times the routed partition on its extraction, with 12% more
capacitance than the rules at the slow corner and 12% less at the fast, as
sign-off does. It makes the level's edits among the routes and routes them.
The partition's edit pads each bank input that comes within 0.1 ns of its
hold time with a delay cell. On the present layout it pads three data
inputs of bank 2. The final stage checks the routes once more, writes
``6_final.odb`` and ``6_final.def`` and merges the layouts of the cells and
the banks into ``6_final.gds`` with KLayout. The kit's layer map puts each
pin on its layer's drawing and pin purposes with a label, so the pins need
no copy.

.. list-table:: Back-end targets
   :header-rows: 1

   * - Target
     - What it writes into ``build/bvct_trk``
   * - ``make cts-trk``
     - ``3_cts.odb``
   * - ``make route-trk``
     - ``5_route.odb``, and ``5_1_grt.odb`` after the global route
   * - ``make eco-trk``
     - ``5_eco.odb``
   * - ``make final-trk``
     - ``6_final.odb``, ``6_final.def`` and ``6_final.gds``
   * - ``make final-views-trk``
     - ``final/bvct_trk_slow.lib``, ``_typ.lib``, ``_fast.lib`` and
       ``final/bvct_trk.lef``
   * - ``make measure-trk``
     - the logs of the three measurements below
   * - ``make image-trk``
     - the picture at the end of this section

The views for the top come from the routed database, one corner a session,
each timed on the extraction at that corner's capacitance, from the
functional constraints without driving cells and derates.

Three measurements hold the routed partition to its plan. Each prints its
figures as it runs and exits with 1 on a miss. ``make measure-trk`` runs them
after an OpenRCX extraction of ``6_final.def``, and it compares the slack
with the sign-off report ``build/signoff/bvct_trk/report.json``, or the one
that ``TRK_REPORT`` names.

.. list-table::
   :header-rows: 1

   * - Script
     - What it measures
     - Limit
   * - ``scripts/clock_tree.tcl``
     - insertion delay, skew and bank leads at the slow and fast corners
     - skew 0.15 ns, latest insertion delay 1.6 ns, bank lead
       0.84 +- 0.1 ns at the slow corner
   * - ``scripts/rc_correlation.tcl``
     - wire capacitance estimated on global routes against OpenRCX, in
       total over the nets longer than 100 um
     - 5%
   * - ``scripts/stage_prediction.tcl``
     - worst setup slack on global routes against sign-off, on the final
       netlist
     - 150 ps

Results after routing
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ``func`` and ``shift``, slow corner
     - +0.947 ns and +10.537 ns
   * - Worst hold slack, fast corner
     - +0.088 ns
   * - Global route overflow, router markers, DRC and LVS faults
     - 0
   * - Standard-cell area
     - 300,826 um2
   * - Signal wire
     - 796,697 um
   * - Capacitance on global routes against OpenRCX
     - 62.19 pF against 64.51 pF
   * - Worst setup slack on global routes against sign-off
     - +1.037 ns against +0.947 ns

The worst setup path ends in the middle stage of the real-part multiplier.
The worst hold paths run from the broadcast inputs, whose smallest input
delay is 0, into the issue registers at the fast corner.

.. image:: images/bvct_trk_route.png
   :width: 50%

Top clock and routing
---------------------

From the clock tree on, the top reads the routed partition's views from
``build/bvct_trk/final``, which make passes to each stage as
``PARTITION_VIEWS``. Their timing views state the partition's insertion delay
at its clock pin, 1.15 ns at the slow corner and 0.55 ns at the fast, and the
top's trees are balanced against it. Sign-off must read the same views.

``clk`` enters on the west edge. A trunk of nine ``sg13g2_buf_16`` runs
along the north edge of the strip to a middle point, splits to two branch
points and ends in a tap below each partition's clock pin, so the four taps
lie the same way down the trunk and the pins see the clock within 4 ps of each
other. The tree builder then hangs the strip's registers and clock gates on
the port as well. It counts the trunk and each partition's insertion delay,
and balances the strip's registers against them, the broadcast and return
registers south of each partition among them. Each leaf takes 8 sinks at
most, the Liberty fanout limit, and the skew bound is 0.15 ns. ``ring_clk``
gets a tree of its own at the west end.

The two table SRAMs are clocked 0.84 ns ahead of the registers, like the
partition's banks, so that their data and mask inputs meet 1.05 ns of hold.
The stage takes their clock pins off the clock before the tree is built, and
then hangs each on a buffer or an ``sg13g2_dlygate4sd1_1`` from a tree net
within 800 um, placed at a share of the way from the net's driver to the
pin. It keeps the branch whose lead comes nearest 0.84 ns and stops on a lead
that misses by over 0.1 ns.

Two settings of the placement change at this stage. The lanes that held the
broadcast and return registers are released, because the legalizer keeps
every other cell out of them and would push the leaf and repair buffers of
those registers up to 120 um away. The cells are padded by two sites on each
side, which spreads the clumps that placement left among the register file
and the sequencer. The trunk routes on Metal4 and Metal5, and the trees on
Metal2 to Metal5, whose wire values the estimates before routing use, so
the balance struck at this stage holds once routed. Then the stage reads
the constraints of both modes again with propagated clocks, repairs
``scan_en``'s buffer tree and the limits, and repairs setup and hold at the
slow and fast corners, as for the partition.

Before global routing, the top puts an ``sg13g2_antennanp`` beside each
partition input and beside each gate that a partition drives, 546 in all,
besides the diodes at its own input ports. The partition's abstract in the
database states no antenna figures, so the router sees neither the gates
behind those inputs nor the wire in front of those outputs. It also blocks
TopMetal2 for 3 um beside each of the 67 supply straps wider than 5 um. The
kit wants 5 um between TopMetal2 lines where one of them is wider than 5 um
and they run side by side for over 50 um, and the router keeps only the
layer's 2 um from a blockage.

Signal nets route on Metal2 to TopMetal2. Global and detailed routing,
antenna repair, fill and the ECO stage run as for the partition. The top's
ECO pads each table and partition input within 0.1 ns of its hold time with a
delay cell, and finds none on the present layout. The final GDS holds the
top's own layout, the kit's cells, the table SRAMs and four placements of
the partition's ``6_final.gds``.

.. list-table:: Top back-end targets
   :header-rows: 1

   * - Target
     - What it writes into ``build/bvct_top``
   * - ``make cts-top``
     - ``3_cts.odb``
   * - ``make route-top``
     - ``5_route.odb``
   * - ``make eco-top``
     - ``5_eco.odb``
   * - ``make final-top``
     - ``6_final.odb``, ``6_final.def`` and ``6_final.gds``
   * - ``make measure-top``
     - the logs of the three measurements below
   * - ``make image-top``
     - the picture at the end of this section

``make measure-top`` holds the routed top to its plan. Each measurement prints
its figures as it runs and exits with 1 on a miss.

.. list-table::
   :header-rows: 1

   * - Script
     - What it measures
     - Limit
   * - ``scripts/channels_top.tcl``
     - the channels between neighbouring partitions and between the tables
     - 40 um
   * - ``scripts/clock_tree_top.tcl``
     - insertion delay and skew of both clocks, each partition's clock pin
       plus its insertion delay against its lane registers, and the table
       leads, at the slow and fast corners
     - skew 0.2 ns, insertion delay 3 ns, partitions within 0.15 ns,
       table lead 0.84 +- 0.1 ns at the slow corner
   * - ``scripts/topmetal2_spacing.py``
     - the gaps in the final GDS between TopMetal2 lines that face each
       other for over 50 um where one of them is wider than 5 um
     - 5 um

.. list-table:: Clocks of the routed top
   :header-rows: 1

   * - Corner
     - ``clk`` registers, mean and skew (ns)
     - Partition clock pins (ns)
     - Partitions against lanes (ns)
     - Table leads (ns)
     - ``ring_clk`` mean and skew (ns)
   * - slow
     - 2.115, 0.121
     - 0.938 to 0.942
     - -0.053 to +0.000
     - 0.809, 0.833
     - 0.578, 0.016
   * - fast
     - 0.975, 0.143
     - 0.451 to 0.452
     - +0.016 to +0.064
     - 0.386, 0.401
     - 0.252, 0.011

.. list-table:: Results of the routed top
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, slow corner
     - +1.686 ns
   * - Worst hold slack, fast corner
     - +0.087 ns
   * - Global route overflow and router markers
     - 0
   * - Channels
     - 30.24 um between partitions, 29.76 um between the tables
   * - Closest TopMetal2 run beside a wide line
     - 5.62 um
   * - Standard-cell area
     - 220,228 um2
   * - Signal wire
     - 1,120,841 um, of which 1,875 um on TopMetal1 and TopMetal2

.. image:: images/bvct_top_route.png
   :width: 100%

Line initialization ECO
-----------------------

Release 1.1 adds the line initialization to the routed top of release 1.0 as
an all-layer ECO, since the top holds no spare cells. ``make final-eco`` runs
``flow/eco/functional_eco.tcl`` on ``build/bvct_top/6_final.odb`` with the
gate list in ``flow/eco/line_reinit.tcl`` and writes the result to
``build/eco/bvct_top/``. The partitions and the released databases do not
change.

The gate list names the release's own cells and nets, so it serves only that
database. It adds 54 gates and five scan flops. The flops take the names
that synthesis gives the patched RTL's registers, so the equivalence check
matches them, and each gate sits in front of one register or macro input, or
decodes the write to ``CONTROL`` from the ring crossing's registers. The new
flops join scan chain 3 ahead of ``u_sequencer.reinit_pending``.

The stage takes out the fill, places each new cell at the mean of the placed
pins on its nets (a gate in front of a macro pin at the pin itself), hangs
each new flop on the nearest clock leaf, reset and scan enable net with room
under the fanout limit of 8, and legalizes with every other cell locked. It
then puts back under its own name every fill cell that no new cell covers,
routes the touched nets again from scratch, fills the rest of the gaps and
counts what changed against the start. It stops if any start cell moved, was
resized or was removed other than fill. The stage repeats the two timing
procedures of ``flow/lib/eco.tcl`` rather than share them, because the
released layout scripts stay exactly as release 1.0 built them.

.. list-table:: Results of the ECO'd top (runs eco-top-3 and eco-signoff-1)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, of them scan flops
     - 59, 5
   * - Fill cells removed where the new cells stand
     - 115
   * - Start cells moved, resized or removed
     - 0
   * - Nets routed again
     - 151 (132 touched, 19 changed by the router beside them)
   * - Worst setup slack, slow corner
     - +0.831 ns, ``init_active`` to table 0's ``A_MEN``
   * - Worst hold slack, fast corner
     - +0.087 ns
   * - Signal wire
     - 1,147,747 um, 26,906 um more than before the ECO

Project checks
--------------

Four checks cover what the sign-off command leaves out. The first shifts
patterns through every scan chain of the final netlists, the second looks for
X on the control outputs after reset, and the third times the whole chip
with the partition's own netlist and extraction in place of its timing
views. The fourth runs the testbench with a checker bound into the drift and
noise table, which fails a run when a table SRAM is read other than for a
prefetch read of the active table, a fault that no port shows.
``make project-checks`` runs all four, and ``make scan-shift``,
``make reset-xcheck``, ``make flat-timing`` and ``make table-reads`` run them
one at a time. ``make project-checks-eco`` runs them on the ECO'd top. Each
prints its progress and figures, ends with a PASS or FAIL line, and stops
make on a miss or on anything it cannot run.

The checks work on the routed databases of both levels. The place-and-route
tool writes each level's final netlist to ``build/own/LEVEL/6_final.v``, and
OpenRCX extracts each level's final DEF to ``6_final.rcx.spef`` beside it,
with the extraction rules that the routed levels use. Both are written again
only when the database or the DEF changes.

The scan shift check starts with ``scripts/scan_shift.py``, which traces each
chain in the netlist from ``scan_in[i]`` through buffers, inverters and the
flops' ``SCD`` pins to ``scan_out[i]``. At the top it passes through
``u_trk0`` to ``u_trk3`` with the partition's chain lengths. It stops on a
chain that breaks, forks, ends at another output, crosses the partitions out
of order or mixes clocks, and on a scan flop that no chain holds. The
testbench ``tests/scan/scan_shift_tb.sv`` then holds ``scan_mode`` and
``scan_en`` at 1, runs both clocks at 40 ns and shifts a walking one, a
walking zero and 256 random bits into every chain at once. Each output must
repeat its input exactly the chain's length later, with no X. The netlists
run from X on the kit's cell and SRAM models, without timing.

The reset check runs ``tests/reset/reset_xcheck_tb.sv`` in four states. It
starts ``bvct_top`` from X with every input known, asserts ``rst_n`` and
``ring_rst_n`` for three cycles of their clocks and then releases them. It
sends in-order sweeps with random gaps, and a register request or a frame
for another node on the ring every 10 to 18 ring cycles. From the first
rising edge of each clock on, it checks ``in_ready`` and ``eg_valid`` in
every ``clk`` cycle and ``ring_out_valid`` in every ``ring_clk`` cycle,
over 4,000 ``clk`` cycles that include the initialization, one whole sweep
and most of a second.
It runs on the RTL of the design description and on the final netlists of
both levels. A run in which no word leaves or no ring request is answered
fails too, so that an idle design cannot pass.

The flat timing check, ``scripts/flat_timing.tcl``, links the top's final
netlist with the partition's for the four instances. It reads the top's
extraction, the partition's once for each instance, and the top's
constraints with the clocks propagated. The extracted capacitance is scaled
by 1.12 at the slow corner and by 0.88 at the fast, as in the routed
levels' own timing. Each session times one mode at one corner, with the
slow or fast Liberty of the cells and SRAMs. The check stops on a
constraint that matches nothing, an endpoint without a constraint or a
loaded net without parasitics, and fails on negative setup or hold slack.
The banks drive their unused data bits 63 to 56 onto nets with no load and
no wire, so it leaves those 96 drivers out of the count. The worst path of
each group and the ten worst endpoints of each go to
``build/own/flat/flat_timing.MODE.CORNER.rpt``.

.. list-table:: Settings of the project checks
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``CHECK_THREADS``
     - 4
     - threads of each simulation and timing session
   * - ``FLAT_RUNS``
     - ``func.slow func.fast shift.slow shift.fast``
     - the modes and corners that the flat timing check runs
   * - ``FLAT_SDC``
     - empty
     - constraints read in place of the mode's own
   * - ``CHECK_TRK_NETLIST``, ``CHECK_TOP_NETLIST``
     - the final netlists
     - netlists that the simulations read instead
   * - ``XCHECK_DESIGN``
     - ``design.json``
     - design description whose RTL the reset check reads

.. list-table:: Results of the project checks on the routed levels
   :header-rows: 1

   * - Check
     - Result
   * - Scan chains of ``bvct_trk``
     - 8 chains of 373 or 374 flops, 2,986 in all, each shifts through
   * - Scan chains of ``bvct_top``
     - 8 ``clk`` chains of 1,784 or 1,789 flops, of which 292 or 293 in the
       top segment, and a ``ring_clk`` chain of 166, each shifts through
   * - X on control outputs, RTL and netlists
     - none in 4,000 ``clk`` and 833 ``ring_clk`` cycles, with 3,016 words
       in, 2,997 out and 52 ring responses
   * - Flat worst setup slack, ``func``, slow and fast corners
     - +0.947 ns, +3.691 ns
   * - Flat worst setup slack, ``shift``, slow and fast corners
     - +18.319 ns, +21.411 ns
   * - Flat worst hold slack, both modes, slow and fast corners
     - +0.218 ns, +0.087 ns

The worst setup path lies inside each partition, in the middle stage of the
real-part multiplier, within 1 ps of the partition's own sign-off figure.
The worst hold paths run from ``in_data`` into the ingress pin registers at
both corners. The port budgets count from the mean clock arrival at the
top's own registers, as in sign-off, so the check leaves the partitions'
registers out of that mean while it reads the constraints. Its worst hold
slack then equals the top's sign-off figure at both corners.
