release-8: release 3.3
======================

Release 3.3 adds ``LAST_ORDER_ERROR`` as a metal-only change on release
3.2's routed top. Its change is run eco-top-5, its bench run
last-error-bench-1, its sign-off eco-signoff-3 and its own checks
own-checks-10. The clean build below ran at commit 79f5237. Commit 71e1db4
holds each sign-off run to 8 cores and adds the pending row, and the later
commits change documents and run records only.

Clean checkout with the release bars
------------------------------------

A fresh clone of commit 79f5237, with ``build`` linked to an empty folder
and an empty ``HOME``, ran ``make -k signoff SIGNOFF_ARGS=--release`` and
then ``make handoff`` at 8 threads. ``make signoff`` built release 3.2's two
levels from synthesis to GDS, applied the change (``make final-eco``), ran
the sign-off command with its release bars on the six configurations one at
a time, and then the project's own checks on both tops at both grades.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: lock, frozen, rebuilt
   SPARE MAP PASS: the edit matches eco/spare_map.txt
   WIRING PASS: only Metal1 to Metal3 and Via1 to Via2 changed
   ECO PASS
   SIGNOFF PASS bvct_top_eco: 32 passed; not applicable: lock, rebuilt
   FAIL  faults       10 of 11 items passed, 193 s
   SIGNOFF FAIL bvct_top_eco_140 (not signed off): 31 passed; failed: faults; not applicable: lock, rebuilt
   rc_correlation: the estimate is within 1.46% of the extraction
   MISS: the foretold slack is 232 ps off sign-off's, over 150 ps
   check_floorplan: all targets met
   SCAN SHIFT PASS: bvct_top
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   HANDOFF PASS: 28 views of 2 levels of release 3.3 in build/handoff/MANIFEST

The one fault of ``bvct_top_eco_140`` failed on a compile that the kernel
killed when the machine ran out of memory (run eco-signoff-3). After commit
71e1db4 held sign-off to 8 cores, ``bvct_top_eco_140`` was run again with
its release bars on the same build in the same clone:

.. code-block:: text

   SIGNOFF PASS bvct_top_eco_140: 32 passed; not applicable: lock, rebuilt

``make -k signoff`` ended with exit 2, on that first run of
``bvct_top_eco_140`` and on the slack prediction of the changed top, which
stands in ``signoff/pending``. Every other project check passed on both
tops. ``make signoff`` took 57 minutes (3,395 s) and ``make handoff`` 37
seconds; the second run of ``bvct_top_eco_140`` took 16 minutes.

The clone's final DEFs equal the working folder's byte for byte: sha256
``4b2ac921...`` for the partition and ``cda838e0...`` for release 3.2's top,
as in run release-7, and ``d0fc73fb...`` for the changed top. The lock check
is not applicable in a clone outside the project's working folder;
``signoff lock`` passed in the working folder.

Hand-off
--------

``make handoff`` wrote 28 views of release 3.3: for the partition and for
the changed top the GDS, the LEF, the netlist with and without supply pins,
Liberty and SPEF at the slow, typical and fast corners, and the SDC of
``func`` (120 MHz), ``func_140`` and ``shift``, and for the top its spare
map and its list of changed masks (Metal1, Via1, Metal2, Via2 and Metal3
changed; Via3 and above unchanged). The manifest gives each view's size,
checksum, release and commit.

CI
--

``make ci`` at 4 threads passed on a clean clone of commit 79f5237 with an
empty ``HOME`` in 14 minutes (867 s) while the clean build above shared the
machine. ``make bench-last-error`` ran the new test alone at both periods
in it. ``.ci/run`` (``make ci`` at 8 threads) passed again on a clean clone
of commit 80f5944, the documents of this release, with an empty ``HOME``
and the machine otherwise idle, in 15 minutes (906 s).
