check-bad-4: the project checks on bad input
============================================

Each project check was run once on a spoiled copy of its input, made in
``build/own/bad`` and passed through the make variables of the check.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - the partition netlist with the ``SCE`` pin of the 100th flop of chain
       5 tied to a tie-low cell (``CHECK_TRK_NETLIST``)
     - exit 2, chain 5 of ``bvct_trk`` fails with 321 wrong bits, X from
       clock 373 on, and the pattern is not seen at any delay
   * - scan shift
     - the top netlist with ``u_trk2/scan_in[3]`` moved from the scan net
       to a tie-low cell (``CHECK_TOP_NETLIST``)
     - exit 2, ``bvct_trk`` passes, then chain 3 of ``bvct_top`` breaks
       after 1,041 flops, where its net reaches no scan input
   * - reset X check
     - the RTL with the reset of the ingress buffer count removed
       (``XCHECK_DESIGN``)
     - exit 2, ``in_ready`` is X from ``clk`` cycle 517 on, in 3,484 of
       4,000 cycles, and no word is taken
   * - flat timing
     - the functional constraints with the ``clk`` period cut from 8.333 ns
       to 6.0 ns (``FLAT_SDC``, ``func`` at both corners)
     - exit 2, setup slack -0.694 ns at the slow corner with a total of
       -773.092 ns, while the fast corner passes at +1.451 ns

After these runs the checks passed again on the final databases
(own-checks-1).
