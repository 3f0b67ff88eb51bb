release-3: release 2.0
======================

Release 2.0 is commit e76f3d3: the line initialization in the RTL, spare
cell clusters at both levels, and both levels laid out again from the RTL.
Its layouts are those of trk-signoff-3 (built with the flow of commit
bbd238c) and top-signoff-6 (commit 91fcef6). The commits between them and
e76f3d3 add documents, run records and pictures, and at e76f3d3 ``make
final-trk final-views-trk final-top`` found every stage's inputs unchanged
and ran nothing, so every input of the layouts and of the sign-off runs is
the same.

Release runs
------------

The sign-off command ran with its release bars on both levels at commit
e76f3d3, on the layouts in the build folder, one run at a time.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bvct_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 195 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bvct_top: 32 passed; not applicable: frozen, rebuilt

The runs took about 5 and 17 minutes, and every figure lies within the
record's bounds of trk-signoff-3 and top-signoff-6. ``make equiv-rtl`` at the
same commit proved the top's RTL equal to release 1.1's again, in 15 s
(equivalent in 3 s with release 1.1 as the golden and in 12 s the other way).

Clean checkout
--------------

A fresh clone of commit e76f3d3, with ``build`` linked to an empty folder,
ran ``make -k signoff`` and then ``make handoff`` at 8 threads.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   clock_tree: skew, insertion delay and bank leads within their limits
   rc_correlation: the estimate is within 3.40% of the extraction
   stage_prediction: within 67 ps of sign-off
   channels_top: every channel within 40.0 um
   flops on no clock: 40 spares, left out by name, and 0 others
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   topmetal2_spacing: 72 side-by-side runs over 50.0 um beside a wide line, closest 6.42 um
   rc_correlation: the estimate is within 2.55% of the extraction
   stage_prediction: within 21 ps of sign-off
   check_floorplan: all targets met
   check_floorplan: all targets met
   bvct_trk: 8 chains shift through, lengths 373 373 373 374 373 373 373 374
   bvct_top: 9 chains shift through, lengths 1785 1785 1785 1789 1785 1785 1785 1789 166
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   HANDOFF PASS: 24 views of 2 levels of release 2.0 in build/handoff/MANIFEST

``make -k signoff`` passed every step in 27 minutes (1,636 s) and ``make
handoff`` took 34 s. Both final DEFs are byte-identical to those of
trk-signoff-3 and top-signoff-6, and every figure above equals the README's.
Without the project's copies of the locked limits beside the clone, the
sign-off command reports the lock item as not applicable there; the release
runs above compared them and passed. The clock tree, scan shift and reset X
checks passed at both levels with the spares in, the 25 and 40 spare flops
left out by name, which answers the design review's finding S3.

The manifest names release 2.0 and commit e76f3d3 for each of the 24 views.
The hand-off netlists hold the spare cells (950 lines naming ``spare_c`` in
the partition's and 1,520 in the top's), with their outputs open.

CI (``.ci/run``) passed on a clean clone of commit e24f1a2, whose build
inputs equal the release's, with an empty ``HOME`` in 5 minutes 9 seconds
(release 1.1: 400 s).
