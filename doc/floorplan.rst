Bitterling-VCT floorplan
========================

This page gives the floorplans of the tracker partition ``bvct_trk`` and of
the top level ``bvct_top``, their power grids, pins, scan chains and spare
cells, and how you check a placed level against them. The data flow sets
both floorplans. Every bus enters and leaves a partition on its south edge,
and the four partitions stand in one row over a strip of top-level logic, so
no bus passes a partition or an SRAM on its way to another partition.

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
beside a bank are removed. At placement the standard cells take 54.0% of the
core less the banks and their halos, or 53.1% without the spare cells,
against the target of 52% +- 4. The target is judged with the spares,
because they take row space like any other cell.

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
and Metal5 before they turn north. A second blockage holds the logic in a
band 60 um deep along the tables' pin edge to 30% density, because the 188
signal pins of each table run along that edge.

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
placed again around the new nets, and only after that are the spare cells
inserted, so that no chain holds a spare flop.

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

Spare cells
-----------

Both levels hold clusters of spare cells, so that a late fix can be made in
the metal layers alone. A cluster holds twelve gates and four tie-low cells.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Cell
     - Count
     - Reason
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - The design's own scan flop with reset, so that a new register can
       take the reset net and join a chain like any other.
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 2
     - A multiplexer made of the other gates takes three NAND2 and an
       inverter, and control changes need many of them (17 of the 54 gates
       of release 1.1's change).
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - With the inverters they make any function.
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - Drive 2, so that an inverter can also drive a longer net or several
       loads.
   * - ``nand3``, ``aoi21``, ``oai21``
     - ``sg13g2_nand3_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - Three-input terms in one cell. An AOI21 can also stand in for a NOR2
       or an inverter, and an OAI21 for a NAND2 or an inverter.
   * - ``tie``
     - ``sg13g2_tielo``
     - 4
     - The 30 inputs of the gates, 8, 8, 8 and 6 on the four cells, within
       the fanout limit of 8.

Each spare is named ``spare_c<N>_<kind><k>``, with the cluster N and the
count k within the kind from 0, for example ``spare_c3_mux1``. The tie nets
are ``spare_c<N>_tie<k>_net``. Every input of a spare is tied low and every
output is left open. The flop's clock, reset, data, scan data and scan
enable are all low, so it sits in reset with its clock low, and no chain
holds it.

The placement stage inserts the clusters with ``flow/lib/spares.tcl`` after
the incremental global placement that follows scan stitching. A cluster goes
in as a block 19.2 um wide and 11.3 um high (three rows), and the detailed
placer legalizes it with the other cells. It spreads a cluster to at most
about 44 x 27 um in the partition and 57 x 30 um at the top (run spares-1).
The gates, tie cells and tie nets are ``dont_touch``, so repair and resizing
leave them alone. The flops are not, because a ``dont_touch`` flop has been
seen to stop the tree builder (ODB-0370). The placement stage and every
later stage (clock tree, routing and ECO) check each cluster as inserted and
stop if a spare, its cell, a tie or a tie net has changed, or if a spare
output has been connected. A metal-only change runs the same check against
its spare map, as described under `Using the spares`_.

Pitch and count
~~~~~~~~~~~~~~~

The clusters stand on a grid of 150 um pitch, which each level's setup gives
as ``spare_pitch``. At that pitch the spares come to 2.7% of the
partition's placed cells and less than one point of the top's utilization.
A fix anywhere in the rows then finds a cluster within about one pitch, and
the floorplan check holds the distance from every register to its nearest
cluster to the pitch.

The grid holds as many points in each direction as the rows' extent holds
whole pitches, and it is centred on the rows. A cluster goes on every point
where it lies on rows clear of every macro, halo, blockage and region.
Points over a macro stay empty, and no cluster moves to make up for them.

.. list-table:: Spare cells of the routed levels (runs trk-signoff-3,
   top-signoff-6 and own-checks-5)
   :header-rows: 1

   * - Level
     - Grid and first point (um)
     - Points off the rows
     - Clusters
     - Cells
     - Area (um2)
     - Farthest register (um)
   * - partition
     - 5 x 7 from 115.2, 79.2
     - 10, on banks 1 and 2
     - 25
     - 400
     - 4,990
     - 106.6
   * - top
     - 23 x 2 from 80.2, 136.7
     - 6, over the tables
     - 40
     - 640
     - 7,983
     - 149.3
   * - chip, four partitions and the top
     -
     -
     - 140
     - 2,240
     - 27,943
     -

The spares raise the partition's utilization at placement from 53.1% to
54.0% and the top's from 17.0% to 17.6%. The plan estimated about 55
clusters at the top from the area of its rows. The grid holds two lines in
the top's 416 um of rows, though, and the tables take six points, so the top
has 40. Its farthest register, ``u_ingress.pin_data[47]``, lies 149.3 um from
cluster 3, only 0.7 um inside the limit. A grid rounded to the nearest
count (23 x 3 at the top) put its outer lines in the lanes and in the band
along the tables, gave 35 clusters and left the farthest register 529.5 um
from a cluster, so it was not used (run spares-1).

Reach at the top
~~~~~~~~~~~~~~~~

A change at the top lands mostly in the sequencer, the register file and the
ring crossing. The floorplan check takes the clusters whose centre lies
within 150 um of a register or clock gate of ``u_sequencer``,
``u_registers`` or ``u_ring_crossing``, and counts their spares kind by kind
against release 1.1's line initialization mapped onto the mix. That change
added 54 gates and five flops. Built from the mix, the gates take 88 cells.
A NOR2 with an inverted input becomes a NOR2 behind an inverter, an AND or
OR gate the inverted NAND or NOR, and a four-input gate a two-level tree of
NAND2 and NOR2.

.. list-table:: Release 1.1's change built from the mix
   :header-rows: 1

   * - Gate in release 1.1
     - Count
     - Cells from the mix
     - Cells in all
   * - MUX2
     - 17
     - MUX2
     - 17
   * - NOR2 with an inverted input
     - 15
     - NOR2, INV
     - 30
   * - NOR2
     - 6
     - NOR2
     - 6
   * - OR2
     - 6
     - NOR2, INV
     - 12
   * - AND2
     - 2
     - NAND2, INV
     - 4
   * - AND3
     - 1
     - NAND3, INV
     - 2
   * - NOR4
     - 2
     - 2 NOR2, NAND2, INV
     - 8
   * - AND4
     - 1
     - 2 NAND2, NOR2
     - 3
   * - OR4
     - 1
     - 2 NOR2, NAND2
     - 3
   * - NAND3
     - 1
     - NAND3
     - 1
   * - INV
     - 2
     - INV
     - 2
   * - All
     - 54
     -
     - 88

On the routed top 33 of the 40 clusters lie within reach, 29 of them near
the sequencer, 11 near the register file and 10 near the ring crossing
(run own-checks-5). A cluster near two blocks counts once.

.. list-table:: Spares within reach at the top against the need
   :header-rows: 1

   * - Kind
     - Needed
     - Within reach
   * - flop
     - 5
     - 33
   * - MUX2
     - 17
     - 66
   * - NAND2
     - 7
     - 66
   * - NOR2
     - 34
     - 66
   * - INV
     - 28
     - 66
   * - NAND3
     - 2
     - 33
   * - AOI21, OAI21
     - none
     - 33 each

NOR2 sets the number of clusters that must lie within reach, 17 with two
NOR2 each. The AOI21 and OAI21 are left out of the need and serve as margin.

Using the spares
~~~~~~~~~~~~~~~~

Release 2.1 is the first change made with the spares. It builds the clip
flags of ``STATUS`` from 41 spares of release 2.0's routed top, and every
cell keeps its place and master (run eco-top-4). The partition's spares are
not used.

A change is written as a Tcl file such as ``flow/eco/clip_flags.tcl``. It
lists each gate and register of the new logic in a kind of the mix, with the
name of the gate or register that it implements and the net on each pin. The
nets of the start that carry the register file's strobes are found by
simulating the start's netlist (``flow/eco/find_taps.py``). The metal-only
ECO stage (``flow/lib/metal_eco.tcl``) reads the routed start, sources the
change with the procedures of ``flow/lib/eco_spares.tcl``, and stops if a
cell was added, removed, moved or resized.

Gates
^^^^^

The change names an anchor where its signals meet. For the clip flags it
lies midway between ``u_registers.saturations[0]`` and
``u_egress.saturation_increment[0]``. Where buffers copy a signal of the
start onto several nets, the copy with a pin nearest the anchor is tapped.
The gate with the most placed neighbours is mapped first. Each gate goes
onto the free spare of its kind whose centre lies nearest the centre of its
placed pins, and a net of the start counts there with its pin nearest the
anchor only. An input that the logic holds low stays on its cluster's tie
net.

Registers
^^^^^^^^^

A new register takes a free spare flop in a cluster that still has two
free inverting spares, if one lies within 150 um more than the nearest free
flop. Hold decides its clock net. The candidates are the nets of the ``clk``
tree with room under the fanout limit of 8, other than the tables' early
branches and the partitions' clock pins, that arrive at most 0.1 ns before
the registers that launch the new register's data at the fast corner.
A leaf wins over a net of the level above the leaves unless that net lies
over 200 um nearer. A register on a net above the leaves hangs behind a pair
of inverting spares of its own cluster, which brings its clock back among
its neighbours'. A NOR2 whose second input stays tied low serves as the
second inverter where the cluster has no second free inverter.

Release 2.0's top had room on four leaves only. Three new registers hang on
leaves and the other five behind a pair. Pairs taken from far clusters, or no
pairs at all, widened the ``clk`` skew past the limit of 0.20 ns in trials
(run eco-top-4). With pairs of their own clusters the skew at the slow corner
is 0.194 ns, against 0.157 ns before, and table 1's clock leads by 0.746 ns
(run own-checks-6).

Each new register goes into a ``clk`` chain in front of a register on the
same clock net, best one whose chain predecessor is on that net too or
arrives at most 0.05 ns earlier. Where no register on the net serves, it goes
in front of the nearest core register whose clock arrives no more than 0.1 ns
after its own. The chain grows by one. The register takes its reset from the
nearest net of the core reset tree with room under the fanout limit, and its
scan enable from the nearest such net of the ``scan_en`` tree.

Before routing, the stage times the edited netlist in both modes, with the
start's extraction on every old net and no wire on the new ones, which makes
the new nets' hold pessimistic. It stops on negative hold slack and on a pin
over its fanout limit.

Wiring
^^^^^^

``flow/lib/held_wires.py`` keeps every old wire. It cuts back the stub of
each pin that left a net and holds every other old wire as a blockage.
``flow/lib/eco_route.tcl`` then routes only the new nets and branches, on
Metal2 and Metal3 with pin access on Metal1, and each branch joins its old
net at one tap on a Metal2 or Metal3 wire or via. A spare tie net that lost
loads is routed again whole on Metal1 to Metal3, because its old wire
crosses the pins that the used spares now need. So is an old net whose wire
runs over a pin that left it, if the net lies below Metal4. Wires from
Metal4 up are never cut. The check stage (``flow/lib/metal_eco_check.tcl``)
reads the result back, holds it to the
start's cells and to the committed spare map, and checks its routes,
antennas, timing and electrical limits. For the clip flags 113 nets changed
on Metal1 to Metal3 and Via1 to Via2 alone, with no router marker
(run eco-top-4).

``make final-eco`` runs these steps on release 2.0's routed top in
``build/eco/bvct_top`` and writes its ``6_final`` database, DEF and GDS.

Spare map
^^^^^^^^^

The stage writes a spare map of every spare that the change used, and
``eco/spare_map.txt`` holds the committed copy. Lines that begin with ``#``
are comments. Every other line gives the spare, its kind, the cell that it
implements and each signal pin as ``pin=net``, sorted by pin, for example::

   spare_c4_nand20 nand2 u_registers.clipped_clear_n[3] A=eco_status_write B=net1616 Y=eco_clear_n3

A spare of a clock pair implements the register's name followed by
``.clock_pair``. A spare that the map does not list is unused and must stay
as inserted. The build stops with ``SPARE MAP FAIL`` when the written map
(``build/eco/bvct_top/spare_map.txt``) differs from the committed one, so a
change of the flow or the start that moves a gate onto another spare shows
at once.

The checks in the table below read the map. A used spare is held to the nets
of its line and counted as the register or gate that it implements, and every
other spare is held as inserted. Without a map each check works as on release
2.0. A level changed with its spares then fails the spare check and the
floorplan check, but passes the clock tree measurement and the scan shift
check, which count a used flop as a register (run check-bad-6). Always check
such a level against its map.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does with the map
   * - spare check of the ECO stages
     - holds each used spare to the nets of its line with ``dont_touch``
       cleared, and every other spare, tie cell and tie net as inserted
   * - floorplan check (``make check-eco``)
     - counts the used flops as registers on the chains, and the spares
       left kind by kind
   * - clock tree measurement of the top (``make measure-eco``)
     - takes the used flops as sinks, and fails on an unused flop that a
       clock reaches
   * - scan shift (``make project-checks-eco``)
     - requires every used flop on a chain, and fails on an unused flop that
       a chain holds
   * - clock arrivals on touched nets (``make measure-eco``)
     - lists the clock arrival of every old register under the clock nets
       that the map's registers and clock pairs hang on, on release 2.0's
       top (``leaf_arrivals_start.log``) and on the changed one
       (``leaf_arrivals.log``)

The first four were seen to fail on bad inputs, among them a used spare
wired against its map, a map line that does not parse and a map that leaves
a used flop unused (run check-bad-6). The arrival lists judge nothing and
are compared by reading them.

The floorplan check keeps each cluster's centre as inserted, so using a
spare moves no centre. The farthest register of the changed top,
``u_ingress.pin_data[47]``, still lies 149.3 um from cluster 3, which now
holds a used flop with its two clock pair inverters, an AOI21 and two
multiplexers (run own-checks-6).

.. list-table:: Spares of the top after release 2.1 (run own-checks-6)
   :header-rows: 1

   * - Kind
     - Used
     - Left
     - Left within 150 um of the control logic
   * - flop
     - 8
     - 32
     - 25
   * - MUX2
     - 8
     - 72
     - 58
   * - NAND2
     - 4
     - 76
     - 62
   * - NOR2
     - 5
     - 75
     - 61
   * - INV
     - 12
     - 68
     - 54
   * - NAND3
     - 0
     - 40
     -
   * - AOI21
     - 4
     - 36
     -
   * - OAI21
     - 0
     - 40
     -
   * - all, with the 160 tie cells
     - 41
     - 599
     -

Reach is counted for the kinds of release 1.1's change only, and every one
of them still covers that change's need. The 160 tie cells all stay, and
hold every unused input low.

The picture shows the part of the changed top that holds the used spares,
marked, and the change's new nets (``make image-eco``). The registers and
gates gather in clusters 3 to 5 and 25 to 29, between the register file and
the egress, and the long vertical runs on Metal2 join the clusters of the
two cell rows.

.. image:: images/bvct_top_eco.png
   :width: 100%

Pictures
~~~~~~~~

``make image-spares`` draws each routed level with its spare cells
highlighted, into ``doc/images/bvct_trk_spares.png`` and
``doc/images/bvct_top_spares.png``.

.. image:: images/bvct_trk_spares.png
   :width: 50%

.. image:: images/bvct_top_spares.png
   :width: 100%

Running and checking
--------------------

Make runs each level's floorplan and placement stages (``make floorplan-trk``,
``place-trk``, ``floorplan-top``, ``place-top``) and writes ``1_floorplan``
and ``2_place`` databases with a DEF of each into the level's build folder.
``make views-trk`` writes the placed partition's abstract and a timing model
for each corner, one corner a session, from the functional constraints
without driving cells and derates, since the top derates the model's arcs
itself. The top is floorplanned and placed on these views. The placement
stage reports timing at the slow corner with the functional constraints and
5% derates. A stage stops with an error on an
endpoint without a constraint, a constraint that matches nothing, a macro
that is not fixed, off the grid, outside the core or overlapping another, a
supply pin on no net or a broken grid, or an illegal placement.

Two scripts hold a placed level to this page. Run them with the
place-and-route tool, with ``LEVEL``, ``BUILD`` and ``THREADS`` set as for
the stages, and ``STAGE`` for a database other than ``2_place``.
``make check-trk`` and ``make check-top`` run the floorplan check on each
placement, and ``make check-final`` runs it on both routed levels
(``6_final``), where the spares have been legalized and the utilization
target no longer applies.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
   * - ``scripts/check_floorplan.tcl``
     - utilization with and without the spares against its target, cells
       inside halos and blockages, macro orientation and the edge their pins
       face, pin edges, layers, order and centring, every chain traced from
       input to output with the spare flops left out by name, the spare
       clusters kind by kind, the distance from every register to its
       nearest cluster against ``spare_pitch``, the reach at the top, every
       spare input tied low and every output open, the tie fanout against 8,
       routing layers against the locked limits, channel widths at the top,
       and the TopMetal2 spacing of wide straps
   * - ``scripts/check_access.tcl``
     - global routing overflow near each macro, access to every pin, global
       routes to every macro signal pin, grid vias on every macro supply pin,
       a trial detailed route, and the connectivity of each supply net

Each prints its figures as it runs and exits with 1 on a miss.
``scripts/layout_image.tcl`` draws a placed level with the open OpenROAD
build, with ``IMAGE`` naming the picture and ``QT_QPA_PLATFORM=offscreen``.

Results at placement
--------------------

.. list-table:: Placements of runs trk-signoff-3 and top-signoff-6
   :header-rows: 1

   * - Level
     - Worst setup slack (ns)
     - Worst hold slack (ns)
     - Utilization with the spares (without)
     - Global route overflow
   * - partition
     - +0.996
     - -0.492
     - 54.0% (53.1%)
     - 0
   * - top
     - +0.996
     - -0.033
     - 17.6% (17.0%)
     - 0

The slacks and the utilization come from the placement stage, with ideal
clocks, and the overflow from the routing stage's global route. The stage
measures the utilization as the floorplan check does. The access check with
its trial route was last run on the placements of trk-place-3 and
top-place-2, during the work on release 1.0, where it found no violation. It
was not run on release 2.0's placements.

At both levels the worst setup path is an SRAM read into its capture register
(6.45 ns of clock to output at the slow corner), which is why both levels
show the same slack. The hold misses of both levels are at SRAM data inputs
(bank 2, and table 1 at the top) with ideal clocks, and the early SRAM
clocks of the clock tree stage cover them.

Clock tree
----------

The partition has one tree, on ``clk``. The tree builder puts at most eight
sinks under each leaf buffer, since the Liberty fanout limit of 8 holds for
clock nets too, and keeps the skew within 0.15 ns. From the clock tree on,
every stage estimates wires with the kit setup's fitted values for each
layer, which the Bitterling-VCT kit setup and correlation page derives. On
the routed partition the estimate on global routes comes within 3.4% of the
extraction (run own-checks-5). The spare flops' clock pins lie on tie nets,
so the tree leaves them out.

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

.. list-table:: Clock tree of the routed partition (run own-checks-5)
   :header-rows: 1

   * - Corner
     - Mean insertion delay (ns)
     - Latest insertion delay (ns)
     - Skew (ns)
     - Leads of banks 0, 1 and 2 (ns)
   * - slow
     - 1.170
     - 1.230
     - 0.114
     - 0.747, 0.769, 0.752
   * - fast
     - 0.549
     - 0.592
     - 0.071
     - 0.329, 0.350, 0.334

Routing
-------

The routing stage first puts an ``sg13g2_antennanp`` diode beside each of the
97 input pins. The top reaches these pins over up to 400 um of channel, and
the diode's area, which the partition's abstract states, keeps those wires
within the antenna ratio without diodes at the top.

Signal and clock nets route on Metal2 to Metal5, within the partition's top
routing layer Metal5, on tracks 0.48 um apart across and 0.42 um apart
upwards, the pitch of the cells' pins. The global router keeps back 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for the detailed router.
On the global routes the stage repairs slew, load and fanout, on the nets of
ports under case analysis too, then repairs timing with the routed setup
margin of 0.108 ns and 0.1 ns of hold in hand, and routes the repaired nets
again. It goes on to detailed routing only if no gcell edge overflows, the
worst setup slack is above -0.1 ns and the worst hold slack above -0.05 ns.
It then repairs antennas with 30% of each ratio in hand, routes in detail
and mends the markers that are left. Plain fill cells close the rows. Decap
cells are left out, since they break the Metal1 spacing rule M1.b.

The repair on global routes takes in the nets of ports under case analysis
because both modes hold ``scan_mode`` constant. A plain repair then leaves
its buffer tree alone, while sign-off judges its slew. On the first trial
top with spares, seven pins of that tree were over their slew limit, the
worst ``u_trk0/scan_mode`` at 3.295 ns against 2.405 ns (run spares-1).

The ECO stage times the routed partition on its extraction, with 12% more
capacitance than the rules at the slow corner and 12% less at the fast, as
sign-off does. It makes the level's edits among the routes and routes them.
The partition's edit pads each bank input that comes within 0.1 ns of its
hold time with a delay cell. On the present layout it pads two data inputs
of bank 2. The final stage checks the routes once more, writes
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

.. list-table:: The routed partition (runs trk-signoff-3 and own-checks-5)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ``func`` and ``shift``, slow corner
     - +0.971 ns and +10.488 ns
   * - Worst hold slack, fast corner
     - +0.087 ns
   * - Global route overflow, router markers, DRC and LVS faults
     - 0
   * - Standard-cell area, of which spares
     - 305,667 um2, 4,990 um2
   * - Utilization with the spares (without)
     - 56.3% (55.4%)
   * - Signal wire
     - 806,533 um
   * - Capacitance on global routes against OpenRCX
     - 62.96 pF against 65.18 pF
   * - Worst setup slack on global routes against sign-off
     - +1.039 ns against +0.971 ns

The worst setup path, and the one that limits the block's speed, is the
middle stage of the real-part multiplier, from ``u_multiply_re.u_low.q[0]``
to ``u_multiply_re.u_mid.q[48]``. It is a ripple-carry chain of 42 gates.
At the slow corner the data arrive 6.67 ns after the launching clock pin
(0.43 ns of clock to output and 6.23 ns of logic), against a setup time of
0.35 ns and the 0.25 ns uncertainty, which leaves +0.971 ns at 120 MHz
(run trk-signoff-3). A faster clock would need that stage split or a faster
adder. The worst hold paths run from the broadcast inputs, whose smallest
input delay is 0, into the issue registers at the fast corner.

.. image:: images/bvct_trk_route.png
   :width: 50%

Top clock and routing
---------------------

From the clock tree on, the top reads the routed partition's views from
``build/bvct_trk/final``, which make passes to each stage as
``PARTITION_VIEWS``. Their timing views state the partition's insertion delay
at its clock pin, 1.17 ns at the slow corner and 0.53 ns at the fast, and the
top's trees are balanced against it. Sign-off must read the same views.

``clk`` enters on the west edge. A trunk of nine ``sg13g2_buf_16`` runs
along the north edge of the strip to a middle point, splits to two branch
points and ends in a tap below each partition's clock pin, so the four taps
lie the same way down the trunk and the pins see the clock within 6 ps of each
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
whose driver lies within 1,200 um of the pin, placed at a share of the way
from the net's driver to the pin. It keeps the branch whose lead comes
nearest 0.84 ns and stops on a lead that misses by over 0.1 ns.

The search reach was 800 um in release 1.1. On release 2.0's top the tree's
early nets run 886 to 1,133 um from table 0, so within 800 um only two nets
near the root (0.21 and 0.39 ns) arrived early enough, and the best branch
led by 1.784 ns. With the reach at 1,200 um table 0 hangs on an
``sg13g2_buf_4`` at 0.75 of the way along ``clknet_8_0__f_clk`` and leads by
0.857 ns, and table 1 leads by 0.833 ns (run top-cts-5).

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
partition input and beside each gate that a partition drives, 542 in all,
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

.. list-table:: Clocks of the routed top (run own-checks-5)
   :header-rows: 1

   * - Corner
     - ``clk`` registers, mean and skew (ns)
     - Partition clock pins (ns)
     - Partitions against lanes (ns)
     - Table leads (ns)
     - ``ring_clk`` mean and skew (ns)
   * - slow
     - 2.459, 0.157
     - 1.191 to 1.197
     - -0.112 to -0.073
     - 0.800, 0.743
     - 0.561, 0.056
   * - fast
     - 1.101, 0.123
     - 0.586 to 0.591
     - -0.006 to +0.037
     - 0.343, 0.331
     - 0.242, 0.025

Table 1's lead of 0.743 ns at the slow corner lies 0.003 ns inside its limit
of 0.84 +- 0.1 ns. The top's hold at the tables still passed at sign-off
(run top-signoff-6).

.. list-table:: Results of the routed top (runs top-signoff-6 and own-checks-5)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, slow corner
     - +1.632 ns
   * - Worst hold slack, fast corner
     - +0.060 ns
   * - Global route overflow and router markers
     - 0
   * - Channels
     - 30.24 um between partitions, 29.76 um between the tables
   * - Closest TopMetal2 run beside a wide line
     - 6.42 um, over 72 runs
   * - Standard-cell area, of which spares
     - 227,150 um2, 7,983 um2
   * - Utilization with the spares (without)
     - 18.2% (17.6%)
   * - Signal wire
     - 1,132,462 um, of which 2,773 um on TopMetal1 and TopMetal2
   * - Capacitance on global routes against OpenRCX
     - 116.47 pF against 113.57 pF
   * - Worst setup slack on global routes against sign-off
     - +1.653 ns against +1.632 ns

The worst setup path runs from table 1's clock through its 6.78 ns read
into ``u_qr_table.capture_1``. Release 1.1 had put a gate between
``init_active`` and each table's ``A_MEN``, which set its figure of
+0.831 ns. Release 2.0 takes the table write enable from a register of its
own, so that gate is gone. The worst hold path at the fast corner runs from
``scan_in[2]`` into the scan input of ``u_egress.eg_data[46]``.

.. image:: images/bvct_top_route.png
   :width: 100%

ECO procedures
--------------

Release 1.1 added the line initialization to release 1.0's routed top as an
all-layer ECO, because that layout had no spare cells. The procedures of
that ECO stay in the flow as a library for later all-layer changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``flow/lib/eco_edit.tcl``
     - procedures that add a cell or a scan flop, put a new gate in front
       of a pin, move a pin to another net, stitch new flops into a chain
       ahead of a given flop, place each new cell at the mean of the pins on
       its nets, and hang a new flop on the nearest clock leaf, reset and
       scan enable net with room under the fanout limit
   * - ``flow/lib/functional_eco.tcl``
     - the stage that reads a routed database (``START``), takes out the
       fill, sources a file of edits (``EDITS``), legalizes the new cells
       with every other cell locked, puts back the fill that no new cell
       covers, routes the touched nets again and counts the changes. It
       stops if a start cell moved, was resized or was removed other than
       fill.
   * - ``flow/lib/eco_timing.tcl``
     - the timing procedures that the ECO stage of the build and the
       functional ECO share

Run the stage with the place-and-route tool, with ``LEVEL``, ``BUILD``,
``START`` and ``EDITS`` set. The procedures create new cells and legalize
them, so they serve all-layer changes only and take no spare cell. A
metal-only change uses the procedures of ``flow/lib/eco_spares.tcl`` instead,
which move no cell (`Using the spares`_). Release 1.1's ECO, run again with
this library, gave a database identical byte for byte to release 1.1's. The
Bitterling-VCT specification, section "Releases", gives the history of the
releases, and runs eco-top-3 and eco-signoff-1 record release 1.1's ECO.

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
one at a time. ``make project-checks-eco`` runs all four on release 2.1's
changed top, with its spare map and the patched RTL and bench, as the
Bitterling-VCT verification page gives in section "Project checks on the
changed top". Each prints its progress and figures, ends with a PASS or
FAIL line, and stops make on a miss or on anything it cannot run.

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
of order or mixes clocks, and on a scan flop that no chain holds. It
leaves the spare flops out by name (``spare_*``) and prints how many, so
that any other flop off the chains still fails. The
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
It leaves out of that count the drivers of nets with no load and no wire,
1,776 in all. They are the banks' unused data bits 63 to 56 (96 drivers)
and the open outputs of the spare cells (300 in each partition and 480 at
the top). The worst path of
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

.. list-table:: Project checks on the routed levels (run own-checks-5)
   :header-rows: 1

   * - Check
     - Result
   * - Scan chains of ``bvct_trk``
     - 8 chains of 373 or 374 flops, 2,986 in all, each shifts through, 25
       spare flops left out by name
   * - Scan chains of ``bvct_top``
     - 8 ``clk`` chains of 1,785 or 1,789 flops, of which 293 in the top
       segment, and a ``ring_clk`` chain of 166, each shifts through, 40
       spare flops left out by name
   * - X on control outputs, RTL and netlists
     - none in 4,000 ``clk`` and 833 ``ring_clk`` cycles, with 3,016 words
       in, 2,997 out and 52 ring responses
   * - Table reads, the 12 bench runs on the RTL
     - no read outside a prefetch of the active table
   * - Flat worst setup slack, ``func``, slow and fast corners
     - +0.971 ns, +3.674 ns
   * - Flat worst setup slack, ``shift``, slow and fast corners
     - +18.418 ns, +21.423 ns
   * - Flat worst hold slack, both modes, slow and fast corners
     - +0.284 ns, +0.060 ns
   * - Floorplan check on both routed levels
     - all targets met

The worst setup path lies inside each partition, in the middle stage of the
real-part multiplier, and equals the partition's own sign-off figure. At the
slow corner the worst hold path runs inside a partition into the data input
of bank 1 and equals the partition's sign-off figure. At the fast corner it
runs from ``scan_in[2]`` into the scan input of ``u_egress.eg_data[46]`` and
equals the top's. The port budgets count from the mean clock arrival at the
top's own registers, as in sign-off, so the check leaves the partitions'
registers out of that mean while it reads the constraints.
