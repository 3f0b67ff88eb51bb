release-9: release 3.3, signed off
==================================

Release 3.3 adds ``LAST_ORDER_ERROR`` as a metal-only change on release
3.2's routed top. Its edit is run eco-top-5, its routing clear of the
near-critical nets run eco-top-6, its bench run last-error-bench-1, its
sign-off eco-signoff-4 and its own checks own-checks-11. The clean build
below ran at commit 47c5be9, and the later commits change documents, run
records and the picture only. Run release-8 is the first build of release
3.3, whose slack prediction missed.

Clean checkout with the release bars
------------------------------------

A fresh clone of commit 47c5be9, with ``build`` linked to an empty folder,
ran ``make -k signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` at 8
threads. ``make signoff`` built release 3.2's two levels from synthesis to
GDS, applied the change (``make final-eco``), ran the sign-off command with
its release bars on the six configurations one at a time, and then the
project's own checks on both tops at both grades.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: lock, frozen, rebuilt
   clock_tree: skew, insertion delay and bank leads within their limits
   rc_correlation: the estimate is within 3.18% of the extraction
   stage_prediction: within 80 ps of sign-off
   rc_correlation: the estimate is within 0.85% of the extraction
   stage_prediction: within 58 ps of sign-off
   SPARE MAP PASS: the edit matches eco/spare_map.txt
   WIRING PASS: only Metal1 to Metal3 and Via1 to Via2 changed
   ECO PASS
   SIGNOFF PASS bvct_top_eco: 32 passed; not applicable: lock, rebuilt
   SIGNOFF PASS bvct_top_eco_140: 32 passed; not applicable: lock, rebuilt
   TAPPED PATHS: setup 0.132 ns at the slow corner, hold 0.190 ns at the fast corner, clk at 7.142 ns
   rc_correlation: the estimate is within 1.27% of the extraction
   stage_prediction: within 119 ps of sign-off
   check_floorplan: all targets met
   SCAN SHIFT PASS: bvct_top
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   signoff exit 0 after 5444 s
   HANDOFF PASS: 28 views of 2 levels of release 3.3 in build/handoff/MANIFEST

``make -k signoff`` ended with exit 0 and every project check passed on
both tops at both grades. ``make signoff`` took 91 minutes (5,444 s) and
``make handoff`` 46 seconds; a picture of the changed top was drawn in
another folder on 4 threads during part of the run.

The clone's final DEFs equal those of the working copy in which run
eco-top-6 was made, byte for byte: sha256 ``4b2ac921...`` for the
partition and ``cda838e0...`` for release 3.2's top, as in runs release-7
and release-8, and ``446bb697...`` for the changed top. The lock check is
not applicable in a clone outside the project's working folder; ``signoff
lock`` passed in the working folder.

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

``.ci/run`` (``make ci`` at 8 threads) passed on a clean clone of commit
4382d80, the documents and records of this release, with an empty ``HOME``
and the machine otherwise idle, in 15 minutes (894 s). ``make
bench-last-error`` ran the new test alone at both periods in it, and every
bad input of the project's own checks in CI failed as expected.
