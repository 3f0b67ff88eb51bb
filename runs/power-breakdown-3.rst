power-breakdown-3: release 3.2's power by group and by unit
===========================================================

``make power-breakdown`` took apart the workload power of release 3.2's
layouts (the sign-off runs of grade-signoff-3, flow of commit 8156520) as in
runs power-breakdown-1 and power-breakdown-2: the same workload, the typical
corner, each sign-off run's extraction and activity, and at the top the four
partitions at their own grade's sign-off figure.

.. code-block:: text

   POWER BREAKDOWN PASS: bvct_trk: 33.648 mW against sign-off's 33.720 mW (-0.21%)
   POWER BREAKDOWN PASS: bvct_trk_140: 39.155 mW against sign-off's 39.240 mW (-0.22%)
   POWER BREAKDOWN PASS: bvct_top: 151.652 mW against sign-off's 152.172 mW (-0.34%)
   POWER BREAKDOWN PASS: bvct_top_140: 176.475 mW against sign-off's 177.081 mW (-0.34%)

.. list-table:: One partition by group, breakdown in mW, release 3.1 and 3.2
   :header-rows: 1

   * - Group
     - 120 MHz, 3.1
     - 120 MHz, 3.2
     - 140 MHz, 3.1
     - 140 MHz, 3.2
   * - Clock network
     - 5.29
     - 4.80
     - 6.16
     - 5.59
   * - Registers
     - 14.36
     - 14.31
     - 16.72
     - 16.66
   * - Combinational logic
     - 3.09
     - 2.89
     - 3.60
     - 3.37
   * - Banks
     - 11.64
     - 11.64
     - 13.53
     - 13.53
   * - Total (sign-off)
     - 34.39 (34.46)
     - 33.65 (33.72)
     - 40.01 (40.10)
     - 39.16 (39.24)

.. list-table:: One partition by unit at 140 MHz, clock gates and their branches included, mW
   :header-rows: 1

   * - Unit
     - Release 3.1
     - Release 3.2
     - Change
   * - ``u_divided``
     - 4.874
     - 4.638
     - -0.236
   * - ``u_bank0``, ``u_bank1``, ``u_bank2``
     - 14.166
     - 14.132
     - -0.034
   * - ``u_divider``
     - 3.504
     - 3.584
     - +0.080
   * - ``u_multiply_re``, ``u_multiply_im``, ``u_multiply_variance``
     - 5.566
     - 5.427
     - -0.139
   * - ``u_carried``, ``u_multiplied``
     - 2.862
     - 2.657
     - -0.205
   * - ``u_moved``, ``u_prior``
     - 3.131
     - 3.171
     - +0.040
   * - ``u_issue``, ``u_read``, ``u_captured``, ``u_write``, ``u_return``,
       captures, valid chain
     - 4.832
     - 4.545
     - -0.287
   * - Shared clock tree
     - 0.779
     - 0.679
     - -0.100
   * - Spares
     - 0.308
     - 0.318
     - +0.010

The partition's clock network at 140 MHz is 0.68 mW of shared tree, 0.39 mW
of buffers on free branches, 0.24 mW of clock gates and 4.28 mW of buffers
on gated branches. The saving against release 3.1, 0.85 mW at 140 MHz, is
spread over the units' clock and logic columns: the new layout is 7% shorter
in wire, and the balanced tree drives shorter leaves.

.. list-table:: The top's own cells by group, mW, release 3.1 and 3.2
   :header-rows: 1

   * - Group
     - 120 MHz, 3.1
     - 120 MHz, 3.2
     - 140 MHz, 3.1
     - 140 MHz, 3.2
   * - Clock network
     - 4.39
     - 4.11
     - 5.10
     - 4.79
   * - Registers
     - 10.81
     - 10.82
     - 12.58
     - 12.58
   * - Combinational logic
     - 1.45
     - 1.47
     - 1.69
     - 1.71
   * - Tables
     - 0.37
     - 0.37
     - 0.43
     - 0.43
   * - Four partitions
     - 137.83
     - 134.88
     - 160.40
     - 156.96
   * - Total (sign-off)
     - 154.86 (155.31)
     - 151.65 (152.17)
     - 180.20 (180.73)
     - 176.48 (177.08)

Against the goals, one partition is 3.8 mW under at 140 MHz and 3.2 mW under
at 120 MHz, and the block is 16.0 and 13.5 mW under at sign-off's figures.
The top's own cells come out 0.52 mW (0.34%) below sign-off, 0.22 mW in
registers and 0.30 mW in logic, as in runs power-breakdown-1 and
power-breakdown-2 (0.29%), and the cause was not found.
