synth-widths-1: the partition at each quotient width
====================================================

The row buffers are used for delays of three stages or more. The divider
pads its pipeline with a delay of 9 - STEPS stages, which is 0 to 3 stages
at the accepted quotient widths, so the padding stays a chain of gated
registers and only ``u_divided`` (9 stages) gets rows. ``make synth-widths``
synthesizes the partition at each width into ``build/bvct_trk_qWIDTH`` and
fails if any width fails. It ran at commit a4fa459 on 2 threads in 33 s, and
runs in CI.

.. list-table::
   :header-rows: 1

   * - ``QUOTIENT_WIDTH``
     - Divider stages, padding
     - Cells, banks included
     - Registers
     - Area (um2), banks included
     - Worst slack, ideal clocks (ns)
   * - 12
     - 6, 3
     - 9,746
     - 2,790
     - 655,917
     - -1.052
   * - 14
     - 7, 2
     - 10,632
     - 2,870
     - 667,333
     - -1.277
   * - 16
     - 8, 1
     - 11,693
     - 2,933
     - 679,987
     - -1.116
   * - 18
     - 9, 0
     - 12,323
     - 2,994
     - 688,451
     - -0.964

Release 3.0's partition synthesized to 11,486 cells and 2,986 registers at
width 18. The rows add the 8 pointer flops and the AND-OR muxes. The slacks
are synthesis's own, before the clock tree and repair, at 7.142 ns. The same
target was seen to fail once: given a copy of the RTL with a missing
semicolon and a width of 13, synthesis stopped with a syntax error and make
exited 2.
