release-6: release 3.1
======================

Release 3.1 is commit dcd64cf: release 3.0's block at lower power, on one
new layout per level that serves both grades. Its sign-off runs are
grade-signoff-2, its own checks own-checks-8 and its power breakdown
power-breakdown-2. Commit dcd64cf differs from commit 2157c6f, on which the
clean build below ran, in documents, run records, pictures and the release
name that the hand-off manifest carries, and in no input of the build.

Clean checkout with the release bars
------------------------------------

A fresh clone of commit 2157c6f, with ``build`` linked to an empty folder,
ran ``make -k signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` at 8
threads, with an empty ``HOME``. ``make signoff`` built both levels to GDS and
ran the sign-off command with its release bars on ``bvct_trk``, ``bvct_top``,
``bvct_trk_140`` and ``bvct_top_140``, one at a time, then the project's own
checks. CI ran on another clean clone of the same commit for the first 15
minutes of the run.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: lock, frozen, rebuilt
   PASS  faults       9 of 9 items passed, 156 s
   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: netlist at 7.142 ns
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   clock_tree: skew, insertion delay and bank leads within their limits
   MISS: the estimate is -5.7% off the extraction, over 5%
   make: *** [Makefile:266: measure-trk] Error 1
   MISS: clk skew 0.204 ns at the slow corner is over 0.20 ns
   make: *** [Makefile:323: measure-top] Error 1
   HANDOFF PASS: 26 views of 2 levels of release 3.0 in build/handoff/MANIFEST

The four configurations gave SIGNOFF PASS with the release bars, their power
goals among the checks, and every record check passed against
``runs/signoff.csv``: setup at the slow corner +0.677, +1.572, +0.177 and
+0.381 ns, power 34.46, 155.31, 40.10 and 180.73 mW, in the order above.
``make -k signoff`` ended with exit 2 after 38 minutes (2,251 s), since two
of the project's checks missed as in run own-checks-8: the partition's
capacitance correlation and the top's ``clk`` skew. Every other own check
passed, and the reset X check and table read check ran at both periods. The
lock check is not applicable in a clone outside the project's working
folder, and it passed in the working folder in every run of
grade-signoff-2.

The clone's final DEFs equal those of grade-signoff-2 byte for byte (sha256
``4c93d38c...`` for the partition and ``82719a3f...`` for the top).

Hand-off
--------

``make handoff`` wrote 26 views in 49 s. Its manifest named release 3.0,
because the Makefile still carried that name, so commit dcd64cf sets it to
3.1 and ``make handoff`` ran again in the same clone at that commit in 3 s:

.. code-block:: text

   HANDOFF PASS: 26 views of 2 levels of release 3.1 in build/handoff/MANIFEST

The manifest lists, for each level, the GDS, the LEF, the netlist with and
without supply pins, Liberty and SPEF at the slow, typical and fast
corners, and the SDC of ``func`` (120 MHz), ``func_140`` and ``shift``, each
with its size, checksum, release and commit. Each level's timing views were
written one corner a session.

CI
--

``make ci`` passed on a clean clone of commit 2157c6f with an empty
``HOME`` in 15 minutes (896 s) while the release build shared the machine.
It now also synthesizes the partition at the four quotient widths and runs
the row buffers' equivalence and the bad inputs of their proofs.
It passed again on a clean clone of commit 027e79d, with the machine
otherwise idle, in 13 minutes (757 s).
