own-checks-2: project checks after the top's ECO
================================================

``make project-checks`` ran again on the final databases of top-signoff-4,
after the ECO that buffered ``rst_n``. Every chain of both levels shifted
its patterns through at its length (373 or 374 flops in the partition,
1,784 or 1,789 on the top's ``clk`` chains and 166 on the ``ring_clk``
chain), no control output was unknown after reset on the RTL or on the
final netlists, and flat timing gave the same slacks as own-checks-1.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - ``func``, slow
     - +1.639 ns
     - +0.191 ns
   * - ``func``, fast
     - +3.783 ns
     - +0.004 ns

The hold slack of +0.004 ns at the fast corner is on the egress outputs.
Timed flat, the port budgets count from the mean clock arrival over every
register, the partitions' later-clocked registers among them, so the margin
is far smaller than the +0.078 ns that sign-off reads on the partition's
views.
