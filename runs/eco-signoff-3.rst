eco-signoff-3: sign-off of release 3.3 at both grades
=====================================================

Release 3.3's changed top (run eco-top-5) was signed off with the
configurations ``bvct_top_eco`` (``clk`` at 8.333 ns) and
``bvct_top_eco_140`` (7.142 ns). Each includes the top's locked limits of
its grade, a ``[frozen]`` table on release 3.2's routed top, goals of 0
cells added, removed, moved and resized, the patched RTL and its synthesis
for ``rtl`` and ``equiv``, the patched bench and eleven faults of the new
behaviour. The runs are those of ``make -k signoff SIGNOFF_ARGS=--release``
in a clean clone of commit 79f5237 (run release-8), in which release 3.2's
four configurations were signed off on the rebuilt layouts first.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_top_eco: 32 passed; not applicable: lock, rebuilt
   SIGNOFF PASS bvct_top_eco_140: 32 passed; not applicable: lock, rebuilt

In that run ``bvct_top_eco_140`` failed one item of ``faults``:
``last_error_cleared_by_line_init`` ``no item of bench went from pass to
fail (error run: ... c++: fatal error: Killed signal terminated program
cc1plus)``. Sign-off compiled the faults' benches on all 15 cores at once,
and the machine's 47 GB ran out. The fault was caught in both earlier runs
(run last-error-bench-1) and in ``bvct_top_eco``'s run of the same build. A
crash is no catch, so the Makefile now holds every sign-off run to 8 cores
(``SIGNOFF_JOBS``, commit 71e1db4), and ``bvct_top_eco_140`` was run again
with the release bars on the same build at 8 cores, which gave the last
line above.

``frozen`` finds no change in the base layers, the ports, pins, pin order
and outline, or in any of Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2, and counts 0 cells added, removed, moved or resized
and 192 nets rerouted. ``equiv`` proves the changed netlist equal to the
patched RTL's synthesis and ``rtl`` to the patched RTL, with the spare flops
paired to ``u_registers.last_order_error`` by their output nets (finding
L4). ``electrical`` and ``slack`` pass at both grades (finding L1).

.. list-table:: Release 3.2's top against release 3.3's (runs grade-signoff-3 and eco-signoff-3)
   :header-rows: 1

   * - Figure
     - Release 3.2, 120 / 140 MHz
     - Release 3.3, 120 / 140 MHz
   * - Setup, ``func``, slow corner
     - +1.472 / +0.281 ns
     - +1.307 / +0.116 ns
   * - Setup, ``func``, fast corner
     - +3.808 / +2.617 ns
     - +3.807 / +2.616 ns
   * - Setup, ``shift``, slow and fast corners
     - +20.619, +21.439 ns
     - +20.604, +21.439 ns
   * - Hold, ``func`` and ``shift``, fast corner
     - +0.082 ns
     - +0.081 ns
   * - Hold, ``func`` and ``shift``, slow corner
     - +0.271 ns
     - +0.268 ns
   * - Workload power, typical corner
     - 152.17 / 177.08 mW
     - 152.22 / 177.14 mW
   * - Clock power of the top's own tree
     - 4.11 / 4.79 mW
     - 4.13 / 4.80 mW
   * - Static IR drop, worse rail
     - 0.052% / 0.060%
     - 0.052% / 0.060%
   * - ``clk`` latency, skew, slew (sign-off)
     - 2.484 ns, 0.132 ns, 66.0 ps
     - 2.498 ns, 0.132 ns, 66.4 ps
   * - Routed wire
     - 1,174,082 um
     - 1,195,977 um
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 192
   * - Synthesized cells (the patched RTL)
     - 5,248
     - 5,346

The worst setup path at 140 MHz is the same in both, from the ingress's
``header_buffered`` register to ``u_sequencer.g_broadcast[0].q_q[8]``. It
lost 0.165 ns: its arrival grows by 5 to 25 ps at nearly every stage, and
the nets along it carry 2 to 36% more capacitance in sign-off's extraction
(for example ``net2836`` 11.70 to 15.92 fF, ``_00772_`` 49.61 to 54.95 fF,
``net2143`` 148.83 to 151.54 fF), from coupling to the change's new wires
and to the tie nets of the used clusters, which run in the same region on
Metal2 and Metal3. The ``clk`` trunk ``clknet_8_0_0_clk`` gains 13 fF, mostly
from ``eco_read_old9``, which moves both the launch and the capture clock.

Correlation of the changed top
------------------------------

The capacitance of the 3,181 nets over 100 um on global routes is 116.29 pF
against 118.01 pF extracted, -1.5% (target 5%; release 3.2 -0.9%). The
slack foretold on global routes at 140 MHz is +0.348 ns against sign-off's
+0.116 ns, 232 ps apart against the target of 150 ps (release 3.2: +0.339
against +0.281 ns, 58 ps). The global routes of the final netlist do not see
the coupling that the change's hand-placed wires add to the worst path, so
the prediction, made as for a layout from the flow, stays where release
3.2's was while sign-off moved. The miss stands in ``signoff/pending`` as
``stage_prediction_bvct_top_eco``. A scratch run gave every net of the
change's routing a non-default rule of 0.42 um spacing on Metal2 and Metal3
(``create_ndr`` and ``assign_ndr`` in the routing step, on a copy that was
not committed). The flow's worst setup slack at 7.142 ns rose from +0.062 to
+0.128 ns, so the coupling is the cause, but the routed change left five
dead ends of held wire on three tapped nets and two chain links, and it was
not taken to sign-off. Keeping the new wires apart from the worst path's
nets, with the held-wire step taught to close such ends, is the next
attempt.
