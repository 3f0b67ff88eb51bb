own-checks-1: project checks on the routed levels
=================================================

This run took the final databases of both levels through ``make
project-checks`` with 4 threads. The scan shift, the reset X check and the
flat timing all passed, in 18 seconds together. Both final netlists were
written from ``6_final.odb`` and both extractions made from ``6_final.def``
in the same run.

Every chain shifted a walking one, a walking zero and 256 random bits
through and gave them back exactly its length later.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops on each chain
     - Result
   * - ``bvct_trk``
     - 0 to 7
     - 373, 373, 373, 374, 373, 373, 373, 374
     - pass
   * - ``bvct_top``
     - 0 to 7, ``clk``
     - 1,784 or 1,789, of which 292 or 293 in the top segment and
       4 x 373 or 4 x 374 in ``u_trk0`` to ``u_trk3``
     - pass
   * - ``bvct_top``
     - 8, ``ring_clk``
     - 166
     - pass

The reset X check gave the same figures on the RTL and on the final
netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` cycles checked, with X on ``in_ready`` or ``eg_valid``
     - 4,000, none
   * - ``ring_clk`` cycles checked, with X on ``ring_out_valid``
     - 833, none
   * - Words in, words out, egress words with X data
     - 3,016, 2,997, none
   * - Ring frames sent, responses
     - 60, 52

The flat timing linked 236,921 instances, 149,536 of them inside the four
partitions. Every endpoint had a constraint and every loaded net its
parasitics.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
     - Worst setup and hold endpoints
   * - ``func``, slow
     - +1.639 ns
     - +0.191 ns
     - ``u_trk0/u_multiply_re.u_mid.q[49]``, ``eg_data[94]``
   * - ``func``, fast
     - +3.784 ns
     - +0.004 ns
     - ``eg_data[31]``, ``eg_data[51]``
   * - ``shift``, slow
     - +20.490 ns
     - +0.191 ns
     - ``u_trk3`` scan enable of a divider flop, ``eg_data[94]``
   * - ``shift``, fast
     - +21.443 ns
     - +0.004 ns
     - ``ring_out_data[33]``, ``eg_data[51]``

The hold of the egress outputs at the fast corner is 0.091 ns smaller than
the +0.095 ns of the top's sign-off on the partition's views. Timed flat,
the mean clock arrival that the port budgets count from takes in the
partitions' registers, and the reference register moves from the strip into
``u_trk0``, at 1.063 ns against 0.880 ns for the egress register.
