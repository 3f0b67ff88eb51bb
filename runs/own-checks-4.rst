own-checks-4: project checks on the ECO'd top
=============================================

``make project-checks-eco`` ran the project's checks on the layout of
eco-top-3, with release 1.0's partition and the patched RTL for the RTL
view, and ``make measure-eco`` measured the ECO'd top (commit 2d7d3c8, the
flat check and the table read check from commits 0305a9e and 56e21ad).

.. code-block:: text

   bvct_top: 9 chains shift through, lengths 1784 1784 1784 1794 1784 1784 1784 1789 166
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   setup func slow: worst slack 0.875 ns, total 0.000 ns, u_sequencer.init_active$_DFF_PP1_/Q -> u_qr_table.u_table0.u_sram/A_MEN
   hold  func fast: worst slack 0.086 ns, total 0.000 ns, in_data[43] -> u_ingress.pin_data[43]$_DFF_P_/D
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   TABLE READS PASS
   channels_top: every channel within 40.0 um
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   topmetal2_spacing: 70 side-by-side runs over 50.0 um beside a wide line, closest 5.62 um

Chain 3 grew by the five new flops, from 1,789 to 1,794. The flat worst
setup path is the ECO's new one into table 0's ``A_MEN``, +0.875 ns against
sign-off's +0.831 ns, and hold is as before.

The first run of the flat check on the ECO'd top passed with +0.947 ns, the
partition's own worst path, because the script read both netlists from
``build/own`` whatever folder it ran for, so it had timed release 1.0 again.
It now reads the folder that make gives it, and the figures above come from
the second run. The scan shift and reset X checks take their netlists from
make and were right the first time.

The table read check ran the bench's twelve entries on the patched copy with
the checker bound into ``bvct_qr_table``: all pass, and so do release 1.0's
twelve. With ``read_enable & ~active_table`` held at 1 in a scratch copy of
release 1.0's RTL, every run fails:

.. code-block:: text

   table reads: test=workload: table read fault: BENCH FAIL table 0 read with prefetch read 0, initialization write 0, active table 0
   TABLE READS FAIL: 12 of 12 runs failed
