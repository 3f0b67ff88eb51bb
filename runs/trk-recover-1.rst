trk-recover-1: power recovery by downsizing on release 3.0's routed levels
==========================================================================

The power recovery stage (``flow/lib/recover.tcl``, ``make recover-trk`` and
``make recover-top``) was run on copies of release 3.0's routed databases of
both levels, at commit 78a1928 with the stage in the working tree, on 4
threads. The release's stages up to ``5_eco.odb`` were held as built (``make
-o build/LEVEL/5_eco.odb``, and at the top ``-o`` on the partition's final
views too), so the top was recovered on release 3.0's partition views. The
stage's power figures use the 140 MHz workload activity of release 3.0's
sign-off run (run grade-signoff-1), at the typical corner on the stage's own
extraction. Both recovered levels then went through the final stage and the
sign-off checks ``power``, ``slack``, ``electrical``, ``routing`` and
``antenna`` at 140 MHz, the partition also ``drc``. The top counts the
recovered partition's power from that report.

.. code-block:: text

   before: setup 0.340 ns, hold 0.092 ns, 7 ends under 0.10 ns of hold, area 759036.4 um2
   kept: 1041 clock tree cells, 2171 constant cells and cells ahead of 0 macro pins, 2939 cells marked dont_touch for the stage
   recovery: setup 0.125 ns, hold 0.092 ns on the start routes
   downsizing: 118 steps, setup 0.092 ns, hold 0.092 ns on the start routes
   round 1: setup 0.084 ns, hold 0.093 ns, 5 ends under 0.10 ns of hold, 0 pins beyond their limits
   round 1: 21 cells take their start master again
   round 2: setup 0.138 ns, hold 0.093 ns, 5 ends under 0.10 ns of hold, 0 pins beyond their limits
   recover: power_typ_mw 40.285 -> 40.209 (-0.076)
   final: 0 markers, 0 wiring faults, 0 antenna violations

Results
-------

.. list-table:: Partition at 140 MHz
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Recovered
   * - Workload power, sign-off (mW)
     - 46.544
     - 46.469
   * - Workload power, the stage's own count (mW)
     - 40.285
     - 40.209
   * - Cells resized
     -
     - 220 (61 ``inv_2`` to ``inv_1``, 31 ``buf_2`` to ``buf_1``, 18
       ``sdfrbpq_2`` to ``sdfrbpq_1``, 110 others)
   * - Cell area (um2)
     - 308,729
     - 307,749
   * - Worst setup slack, slow corner, the stage's extraction (ns)
     - +0.340
     - +0.138
   * - Worst setup slack, slow corner, sign-off (ns)
     - +0.423
     - +0.224
   * - Worst hold slack, fast corner, sign-off (ns)
     - +0.093
     - +0.097
   * - Router markers, sign-off DRC
     - 0, clean
     - 0, clean

.. list-table:: Top at 140 MHz, four recovered partitions
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Recovered
   * - Workload power, sign-off (mW)
     - 208.03
     - 207.63
   * - Workload power of the top's own cells, the stage's count (mW)
     - 17.558
     - 17.460
   * - Cells resized
     -
     - 524 (284 ``sdfrbpq_2`` to ``sdfrbpq_1``, 133 ``buf_2`` to
       ``buf_1``, 107 others)
   * - Cell area (um2)
     - 235,879
     - 234,433
   * - Worst setup slack, slow corner, the stage's extraction (ns)
     - +0.365
     - +0.161
   * - Worst setup slack, slow corner, sign-off (ns)
     - +0.367
     - +0.311
   * - Worst hold slack, fast corner, sign-off (ns)
     - +0.082
     - +0.082
   * - Router markers, sign-off DRC
     - 0, clean
     - 0, not run

The stage takes 7 to 8 s at each level and the final stage 2 to 3 s. Two runs
of each level at 4 threads wrote the same DEF. At the partition, sign-off
gives 0.075 mW against 0.076 mW by the stage's count, which reads 6.3 mW
under sign-off in total, all of it in the registers' internal power. At the
top, sign-off gives 0.40 mW off, of which 0.30 mW are the four partitions'.

The layout tool's recovery alone (``RECOVER_DOWNSIZE=0``) resized 168 cells
of the partition and 172 of the top, upsizing 10 and 15 of them as it went,
and saved 0.025 mW and 0.011 mW by the stage's count. It stops with slack in
hand (+0.125 ns and +0.224 ns on the start routes). The second pass, which
takes each remaining cell down one drive size at a time, triples the saving
at the partition.

Why the saving is small
-----------------------

Sizing can only reach the combinational cells and the register sizes. In
release 3.0's sign-off of the partition these draw 2.90 mW of 46.54 mW. The
registers take 21.06 mW, the banks 13.54 mW and the clock tree 9.05 mW, and
none of these changes with cell size. Every one of the partition's 2,993
registers but 18 is already ``sg13g2_sdfrbpq_1``, and its register power is
internal power at each clock edge. Outside the clock tree, the spares and
the delay cells, only 279 of its cells had a drive above 1. Taking 220 cells
down spends the
partition's worst setup slack (0.423 ns at sign-off down to 0.224 ns) for
0.16% of its power. The 140 MHz goal of 43.0 mW wants 3.5 mW off the
partition, more than all its logic draws, so it must come from the clock
tree and the registers (clock gating, or a shallower tree than release 3.0's
1.456 ns).

Faults found on the way
-----------------------

The first trials took the partition to +0.078 ns of setup after routing, as
the recovered nets came out longer than their start routes, and left
``u_bank0.u_sram/A_DIN[51]`` at its 0.60 ns slew limit behind two buffers
taken from ``buf_4`` and ``buf_8`` down to ``buf_1`` and ``buf_2``. The stage
now gives such cells their start size back and routes again, for three
rounds at most. Without ``-skip_buffering`` the tool's recovery added a
buffer at the top. The tool's recovery weighs cells by the activity it is
given, so the activity is applied only after the layout is written.

A top that passed every check of the stage (+0.112 ns of setup) failed
sign-off at -0.197 ns on ``u_qr_table.u_table0.u_sram/A_MEN`` and with 16
``scan_mode`` pins of the partitions over their slew limit (3.604 ns against
2.339 ns). The recovery had taken down the ``scan_mode`` buffer tree, which
case analysis holds constant in both modes, so the stage's timer gave it no
slew. Sign-off carries that slew through the table enable's last gate, whose
other input is ``scan_mode``, and saw a 0.54 ns edge at ``A_MEN`` where the
timer saw 0.10 ns. With the constant trees kept, sign-off still gave +0.062
ns on the same path, with a 0.23 ns edge and 0.52 ns of setup time against
the timer's 0.10 ns and 0.40 ns. Release 3.0's layout has the same 0.23 ns
edge, and its slack hid the difference. The stage now also keeps the logic
ahead of every macro input whose last gate takes a constant net.

With the revert rounds cut to one, the stage was seen to fail on the top
with the tool's recovery alone::

   round 1: setup 0.031 ns, hold 0.089 ns, 11 ends under 0.10 ns of hold, 0 pins beyond their limits
   FAIL: the recovery leaves 0.031 ns of setup slack, under the margin of 0.092 ns

Not checked
-----------

The recovered top was timed on release 3.0's partition views, not on views
of the recovered partition. Sign-off's DRC of the top was stopped unfinished
after 19 minutes, on an earlier trial, and was not run on the final one. The
sign-off checks ``equiv``, ``rtl``, ``lvs``, ``gatesim`` and ``ir`` were not
run on either level. An endpoint may slip
under 0.1 ns of hold by a few ps where rerouted neighbours change its
coupling (13 against 12 at the top in one trial), so the stage holds only
the worst hold slack to the margin.
