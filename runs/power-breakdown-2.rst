power-breakdown-2: release 3.1's power by group and by unit
===========================================================

``make power-breakdown`` took apart the workload power of release 3.1's
layouts (the sign-off runs of grade-signoff-2, flow of commit 16343dc) as it
did release 3.0's in run power-breakdown-1: the same workload, the typical
corner, each sign-off run's extraction and activity, and at the top the four
partitions at their own grade's sign-off figure.

.. code-block:: text

   POWER BREAKDOWN PASS: bvct_trk: 34.386 mW against sign-off's 34.459 mW (-0.21%)
   POWER BREAKDOWN PASS: bvct_trk_140: 40.014 mW against sign-off's 40.100 mW (-0.21%)
   POWER BREAKDOWN PASS: bvct_top: 154.856 mW against sign-off's 155.312 mW (-0.29%)
   POWER BREAKDOWN PASS: bvct_top_140: 180.201 mW against sign-off's 180.733 mW (-0.29%)

.. list-table:: One partition by group, breakdown in mW, release 3.0 and 3.1
   :header-rows: 1

   * - Group
     - 120 MHz, 3.0
     - 120 MHz, 3.1
     - 140 MHz, 3.0
     - 140 MHz, 3.1
   * - Clock network
     - 7.77
     - 5.29
     - 9.05
     - 6.16
   * - Registers
     - 18.02
     - 14.36
     - 20.98
     - 16.72
   * - Combinational logic
     - 2.49
     - 3.09
     - 2.89
     - 3.60
   * - Banks
     - 11.64
     - 11.64
     - 13.53
     - 13.53
   * - Total (sign-off)
     - 39.92 (39.99)
     - 34.39 (34.46)
     - 46.46 (46.54)
     - 40.01 (40.10)

.. list-table:: One partition by unit at 140 MHz, clock gates and their branches included, mW
   :header-rows: 1

   * - Unit
     - Release 3.0
     - Release 3.1
     - Change
   * - ``u_divided``
     - 10.568
     - 4.874
     - -5.694
   * - ``u_bank0``, ``u_bank1``, ``u_bank2``
     - 14.084
     - 14.166
     - +0.082
   * - ``u_divider``
     - 3.877
     - 3.504
     - -0.373
   * - ``u_multiply_re``, ``u_multiply_im``, ``u_multiply_variance``
     - 5.717
     - 5.566
     - -0.151
   * - ``u_carried``, ``u_multiplied``
     - 2.879
     - 2.862
     - -0.017
   * - ``u_moved``, ``u_prior``
     - 3.614
     - 3.131
     - -0.483
   * - ``u_issue``, ``u_read``, ``u_captured``, ``u_write``, ``u_return``,
       captures, valid chain
     - 4.834
     - 4.832
     - -0.002
   * - Shared clock tree
     - 0.579
     - 0.779
     - +0.200
   * - Spares
     - 0.314
     - 0.308
     - -0.006

``u_divided`` gave 5.69 mW at 140 MHz and 4.89 mW at 120 MHz, against the
plan's estimate of 3.5 and 3.0 mW. Its clock branches fell from 2.74 to 0.73
mW, and its registers from 7.83 to 3.61 mW. The rows' registers still take
power when they are not clocked, because the line's input reaches all eight
rows and each data pin draws internal power as the input toggles. The muxes
add 0.53 mW of logic. The rest of the clock network fell by 0.88 mW with the
tree of drive-2 to drive-16 inverters and buffers (runs trk-cts-7 and
trk-cts-8), which the units beside ``u_divided`` show in their clock columns,
while the shared trunk rose by 0.20 mW.

.. list-table:: The top's own cells by group, mW, release 3.0 and 3.1
   :header-rows: 1

   * - Group
     - 120 MHz, 3.0
     - 120 MHz, 3.1
     - 140 MHz, 3.0
     - 140 MHz, 3.1
   * - Clock network
     - 4.49
     - 4.39
     - 5.21
     - 5.10
   * - Registers
     - 11.90
     - 10.81
     - 13.85
     - 12.58
   * - Combinational logic
     - 1.49
     - 1.45
     - 1.73
     - 1.69
   * - Tables
     - 0.37
     - 0.37
     - 0.43
     - 0.43
   * - Four partitions
     - 159.97
     - 137.83
     - 186.18
     - 160.40
   * - Total (sign-off)
     - 178.23 (178.77)
     - 154.86 (155.31)
     - 207.41 (208.03)
     - 180.20 (180.73)

At the top the header line (``u_sequencer.u_header_line``, with its 22 row
gates) takes 0.82 mW at 140 MHz against 2.09 mW for release 3.0's
``line_header`` registers, a saving of 1.27 mW against the plan's 0.7 mW. At
120 MHz it is 0.71 against 1.79 mW. The ingress fell by 0.30 mW and the
shared clock tree rose by 0.24 mW. The rest of the top is within 0.06 mW of
release 3.0.

Against the goals, one partition is 2.9 mW under at 140 MHz and 2.4 mW under
at 120 MHz, and the block is 12.4 and 10.4 mW under. The sizing recovery
stage took 0.005 mW off the partition and 0.033 mW off the top's own cells by
its own count, with the activity of the last sign-off runs (run
grade-signoff-2), so nearly all of the saving is the row
buffers' and the tree's.

The top's own cells come out 0.45 mW (0.29%) below sign-off, as in run
power-breakdown-1, and the cause was not found.
