grade-signoff-1: release 3.0 signed off at both grades
======================================================

The sign-off command ran on each of the four configurations, one at a time,
on the two layouts built by the flow of commit 24794e1 at a ``clk`` period of
7.142 ns: ``bvct_trk`` and ``bvct_top`` at 120 MHz, ``bvct_trk_140`` and
``bvct_top_140`` at 140 MHz. Each run used ``--record``, and the figures are
in ``runs/signoff.csv`` from commit 891ce6c, the top at 140 MHz from commit
fd38f49. Every configuration gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bvct_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bvct_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: frozen, rebuilt, record

The partition's worst path at 140 MHz is the real-part multiplier's low to
middle stage, +0.423 ns at the slow corner, and the bank reads keep +0.493
ns. The top's worst path at 140 MHz is table 0's read into its capture
register, +0.367 ns. Hold at the fast corner is +0.093 ns in the partition
and +0.082 ns at the top, in both grades. The top's nine faults, four of the
line initialization and five of the clip flags, are caught at both grades,
each by its bench run. The bench gives 1,560 cycles a sweep at both periods,
and the swap and ring runs pass at 7.142 ns (F4 of the design review).

Port budgets at 140 MHz
-----------------------

The 140 MHz limits keep the ingress input delay at 3.3 ns and the output
delay of ``in_ready`` and the egress at 3.75 ns (F2 of the design review),
and sign-off checks that the constraints set at least those delays. The flat
timing of own-checks-7 gives the ports' own worst slack at the slow corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - 120 MHz
     - 140 MHz
   * - ``in_valid``, ``in_data``
     - 3.3 ns in
     - +3.312 ns
     - +2.121 ns
   * - ``in_ready``, ``eg_valid``, ``eg_data``
     - 3.75 ns out
     - +2.822 ns
     - +1.631 ns
   * - ``ring_in_*``
     - 18 ns in
     - +20.502 ns
     - +20.502 ns
   * - ``ring_out_*``
     - 18 ns out
     - +19.947 ns
     - +19.947 ns

The plan expected the table 1 read to bound the ports at about +0.441 ns;
the ports keep more, since the table read is a path inside the block.

Power and IR drop
-----------------

Power comes from the workload run at each grade's period, at the typical
corner. The top counts each partition with the power of the partition's own
run at the same grade. A first run of ``bvct_top_140`` took the partitions'
power from their 120 MHz run (the configurations shared one partition entry)
and gave 181.83 mW. Each top configuration now names its grade's partition
report, and the run was repeated.

.. list-table::
   :header-rows: 1

   * - Level
     - Power, 120 MHz
     - Power, 140 MHz
     - Static IR drop, 120 MHz
     - Static IR drop, 140 MHz
   * - partition
     - 39.99 mW
     - 46.54 mW
     - 0.062%
     - 0.072%
   * - top with four partitions
     - 178.77 mW
     - 208.03 mW
     - 0.086%
     - 0.101%

The plan foresaw 0.074% and 0.118% at 140 MHz and about 202 mW (F3 of the
design review). Both levels stay far inside 1.5%.

Before and after
----------------

.. list-table:: Release 2.1 against release 3.0 (sign-off reports; release 2.1: trk-signoff-3 and eco-signoff-2)
   :header-rows: 1

   * - Figure
     - partition, release 2.1
     - partition, 120 MHz
     - partition, 140 MHz
     - top, release 2.1
     - top, 120 MHz
     - top, 140 MHz
   * - Setup, func, slow (ns)
     - +0.971
     - +1.276
     - +0.423
     - +1.632
     - +1.558
     - +0.367
   * - Setup, func, typical (ns)
     - +2.199
     - +1.987
     - +1.511
     - +3.314
     - +3.466
     - +2.275
   * - Setup, func, fast (ns)
     - +2.500
     - +2.397
     - +1.921
     - +3.714
     - +3.799
     - +2.608
   * - Hold, func, slow (ns)
     - +0.284
     - +0.322
     - +0.322
     - +0.257
     - +0.287
     - +0.287
   * - Hold, func, typical (ns)
     - +0.167
     - +0.176
     - +0.176
     - +0.143
     - +0.162
     - +0.162
   * - Hold, func, fast (ns)
     - +0.087
     - +0.093
     - +0.093
     - +0.054
     - +0.082
     - +0.082
   * - Setup, shift, slow (ns)
     - +10.488
     - +10.261
     - +10.261
     - +20.935
     - +20.012
     - +20.012
   * - Hold, shift, fast (ns)
     - +0.087
     - +0.093
     - +0.093
     - +0.054
     - +0.082
     - +0.082
   * - Synthesized cells
     - 11,368
     - 11,483
     - 11,483
     - 4,961
     - 4,959
     - 4,959
   * - Placed cells
     - 14,959
     - 15,211
     - 15,211
     - 9,786
     - 10,537
     - 10,537
   * - Cell area (um2)
     - 305,667
     - 308,729
     - 308,729
     - 227,150
     - 235,879
     - 235,879
   * - Power from the workload (mW)
     - 38.80
     - 39.99
     - 46.54
     - 173.01
     - 178.77
     - 208.03
   * - Clock power (mW)
     - 6.64
     - 7.77
     - 9.05
     - 3.87
     - 4.49
     - 5.21
   * - Static IR drop (%)
     - 0.063
     - 0.062
     - 0.072
     - 0.101
     - 0.086
     - 0.101
   * - Wire length (mm)
     - 806.5
     - 798.7
     - 798.7
     - 1142.5
     - 1202.5
     - 1202.5
   * - Clock latency, slow (ns)
     - 1.148
     - 1.430
     - 1.430
     - 2.408
     - 2.499
     - 2.499
   * - Clock skew, slow (ns)
     - 0.110
     - 0.134
     - 0.134
     - 0.198
     - 0.123
     - 0.123
   * - Port register skew (ns)
     - 0.063
     - 0.087
     - 0.087
     - 0.132
     - 0.062
     - 0.062

The partition's clock latency rose from 1.148 to 1.430 ns (run top-cts-6),
and its 120 MHz setup slack rose because the netlist was synthesized and
placed for 7.142 ns. The top's skew fell from 0.198 to 0.123 ns with the
bound of 0.10 ns. The top has 751 more placed cells, 16 of them in the
spare cluster east of table 1 and the rest from the new layout's clock tree
and repair.

The rtl check again leaves 196 of 9,844 compare points of the partition's
multiplier high stages to 20,000 random cycles, as in release 2.1, since
the RTL did not change for timing. Not run: density rules, and any check of
the SRAMs inside (the kit's views are black boxes).
