eco-top-5: the last order error on the clocked spares of release 3.2's top
==========================================================================

Release 3.3 builds ``LAST_ORDER_ERROR`` from spare cells of release 3.2's
routed top (``make final-eco``), the first change on the spare flops that
release 3.0 put on ``clk`` leaves. The tap finder
(``flow/eco/find_taps.py``) simulates release 3.2's netlist to find the nets
that carry ``pin_error``, ``pin_valid``, the read mask and partial decodes
of address 0x09. The change script (``flow/eco/last_order_error.tcl``, with
``flow/lib/eco_spares.tcl``) measures every spare flop's clock, maps the
registers, muxes, taps, select trees and read terms, and times the edits
before routing. The held-wire step routes only the new nets and branches on
Metal2 and Metal3, and the check stage holds the result to the start's
cells, clock nets and the committed spare map. The figures below are from
the layout of commit c6d374d, which the stage rebuilds byte for byte.

.. code-block:: text

   eco: 86005 cells recorded
   eco: 897 clock nets recorded
   eco: corridor from 1848.2 19.8 to 1491.2 214.3 um
   eco: cells added 0, removed 0, moved 0, resized 0
   eco: clock nets changed 0
   held wires: 127 new nets, 65 tapped nets with 65 taps, 66 elements cut, 151013 blockages
   WIRING PASS: only Metal1 to Metal3 and Via1 to Via2 changed
   spares: 78 used as mapped, every other cell as inserted
   eco routing: 0 markers, 0 wiring faults, 0 antenna violations
   ECO PASS

Clocks of the spare flops
-------------------------

The core registers' ``clk`` arrivals span 2.564 to 2.699 ns at the slow
corner and 0.980 to 1.078 ns at the fast one. A spare flop serves when it
arrives 10 ps or more inside that window at both corners, since no clock
net is edited and its arrival moves only with the extraction of unchanged
wires. 28 of the 41 spare flops qualify. Of the others, eight arrive within
10 ps of the window's early edge at the slow corner and five at the fast
one (``spare_c4_flop0`` at 0.989 ns, on the corridor). The 13 flops with the
least detour from the corridor are used, in clusters 3, 5 to 8 and 25 to 32:

.. code-block:: text

   spare            clock net            slow   fast   detour um
   spare_c3_flop0   clknet_leaf_83_clk   2.615  0.990    349.1
   spare_c5_flop0   clknet_leaf_111_clk  2.628  1.005      0.0
   spare_c6_flop0   clknet_leaf_127_clk  2.625  1.009      0.0
   spare_c7_flop0   clknet_leaf_130_clk  2.634  1.012     35.2
   spare_c8_flop0   clknet_leaf_158_clk  2.577  0.995    355.8
   spare_c25_flop0  clknet_leaf_58_clk   2.637  0.997    913.4
   spare_c32_flop0  clknet_leaf_180_clk  2.574  0.997    742.1

Each register joins a ``clk`` chain between the nearest two chained
registers whose clocks lie within 0.1 ns of its own at both corners and
whose old link lies below Metal4, and takes its reset and scan enable from
the nearest net of the core reset and ``scan_en`` trees with room under
the fanout limit of 8. Hold before routing, on placement estimates, in
``func`` and ``shift`` at the fast corner (the two modes give the same
figures, since ``scan_en`` does not reach these paths' clocks):

.. code-block:: text

   hold spare_c29_flop0  shift_fast D   0.306 scan in   0.126 scan out   0.169
   hold spare_c31_flop0  shift_fast D   0.460 scan in   0.128 scan out   0.342
   hold spare_c3_flop0   shift_fast D   0.298 scan in   0.199 scan out   0.147
   hold spare_c5_flop0   shift_fast D   0.262 scan in   0.187 scan out   0.170

The worst data hold is 0.262 ns and the worst scan link 0.126 ns, so no
path got a repeater for hold.

Corridor, taps and selects
--------------------------

The corridor runs from the centre of the header registers
(``u_ingress.pin_data[172:160]``, 1848, 20 um) to the centre of the read
value's bit gates (1491, 214 um), which stand in the register file and not
beside ``answer_data``. Each bit's register, feedback mux and receiving
inverter share a cluster. Each header bit is tapped by an inverting spare
beside the driver of its header net or of a buffered copy of it, the copy
whose paths have most setup slack and room under the fanout limit. A NAND2
beside ``pin_error``'s driver and an inverter give ``order_error``, which
reaches the 13 feedback muxes through two inverters of 7 and 6 loads. The
read select is a NAND3 of the partial decode of address bits 7 to 4 and 1
to 0, address bit 3 and the read mask, then a NOR2 with address bit 2, an
inverter beside it, and two inverters of 7 and 6 loads. Nine read terms are
muxes, and four are an AND-OR inverter with an inverter where no mux was
free within 300 um of the bit gate.

The change uses 78 spares: 13 flops, 22 muxes, 25 inverters, 12 NOR2 with a
tied input, 4 AOI21, one NAND2 and one NAND3, in 14 clusters. The pre-route
table (``build/eco/bvct_top/eco_nets.txt``) lists 78 new nets of 15,281 um
half perimeter together, fanout 7 at most, and 71 old nets that got a
branch. The longest new nets:

.. code-block:: text

   net                                kind fanout length_um  driver
   eco_load_n0                        new       7     761.2  spare_c27_inv1/Y (sg13g2_inv_2)
   eco_position_n9                    new       1     759.0  spare_c8_inv1/Y (sg13g2_inv_2)
   u_registers.last_order_error\[0\]  new       3     751.0  spare_c32_flop0/Q (sg13g2_sdfrbpq_1)
   u_registers.last_order_error\[2\]  new       3     747.9  spare_c31_flop0/Q (sg13g2_sdfrbpq_1)
   eco_position_n10                   new       1     709.3  spare_c8_nor21/Y (sg13g2_nor2_1)
   eco_select_1                       new       6     616.7  spare_c26_inv1/Y (sg13g2_inv_2)

No net got a repeater beyond its tap and receiver. The longest register
output (751 um on a ``sg13g2_sdfrbpq_1``) carries 178 fF with a slew of
1.12 ns at the slow corner after routing, within the Liberty limits of
300 fF and 2.5 ns, and its path keeps 3.959 ns of setup slack at 7.142 ns.
Sign-off's ``electrical`` check passed at both grades (run eco-signoff-3).

The paths through the 13 header bits were timed at 7.142 ns before the
taps (+0.208 ns, the start's extraction) and with them on placement
estimates (-0.050 ns from the taps), so +0.158 ns was expected. After
routing and extraction, ``scripts/tapped_paths.tcl`` gives:

.. list-table:: Paths through the tapped header bits, flow extraction
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.3
   * - Setup at 7.142 ns, slow corner
     - +0.208 ns
     - +0.124 ns
   * - Setup at 8.333 ns, slow corner
     - +1.399 ns
     - +1.315 ns
   * - Hold, fast corner
     - +0.176 ns
     - +0.192 ns

Wiring
------

.. code-block:: text

   wiring: Metal1       587 shapes added   297 removed
   wiring: Metal2      1784 shapes added   904 removed
   wiring: Metal3      1211 shapes added   406 removed
   wiring: Via1         362 shapes added   282 removed
   wiring: Via2         538 shapes added   194 removed

192 nets changed: 127 new, 65 tapped, and the tie nets of the used clusters,
which are routed again whole on the lower layers. No route forced a higher
layer, and Metal4 and above are as release 3.2 left them. The routed wire
grows from 1,174,081 to 1,195,976 um (+1.9%).

Attempts that failed
--------------------

* The first tap finder took ``_00899_`` for the complement of
  ``order_error``. Equivalence against the patched RTL's synthesis failed
  on all 13 registers: the net is the counter's count enable, which also
  holds off at 0xFFFF, a state that random vectors never reached. The
  finder now holds the counter at 0xFFFF in half of its vectors and the
  header at the expected successor, the start and the end of a sweep in a
  quarter each, finds no net that carries ``order_error``, and the change
  builds it from ``pin_valid`` and ``pin_error``.
* The equivalence paired no spare with its RTL register until each
  register's output net took the RTL register's name
  (``u_registers.last_order_error[N]``).
* Taps on the buffered header copy ``net1308`` put 9 loads on its buffer;
  copies now need room under the fanout limit.
* With the tap of ``order_error``'s complement 220 um from its driver and a
  NOR2 driving the read select to six far pins, the select reached
  ``answer_data`` 0.732 ns late against its one-period bound, and the load
  select missed by 0.032 ns. The inverter beside the decode, the inverter
  groups and an ``order_error`` inverter mapped before the header taps took
  them.
* The held-wire step left 68 wiring faults on three nets: a tap on a via
  whose lower via was cut, and two chain links whose old wire ran on Metal4.
  Taps beside a removed pin, no via tap whose stack lost a via, segments
  only on nets that lose no pin, and chain links below Metal4 cleared them.
* Judged on placement estimates, the whole top read -0.358 ns at the slow
  corner before any edit, against +0.208 ns from the start's extraction, so
  the bar before routing is held on the new nets' paths alone (+1.107 ns),
  and the routed change is timed on its extraction.

.. image:: ../doc/images/bvct_top_eco.png
   :width: 720

The picture (``make image-eco``) frames the 78 used spares, marked, with
the change's new nets over the cells, from the register file's clusters in
the west to the ingress's in the east.
