Power-breakdown-1: release 3.0's power by group and by unit
===========================================================

``make power-breakdown`` takes apart the workload power of each sign-off
configuration of release 3.0's layouts. It reads the routed DEF, the typical
Liberty views, the sign-off run's typical extraction
(``parasitics/typ_1p20V_25C.spef``) and its workload activity
(``activity/activity.tcl``), and constrains ``clk`` at the grade's period. The
sign-off run folder is ``build/signoff/CONFIG`` unless ``POWER_RUN_CONFIG``
names another. The top counts each partition at the power of its own grade's
sign-off report, as sign-off does. The results are in
``build/power/CONFIG/breakdown.txt``, with the same figures in ``.csv`` and
``.json``.

The power runs in OpenROAD on the DEF. On the same inputs the layout tool's
power analysis gave the partition 34.49 mW at 120 MHz, with the registers at
12.62 mW against sign-off's 18.09 mW. An idle gated flop came to 2.41 uW
there, against 4.86 uW in OpenROAD, so its clock pin was counted at about
half. For the partition OpenROAD agrees with sign-off to 0.01 mW in every
group but the registers, which it puts 0.07 mW (0.4%) lower.

Attribution
-----------

Registers, clock gates, SRAMs, the banks' tie cells and the spare cells carry
their unit in their names. Every other cell is attributed by connectivity.

.. list-table::
   :header-rows: 1

   * - Cells
     - Unit
   * - combinational cells and buffers
     - the units of the register, SRAM and gate inputs that their output
       reaches through other unnamed cells, split by the number of such pins
       of each unit
   * - cells whose output reaches only ports or partition pins
     - the units of the registers and SRAMs that feed them, split the same way
   * - clock buffers below a clock gate
     - that gate's row, so each gated branch shows with its gate
   * - other clock buffers
     - the unit whose registers they drive alone, else the shared tree (at
       the top also where they drive a single partition)
   * - cells without an output (fill, tap, decap, antenna diodes)
     - a row of their own, at zero dynamic power

The partition's 20 ``pipe_valid`` registers and ``issue_valid`` form the valid
chain. At the top, the 276 ``line_header`` registers are the header line and
the rest of ``u_sequencer`` outside ``g_broadcast`` stays in ``u_sequencer``.
The script fails if the sum differs from sign-off's ``power_mw`` by more than
0.5%, if any pin of a cell with a Liberty view has no activity, if a cell is
left without a unit, if its own sort into groups differs from OpenROAD's
group totals, if an input or report figure is missing, or if a line of the
activity file or of its own tables is not understood.

Totals
------

.. list-table:: Power by group (mW). Sign-off's groups each include their own leakage.
   :header-rows: 1

   * - Group
     - ``bvct_trk``
     - sign-off
     - ``bvct_trk_140``
     - sign-off
     - ``bvct_top``
     - sign-off
     - ``bvct_top_140``
     - sign-off
   * - clock network
     - 7.767
     - 7.767
     - 9.046
     - 9.046
     - 4.487
     - 4.487
     - 5.211
     - 5.211
   * - registers
     - 18.023
     - 18.092
     - 20.985
     - 21.065
     - 11.905
     - 12.128
     - 13.854
     - 14.114
   * - combinational logic
     - 2.487
     - 2.488
     - 2.894
     - 2.896
     - 1.489
     - 1.804
     - 1.729
     - 2.097
   * - SRAMs
     - 11.639
     - 11.646
     - 13.529
     - 13.538
     - 0.372
     - 0.373
     - 0.432
     - 0.433
   * - partitions, four
     -
     -
     -
     -
     - 159.975
     - 159.975
     - 186.177
     - 186.177
   * - leakage, all cells
     - 0.005
     - 0.005
     - 0.005
     - 0.005
     - 0.003
     - 0.003
     - 0.003
     - 0.003
   * - total
     - 39.921
     - 39.994
     - 46.459
     - 46.544
     - 178.231
     - 178.765
     - 207.407
     - 208.032
   * - difference
     - -0.18%
     -
     - -0.18%
     -
     - -0.30%
     -
     - -0.30%
     -

The top's own cells come out 0.53 mW (120 MHz) and 0.63 mW (140 MHz) under
sign-off's, in the registers and the combinational logic, while its clock
network and tables agree to 1 uW. The partition pins' views and the activity
are the same as sign-off's. The cause was not found, and the top stays
within 0.5% only by the four partitions' weight.

Partition by block
------------------

.. list-table:: ``bvct_trk`` by block, clock gates and their branches included (mW)
   :header-rows: 1

   * - Block
     - Flops
     - 120 MHz
     - 140 MHz
     - Share
   * - ``u_divided``, 9 stages
     - 981
     - 9.074
     - 10.567
     - 22.7%
   * - ``u_bank0``, ``u_bank1``, ``u_bank2`` with their input logic
     - 0
     - 12.116
     - 14.084
     - 30.3%
   * - ``u_divider``, 8 digit stages and ``u_gain``
     - 531
     - 3.330
     - 3.876
     - 8.3%
   * - ``u_multiply_im``
     - 134
     - 2.127
     - 2.475
     - 5.3%
   * - ``u_multiply_re``
     - 134
     - 2.093
     - 2.436
     - 5.2%
   * - ``u_carried``, 3 stages
     - 201
     - 1.896
     - 2.208
     - 4.8%
   * - ``u_moved``
     - 139
     - 1.661
     - 1.934
     - 4.2%
   * - ``u_prior``
     - 145
     - 1.442
     - 1.680
     - 3.6%
   * - ``u_issue``
     - 84
     - 0.871
     - 1.014
     - 2.2%
   * - ``u_read``
     - 83
     - 0.791
     - 0.920
     - 2.0%
   * - ``u_captured``, ``u_capture0`` to ``u_capture2``
     - 251
     - 1.324
     - 1.543
     - 3.3%
   * - ``u_multiply_variance``
     - 101
     - 0.692
     - 0.805
     - 1.7%
   * - ``u_write``
     - 67
     - 0.608
     - 0.708
     - 1.5%
   * - ``u_multiplied``, 3 stages
     - 81
     - 0.576
     - 0.671
     - 1.4%
   * - shared clock tree
     - 0
     - 0.496
     - 0.579
     - 1.2%
   * - ``u_return``
     - 33
     - 0.416
     - 0.484
     - 1.0%
   * - spares
     - 25
     - 0.269
     - 0.313
     - 0.7%
   * - valid chain
     - 21
     - 0.140
     - 0.163
     - 0.3%

``breakdown.txt`` lists every unit and gate, with each gate's share of
enabled cycles. Every gate of the partition but those of the captures and
of ``u_issue`` (about 31% and 98%) is open in 94.1% of the cycles, the duty
of the workload's valid broadcast.

.. list-table:: Clock network and register clocks, ``bvct_trk_140``
   :header-rows: 1

   * - Part
     - Power
   * - shared tree
     - 0.579 mW
   * - free branches, buffers
     - 0.254 mW
   * - 27 clock gates
     - 0.250 mW
   * - gated branches, buffers
     - 7.963 mW
   * - 2,965 flops on gated clocks
     - 20.711 mW, 6.98 uW a flop, 5.55 uW an idle flop
   * - 46 flops on the free clock
     - 0.276 mW, 6.01 uW a flop, 5.89 uW an idle flop

An idle flop is one whose output never toggles in the workload, so its power
is that of its clock pin.

Top by block
------------

.. list-table:: ``bvct_top`` by block, four partitions aside (mW)
   :header-rows: 1

   * - Block
     - Flops
     - 120 MHz
     - 140 MHz
   * - ``u_ingress`` (skid buffer and pin registers)
     - 893
     - 5.598
     - 6.527
   * - shared clock tree
     - 0
     - 2.335
     - 2.715
   * - ``u_sequencer.g_broadcast[0]`` to ``[3]``
     - 376
     - 3.554
     - 4.148
   * - ``u_sequencer``, header line
     - 276
     - 1.791
     - 2.091
   * - ``u_sequencer``, the rest
     - 345
     - 1.022
     - 1.191
   * - ``u_egress``
     - 148
     - 1.562
     - 1.821
   * - ``u_egress.g_return[0]`` to ``[3]``
     - 132
     - 0.969
     - 1.131
   * - ``u_qr_table`` with ``u_table0`` and ``u_table1``
     - 65
     - 0.790
     - 0.920
   * - ``u_ring_node`` and ``u_ring_crossing``
     - 185
     - 0.328
     - 0.332
   * - spares
     - 41
     - 0.252
     - 0.294
   * - ``u_registers``
     - 94
     - 0.041
     - 0.048
   * - reset synchronizers
     - 4
     - 0.012
     - 0.014
   * - each partition, at its report's figure
     -
     - 39.994
     - 46.544

The top clocks 1,433 of its 2,559 flops on the free clock, at 7.29 uW a flop
(10.44 mW at 140 MHz), and 1,126 on gated clocks, at 3.03 uW. The ingress
entries 1 to 3 are gated and never written in the workload, while entry 0's
gate is open in 93.9% of the cycles.

Against the plan
----------------

The plan's split of one partition at 140 MHz was 20.5 mW for the banks,
9.05 mW for the clock network and about 17 mW for the rest. The clock
network agrees (9.046 mW). The banks take 13.53 mW, and 14.08 mW with their
input logic. The rest is 23.88 mW, 20.99 mW of registers and 2.89 mW of
logic, so the plan's total held while the banks were overstated by about
6.5 mW and the registers understated by as much.

What the plan missed is where the clock power goes. 88% of the clock network
(7.96 mW) lies below the 27 gates, and the gates are open in 94.1% of the
cycles, so the gating saves about 6%. The registers' power is mostly that of
their clock pins: an idle gated flop takes 5.55 uW, and its share of the
gated branches adds 2.69 uW, 8.2 uW in all against the plan's 3.1 uW a
clocked flop. The largest unit is ``u_divided`` at 10.57 mW, 5.44 mW of it in
its flops' clock pins and 2.74 mW in its nine gates and branches.

The same cost per flop changes the plan's savings from row buffers. Take a
row buffer to clock only the row written and the output register in each
advance. A line of depth D then keeps 2/D of its clock and data power. For
``u_divided`` (D = 9) that saves 7/9 of 10.57 mW, 8.2 mW before its
multiplexers, against the plan's 3.5 mW. For the header line (D = 23, 12
bits, free-running) it saves 21/23 of 2.09 mW, 1.9 mW before its
multiplexers, against the plan's 0.7 mW.

For the 3-deep lines ``u_multiplied`` (27 x 3) and ``u_carried`` (67 x 3), two
rows and an output register keep two thirds. A 2-to-1 multiplexer a bit is
costed at 18.6 fJ an output toggle, the measured figure of the partition's one
``sg13g2_mux2_1`` (1.234 uW at 6.62e7 toggles a second), at the data rate of
the line's bits. The select line toggles once an advance (1.3e8 a second) and
is bounded at the same energy.

.. list-table:: Row buffers in place of the 3-deep lines, per partition at 140 MHz (mW)
   :header-rows: 1

   * - Line
     - Measured
     - One third
     - Multiplexer, data
     - Select, bound
     - Saving
   * - ``u_multiplied``
     - 0.671
     - 0.224
     - 0.005
     - 0.065
     - 0.15 to 0.22
   * - ``u_carried``
     - 2.208
     - 0.736
     - 0.054
     - 0.162
     - 0.52 to 0.68
   * - both
     - 2.879
     - 0.960
     - 0.059
     - 0.227
     - 0.67 to 0.90

The two lines would save 0.7 to 0.9 mW a partition, 2.7 to 3.6 mW for the
four at 140 MHz. Their own clock gates are kept, two for the rows and one
for the output register.

Checks and open points
----------------------

``make power-breakdown-bad`` runs the partition's breakdown on three copies of
its sign-off run and passes only if each fails with its own message.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - activity of ``u_write.u_gate.u_gate`` removed
     - ``FAIL: 4 pins have no workload activity, first
       u_write.u_gate.u_gate.GATE ...``
   * - activity file cut after 40,000 lines
     - ``FAIL: ... activity.tcl does not end with the loop that applies its
       activities``
   * - ``power_mw`` of the report raised by 2%
     - ``POWER BREAKDOWN FAIL: bvct_trk: the breakdown's total 39.921 mW is
       -2.14% off sign-off's 40.794 mW, over 0.5%``

A copy with the rate of one activity line set to ``high`` also failed when
run by hand (``line 100 has rate high and duty 0.5``). ``make power-breakdown`` takes about a minute for
the four configurations on four threads.

Left open:

* The top's 0.5 to 0.6 mW shortfall against sign-off in its own registers and
  logic.
* The row buffer savings are estimates from this breakdown, with a fixed
  energy per multiplexer toggle. No row buffer was built or simulated.
* OpenROAD's ``with_output_to_variable`` runs its body in a scope of its own,
  so ``read_constraints`` reads nothing there without a message. The power
  script reads its constraints with ``read_sdc`` and checks the period of
  ``clk``.
