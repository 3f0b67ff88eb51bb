release-1: release 1.0
======================

Release 1.0 is commit b26f7b2. Its layouts are those of trk-signoff-2 and
top-signoff-5 (commit 1f35b0f). The commits between the two change only
documents, run records and ``runs/signoff.csv``, so every input of the
layout and of sign-off is the same.

Release runs
------------

The sign-off command ran with its release bars at both levels at commit
b26f7b2, on the layouts in the build folder, which a clean checkout
rebuilds to the same DEF (below).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS bvct_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bvct_top: 31 passed; not applicable: frozen, rebuilt, faults

The same runs at commit aeda705, the first commit of the README's release
section, gave SIGNOFF PASS at both levels with the same figures.

Clean checkout
--------------

A fresh clone of commit 61f58e8, whose sign-off inputs equal b26f7b2's,
with ``build`` linked to an empty folder and an empty ``HOME``, ran
``make final-trk final-views-trk final-top``, ``make -k signoff`` and
``make handoff`` at 8 threads.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   clock_tree: skew, insertion delay and bank leads within their limits
   rc_correlation: the estimate is within 3.59% of the extraction
   stage_prediction: within 90 ps of sign-off
   channels_top: every channel within 40.0 um
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   topmetal2_spacing: every run beside a wide line keeps 5.0 um
   rc_correlation: the estimate is within 1.13% of the extraction
   stage_prediction: within 8 ps of sign-off
   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   HANDOFF PASS: 24 views of 2 levels in build/handoff/MANIFEST

``make handoff`` built, for each level, the GDS, the LEF abstract, Liberty
at the slow, typical and fast corners, the netlist with and without supply
pins, the SPEF of the three sign-off corners and the resolved SDC of
``func`` and ``shift``, 12 views a level, and the manifest with their
checksums and commit 61f58e8.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis and layout of both levels to GDS
     - 3 minutes
   * - ``make -k signoff``, both sign-off runs, measurements and own checks
     - 33 minutes
   * - ``make handoff``
     - 44 seconds

The final DEF of each level equals the one in the working build folder
byte for byte, and every figure equals the README's: setup +0.947 ns and
+1.686 ns, hold +0.088 ns and +0.087 ns, 14,497 and 9,321 placed cells,
IR drop 0.060% and 0.048%. The lock check reads N/A in a clone outside the
project's folder tree, and the release runs above, made in the project's
own checkout, passed it. The GDS files of the hand-off differ in checksum
from an earlier build of the same layout, because the GDS writer stamps the
time.

What failed first
-----------------

Nothing failed in the clean checkout. The first ``make handoff`` on a
working build stopped on the GDS check, because the partition had been
rebuilt on the fitted wire values while the top's GDS still held the
earlier partition. Once the top was rebuilt the check passed.

What was not run
----------------

Density rules and metal fill, DRC and LVS of the merged layout in one
piece, and a drop analysis with a package model were not run, as the
integration notes say.
