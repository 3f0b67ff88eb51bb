Bitterling-VCT release notes
============================

Every release of Bitterling-VCT is one commit of this repository. A clean
clone of that commit, or of one with the same build inputs, rebuilt the
release's final DEFs byte for byte, signed them off and wrote its hand-off
views (runs release-1 to release-10). Each section below tells you what the
release changed, gives its main figures with the runs that gave them, and
lists the commands with which you rebuild it. The README gives the full
table of targets of the current release.

Release 3.4
-----------

Release 3.4 mends a fault of release 3.3's sequencer. After a swap taken at
the first update of tone group 127, a new sweep whose first word fell in
group 127 (an order error at tones 508 to 511) updated that word and the
rest of the group with the old table's Q and R, and every later update of
those coefficients started from the wrong variance. Every update of the
next sweep now uses the new table, as the interface page, section "Drift
and noise tables", requires. A sweep in order is unchanged and still takes
1,560 cycles.

What changed from release 3.3:

* ``eco/rtl.patch`` marks the current group as the old table's when the
  swap is taken at the wrap. A word with the first flag misses that group
  and fetches it from the new table, a first word with slot 3 drops it, and
  each broadcast set keeps its own copy of the mark for its select. The old
  sweep's remaining words of group 127 keep the old table. The mend adds
  five flip-flops.
* The top is laid out again from the patched RTL by release 3.2's flow,
  rather than changed on spares, so that release 3.3's register and the
  mend are built from the RTL (run wrap-top-1). The partition is release 3.2's, rebuilt byte for byte, and
  no spare of either level is used. ``bvct_top_eco`` and
  ``bvct_top_eco_140`` sign off the new top without release 3.3's
  ``[frozen]`` table and cell goals, and carry the top's nine faults beside
  release 3.3's eleven and the mend's five.
* The bench test ``swap_wrap_first`` sends a first word at each tone of
  group 127 and each slot after a swap at the wrap, after the old sweep's
  end and cutting it, and fails on release 3.3's RTL (run wrap-bench-1).
  CI runs it beside ``last_order_error``, and CI's function checks of the
  top run on the patched copy.
* The top's shift constraints keep the removal from ``rst_n`` and
  ``ring_rst_n`` untimed, now with the test mode rule of the integration
  page as their reason: while ``scan_mode`` is high, both resets stay
  deasserted or change only with both clocks stopped.
* The interface, integration and specification pages state the waits of a
  swap or fetch behind another fetch, the ring node's one refusing cycle
  after ``ring_rst_n``, and several rules that they had left open.
* The hand-off holds the new top and carries no spare map or list of
  changed masks. Release 3.3's metal-only change and release 3.2's top
  configurations stay in the tree outside the build and CI.

.. csv-table::
   :header: Figure, "Release 3.3, 120 / 140 MHz", "Release 3.4, 120 / 140 MHz", Run
   :widths: 30, 24, 30, 16

   "Top setup slack, ``func``, slow corner", +1.420 / +0.229 ns, +1.253 / +0.258 ns, release-10
   "Top hold slack, fast corner", +0.081 ns, +0.063 ns, release-10
   "Workload power, typical corner", 152.21 / 177.12 mW, 152.37 / 177.31 mW, release-10
   "Top ``clk`` skew, slow corner", 0.125 ns, 0.143 ns, wrap-signoff-1
   "Table clock leads, slow corner", "0.766, 0.753 ns", "0.753, 0.830 ns", wrap-signoff-1
   "Slack on global routes against sign-off, 140 MHz", 119 ps, 18 ps, wrap-signoff-1
   "Spares used at the top", "78 of 492, in 14 clusters", 0, wrap-top-1
   "Routed wire of the top", "1,196,263 um", "1,189,173 um", release-10

Release 3.4's figures come from the runs wrap-top-1, wrap-bench-1 and
wrap-signoff-1, and run release-10 records the rebuild of all four
configurations from a clean clone of commit e82b611 with the release
bars. The tag ``release-3.4`` marks the signed-off state. To rebuild
release 3.4, run::

    git clone REPOSITORY bvct-3.4
    cd bvct-3.4
    git checkout release-3.4
    mkdir ../bvct-3.4-build
    ln -s ../bvct-3.4-build build
    make -k signoff "SIGNOFF_ARGS=--release"
    make handoff

``make signoff`` builds the partition and the top from synthesis to GDS,
runs the sign-off command on ``bvct_trk``, ``bvct_top_eco``,
``bvct_trk_140`` and ``bvct_top_eco_140`` one at a time, and then the
project's own checks at both grades. Release 3.3 and its metal-only change
stay buildable from the tag ``release-3.3``.

After the tag, the interface page, section "Resets", gives the answer to a
ring request that a core reset cuts as a bound rather than a single cycle:
it leaves in a ring cycle from n + 3 on in which no other frame leaves, at
the latest in the first such cycle after the one in which the ring side
sees the reset. The RTL answers so already, since the answer waits for the
synchronized core level and then passes the node's output register. Only
the page changed; the design, its figures and the hand-off views are
release 3.4's.

Release 3.3
-----------

Release 3.3 adds the read-only register ``LAST_ORDER_ERROR`` at 0x09, which
holds the tone, slot and flags of the most recent order error since
``rst_n`` (the interface page, section "Last order error"). It is a
metal-only change on release 3.2's routed top, built from the top's clocked
spare cells, and the partition does not change. Release 3.2 reads 0x09 as
0, and nothing else differs.

What changed from release 3.2:

* ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/model.patch`` add the
  register, the bench's ``last_order_error`` run and the model's load to
  copies of release 3.2's RTL, bench and model in ``build/eco/src``, as
  release 2.1 did. The register sits on the ungated clock behind a feedback
  mux, and its read term goes ahead of the register file's read mask.
* ``make final-eco`` rebuilds release 3.2's top and changes it with
  ``flow/eco/last_order_error.tcl``: 13 spare flops whose clocks arrive
  inside the core registers' window, each with its feedback mux and a
  receiving inverter in its own cluster along the corridor from the header
  registers to the register file, a tap beside each header net's driver,
  select trees of at most 7 loads a driver, and nine mux and four AND-OR
  read terms, 78 spares in all (run eco-top-5). No cell and no clock net
  changed, and only Metal1 to Metal3 and Via1 to Via2. The held-wire step
  routes the new wires two tracks away from the nets of the start's setup
  paths within 0.4 ns of its worst and one track from the clock nets (run
  eco-top-6).
* The ECO library refuses a clock net edit as it refuses a cell change,
  times the paths through tapped nets before and after the taps, writes a
  pre-route table of the new and tapped nets, reports hold on both scan
  links of each new register, and no longer carries the clock-pair path of
  release 2.1's tied spares. The tap finder biases its vectors to the
  counter's saturation and to the sweep's edge cases.
* ``bvct_top_eco`` and ``bvct_top_eco_140`` sign off the changed top at each
  grade with the top's locked limits, a ``[frozen]`` table on release 3.2's
  routed top, goals of 0 cells added, removed, moved or resized, the
  patched RTL's synthesis for the equivalence and eleven faults of the new
  behaviour.
* ``make ci`` runs the new bench test alone at both periods
  (``make bench-last-error``), and the README is short, with every
  release's changes on this page.

.. csv-table::
   :header: Figure, "Release 3.2, 120 / 140 MHz", "Release 3.3, 120 / 140 MHz", Run
   :widths: 30, 24, 30, 16

   "Top setup slack, ``func``, slow corner", +1.472 / +0.281 ns, +1.420 / +0.229 ns, eco-signoff-4
   "Top hold slack, fast corner", +0.082 ns, +0.081 ns, eco-signoff-4
   "Workload power, typical corner", 152.17 / 177.08 mW, 152.21 / 177.12 mW, eco-signoff-4
   "Top ``clk`` skew, slow corner, used spares counted", 0.124 ns, 0.125 ns, own-checks-11
   "Paths through the tapped header bits, 7.142 ns", +0.208 ns, +0.132 ns, own-checks-11
   "Slack on global routes against sign-off, 140 MHz", 58 ps, 119 ps, own-checks-11
   "Spares used at the top", 0, "78 of 492, in 14 clusters", eco-top-5
   "Routed wire of the top", "1,174,082 um", "1,196,263 um", eco-signoff-4

The worst setup path at 140 MHz now runs from the header register
``pin_data[170]`` through the net that carries ``pin_error``, which the
change taps for its order error gate, to ``g_broadcast[3].tag_valid``. A
first routing of the change ran its wires beside release 3.2's worst path
and took it to +0.116 ns, 232 ps from the slack that global routes foretell
(runs eco-top-5 and eco-signoff-3); routed clear of the near-critical nets,
the change leaves that path at +0.261 ns and the prediction 119 ps off. All
six configurations give SIGNOFF PASS with the release bars, and every
project check passes. Release 3.3's figures come from the runs eco-top-6,
last-error-bench-1, eco-signoff-4 and own-checks-11, and run release-9
records the rebuild of all six configurations from a clean clone of commit
47c5be9. The tag ``release-3.3`` marks the signed-off state; commit ee7bc6b
holds the first routing of the change with the prediction miss. To rebuild
release 3.3, run::

    git clone REPOSITORY bvct-3.3
    cd bvct-3.3
    git checkout release-3.3
    mkdir ../bvct-3.3-build
    ln -s ../bvct-3.3-build build
    make -k signoff "SIGNOFF_ARGS=--release"
    make handoff

``make signoff`` builds release 3.2's two levels from synthesis to GDS,
applies the change, runs the sign-off command on ``bvct_trk``,
``bvct_top``, ``bvct_trk_140``, ``bvct_top_140``, ``bvct_top_eco`` and
``bvct_top_eco_140`` one at a time, and then the project's own checks at
both grades on release 3.2's top and on the changed top. ``make handoff``
hands off the changed top with its spare map and list of changed masks, and
release 3.2's partition. Release 3.2 stays buildable from its own commit.

Release 3.2
-----------

Release 3.2 is release 3.1's RTL laid out again, so that every check of the
project passes at both grades. Release 3.1's top missed the floorplan page's
``clk`` skew bound by 4 ps, and its partition missed the kit's 5%
capacitance correlation. The function, the latency of every port in cycles,
the outlines, the pins, the port budgets, every timing limit and the proofs
against release 3.0 are release 3.1's.

What changed from release 3.1:

* The kit's wire capacitance is fitted layer by layer, by least squares over
  the long nets of both routed levels of release 3.1 together. The factors
  are Metal2 0.724, Metal3 0.642, Metal4 0.736 and Metal5 0.637 of the
  extraction rules' values, in place of one factor of 0.682 fitted on an
  early partition. On release 3.1's layouts no single factor held both
  levels within 5% (run kit-fit-2). The routed detour is taken over both
  levels too, and the clock-stage setup margin goes from 0.113 to 0.098 ns.
* Each level's ECO stage balances its clock on the extracted routes
  (``flow/lib/skew.tcl``). While the registers spread over 0.12 ns in the
  partition or 0.16 ns at the top at the slow corner, it resizes the tree
  buffer or inverter that narrows the spread most. On release 3.1's routed
  top one buffer took the skew from 0.204 to 0.105 ns (run clock-skew-1).
* A bank clock may hang behind a delay cell, as a table clock could, since
  on the new values the partition's tree leaves no net from which buffers
  alone reach the bank lead.
* The partition's clock network falls from 5.29 to 4.80 mW at 120 MHz and
  its wire by 7%. The partition's tree is now the tree builder's balanced
  fallback, and its insertion delay rose from 1.351 to 1.459 ns.

.. csv-table::
   :header: Figure, "``bvct_trk``, 120 / 140 MHz", "``bvct_top``, 120 / 140 MHz", Run
   :widths: 30, 24, 30, 16

   "Setup slack, ``func``, slow corner", +0.772 / +0.232 ns, +1.472 / +0.281 ns, grade-signoff-3
   "Hold slack, fast corner", +0.081 ns, +0.082 ns, grade-signoff-3
   "Workload power, typical corner", 33.72 / 39.24 mW, "152.17 / 177.08 mW, four partitions in", grade-signoff-3
   "``clk`` skew, slow corner", 0.118 ns, 0.124 ns, own-checks-9
   "Global-route capacitance against extraction", 65.43 against 67.58 pF (-3.2%), 112.79 against 113.76 pF (-0.9%), own-checks-9
   Placed instances, "16,257 each", "10,856 (75,884 with the four partitions)", grade-signoff-3

The power goals are 36.9 / 43.0 mW a partition and 165.7 / 193.1 mW for the
block (release 3.1: 34.46 / 40.10 and 155.31 / 180.73 mW). The figures come
from the runs grade-signoff-3 (sign-off of all four configurations),
own-checks-9 (the project's own checks at both grades) and
power-breakdown-3, on the layouts of commit 8156520. Run grade-signoff-3
gives the before-and-after table against release 3.1.

Release 3.2 is commit 62f2105. Run release-7 records the release bars and
the rebuild from a clean clone of commit 2763b57, which differs from
62f2105 in documents, run records and pictures only. CI passed on a clean
clone of 62f2105 in 15 minutes (919 s). To rebuild release 3.2, run::

    git clone REPOSITORY bvct-3.2
    cd bvct-3.2
    git checkout 62f2105
    mkdir ../bvct-3.2-build
    ln -s ../bvct-3.2-build build
    make -k signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` builds both levels from synthesis to GDS, runs the
sign-off command with its release bars on ``bvct_trk``, ``bvct_top``,
``bvct_trk_140`` and ``bvct_top_140`` one at a time, and then the project's
own checks at both grades. All four configurations give SIGNOFF PASS, every
own check passes and make ends with exit 0. In run release-7 the two
commands took 33 minutes together, and ``make handoff`` ended with::

    HANDOFF PASS: 26 views of 2 levels of release 3.2 in build/handoff/MANIFEST

Release 3.1
-----------

Release 3.1 takes the block's power down at both grades. The function, the
latency of every port in cycles, the outlines, the pins, the port budgets
and every timing limit are release 3.0's, and one new layout of each level
still serves both grades. The workload power falls from 39.99 / 46.54 mW to
34.46 / 40.10 mW a partition and from 178.77 / 208.03 mW to
155.31 / 180.73 mW for the block at 120 / 140 MHz, against the
specification's goals of 36.9 / 43.0 and 165.7 / 193.1 mW.

What changed from release 3.0:

* The divided line beside the divider (``u_divided``, 109 bits, 9 stages)
  and the top's header line (12 bits, 23 stages, now module
  ``bvct_header_line``) are row buffers. Their rows are written in turn by a
  one-hot pointer, each behind its own clock gate, and an AND-OR mux feeds
  the output register, so only one row and the output register are clocked
  a cycle (the specification, section "Delay lines"). They take 5.69 mW off
  each partition and 1.27 mW off the top at 140 MHz (run
  power-breakdown-2).
* The RTL is proved equal to release 3.0's. A reference with the header line
  in a module of its own equals release 3.0 register for register, each
  level equals the reference with the delay modules as black boxes, and
  formal proofs show that each new output register holds what the old last
  stage held in every cycle (run rows-proof-1).
* The partition's clock tree names its cells, inverters and buffers of
  drive 2 to 16. Release 3.0's tree builder had fallen back to a balanced
  tree of buffers alone, 0.35 ns slower and 1.3 mW hungrier at 120 MHz
  (runs trk-cts-7 and trk-cts-8). The partition's clock network falls from
  9.05 to 6.16 mW at 140 MHz, and its insertion delay from 1.456 to
  1.351 ns.
* The partition is placed at a density of 0.60 with cells swollen where
  routes crowd, and global routing keeps back 60% of Metal2, since the row
  buffers' muxes left the global routes 10 tracks over (run trk-route-6).
* A power recovery stage takes cells down a drive on the routed database of
  each level within the 140 MHz route margin (``flow/lib/recover.tcl``). It
  saves little, since the registers, the clock and the banks hold the power
  (runs trk-recover-1 and grade-signoff-2).
* ``make power-breakdown`` takes each configuration's power apart by group
  and by unit from its sign-off run (runs power-breakdown-1 and
  power-breakdown-2).
* The reset X check and the table read check run at both periods.

.. csv-table::
   :header: Figure, "``bvct_trk``, 120 / 140 MHz", "``bvct_top``, 120 / 140 MHz", Run
   :widths: 30, 24, 30, 16

   "Setup slack, ``func``, slow corner", +0.677 / +0.177 ns, +1.572 / +0.381 ns, grade-signoff-2
   "Hold slack, fast corner", +0.095 ns, +0.097 ns, grade-signoff-2
   "Workload power, typical corner", 34.46 / 40.10 mW, "155.31 / 180.73 mW, four partitions in", grade-signoff-2
   "``clk`` skew, slow corner", 0.137 ns, "0.204 ns, missed", own-checks-8
   "Global-route capacitance against extraction", "74.29 against 78.78 pF (-5.7%), missed", 120.46 against 116.53 pF (+3.4%), own-checks-8
   Placed instances, "16,459 each", "10,755 (76,591 with the four partitions)", grade-signoff-2

The figures come from the runs grade-signoff-2, own-checks-8 and
power-breakdown-2, on the layouts of commit 16343dc. Two project checks
missed. The top's ``clk`` skew was 0.204 ns against the floorplan page's
0.20 ns, and the partition's global-route capacitance was 5.7% under its
extraction against the 5% target. Release 3.2 closes both. Run
grade-signoff-2 gives the before-and-after table against release 3.0.

Release 3.1 is commit dcd64cf. Run release-6 records the release bars and
the rebuild from a clean clone of commit 2157c6f, which differs from dcd64cf
in documents, run records, pictures and the release name that the hand-off
manifest carries. To rebuild release 3.1, run::

    git clone REPOSITORY bvct-3.1
    cd bvct-3.1
    git checkout dcd64cf
    mkdir ../bvct-3.1-build
    ln -s ../bvct-3.1-build build
    make -k signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` takes about 38 minutes on 8 threads. All four
configurations give SIGNOFF PASS with the release bars, but you should
expect make to end with exit 2, because the two project checks above miss.
``make handoff`` ends with::

    HANDOFF PASS: 26 views of 2 levels of release 3.1 in build/handoff/MANIFEST

Release 3.0
-----------

Release 3.0 adds the 140 MHz grade. The function, the latency of every port
in cycles, the outlines, the pins and the port budgets are release 2.1's,
and the same GDS, LEF, Liberty, netlists and SPEF serve both grades. Only
the functional constraints differ, in ``clk``'s period. The Bitterling-VCT
integration page says how to take each grade.

What changed from release 2.1:

* Release 2.1's clip flags are folded from its patches into ``rtl/``,
  ``tb/`` and ``model/``. The folded RTL of both levels was proved equal to
  release 2.1's patched RTL (run rtl-equiv-2), and the bench is the locked
  one, which runs at both periods.
* Each level has a 120 MHz and a 140 MHz sign-off configuration
  (``signoff/LEVEL.toml`` and ``signoff/LEVEL_140.toml``) on the same
  layout. The functional constraints take the period from ``CLK_PERIOD``,
  which each configuration sets, and synthesis and layout run at 7.142 ns,
  whose constraints are the tighter in every mode.
* No RTL changed for timing. Synthesized and placed at 7.142 ns, every path
  class met with 6.7% of the period or more in hand, against the plan's
  projection of -0.220 ns for the multipliers' sums (run speed-place-1).
  The partition's worst path is still a multiplier stage, at +0.423 ns at
  sign-off.
* The kit's stage margins were derived again at 7.142 ns, and the
  partition's boundary budgets follow the period at 60% to the top.
* Every spare cluster's flop is on the ``clk`` tree, so a leaf stands
  within 100 um of each cluster, with 1 to 5 of its 8 places taken and room
  for two more sinks at least (run spare-leaves-1). The top has one more
  cluster, east of table 1, for 41.
* The top's clock tree is bounded to 0.10 ns of skew, and each partition's
  tap gets a delay stage that brings its registers to its lanes (run
  top-cts-6).
* The hand-off carries the functional constraints of both grades
  (``LEVEL.func.sdc`` and ``LEVEL.func_140.sdc``).

.. csv-table::
   :header: Figure, "``bvct_trk``, 120 / 140 MHz", "``bvct_top``, 120 / 140 MHz", Run
   :widths: 30, 24, 30, 16

   "Setup slack at placement, with the SRAM lead applied by ``make worst-paths``", +0.482 ns, +0.638 ns, placements of grade-signoff-1
   "Setup slack, ``func``, slow corner", +1.276 / +0.423 ns, +1.558 / +0.367 ns, grade-signoff-1
   "Hold slack, fast corner", +0.093 ns, +0.082 ns, grade-signoff-1
   "Workload power, typical corner", 39.99 / 46.54 mW, "178.77 / 208.03 mW, four partitions in", grade-signoff-1
   "``clk`` skew, slow corner", 0.146 ns, 0.124 ns, own-checks-7
   "Global-route capacitance against extraction", 60.11 against 61.93 pF (-2.9%), 122.92 against 120.83 pF (+1.7%), own-checks-7
   Placed instances, "15,211 each", "10,537 (71,381 with the four partitions)", grade-signoff-1

The figures come from the runs grade-signoff-1 and own-checks-7, on the
layouts of commit 24794e1. Release 3.0 is the last release whose placement
slack was read with the SRAM lead that ``make worst-paths`` applies. It had
no power limit, and the plan gave about 202 mW at 140 MHz. Its power lies
over the goals that the specification set after it, so sign-off of release
3.0's layouts against those goals reads SIGNOFF OPEN. Run grade-signoff-1
gives the before-and-after table against release 2.1.

Release 3.0 is commit fd38f49. The README at that commit still describes
release 2.1, since release 3.0's documents followed in later commits that
change no build input. Run release-5 records the release bars and the
rebuild from a clean clone of fd38f49. To rebuild release 3.0, run::

    git clone REPOSITORY bvct-3.0
    cd bvct-3.0
    git checkout fd38f49
    mkdir ../bvct-3.0-build
    ln -s ../bvct-3.0-build build
    make -k signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` builds both levels to GDS and runs the sign-off command
with its release bars on the four configurations, then the project's own
checks, in about 34 minutes on 8 threads. Every step passes, and ``make
handoff`` ends with::

    HANDOFF PASS: 26 views of 2 levels of release 3.0 in build/handoff/MANIFEST

Release 2.1
-----------

Release 2.1 adds four sticky clip flags to ``STATUS`` (bits 7 to 4,
CLIPPED), which the vectoring control software needs to rescale the
precoder of a line whose coefficients clip (the interface page, section
"Clip flags"). It is the block's first metal-only change. The flags are
built from spare cells of release 2.0's routed top, every cell stays where
it was, and every layer from Metal4 up is unchanged. The partition is
release 2.0's.

What changed from release 2.0:

* The RTL, bench and model changes are patches in ``eco/`` on release 2.0's
  sources, which ``make eco-src`` applies to a copy, as release 1.1's were.
* The change takes 41 of the top's 640 spares, which are 8 flops, 23 gates
  and five pairs of inverting spares in the clock path of five of the new
  registers. ``eco/spare_map.txt``, generated by the change's stage and
  committed, names what each used spare implements and every net on its
  pins. 599 spares are left.
* The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. The
  layers below Metal1 and Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
  TopVia2 and TopMetal2 stay, and sign-off's ``[frozen]`` check holds them
  to release 2.0's.
* Setup is +1.632 ns as before, hold at the fast corner +0.054 ns (was
  +0.060 ns), the power 173.01 mW (172.92 mW), and the static drop 0.101%
  as before. Signal wire grew by 10.0 mm on Metal1 to Metal3.
* The ``clk`` scan chains of the strip are 1,785 to 1,792 flops long, and
  the top's ``clk`` skew is 0.194 ns (0.157 ns). Table 1's clock leads the
  registers by 0.746 ns (0.743 ns).
* The flow's ECO library takes spares (``flow/lib/eco_spares.tcl``). It maps
  a change's gates and registers onto the nearest free spares and refuses
  to create, move or resize a cell, and the stage stops if any cell
  changed. The old wiring of every touched net is held while only the new
  branches are routed (``flow/lib/held_wires.py``).
* The hand-off carries release 2.1's top views, its spare map
  (``bvct_top.spare_map.txt``) and its list of changed masks
  (``bvct_top.masks.txt``).

.. csv-table::
   :header: Figure, ``bvct_trk``, "``bvct_top``, changed", Run
   :widths: 30, 24, 30, 16

   "Setup slack, ``func``, slow corner, 120 MHz", +0.971 ns, +1.632 ns, "trk-signoff-3, eco-signoff-2"
   "Hold slack, fast corner", +0.087 ns, +0.054 ns, "trk-signoff-3, eco-signoff-2"
   Static IR drop per rail, 0.063%, 0.101%, "trk-signoff-3, eco-signoff-2"
   "Global-route capacitance against extraction", 62.96 against 65.18 pF (-3.4%), 117.82 against 115.57 pF (+1.95%), "trk-signoff-3, eco-signoff-2"
   "Mutants caught, of 30", 29, 29, "trk-signoff-3, eco-signoff-2"
   Placed instances, "14,959 each, 400 of them spares", "9,786, 640 of them spares, 41 used (69,622 with the four partitions)", "trk-signoff-3, eco-signoff-2"

The figures come from the runs eco-top-4 (the change), eco-signoff-2
(sign-off of the changed top) and own-checks-6, and from release 2.0's
partition (run trk-signoff-3). The sweep takes 1,560 cycles at 8.333 and at
7.142 ns (run bench-periods-1).

Release 2.1 is commit 52bb152. The README at that commit still describes
release 2.0, since release 2.1's documents followed in later commits. Run
release-4 records the rebuild with the release bars from a clean clone of
52bb152. To rebuild release 2.1, run::

    git clone REPOSITORY bvct-2.1
    cd bvct-2.1
    git checkout 52bb152
    mkdir ../bvct-2.1-build
    ln -s ../bvct-2.1-build build
    make -k signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` builds both levels of release 2.0 to GDS, applies the clip
flag change to the routed top, and runs the sign-off command on the
partition, release 2.0's top and the changed top one at a time, with the
project's own checks on each, in about 46 minutes on 8 threads. Every step
passes, and ``make handoff`` writes the top's spare map and list of changed
masks beside the views and ends with::

    HANDOFF PASS: 26 views of 2 levels of release 2.1 in build/handoff/MANIFEST

Release 2.0
-----------

Release 2.0 is the revision for the next tape-out. Its function is exactly
release 1.1's, including the line initialization (``CONTROL`` bits 5 to 2,
the interface page, section "Line initialization"), which is now part of
the RTL, testbench and model. Both levels carry spare cell clusters, so that
a late fix can be made in the metal masks alone, and both were laid out
again from the RTL on release 1.1's floorplans, outlines, power grids,
clock plans, pin orders and locked limits.

What changed from release 1.1:

* The line initialization is in ``rtl/``, ``tb/`` and ``model/``. The
  sequencer holds the table write enable in a register of its own, so the
  gate that release 1.1 put in front of each table's ``A_MEN`` and ``A_WEN``
  is gone. The RTL is proved equal to release 1.1's patched RTL (``make
  equiv-rtl``, run rtl-equiv-1).
* The top's worst setup slack rose from +0.831 ns to +1.632 ns, again on a
  table read. Hold at the fast corner is +0.060 ns (was +0.087 ns).
* Spare clusters of twelve cells (one scan flop with reset, two MUX2, two
  NAND2, two NOR2, two inverters, one NAND3, one AOI21, one OAI21), their
  inputs tied low, stand about every 150 um, 25 in the partition and 40 at
  the top, 140 in the chip. The floorplan page, section "Spare cells",
  gives the mix, pitch and reach.
* The floorplan check counts the clusters, the farthest register from one,
  the reach at the top and the tie fanout, and the clock tree and scan shift
  checks leave the spare flops out by name.
* Release 1.1's ECO gate list, patches and sign-off configuration are gone.
  The all-layer ECO procedures stay in ``flow/lib/`` as the flow's library.
* The top's scan chains are 1,785 and 1,789 flops long (1,784 to 1,794
  before), and the hand-off views are release 2.0's.

.. csv-table::
   :header: Figure, ``bvct_trk``, ``bvct_top``, Run
   :widths: 30, 24, 30, 16

   "Setup slack, ``func``, slow corner, 120 MHz", +0.971 ns, +1.632 ns, "trk-signoff-3, top-signoff-6"
   "Hold slack, fast corner", +0.087 ns, +0.060 ns, "trk-signoff-3, top-signoff-6"
   Static IR drop per rail, 0.063%, 0.101%, "trk-signoff-3, top-signoff-6"
   "Global-route capacitance against extraction", 62.96 against 65.18 pF (-3.4%), 116.47 against 113.57 pF (+2.6%), "trk-signoff-3, top-signoff-6"
   "Mutants caught, of 30", 29, 29, "trk-signoff-3, top-signoff-6"
   Placed instances, "14,959 each, 400 of them spares", "9,786, 640 of them spares (69,622 with the four partitions)", "trk-signoff-3, top-signoff-6"

The figures come from the sign-off runs trk-signoff-3 (layout of commit
bbd238c) and top-signoff-6 (commit 91fcef6) and the own checks of
own-checks-5. Runs trk-signoff-3 and top-signoff-6 give the tables of each
level against release 1.1.

Release 2.0 is commit e76f3d3. Run release-3 records the release bars at
e76f3d3 and the rebuild from a clean clone of it. To rebuild release 2.0,
run::

    git clone REPOSITORY bvct-2.0
    cd bvct-2.0
    git checkout e76f3d3
    mkdir ../bvct-2.0-build
    ln -s ../bvct-2.0-build build
    make -k signoff
    make handoff

``make signoff`` builds both levels to GDS, signs off the partition and the
top, and runs the project's own checks on both, in about 30 minutes on 8
threads. Release 2.0's Makefile has no switch for the release bars, so run
the sign-off command with them on each level after ``make signoff``::

    signoff run signoff/bvct_trk.toml --release
    signoff run signoff/bvct_top.toml --release

``make handoff`` ends with::

    HANDOFF PASS: 24 views of 2 levels of release 2.0 in build/handoff/MANIFEST

Release 1.1
-----------

Release 1.1 adds the line initialization. A write to ``CONTROL`` with bit 1
clear and bits 5 to 2 set restarts the tracking of the chosen victim lines,
while the other lines keep their coefficients, and both drift and noise
tables, the active table, a pending swap and the prefetched Q and R stay as
they are (the interface page, section "Line initialization"). The change
was made as an ECO on release 1.0's routed top. The released RTL,
constraints and layout scripts are unchanged and still rebuild release 1.0,
the RTL, testbench and model changes are patches in ``eco/``, and
``flow/eco/`` edits the released top with 59 new cells, five of them scan
flops, without moving any other cell. The partition is unchanged.

What changed from release 1.0:

* ``CONTROL`` bits 5 to 2 (LINE_REINIT), which release 1.0 ignores.
* The top's worst setup slack fell from +1.686 ns to +0.831 ns, on the new
  gate in front of table 0's ``A_MEN``. Hold stays at +0.087 ns.
* 5 registers and 59 cells more at the top, 5.6 pF and 26.9 mm more wire,
  0.04 mW more power. Scan chain 3 is five flops longer (1,794).
* The hand-off views of the top come from the ECO'd top, and the manifest
  names the release.
* An own check of the table SRAMs' read enables (``make table-reads``)
  catches a power fault that the bench cannot see.

.. csv-table::
   :header: Figure, ``bvct_trk``, "``bvct_top``, ECO'd", Run
   :widths: 30, 24, 30, 16

   "Setup slack, ``func``, slow corner, 120 MHz", +0.947 ns, +0.831 ns, "trk-signoff-2, eco-signoff-1"
   "Hold slack, fast corner", +0.088 ns, +0.087 ns, "trk-signoff-2, eco-signoff-1"
   Static IR drop per rail, 0.060%, 0.048%, "trk-signoff-2, eco-signoff-1"
   "Global-route capacitance against extraction", 62.19 against 64.51 pF (-3.6%), 119.22 against 118.30 pF (+0.8%), "trk-signoff-2, eco-signoff-1"
   "Mutants caught, of 30", 29, 28, "trk-signoff-2, eco-signoff-1"
   Placed instances, "14,497 each", "9,380 (67,368 with the four partitions)", "trk-signoff-2, eco-signoff-1"

The figures come from the ECO's sign-off (run eco-signoff-1, commit
e76526b), from release 1.0's partition (run trk-signoff-2) and from the own
checks of own-checks-4. Run eco-signoff-1 gives the table of the top before
and after the ECO.

Release 1.1 is commit 723bcf6. Run release-2 records the release bars at
723bcf6 and the rebuild from a clean clone of it. To rebuild release 1.1,
run::

    git clone REPOSITORY bvct-1.1
    cd bvct-1.1
    git checkout 723bcf6
    mkdir ../bvct-1.1-build
    ln -s ../bvct-1.1-build build
    make -k signoff
    make handoff

``make signoff`` builds both levels of release 1.0 to GDS, applies the ECO
to the routed top, signs off the partition, the released top and the ECO'd
top, and runs the project's own checks on both tops, in about 50 minutes on
8 threads. For the release bars, run the sign-off command with them on each
configuration after ``make signoff``::

    signoff run signoff/bvct_trk.toml --release
    signoff run signoff/bvct_top.toml --release
    signoff run signoff/bvct_top_eco.toml --release

``make handoff`` ends with::

    HANDOFF PASS: 24 views of 2 levels of release 1.1 in build/handoff/MANIFEST

Release 1.0
-----------

Release 1.0 is the first design. Both levels are implemented from the RTL,
frozen at commit 2a48785, on outlines fixed from it (the specification,
section "Outlines and RTL freeze"), and signed off at 120 MHz at the frozen
outlines. Every stage of the flow prices wires with the kit setup's
per-layer RC, fitted on the partition (the kit setup and correlation page).

.. csv-table::
   :header: Figure, ``bvct_trk``, ``bvct_top``, Run
   :widths: 30, 24, 30, 16

   "Setup slack, ``func``, slow corner, 120 MHz", +0.947 ns, +1.686 ns, "trk-signoff-2, top-signoff-5"
   "Hold slack, fast corner", +0.088 ns, +0.087 ns, "trk-signoff-2, top-signoff-5"
   Static IR drop per rail, 0.060%, 0.048%, "trk-signoff-2, top-signoff-5"
   "Global-route capacitance against extraction", 62.19 against 64.51 pF (-3.6%), 114.87 against 113.59 pF (+1.1%), "trk-signoff-2, top-signoff-5"
   "Mutants caught, of 30", 29, 28, "trk-signoff-2, top-signoff-5"
   Placed instances, "14,497 each", "9,321 (67,309 with the four partitions)", "trk-signoff-2, top-signoff-5"

The figures come from the sign-off runs trk-signoff-2 and top-signoff-5,
both at commit 1f35b0f, and from the own checks of own-checks-3.

Release 1.0 is commit b26f7b2. Run release-1 records the release bars at
b26f7b2 and the rebuild from a clean clone of commit 61f58e8, whose
sign-off inputs equal b26f7b2's. To rebuild release 1.0, run::

    git clone REPOSITORY bvct-1.0
    cd bvct-1.0
    git checkout b26f7b2
    mkdir ../bvct-1.0-build
    ln -s ../bvct-1.0-build build
    make -k signoff
    make handoff

``make signoff`` builds both levels to GDS, signs them off and runs the
project's own checks, in about 35 minutes on 8 threads. For the release
bars, run the sign-off command with them on each level after ``make
signoff``::

    signoff run signoff/bvct_trk.toml --release
    signoff run signoff/bvct_top.toml --release

``make handoff`` ends with::

    HANDOFF PASS: 24 views of 2 levels in build/handoff/MANIFEST

Rebuilding a release
--------------------

Rebuild a release in a fresh clone of its commit, with ``build`` linked to
an empty folder outside the clone, so that nothing of another build is
reused. In the commands above, ``REPOSITORY`` stands for the address that
you clone the project from. The Makefile of every release runs at 8 threads
unless you set ``THREADS``.

In a clone, the sign-off command reports its lock check as not applicable,
because no copy of the locked limits stands beside the clone. The release
runs in the project's own checkout passed it. The GDS files of two builds
differ in checksum, because the GDS writer stamps the time, while the final
DEFs are equal byte for byte.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag
     - Commit
     - Release run
   * - 3.2
     - ``release-3.2``
     - 62f2105
     - release-7
   * - 3.1
     - ``release-3.1``
     - dcd64cf
     - release-6
   * - 3.0
     - ``release-3.0``
     - fd38f49
     - release-5
   * - 2.1
     - ``release-2.1``
     - 52bb152
     - release-4
   * - 2.0
     - ``release-2.0``
     - e76f3d3
     - release-3
   * - 1.1
     - ``release-1.1``
     - 723bcf6
     - release-2
   * - 1.0
     - ``release-1.0``
     - b26f7b2
     - release-1
