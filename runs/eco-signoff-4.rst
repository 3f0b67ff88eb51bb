eco-signoff-4: sign-off of release 3.3 at both grades, routed clear
===================================================================

Release 3.3's changed top as run eco-top-6 routed it was signed off with the
configurations ``bvct_top_eco`` (``clk`` at 8.333 ns) and
``bvct_top_eco_140`` (7.142 ns), as in run eco-signoff-3. The runs are those
of ``make -k signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
47c5be9 (run release-9), in which release 3.2's four configurations were
signed off on the rebuilt layouts first, every sign-off run at 8 cores.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_top_eco: 32 passed; not applicable: lock, rebuilt
   SIGNOFF PASS bvct_top_eco_140: 32 passed; not applicable: lock, rebuilt
   PASS  faults       11 of 11 items passed, 422 s
   PASS  faults       11 of 11 items passed, 486 s

``frozen`` finds no change in the base layers, the ports, pins, pin order
and outline, or in any layer from Via3 up, and counts 0 cells added,
removed, moved or resized and 192 nets rerouted. ``equiv`` proves 191 of
191 outputs and 2,553 of 2,553 registers' next states, clocks and resets
equal to the patched RTL's synthesis (finding L4); ``rtl`` holds the
netlist to the patched RTL. ``electrical`` and ``slack`` pass at both
grades (finding L1).

.. list-table:: Release 3.2's top against release 3.3's (runs grade-signoff-3, eco-signoff-3 and eco-signoff-4)
   :header-rows: 1

   * - Figure
     - Release 3.2, 120 / 140 MHz
     - First routing (eco-signoff-3)
     - Release 3.3, 120 / 140 MHz
   * - Setup, ``func``, slow corner
     - +1.472 / +0.281 ns
     - +1.307 / +0.116 ns
     - +1.420 / +0.229 ns
   * - Setup, ``func``, typical corner
     - +3.408 / +2.247 ns
     -
     - +3.409 / +2.247 ns
   * - Setup, ``func``, fast corner
     - +3.808 / +2.617 ns
     - +3.807 / +2.616 ns
     - +3.808 / +2.617 ns
   * - Setup, ``shift``, slow and fast corners
     - +20.619, +21.439 ns
     - +20.604, +21.439 ns
     - +20.617, +21.439 ns
   * - Hold, ``func`` and ``shift``, fast corner
     - +0.082 ns
     - +0.081 ns
     - +0.081 ns
   * - Hold, ``func`` and ``shift``, slow corner
     - +0.271 ns
     - +0.268 ns
     - +0.270 ns
   * - Workload power, typical corner
     - 152.17 / 177.08 mW
     - 152.22 / 177.14 mW
     - 152.21 / 177.12 mW
   * - Clock power of the top's own tree
     - 4.11 / 4.79 mW
     - 4.13 / 4.80 mW
     - 4.12 / 4.79 mW
   * - Static IR drop, worse rail
     - 0.052% / 0.060%
     - 0.052% / 0.060%
     - 0.052% / 0.060%
   * - ``clk`` latency, skew, slew (sign-off)
     - 2.484 ns, 0.132 ns, 66.0 ps
     - 2.498 ns, 0.132 ns, 66.4 ps
     - 2.486 ns, 0.133 ns, 66.0 ps
   * - Routed wire
     - 1,174,082 um
     - 1,195,977 um
     - 1,196,263 um
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 192
     - 192
   * - Synthesized cells (the patched RTL)
     - 5,248
     - 5,346
     - 5,346

The worst setup path at 140 MHz runs from ``u_ingress.pin_data[170]`` to
``u_sequencer.g_broadcast[3].tag_valid`` (+0.229 ns; +0.303 ns in release
3.2). It passes through ``_00411_``, the net that carries ``pin_error``,
which the change taps for its order error gate; the tap's branch adds
9.3 fF to the net's own wire (run eco-top-6). Release 3.2's worst path, from
``header_buffered`` to ``g_broadcast[0].q_q[8]``, has +0.261 ns (+0.116 ns
in eco-signoff-3), and the ``clk`` trunk ``clknet_8_0_0_clk`` keeps its
capacitance within 0.3 fF of release 3.2's in the flow's extraction. The
clock latency moved by 2 ps at the slow corner, since the 13 used spare
flops count among the sinks.

``record`` passed against ``runs/signoff.csv`` in both runs above, whose
changed top's rows held eco-signoff-3's figures within their tolerances.
The rows of ``bvct_top_eco`` and ``bvct_top_eco_140`` were then written
again from the same build in runs of their own (``--only
bench,size,placement,slack,constrained,exceptions,power,routing,frozen,goals
--record``).
