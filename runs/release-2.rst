release-2: release 1.1
======================

Release 1.1 is commit 723bcf6: release 1.0 with the line initialization
made as an ECO on its routed top. Its layouts are release 1.0's partition
(trk-signoff-2) and the ECO'd top of eco-top-3, signed off in eco-signoff-1
at commit e76526b. The commits between e76526b and 723bcf6 add the table
read check and change documents and run records, so every input of the
layouts and of the sign-off runs is the same.

Release runs
------------

The sign-off command ran with its release bars on the partition, release
1.0's top and the ECO's configuration at commit 723bcf6, on the layouts in
the build folder, one run at a time.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS bvct_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bvct_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bvct_top-eco: 33 passed; not applicable: rebuilt

The runs took 4, 17 and 20 minutes. Every figure lies within the record's
bounds of eco-signoff-1, top-signoff-5 and trk-signoff-2.

Clean checkout
--------------

A fresh clone of commit 723bcf6, with ``build`` linked to an empty folder,
ran ``make -k signoff`` and then ``make handoff`` at 8 threads.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   clock_tree: skew, insertion delay and bank leads within their limits
   rc_correlation: the estimate is within 3.59% of the extraction
   stage_prediction: within 90 ps of sign-off
   rc_correlation: the estimate is within 1.13% of the extraction
   stage_prediction: within 8 ps of sign-off
   bvct_top: 9 chains shift through, lengths 1784 1784 1784 1789 1784 1784 1784 1789 166
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   changes: 172 cells added (59 of the edits), 115 removed (115 fill), 0 resized, 0 start cells moved, 132 nets rerouted
   ECO PASS
   SIGNOFF PASS bvct_top-eco: 32 passed; not applicable: lock, rebuilt
   channels_top: every channel within 40.0 um
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   topmetal2_spacing: 70 side-by-side runs over 50.0 um beside a wide line, closest 5.62 um
   rc_correlation: the estimate is within 0.78% of the extraction
   stage_prediction: within 86 ps of sign-off
   bvct_top: 9 chains shift through, lengths 1784 1784 1784 1794 1784 1784 1784 1789 166
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   HANDOFF PASS: 24 views of 2 levels of release 1.1 in build/handoff/MANIFEST

``make signoff`` built both levels of release 1.0, signed off the partition
and release 1.0's top, ran the measurements and own checks on both, then
synthesized the patched RTL, ran the ECO stage on the routed top, signed off
the ECO's configuration and ran the measurements, correlation and own checks
on the ECO'd top, in 49 minutes with every step passing. ``make handoff``
then wrote the views of the partition and of the ECO'd top in 41 seconds,
and every row of the manifest names release 1.1 and commit 723bcf6.

The final DEF of the partition, of release 1.0's top and of the ECO'd top,
and the resynthesized netlist of the patched RTL, equal the working build's
byte for byte. Every figure equals the README's: setup +0.947 ns and
+0.831 ns, hold +0.088 ns and +0.087 ns, 14,497 and 9,380 placed cells, IR
drop 0.060% and 0.048%, 59 cells added and 151 nets rerouted by the ECO.
The lock check reads N/A in a clone outside the project's folder tree, and
the release runs above, made in the project's own checkout, passed it.

What failed first
-----------------

Nothing failed in the release runs or the clean checkout. The ECO's own
failed runs are eco-top-1 and eco-top-2, and the flat check's first run on
the ECO'd top timed release 1.0's netlist (own-checks-4).

What was not run
----------------

Density rules and metal fill, DRC and LVS of the merged layout in one
piece, and a drop analysis with a package model were not run, as the
integration notes say. The table read check runs outside sign-off, so
sign-off's mutant count still lists the mutant it catches.
