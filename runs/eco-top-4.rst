eco-top-4: the clip flags as a metal-only change on release 2.0's top
=====================================================================

Release 2.1 builds the four clip flags of ``STATUS`` from spare cells of
release 2.0's routed top (``make final-eco``). The stage reads the routed
start, finds the nets that carry the register file's strobes by simulating
release 2.0's netlist (``flow/eco/find_taps.py``), maps the change's gates and
registers onto the nearest free spares (``flow/eco/clip_flags.tcl`` with the
procedures of ``flow/lib/eco_spares.tcl``), times hold before routing, and
writes the edited netlist, the wiring plan and the spare map. The wiring step
(``flow/lib/held_wires.py``) cuts back the old wire of each pin that left a
net, holds every other old wire as a blockage, routes only the new nets and
branches on Metal2 and Metal3 with pin access on Metal1, and splices their
wires into the design. The check stage reads the result back, holds it to
the start's cells and the committed map, checks the wiring, and times it.
The figures below are from commit 02cbf6a.

.. code-block:: text

   eco: 84773 cells recorded
   held wires: 66 new nets, 47 tapped nets with 47 taps, 29 elements cut, 101605 blockages
   wiring: 113 nets changed
   WIRING PASS: only Metal1 to Metal3 and Via1 to Via2 changed
   SPARE MAP PASS: the edit matches eco/spare_map.txt
   eco: cells added 0, removed 0, moved 0, resized 0
   spares: 41 used as mapped, every other cell as inserted
   eco routing: 0 markers, 0 wiring faults, 0 antenna violations
   ECO PASS

The change takes 41 spares: 8 flops (``clip_event[3:0]`` in the egress,
``clipped_flags[3:0]`` in the register file), 23 gates (one NOR2 each for the
``STATUS`` write and read strobes, a NAND2, an AOI21 and an inverter for each
flag's next value, a MUX2 for each line's clip event and for each read data
bit, and one inverter that takes ``header_valid`` for the four event muxes,
which would otherwise put nine loads on that net), and five pairs of
inverting spares in the clock path of five registers. The read data needs
one MUX2 a bit because release 2.0 reads ``STATUS`` bits 7 to 4 as 0: on a
``STATUS`` read the mux passes the flag, else the bit's old value, and the
gate that drove the bit hands its wire towards the crossing to the mux.

Clock, reset and chain
----------------------

The top's clk tree has room under the fanout limit of 8 on four leaves only
(``clkbuf_leaf_40``, ``_47``, ``_53`` and ``_60``). A new register goes to the
nearest leaf with room, or, 200 um nearer, to a net of the level above the
leaves behind a pair of inverting spares of its own cluster. That level
arrives about 0.08 ns earlier at the fast corner and 0.09 ns at the slow one,
and the pair brings the registers' clock back among their neighbours'. A
first trial without pairs left the tree's skew at 0.255 ns against the
floorplan page's 0.20 ns, and pairs taken from far clusters put it at
0.261 ns the other way; pairs from the register's own cluster give 0.194 ns.
A NOR2 with its second input tied low serves as an inverter where a cluster
has no second free inverter. Each register goes into a ``clk`` chain in front
of the nearest register whose clock arrives no more than 0.1 ns after its
own, and takes its reset and scan enable from the nearest net of the core
reset and ``scan_en`` trees with room.

.. code-block:: text

   eco: spare_c28_flop0 on clknet_leaf_40_clk (fast arrival 1.002 ns, launch at 0.987 ns), chain u_sequencer.cur_group[4] -> spare_c28_flop0 -> u_sequencer.cur_group[0]
   eco: spare_c27_flop0 on clknet_12_11__f_clk (fast arrival 0.924 ns, launch at 0.987 ns), chain u_registers.p_init[14] -> spare_c27_flop0 -> u_registers.p_init[10]
   hold spare_c5_flop0     func_fast  D   0.353 SCD   0.200
   hold spare_c4_flop0     shift_fast D   0.266 SCD   0.293

Before routing, the new registers' data and scan inputs had +0.200 ns of hold
and more in both modes at the fast corner, with the start's extraction on
every old net and no wire on the new ones.

Wiring
------

Each branch joins its old net at one tap, a Metal2 or Metal3 wire or a via
of that net on the 10 nm grid, chosen so that no wire is left open. In the
scratch routing the tap is a pin that covers the held wire around it, so no
other net takes that place. A pin that leaves a net takes its old stub with
it, walked back joint by joint to the first joint that still leads to a pin;
wires from Metal4 up are never cut. 24 spare tie nets that lost loads were
routed again whole on the lower layers, since their wire crossed the pins
that the used spares now need, and so was one chain net
(``u_sequencer.g_broadcast[2].tag_group[1]``) whose wire ran over a scan pin
that left it. The earlier trials showed why: held tie wire over a used
flop's data pin forced the router into Metal1 shorts (41 markers), two taps
on one net made a loop, and taps 5 nm off the routing grid left joints that
the wiring check reads as open (16 markers).

.. list-table:: Wiring changed against release 2.0, by layer (113 nets)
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

The scratch routing ends with markers between tap pins and the blockages
that stand for their own nets' wire, which are the same net in the design;
the design is checked whole after the splice.

Timing
------

.. list-table:: Worst slack by scene, release 2.0 against the changed top (ns)
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func slow
     - 1.632
     - 1.633
     - 0.312
     - 0.280
   * - func fast
     - 3.705
     - 3.701
     - 0.071
     - 0.072
   * - shift slow
     - 20.907
     - 20.907
     - 0.312
     - 0.280
   * - shift fast
     - 21.431
     - 21.431
     - 0.071
     - 0.072

The clock nets that gained loads feed 276 old registers. At the slow corner
their clock arrives up to 0.082 ns later than before and at the fast corner
up to 0.026 ns later (``make measure-eco``, ``leaf_arrivals.log`` against
``leaf_arrivals_start.log``). Table 1's clock now leads the registers by
0.746 ns (0.743 ns before), and table 0's by 0.804 ns.

Not checked in this run: the bench, faults, mutants and coverage of the
patched copy, and the deck checks, which sign-off runs (run eco-signoff-2).
