wrap-top-1: the top laid out from the patched RTL
=================================================

Release 3.3's patched sequencer let a new sweep that starts in tone group
127 after a swap taken at the wrap update with the old table's Q and R (run
wrap-bench-1). The mend (commit bbaf069) adds five flip-flops and a few
gates to the sequencer. This run lays the top out again from the patched
RTL, release 3.3's register with the mend, rather than building the mend
from spares on release 3.3's routed top. The flow is release 3.2's. Only
the top's synthesis reads ``build/eco/src/rtl`` (commit 09f1bd0), and every
later stage is the same script with the same settings. The partition is rebuilt
from the same inputs and comes out byte for byte as release 3.2's (DEF
sha256 ``4b2ac921...``).

Layout of commit 09f1bd0, ``make final-top`` on 8 threads after ``make
final-trk final-views-trk``, in about six minutes for the top.

.. code-block:: text

   synthesis: cells 5318, registers 2558, area 310660.171
   place: utilization: 18.3 % with the spares, 17.6 % without, of 1247302 um2 free of macros and halos
   place: wns max -0.189, tns max -11.562, worst slack min 0.019
   global route: 0 tracks of overflow, worst setup 0.467 ns, worst hold 0.100 ns
   detailed route: 0 markers, 0 wiring faults, 0 antenna violations
   skew of clk: 0.150 ns over 2392 registers, worst clock slew 0.092 ns, target 0.160 ns
   recover: resized sg13g2_sdfrbpq_2 -> sg13g2_sdfrbpq_1 183
   recover: power_typ_mw 31.895 -> 31.757 (-0.138)
   recover: setup_slow_ns 0.475 -> 0.135
   final: 0 markers, 0 wiring faults, 0 antenna violations
   wrote build/bvct_top/6_final.def sha256=7908aa3c99ae0e7b...

The placement's worst setup slack at the slow corner (-0.189 ns, scan flops
and clock gates in) is that of release 3.2's top, within the 5% placement
bar of -0.357 ns. The skew balance of the ECO stage found the tree within its
0.16 ns target and resized nothing.

.. list-table:: The top against release 3.3's (the flow's own figures at
   7.142 ns, ``func``)
   :header-rows: 1

   * - Figure
     - Release 3.3 (release 3.2's layout with the change)
     - This run
   * - Synthesized cells
     - 5,346 (the patched RTL, not laid out)
     - 5,318
   * - Placed standard cells, of them spares
     - 10,856, 656
     - 10,840, 656
   * - Setup slack after the route, slow corner
     - +0.412 ns (release 3.2)
     - +0.475 ns
   * - Setup slack after the power recovery
     - +0.208 ns (release 3.2)
     - +0.135 ns
   * - Spares used
     - 78
     - 0

The power recovery resized 183 scan flops to drive 1 for 0.138 mW at the
typical corner and took the flow's setup slack at 140 MHz from +0.475 to
+0.135 ns, within the route margin; sign-off finds +0.258 ns (run
wrap-signoff-1). Sign-off of the four configurations and the project
checks on this layout are run wrap-signoff-1.
