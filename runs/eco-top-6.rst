eco-top-6: release 3.3's change routed clear of the near-critical nets
=======================================================================

The third attempt at the changed top's slack prediction miss (eco-signoff-3:
+0.348 ns foretold on global routes at 140 MHz against +0.116 ns at
sign-off, 232 ps apart, target 150 ps). Eco-signoff-3 traced the miss to
coupling: the change's new wires and tap branches ran beside the wires of
the worst path (``u_ingress.header_buffered`` to
``u_sequencer.g_broadcast[0].q_q[8]``) and beside the ``clk`` trunk
``clknet_8_0_0_clk``, which the global routes of the final netlist do not
model. The first attempt measured that coupling; the second gave every
new net a 0.42 um spacing rule and left five dead ends (eco-signoff-3).

This attempt keeps the new wiring away from the nets that bind, and leaves
the edits, the spare map and the other nets as they were. Layout of commit
47c5be9 (``make final-eco``), worked in a copy of the clean build of
release-8 with the start (release 3.2's routed top) unchanged.

Change to the flow
------------------

- The edit stage (``flow/lib/metal_eco.tcl``) writes the nets of every setup
  path at ``func_slow`` whose slack in the start lies within 0.4 ns of the
  start's worst at 7.142 ns (``eco_protected.txt``).
- The held-wire step (``flow/lib/held_wires.py prepare --protect``) adds
  halos of blockage on Metal2 and Metal3 round the held wires of those nets
  (600 nm, which leaves the two tracks beside each wire free of new wires)
  and round every clock net (250 nm, one track). The halos stop 1.2 um short
  of every pin and tap of the new wiring, so that each keeps its access.

.. code-block:: text

   protected nets: 394 on 146 paths with setup slack below 0.608 ns at func_slow
   halos: 394 protected nets, 4698 halo blockages, 12758 round clock nets, 994 clearances
   held wires: 127 new nets, 65 tapped nets with 65 taps, 66 elements cut, 168469 blockages
   held wires: spliced 3102 routed elements into 184 nets
   WIRING PASS: only Metal1 to Metal3 and Via1 to Via2 changed
   eco: cells added 0, removed 0, moved 0, resized 0
   eco: clock nets changed 0
   eco routing: 0 markers, 0 wiring faults, 0 antenna violations
   ECO PASS

The step stops when the list names a net that the edited design lacks: a
copy of the list with one more line, ``no_such_net``, gave ``HELD WIRES
FAIL: the protected nets no_such_net are not in the edited design`` and
exit 1.

The edited netlist is byte for byte that of eco-top-5 (same spare map). The
routed change touches the same 192 nets; it adds 575 / 1,972 / 1,405 shapes
on Metal1 / Metal2 / Metal3 (eco-top-5: 587 / 1,784 / 1,211), since some
branches go round the halos.

Results
-------

Flow timing of the routed change (extraction with the flow's rules, 7.142 ns,
``func_slow``) and the sign-off command's slack check alone
(``signoff run signoff/bvct_top_eco_140.toml --only slack``, a run of its
own):

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (release 3.2)
     - eco-top-5
     - eco-top-6
   * - Flow worst setup, ``func_slow``
     - +0.208 ns
     - +0.062 ns
     - +0.132 ns
   * - Flow setup to ``g_broadcast[0].q_q[8]``
     - +0.220 ns
     - +0.062 ns
     - +0.201 ns
   * - Flow hold, ``func_fast``
     - +0.075 ns
     - +0.074 ns
     - +0.074 ns
   * - Sign-off setup at 140 MHz, worst
     - +0.281 ns
     - +0.116 ns
     - +0.229 ns
   * - Sign-off setup to ``g_broadcast[0].q_q[8]``
     - +0.281 ns
     - +0.116 ns
     - +0.261 ns
   * - Sign-off hold at 140 MHz
     - +0.082 ns
     - +0.081 ns
     - +0.081 ns
   * - Slack on global routes (own check)
     - +0.339 ns
     - +0.348 ns
     - +0.348 ns
   * - Prediction against sign-off (target 150 ps)
     - 58 ps
     - 232 ps
     - 119 ps

Capacitance of the worst path's nets in the flow's extraction at the slow
corner (start, eco-top-5, eco-top-6): ``net2836`` 13.6 / 18.4 / 13.7 fF,
``_00772_`` 56.0 / 61.8 / 56.0 fF, ``net2143`` 167.3 / 170.2 / 168.1 fF,
``clknet_8_0_0_clk`` 176.0 / 190.2 / 176.3 fF. The coupling onto the path
and the trunk is gone.

The worst path at sign-off is now ``u_ingress.pin_data[170]`` to
``u_sequencer.g_broadcast[3].tag_valid`` (+0.229 ns; release 3.2 +0.303 ns).
It runs through ``_00411_``, the net that carries ``pin_error``, which the
change taps for its order error gate: the branch to ``spare_c7_nand20``
(52.9 um from the nearest point of the held wire, the nearest free NAND2)
adds 9.3 fF to that net's own wire. That load is part of the netlist and
the global routes see it, so it does not enter the prediction's error.

Runs: the edit, held-wire route, check and final stages of ``make
final-eco`` at 8 threads; ``scripts/stage_prediction.tcl`` against the
slack-only sign-off report. The whole sign-off of both changed
configurations and every own check ran in the clean build of release-9.
