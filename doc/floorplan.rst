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
beside a bank are removed. The standard cells at placement must take
52% +- 4 of the core less the banks and their halos. In releases 3.1 and
3.2 they take 55.8%, or 54.9% without the spare cells (runs grade-signoff-2
and grade-signoff-3), against 54.1% and 53.2% in release 3.0 (run
own-checks-7). The target is judged with
the spares, because they take row space like any other cell.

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
       take the reset net and join a chain like any other. Its clock pin is
       on ``clk``.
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
     - The 29 data inputs of the gates, 8, 8, 8 and 5 on the four cells,
       within the fanout limit of 8.

Each spare is named ``spare_c<N>_<kind><k>``, with the cluster N and the
count k within the kind from 0, for example ``spare_c3_mux1``. The tie nets
are ``spare_c<N>_tie<k>_net``. Every data input of a spare is tied low and
every output is left open. The flop's clock pin is on ``clk``, while its
reset, data, scan data and scan enable are low, so it sits in reset and no
chain holds it. In release 2.1 the flop's clock was tied low as well.

The placement stage inserts the clusters with ``flow/lib/spares.tcl`` after
the incremental global placement that follows scan stitching. A cluster goes
in as a block 19.2 um wide and 11.3 um high (three rows), and the detailed
placer legalizes it with the other cells. It spreads a cluster to at most
about 44 x 27 um in the partition and 57 x 30 um at the top (run spares-1).
The gates, tie cells and tie nets are ``dont_touch``, so repair and resizing
leave them alone. The flops are not, because a ``dont_touch`` flop has been
seen to stop the tree builder (ODB-0370). The placement stage and every
later stage (clock tree, routing and ECO) check each cluster as inserted and
stop if a spare, its cell, a tie or a tie net has changed, if a spare output
has been connected, or if a flop's clock pin is off the ``clk`` tree.

Leaves beside the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is a sink of the ``clk`` tree, so the tree builder puts a
leaf near every cluster. At both levels a leaf takes six sinks at most and
spans 80 um at most (``-sink_clustering_size 6`` and
``-sink_clustering_max_diameter 80`` in ``flow/bvct_trk/clock.tcl`` and
``flow/bvct_top/clock.tcl``). A leaf therefore keeps two places under the
fanout limit of 8, and the leaf that holds a cluster's flop lies within
about 100 um of the cluster. A register that a change makes from the flop
stays on that leaf, so the change needs no edit of the clock tree, and the
leaf can still take two more sinks.

The tree builder can still leave a cluster's spare flop on a leaf whose
buffer stands further off. Once the tree is built, the clock stage
(``pull_spare_leaves`` in ``flow/lib/spares.tcl``) looks for clusters
without a leaf with room within 100 um. Where the spare flop's leaf drives
that cluster's spare flops alone, its buffer moves to the flop, and
otherwise a leaf buffer of its own is added beside the flop. Moving a
buffer can take a leaf from a neighbouring cluster, so the clusters are
looked at again after each round. Only spare flops change their clock, and
they are left out of every skew and arrival measure. In release 3.1's
partition the step moved the leaf buffers of clusters 23 and 24, and in
release 3.2's it added a leaf of its own beside cluster 0.

The clock stage (``check_spare_leaf_room`` in ``flow/lib/spares.tcl``) and
the floorplan check (section "leaves beside the spare clusters") list the
nearest leaf of each cluster that has room for two more sinks within 100 um
of the cluster's centre, and fail where a cluster has none.

.. list-table:: Leaves beside the clusters, routed (runs own-checks-9 and
   own-checks-8)
   :header-rows: 1

   * - Level
     - Clusters with a leaf with room
     - Distance from the cluster's centre, release 3.2 (3.1)
     - Pins on the leaf, of 8, release 3.2 (3.1)
   * - partition
     - 25 of 25
     - 6.6 to 96.4 um (10.6 to 98.1 um)
     - 1 to 5 (1 to 4)
   * - top
     - 41 of 41
     - 5.4 to 97.5 um (9.3 to 86.8 um)
     - 1 to 6 (1 to 6)

Release 3.4's routed top also has such a leaf beside all 41 clusters (run
wrap-signoff-1), and its partition is release 3.2's. In release 3.2's
partition 21 of the 25 leaves beside a cluster drive the spare flop alone
(20 in release 3.1, 23 in release 3.0). Leaves of six sinks were not enough
by themselves. The tree builder then grouped the lone spare flops of several
clusters under one leaf whose buffer stood up to 226 um from a cluster, and
only 10 of the partition's 25 clusters had room. The bound of 80 um on a
leaf's span gave all 25. Release 2.1's top, with leaves of up to eight
sinks, had such room beside four clusters only.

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
where it lies on rows clear of every macro, halo, blockage and region. At
the top a point that fails may slide along its line, a site at a time, up to
``spare_slide`` (50 um), and takes the nearest place that is clear. The
partition sets no slide, so the points over its banks stay empty.

.. list-table:: Spare cells of release 3.0 (run spare-leaves-1)
   :header-rows: 1

   * - Level
     - Grid and first point (um)
     - Points off the rows
     - Clusters
     - Cells
   * - partition
     - 5 x 7 from 115.2, 79.2
     - 10, on banks 1 and 2
     - 25
     - 400
   * - top
     - 23 x 2 from 80.2, 136.7
     - 5 over the tables, and one on table 1's halo that slides 45.6 um
       east
     - 41
     - 656
   * - chip, four partitions and the top
     -
     -
     - 141
     - 2,256

The routed levels of releases 3.1, 3.2 and 3.4 hold the same 25 and 41
clusters (runs own-checks-8, own-checks-9 and wrap-signoff-1).

The plan estimated about 55 clusters at the top from the area of its rows.
The grid holds two lines in the top's 416 um of rows, though, and the tables
take six points. In release 2.1 the top had 40 clusters, and its farthest
register, ``u_ingress.pin_data[47]``, lay 149.3 um from cluster 3 (run
own-checks-6). At 140 MHz placement keeps the ingress pin registers east of
table 1 nearer their pins on the south edge, and two of them lay 154.2 um
from the nearest cluster (``u_ingress.pin_data[46]`` among them, run
spare-leaves-1). The setup variable ``spare_slide`` was added for them. The
point at 1280.2, 136.7 um, on table 1's halo, slides 45.6 um east, and no
other point of the top lies within 50 um of a clear place, so the top has
41 clusters. Clusters are numbered in grid order, so the slid one is
cluster 3, and each later cluster is numbered one higher than in release
2.1.

.. list-table:: Farthest register from its nearest cluster, routed levels
   :header-rows: 1

   * - Level
     - Release 3.4 (run wrap-signoff-1)
     - Release 3.2 (run own-checks-9)
     - Release 3.1 (run own-checks-8)
     - Release 3.0 (run own-checks-7)
   * - partition
     - release 3.2's layout
     - 104.8 um, ``u_divider.digit_stage[7].u_stage.q[34]`` to cluster 4
     - 104.4 um, ``u_multiply_variance.u_mid.q[26]`` to cluster 15
     - 106.1 um, ``u_issue.q[7]`` to cluster 1
   * - top
     - 148.4 um, ``u_egress.eg_data[71]``
     - 148.3 um, ``u_ingress.pin_data[95]`` to cluster 8
     - 150.0 um, ``u_egress.eg_data[129]`` to cluster 8
     - 148.1 um, ``u_ingress.pin_data[167]`` to cluster 7

The top's farthest register lay exactly on the pitch of 150 um in release
3.1, 1.7 um inside it in release 3.2 and 1.6 um inside it in release 3.4.
The floorplan check passes all three.

A grid rounded to the nearest count (23 x 3 at the top) put its outer lines
in the lanes and in the band along the tables, gave 35 clusters and left the
farthest register 529.5 um from a cluster, so it was not used (run
spares-1).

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

On release 3.2's routed top 33 of the 41 clusters lie within reach, 30 of
them near the sequencer, 10 near the register file and 8 near the ring
crossing (run own-checks-9); on release 3.1's it was 34, with 29, 9 and 5
(run own-checks-8). A cluster near two blocks counts once. On release 3.0's
top it was 33 of 41, with 15 near the ring crossing (run
own-checks-7), and on release 2.0's 33 of 40 (run own-checks-5). The
floorplan check counts the reach again on every placed and routed top and
fails where a kind falls short of the need. It passed on release 3.4's
routed top (run wrap-signoff-1), whose counts that run does not record. The
table gives the spares of the clusters within reach by kind.

.. list-table:: Spares within reach on the routed top against the need
   (runs own-checks-9, own-checks-8 and own-checks-7)
   :header-rows: 1

   * - Kind
     - Needed
     - Within reach, release 3.2
     - Within reach, release 3.1
     - Within reach, release 3.0
   * - flop
     - 5
     - 33
     - 34
     - 33
   * - MUX2
     - 17
     - 66
     - 68
     - 66
   * - NAND2
     - 7
     - 66
     - 68
     - 66
   * - NOR2
     - 34
     - 66
     - 68
     - 66
   * - INV
     - 28
     - 66
     - 68
     - 66
   * - NAND3
     - 2
     - 33
     - 34
     - 33
   * - AOI21, OAI21
     - none
     - 33 each
     - 34 each
     - 33 each

NOR2 sets the number of clusters that must lie within reach, 17 with two
NOR2 each. The AOI21 and OAI21 are left out of the need and serve as margin.

Using the spares
~~~~~~~~~~~~~~~~

Release 2.1 (commit 52bb152) was the first change made with the spares. It
built the clip flags of ``STATUS`` from 41 spares of release 2.0's routed
top, with every cell in its place and master, and changed only Metal1 to
Metal3 and Via1 to Via2 (run eco-top-4). A change script listed each new
gate and register in a kind of the mix with the net on each pin. The
metal-only ECO stage mapped each onto the nearest free spare of its kind,
hung every new register on a clock net chosen for hold, stitched it into a
chain and routed only the new wiring among the held old wires. It wrote a
spare map of every used spare, which the project checks of the changed top
read. Release 2.0's top had room under the fanout limit on four leaves only,
so five of the eight new registers hung one level above the leaves behind a
pair of inverting spares, and the ``clk`` skew rose from 0.157 ns to
0.194 ns (run own-checks-6). The change script, the spare map and the make
targets that ran the stage are kept in that commit, and release 2.1
rebuilds from it.

Release 3.0 folds the clip flags into the RTL, so its layouts hold them as
ordinary cells, and every spare of both levels is unused in releases 3.0,
3.1 and 3.2. Their spare flops are clocked from a leaf with room beside
their own cluster, so a new register made from one needs no clock pair and
no clock edit.

Release 3.3 (commit e2f1811) was the first change on the clocked spares. It
built ``LAST_ORDER_ERROR`` from 78 spares in 14 clusters of release 3.2's
routed top (run eco-top-5) with the metal-only ECO library
(``flow/lib/metal_eco.tcl`` and its procedures). The stage measured each
spare flop's arrival at the slow and fast corners and used only flops 10 ps
or more inside the core registers' window. Each kept its own leaf, and the
stage stopped on any clock net edit as on any cell change. Its hand-off
carried a spare map and a list of the changed masks.

Release 3.4 lays the top out again from the patched RTL, release 3.3's
register with the mend of the sequencer, and uses no spare at either level,
so every spare is unused again. The metal-only ECO library and release
3.3's change are not part of the build or CI. Their files stay in the tree:

* the change scripts in ``flow/eco/`` and the spare map
  ``eco/spare_map.txt``
* the library and its routing and checks, ``flow/lib/metal_eco.tcl``,
  ``metal_eco_check.tcl``, ``eco_route.tcl``, ``eco_spares.tcl`` and
  ``held_wires.py``
* the scripts that drew and measured the change, ``scripts/eco_image.tcl``,
  ``leaf_arrivals.tcl`` and ``tapped_paths.tcl``

They run from the Makefile of commit e2f1811, from which release 3.3
rebuilds. The Bitterling-VCT integration page, section "Spare cells", gives
the spares at both levels.

Pictures
~~~~~~~~

``make image-spares`` draws each routed level with its spare cells
highlighted, into ``doc/images/bvct_trk_spares.png`` and
``doc/images/bvct_top_spares.png``. The pictures below show release 3.2's
routed levels (run grade-signoff-3), the top with the slid cluster beside
table 1. The top's picture has not been drawn again for release 3.4.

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
       nearest cluster against ``spare_pitch``, the reach at the top, a
       ``clk`` leaf with room beside every cluster from the clock tree on,
       every spare input but the flop's clock tied low, the flop's clock on
       the ``clk`` tree, every output open, the tie fanout against 8,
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

Releases 3.0 to 3.4 are placed at 7.142 ns. The placement stage gives the
SRAM clock pins no lead while the clocks are ideal, so every SRAM read shows
0.84 ns less than it will have, and on the partition its report gave -0.197
ns in releases 3.0 and 3.1 and -0.195 ns in release 3.2. ``make
worst-paths`` gives the SRAM clock pins the planned lead. It was run on
release 3.0's placements (run speed-place-1) and not on later ones.

.. list-table:: Final placements, slow corner
   :header-rows: 1

   * - Level
     - Release 3.4: placement stage's worst setup slack at 7.142 ns, no SRAM
       lead (run wrap-top-1), and utilization with the spares (without)
     - Release 3.2: the same (run grade-signoff-3)
     - Release 3.1: the same (run grade-signoff-2)
     - Release 3.0: worst setup slack with the SRAM lead applied, and
       utilization (run own-checks-7)
   * - partition
     - release 3.2's placement
     - -0.195 ns, a bank read without its lead; 55.8% (54.9%)
     - -0.197 ns; 55.8% (54.9%)
     - +0.482 ns, 54.1% (53.2%)
   * - top
     - -0.189 ns; 18.3% (17.6%)
     - -0.189 ns; 18.0% (17.4%)
     - -0.188 ns; 18.2% (17.5%)
     - +0.638 ns, 17.8% (17.1%)

The placement stage measures the utilization as the floorplan check does.
The Bitterling-VCT specification, section "Speed grades", gives the worst
path of each class of the first placement at 7.142 ns. The access check with
its trial route was last run on the placements of trk-place-3 and
top-place-2, during the work on release 1.0, where it found no violation. It
was not run on the placements of releases 2.0 and 3.0.

Clock tree
----------

The partition has one tree, on ``clk``. The tree builder puts at most six
sinks under each leaf buffer and lets a leaf span 80 um at most, so that every
spare cluster keeps a leaf with room beside it (see `Leaves beside the
clusters`_). The stage names the tree's cells, the inverters and buffers of
drive 2 to 16. The tree builder first tries a tree with skew on purpose, and
where none stays within the bound it builds a balanced tree of one family of
cells. Left to choose, it took the buffers on release 3.0's placement, and
the tree reached its registers 0.35 ns later and took 1.3 mW more at 120 MHz
than one that may use inverters (run trk-cts-7). On release 3.2's
placement and wire values it found no tree with skew on purpose and built
a balanced tree of the named cells, inverters among them (run kit-fit-2).
The cells of drive 1 are
left out, because a gated branch behind an ``sg13g2_buf_1`` came 0.07 ns
later once routed than the tree builder had it, and took the routed skew to
0.165 ns (run trk-cts-8). The Liberty fanout limit of 8 holds for clock nets too. The skew
is kept within 0.15 ns. The spare flops are sinks like any other register, but
the clock tree measurement leaves them out of the skew, because they hang on
leaves of their own and hold no data. From the clock tree on, every stage
estimates wires with the kit setup's fitted values for each layer, which the
Bitterling-VCT kit setup and correlation page derives.

The three banks are clocked early. Their data and mask inputs need up to
1.05 ns of hold at the slow corner, and the hold uncertainty adds 0.05 ns,
while the shortest path from a register brings 0.26 ns. Each bank clock
therefore leads the mean register clock by about 0.84 ns. The tree builder
ignores clock latency on pins, so the stage takes the bank clock pins off
the clock before it builds the tree. It then hangs each bank on a buffer of
its own from a tree net. It tries every tree net that arrives early enough,
every buffer from ``sg13g2_buf_1`` to ``sg13g2_buf_16`` and the delay cell
``sg13g2_dlygate4sd1_1``, and a place beside the net's driver or beside the
bank pin. The delay cell serves where even the root net leads by too much:
on release 3.2's tree, buffers alone gave bank 0 a lead of 0.954 ns. It keeps the branch whose lead
comes nearest 0.84 ns with an edge sharper than 0.15 ns at the pin. The
branch has the plain routing rule of a leaf net, and later repairs leave it
alone.

Once the tree stands, the stage reads the constraints of both modes again
with propagated clocks, so that the port delays count from the mean register
clock. It repairs slew, load and fanout, on ports under case analysis too, so
that ``scan_en`` drives its 2,994 scan enables through a buffer tree with a
fanout of 8 at most. It then repairs setup with the kit's margin of 0.098 ns
(0.113 ns up to release 3.1) and hold with 0.1 ns in hand, in both modes at
the slow and fast corners, and legalizes the placement. The stage stops on a
bank lead that misses 0.84 ns by over 0.1 ns and on any pin beyond its
slew, load or fanout limit.

Routing adds skew of its own, which the tree builder only estimates. The
ECO stage on the routed partition therefore balances the tree again on the
extracted routes (``flow/lib/skew.tcl``, run clock-skew-1): while the
registers spread over 0.12 ns at the slow corner, it resizes the tree
buffer or inverter, above the earliest or the latest registers and not
above both, that narrows the spread most, refusing a size that takes a
register's clock slew over 0.15 ns or adds a limit violation. On release
3.2's partition it resized nine cells, from 0.135 to 0.117 ns.

In release 3.2 the clock stage builds the bank leads at 0.853, 0.888 and
0.872 ns at the slow corner, each behind a delay cell on the root net
(0.803, 0.815 and 0.814 ns in release 3.1). The routed partition measures as
below, with its 25 spare flops left out of the skew.

.. list-table:: Clock tree of release 3.2's routed partition (run
   own-checks-9), release 3.1's in brackets (run own-checks-8)
   :header-rows: 1

   * - Corner
     - Mean insertion delay (ns)
     - Latest insertion delay (ns)
     - Skew (ns)
     - Leads of banks 0, 1 and 2 (ns)
   * - slow
     - 1.459 (1.351)
     - 1.517 (1.415)
     - 0.118 (0.137)
     - 0.851, 0.878, 0.859 (0.787, 0.811, 0.805)
   * - fast
     - 0.690 (0.615)
     - 0.734 (0.662)
     - 0.080 (0.096)
     - 0.391, 0.415, 0.396 (0.337, 0.364, 0.358)

Release 3.0's tree gave a mean of 1.456 ns and a skew of 0.146 ns at the
slow corner (run own-checks-7), and release 2.1's 1.170 and 0.114 ns (run
own-checks-5). The clock network of release 3.2's partition takes 4.80 mW at
120 MHz and 5.59 mW at 140 MHz, against 5.29 and 6.16 mW in release 3.1 and
7.77 and 9.05 mW in release 3.0 (runs grade-signoff-3 and grade-signoff-2);
release 3.1's row buffers' clock gates and named tree cells took most of
that saving (run power-breakdown-2).

Routing
-------

The routing stage first puts an ``sg13g2_antennanp`` diode beside each of the
97 input pins. The top reaches these pins over up to 400 um of channel, and
the diode's area, which the partition's abstract states, keeps those wires
within the antenna ratio without diodes at the top.

Signal and clock nets route on Metal2 to Metal5, within the partition's top
routing layer Metal5, on tracks 0.48 um apart across and 0.42 um apart
upwards, the pitch of the cells' pins. The global router keeps back 60% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for the detailed router.
Release 3.0 kept back 65% of Metal2. With the row buffers of release 3.1 the
partition's global routes came out up to 10 tracks over, between bank 1's
capture registers and the divided line's rows, and only the three changes of
run trk-route-6 together cleared them: 60% of Metal2 kept back, and a
placement at a density of 0.60 (0.62 before) that swells cells where routes
crowd.
On the global routes the stage repairs slew, load and fanout, on the nets of
ports under case analysis too, then repairs timing with the routed setup
margin of 0.092 ns and 0.1 ns of hold in hand, and routes the repaired nets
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
hold time with a delay cell. On release 2.0's layout it padded two data
inputs of bank 2.

The power recovery stage (``make recover-trk``) then makes cells smaller on
the routed database. It leaves the clock tree cells and clock gates, the
spare clusters, the delay cells of the bank leads and hold repair, the port
buffers and the macros as they are, and every cell that case analysis holds
constant in either mode (the ``scan_mode`` and ``scan_en`` trees). The timer
gives a constant net no slew, but sign-off carries that slew into every gate
the net reaches. Such nets never switch, so they hold no power to recover.
For the same reason it keeps the logic ahead of every macro input whose last
gate also takes a constant net, where sign-off charges the macro a longer
setup time than the timer sees. It also keeps the driver of every macro
input, since sign-off read a bank data input's slew 1.6 ps over its limit of
0.595 ns once that driver had been taken down. The layout tool's power recovery resizes
cells alone, with the routed setup margin of 0.092 ns. A second pass then
takes each remaining cell, in name order, one drive size down at a time, as
long as the paths through it and through the drivers of its inputs keep 0.092
ns of setup and 0.1 ns of hold (or their start slack, where that was less)
and no pin passes its slew, load or fanout limit. Set ``RECOVER_DOWNSIZE=0``
to leave this pass out. The stage routes the nets of every changed or moved
cell again from scratch, extracts the routes at the three corners as the ECO
stage does, and gives each resized cell on a path that now misses a margin,
or ahead of a pin beyond its limit, its start size back. It does this for
three rounds at most. It stops on a router marker, a wiring or antenna fault,
setup under 0.092 ns, a worst hold slack more than 5 ps under both 0.1 ns
and that of the start (rerouting moves a neighbour's hold by a few ps), and
any pin beyond its limit. ``5_recover_cells.txt`` lists the cells
resized by type, the area, the slacks and the power at the typical corner
before and after. The power uses the workload's activity of the last 140 MHz
sign-off run where there is one (``TRK_ACTIVITY`` names another file). It is
applied only once the layout is written, since the tool's recovery weighs
cells by activity and the layout must not depend on the last sign-off run.

The final stage checks the routes once more, writes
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
   * - ``make recover-trk``
     - ``5_recover.odb``, ``5_recover_cells.txt`` and the SPEF of the
       recovered routes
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
with the 140 MHz sign-off report ``build/signoff/bvct_trk_140/report.json``,
or the one that ``TRK_REPORT`` names. The report must be at the ``clk``
period of the constraints, 7.142 ns in the flow, and the stage prediction
fails on a report of another period.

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

Release 3.4's partition is release 3.2's, rebuilt byte for byte from the
same inputs (DEF sha256 ``4b2ac921...``, run wrap-top-1), so the figures of
release 3.2 below are those of the current partition.

.. list-table:: Routed partition, release 3.2 (runs grade-signoff-3 and
   own-checks-9) and release 3.1 (runs grade-signoff-2 and own-checks-8)
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.1
   * - Worst setup slack, ``func``, slow corner
     - +0.772 ns at 120 MHz, +0.232 ns at 140 MHz
     - +0.677 ns at 120 MHz, +0.177 ns at 140 MHz
   * - Worst setup slack, ``shift``, slow corner
     - +12.719 ns
     - +11.708 ns
   * - Worst hold slack, fast corner, both grades
     - +0.081 ns
     - +0.095 ns
   * - Router markers, DRC and LVS faults
     - 0
     - 0
   * - Placed cells, of which spares
     - 16,257, 400
     - 16,459, 400
   * - Standard-cell area
     - 315,023 um2
     - 315,920 um2
   * - Utilization with the spares, routed
     - 58.0%
     - 58.2%
   * - Signal wire and vias
     - 845.2 mm, 119,184
     - 913.2 mm, 122,436
   * - Static IR drop, 120 / 140 MHz
     - 0.051% / 0.059%
     - 0.067% / 0.078%
   * - Capacitance on global routes against OpenRCX
     - 65.43 pF against 67.58 pF (-3.2%)
     - 74.29 pF against 78.78 pF (-5.7%), over the 5% target
   * - Worst setup slack on global routes against sign-off, 140 MHz
     - +0.312 ns against +0.232 ns (+80 ps)
     - +0.148 ns against +0.177 ns (-29 ps)

In release 3.2 the worst setup path at 140 MHz, and the one that limits the
block's speed, runs from the divider's gain register into the
imaginary-part multiplier's low stage (``u_divider.u_gain`` to
``u_multiply_im.u_low``), with +0.232 ns; the same register into the
real-part multiplier's low stage follows at +0.318 ns (run grade-signoff-3).
At 120 MHz the worst figure, +0.772 ns, is the recovery check of ``rst_n``
at the valid chain (``pipe_valid``). In release 3.1 the worst path at 140
MHz ran from the divider's gain register into the variance multiplier's low
stage, with +0.177 ns, and in release 3.0 the real-part multiplier's step
from the low to the middle stage, with +0.423 ns (runs grade-signoff-2 and
grade-signoff-1). Release 3.1's wire grew by 14% with the row buffers' muxes
and the spread placement (run trk-route-6), and release 3.2's is 7% shorter
on the per-layer wire values. The Bitterling-VCT kit setup and correlation
page, section "Results on the final runs", gives the correlation of both
releases.

.. image:: images/bvct_trk_route.png
   :width: 50%

Top clock and routing
---------------------

From the clock tree on, the top reads the routed partition's views from
``build/bvct_trk/final``, which make passes to each stage as
``PARTITION_VIEWS``. Their timing views state the partition's insertion delay
at its clock pin (1.539 to 1.540 ns at the slow corner in release 3.2, run
own-checks-9, against 1.374 to 1.426 ns in release 3.1, 1.465 to 1.519 ns
in release 3.0 and 1.17 ns in release 2.0), and the top's trees are balanced against it. Sign-off must
read the same views.

``clk`` enters on the west edge. A trunk of nine ``sg13g2_buf_16`` runs
along the north edge of the strip to a middle point, splits to two branch
points and ends in a tap below each partition's clock pin, so the four taps
lie the same way down the trunk and the pins see the clock within 6 ps of each
other. The tree builder then hangs the strip's registers and clock gates on
the port as well. It counts the trunk and each partition's insertion delay,
and balances the strip's registers against them, the broadcast and return
registers south of each partition among them. As in the partition, each
leaf takes six sinks at most and spans 80 um at most, which keeps room beside
every spare cluster under the fanout limit of 8. The skew bound is 0.10 ns.
At 0.15 ns the tree spent its whole bound among the ungated leaves, and
once routed the ``clk`` skew was 0.284 ns, from the broadcast registers
under ``u_trk3`` to the gated branches of the ring crossing and of the lanes
under ``u_trk0`` and ``u_trk1`` (run top-cts-6). ``ring_clk`` gets a tree of
its own at the west end.

The trunk is built before the strip's tree, which balances the strip
against the partitions but cannot make a partition later than its tap. The
stage therefore compares each partition's registers with the broadcast and
return registers of its lanes, and gives a partition that arrives more than
50 ps early a delay stage beside its tap. It tries three buffers and three
delay cells and keeps the one that brings the partition nearest its lanes.
Without it the partitions came out up to 0.186 ns early once routed (run
top-cts-6).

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
0.857 ns, and table 1 leads by 0.833 ns (run top-cts-5). On release 3.4's
routed top the tables lead by 0.753 and 0.830 ns at the slow corner (run
wrap-signoff-1). In release 3.2 the clock stage built leads of 0.775 and
0.823 ns, and on the routed top the tables led by 0.765 and 0.753 ns (runs
grade-signoff-3 and own-checks-9). Release 3.1's clock stage built 0.840 ns
for both, which came out at 0.814 and 0.813 ns once routed (run
own-checks-8), and release 3.0's built 0.827 and 0.838 ns, which came out
at 0.746 and 0.794 ns (run own-checks-7).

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
antenna repair, fill, the ECO stage and the power recovery run as for the
partition, and the recovery leaves the partitions and the tap delay stages
alone (``TOP_ACTIVITY`` names the top's activity file). The top's ECO
first balances ``clk`` on the extracted routes as the partition's does
(``flow/lib/skew.tcl``), to 0.16 ns at the slow corner: on release 3.1's
routed top one buffer took the check's 0.204 ns to 0.105 ns, and release
3.2's top came to 0.139 ns at the ECO and needed none (run clock-skew-1).
Release 3.4's top was within the target at the ECO as well, and the step
resized nothing (run wrap-top-1).
It then pads each table and partition input within 0.1 ns of its hold time
with a delay cell, and found none on release 2.0's layout. The final GDS holds the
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
   * - ``make recover-top``
     - ``5_recover.odb``, ``5_recover_cells.txt`` and the SPEF of the
       recovered routes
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

.. list-table:: Clocks of release 3.4's routed top, slow corner (run
   wrap-signoff-1), release 3.2's in brackets (run own-checks-9)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``clk`` registers, mean, earliest and latest insertion delay
     - 2.735, 2.675 and 2.818 ns (2.546, 2.490 and 2.614 ns); mean 1.229 ns
       at the fast corner
     - 3 ns
   * - ``clk`` skew
     - 0.143 ns (0.124 ns); 0.098 ns at the fast corner (0.123 ns)
     - 0.2 ns
   * - ``ring_clk`` insertion delay and skew
     - 0.905 ns, 0.037 ns (skew 0.013 ns)
     - 0.2 ns skew
   * - Partition taps, and partition registers from the views
     - 1.259 to 1.266 ns, and 1.539 to 1.543 ns from release 3.2's views
       (1.055 to 1.063 ns, and 1.539 to 1.540 ns)
     -
   * - Partitions against lanes (``u_trk0`` to ``u_trk3``)
     - +0.042 to +0.078 ns (+0.038, +0.047, +0.055 and +0.090 ns)
     - 0.15 ns
   * - Table leads
     - 0.753 and 0.830 ns, 0.352 and 0.418 ns at the fast corner (0.765 and
       0.753 ns, 0.347 and 0.317 ns)
     - 0.84 +- 0.1 ns

Release 3.1's ``clk`` skew missed the bound by 4 ps (0.204 ns, run
own-checks-8). Its latest registers were those of ``u_ingress.entry_0``,
behind a five-stage gated branch, and its earliest the 22 pointer registers
of the header line (``u_sequencer.u_header_line.select``) on the free clock,
but the free clock's own leaves spread over 0.19 ns (run clock-skew-1).
Trees of named buffers, or of inverters and buffers, came out wider or
overflowed the global route, and tighter bounds gave the same tree (run
top-cts-7). Release 3.2 keeps the tree builder's choice and balances the
routed tree in the ECO stage. Its tree came to 0.139 ns at the ECO, under
the step's 0.16 ns, and 0.124 ns in the check. Table 0's lead of 0.753 ns in
release 3.4 lies 13 ps inside the lead's lower bound, as table 1's did in
release 3.2.

On release 3.2's top the clock stage put an ``sg13g2_buf_2`` beside each
partition's tap. On release 3.1's it put an ``sg13g2_buf_1`` beside the taps
of ``u_trk0`` and ``u_trk1`` and an ``sg13g2_buf_4`` beside those of
``u_trk2`` and ``u_trk3``. In release 2.0 the ``clk`` skew was 0.157 ns and
the partitions lay -0.112 to -0.073 ns from their lanes (run own-checks-5).

.. list-table:: Routed top, release 3.4 (run wrap-signoff-1), release 3.2
   (runs grade-signoff-3 and own-checks-9) and release 3.1 (runs
   grade-signoff-2 and own-checks-8)
   :header-rows: 1

   * - Figure
     - Release 3.4
     - Release 3.2
     - Release 3.1
   * - Worst setup slack, ``func``, slow corner
     - +1.253 ns at 120 MHz, +0.258 ns at 140 MHz
     - +1.472 ns at 120 MHz, +0.281 ns at 140 MHz
     - +1.572 ns at 120 MHz, +0.381 ns at 140 MHz
   * - Worst setup slack, ``shift``, slow corner
     - +20.883 ns
     - +20.619 ns
     - +20.945 ns
   * - Worst hold slack, fast corner, both grades
     - +0.063 ns
     - +0.082 ns
     - +0.097 ns
   * - Router markers, DRC and LVS faults
     - 0
     - 0
     - 0
   * - Channels
     - 30.24 um between partitions
     - 30.24 um between partitions, 29.76 um between the tables
     - the same
   * - Closest TopMetal2 run beside a wide line
     - 5.62 um
     - 7.18 um, over 68 runs
     - 6.82 um, over 68 runs
   * - Placed cells, of which spares
     - 10,840, 656
     - 10,856, 656
     - 10,755, 656
   * - Utilization with the spares, routed
     - 19.2%
     - 19.1%
     - 19.1%
   * - Signal wire and vias
     - 1,189.2 mm, 83,054
     - 1,174.1 mm, 82,736
     - 1,203.8 mm, 82,254
   * - Clock latency and skew, sign-off
     - 2.659 ns, 0.143 ns
     - 2.484 ns, 0.132 ns
     - 2.372 ns, 0.202 ns
   * - Static IR drop, 120 / 140 MHz
     - 0.052% / 0.061%
     - 0.052% / 0.060%
     - 0.051% / 0.059%
   * - Capacitance on global routes against OpenRCX
     - 115.89 pF against 116.72 pF (-0.7%)
     - 112.79 pF against 113.76 pF (-0.9%)
     - 120.46 pF against 116.53 pF (+3.4%)
   * - Worst setup slack on global routes against sign-off
     - within 18 ps of +0.258 ns at 140 MHz
     - +0.339 ns against +0.281 ns at 140 MHz (+58 ps)
     - +0.238 ns against +0.381 ns at 140 MHz (-143 ps)

Sign-off counts 5,312 synthesized cells in release 3.4's top. Its power
recovery resized 183 scan flops to drive 1, for 0.138 mW at the typical
corner, and took the flow's setup slack at 140 MHz from +0.475 to
+0.135 ns, within the route margin (run wrap-top-1). The worst setup path
of release 3.4's sign-off at 140 MHz runs from the ingress's
``header_pointer[1]`` register to ``g_broadcast[3].q_q[9]`` (+0.258 ns), and
at 120 MHz from ``u_trk3``'s last flop of scan chain 2 to ``scan_out[2]``
(+1.253 ns), whose port budget is a quarter of the period (run
wrap-signoff-1).

In release 3.2 the worst setup path at both grades runs from the ingress's
``header_buffered`` register into the broadcast registers of ``u_trk0``'s
lane (+0.281 ns at 140 MHz), and the ingress pin registers into
``u_trk3``'s lane follow at +0.303 ns (run grade-signoff-3). In release 3.1
the worst path ran from the core reset synchronizer (``u_core_reset.stage2``)
into the ``rst_n`` pin of ``u_trk3``, since the partition's reset also clears
the row pointer of ``u_divided`` (run grade-signoff-2). In release 3.0 the worst path ran from
table 0's clock through its read into ``u_qr_table.capture_0`` (run
grade-signoff-1). The picture shows release 3.4's routed top.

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
them, so they serve all-layer changes only and take no spare cell. Release
1.1's ECO, run again with this library, gave a database identical byte for
byte to release 1.1's. The Bitterling-VCT specification, section
"Releases", gives the history of the releases, and runs eco-top-3 and
eco-signoff-1 record release 1.1's ECO. The metal-only ECO library, which
moves no cell, is described under `Using the spares`_ and runs from the
Makefile of commit e2f1811.

Project checks
--------------

Four checks cover what the sign-off command leaves out. The first shifts
patterns through every scan chain of the final netlists, the second looks for
X on the control outputs after reset, and the third times the whole chip
with the partition's own netlist and extraction in place of its timing
views. The fourth runs the testbench with a checker bound into the drift and
noise table, which fails a run when a table SRAM is read other than for a
prefetch read of the active table, a fault that no port shows. It runs every
bench run on the patched RTL of both design descriptions,
``designs/bvct_top_eco.json`` at 8.333 ns and
``designs/bvct_top_eco_140.json`` at 7.142 ns.
``make project-checks`` runs all four, and ``make scan-shift``,
``make reset-xcheck``, ``make flat-timing`` and ``make table-reads`` run them
one at a time. Each prints its progress and figures, ends with a PASS or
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
It runs on the patched RTL of the design description and on the final
netlists of both levels, at both ``clk`` periods (``XCHECK_PERIODS``). A run
in which no word leaves or no ring request is answered fails too, so that an
idle design cannot pass.

The flat timing check, ``scripts/flat_timing.tcl``, links the top's final
netlist with the partition's for the four instances. It reads the top's
extraction, the partition's once for each instance, and the top's constraints
with the clocks propagated. The extracted capacitance is scaled by 1.12 at the
slow corner and by 0.88 at the fast, as in the routed levels' own timing. Each
session times one mode at one corner and one ``clk`` period, with the slow or
fast Liberty of the cells and SRAMs. The check runs every mode and corner at
both periods, 8.333 ns and 7.142 ns (``FLAT_PERIODS``), and passes
``CLK_PERIOD`` to the ``func`` constraints. The check stops on a constraint
that matches nothing, an endpoint without a constraint or a loaded net without
parasitics, and fails on negative setup or hold slack. It leaves out of that
count the drivers of nets with no load and no wire. They are the banks' unused
data bits 63 to 56 (96 drivers) and the open outputs of the spare cells,
twelve a cluster (300 in each partition and 492 at the top). Each session's
log goes to ``build/own/flat/MODE.CORNER.PERIOD.log``, and the worst path of
each group and the ten worst endpoints of each to
``build/own/flat/flat_timing.MODE.CORNER.PERIOD.rpt``.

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
   * - ``FLAT_PERIODS``
     - ``8.333 7.142``
     - the ``clk`` periods at which it runs each of them
   * - ``FLAT_SDC``
     - empty
     - constraints read in place of the mode's own
   * - ``CHECK_TRK_NETLIST``, ``CHECK_TOP_NETLIST``
     - the final netlists
     - netlists that the simulations read instead
   * - ``XCHECK_DESIGN``
     - ``designs/bvct_top_eco.json``
     - design description whose RTL the reset check reads
   * - ``XCHECK_PERIODS``
     - ``8.333 7.142``
     - the ``clk`` periods of the reset check
   * - ``TABLE_READS_DESIGNS``
     - ``designs/bvct_top_eco.json designs/bvct_top_eco_140.json``
     - design descriptions whose RTL and period the table read check runs

.. list-table:: Project checks on the routed levels of release 3.4 (run
   wrap-signoff-1) and release 3.1 (run own-checks-8), release 3.0's in
   brackets (run own-checks-7)
   :header-rows: 1

   * - Check
     - Release 3.4
     - Release 3.1
   * - Scan chains of ``bvct_trk``
     - release 3.2's partition, 2,994 flops on its eight chains
     - chains 0 to 2 and 4 to 6 of 374 flops, chains 3 and 7 of 375 (373
       and 374), each shifts through, the spare flops left out by name
   * - Scan chains of ``bvct_top``
     - ``clk`` chains 0 to 2 and 4 to 6 of 1,795 flops, 3 and 7 of 1,799,
       and a ``ring_clk`` chain of 166, each shifts through
     - ``clk`` chains 0 and 4 of 1,792 flops, 1, 2, 5 and 6 of 1,793, 3 and
       7 of 1,797 (1,786 and 1,790), and a ``ring_clk`` chain of 166, each
       shifts through
   * - X on control outputs, RTL and final netlists
     - none, at 8.333 and 7.142 ns
     - none, at 8.333 and 7.142 ns (8.333 ns only)
   * - Table reads, the bench on the RTL
     - no read outside a prefetch of the active table, the bench's 12 runs
       at 8.333 and 7.142 ns
     - no read outside a prefetch of the active table, at 8.333 and
       7.142 ns (8.333 ns only)
   * - Flat worst setup slack, ``func``, slow and fast corners
     - +0.136 ns and +2.563 ns at 7.142 ns, +1.029 ns and +3.754 ns at
       8.333 ns
     - +0.176 ns and +2.552 ns at 7.142 ns, +1.364 ns and +3.743 ns at
       8.333 ns (+0.366, +2.563, +1.557 and +3.754 ns)
   * - Flat worst setup slack, ``shift``, slow and fast corners
     - +20.825 ns, +21.409 ns
     - +19.614 ns, +21.435 ns (+17.245 ns, +21.092 ns)
   * - Flat worst hold slack, fast corner
     - +0.063 ns
     - +0.093 ns at both periods (+0.082 ns), +0.295 ns at the slow corner
       (+0.287 ns)
   * - Flat worst port slack at 7.142 ns, slow corner
     - ingress inputs +1.814 ns, ``in_ready`` and egress outputs +1.525 ns,
       ring inputs +20.959 ns, ring outputs +20.825 ns
     - ingress inputs +2.042 ns, ``in_ready`` and egress outputs +1.478 ns,
       ring inputs +20.944 ns, ring outputs +21.052 ns (+2.121, +1.631,
       +20.502 and +19.947 ns)
   * - Floorplan check on both routed levels
     - all targets met
     - all targets met

In release 3.4 the flat worst ``func`` setup path at both periods runs from
the last flop of chain 2 in ``u_trk3`` (``u_trk3/u_issue.q[64]``) to the
port ``scan_out[2]``, which the scan ports' budget of a quarter period
holds in ``func`` as well.

Every mode and corner passed at both periods. In release 3.1 the flat worst
setup path at 7.142 ns lies inside ``u_trk1``, from the divider's gain
register into the variance multiplier, and comes within 1 ps of the
partition's own sign-off figure of +0.177 ns (run grade-signoff-2). At
8.333 ns it runs from ``u_trk3``'s return register out to ``scan_out[5]``,
and the ingress inputs and the outputs leave +3.233 ns and +2.668 ns. In
release 3.0 the flat worst path at 7.142 ns was table 0's read at the top.
The port budgets count from the mean clock arrival at the top's own
registers, as in sign-off, so the check leaves the partitions' registers out
of that mean while it reads the constraints. In release 2.0 the flat worst
setup slack was +0.971 ns at 8.333 ns, inside the partition (run
own-checks-5).
