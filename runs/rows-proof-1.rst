rows-proof-1: the row buffers against release 3.0
=================================================

Release 3.1 turns two delay lines into row buffers: ``u_divided`` in each
partition (109 bits, 9 stages, 8 rows) and the top's header line (12 bits,
23 stages, 22 rows), which first moved into a module of its own,
``bvct_header_line``. Every other register keeps its contents in the same
cycle as in release 3.0, and so does the last register of each line. The
proof has three parts, described on the Verification page, section "Row
buffer proofs". All were run at commit cb92d2a on 4 threads.

.. code-block:: text

   equiv_pair: bvct_top, old build/rows/release/rtl, new build/rows/reference/rtl
   golden old: equivalent in 1 s
   golden new: equivalent in 1 s
   equiv_pair: the boxes differ from the plain old design's in the inputs rst_n alone
   divided: PASS in 8 s, PASS expected
   header: PASS in 415 s, PASS expected
   valid_chain: PASS in 0 s, PASS expected
   header_settled: PASS in 2 s, PASS expected
   FORMAL ROWS PASS
   FORMAL ROWS BAD PASS

.. list-table::
   :header-rows: 1

   * - Part
     - Make target
     - Result
     - Time
   * - Reference, release 3.0 with the header line in a module, against
       release 3.0, register for register
     - ``equiv-reference``
     - equivalent each way at both levels (948 compare points at the top,
       1,023 in the partition)
     - 16 s
   * - RTL against the reference, delay modules as black boxes, ``rst_n``
       the one added box input; the chain form against release 3.0's at 27
       by 3 and 67 by 3
     - ``equiv-rows``
     - equivalent each way (963 and 1,205 compare points)
     - 22 s
   * - Output register equals the release chain's last stage, ``u_divided``
     - ``formal-rows``, ``divided``
     - PASS (PDR)
     - 8 s
   * - The same for the header line, after 23 edges without a reset
     - ``formal-rows``, ``header``
     - PASS (PDR)
     - 415 s
   * - The partition's valid chain keeps the load chain rule across a reset
     - ``formal-rows``, ``valid_chain``
     - PASS
     - 0 s
   * - A valid header follows 23 edges without a reset
     - ``formal-rows``, ``header_settled``
     - PASS
     - 2 s
   * - Ten bad inputs to the proofs and one to the equivalence
     - ``formal-rows-bad``, ``equiv-rows-bad``
     - each ends with a counterexample or not equivalent
     - 13 s and 5 s

The header proof took 917 s in its first run and 415 s here, on a machine
that was running other jobs, so ``formal-rows`` stays out of CI; the rest
run in CI. The equivalence runs rest on no random simulation, before or
after, and the tool's proof checker accepted each verdict. Sign-off's own
RTL check, which compares the RTL with the synthesized netlist, leaves 196
compare points of the multipliers to random cycles in release 3.0 (9,844
points) and in release 3.1 (9,868 points), so the change adds none.

Not covered: scan shifting through the rows (``scan_en`` is held at 0; the
scan shift check of the routed levels covers the chains), a reset released
exactly on a clock edge, and the divider's padding chain, which is not built
at ``QUOTIENT_WIDTH`` 18. The clock gates are modelled by the kit cell's
latch function, written for the proof.
