release-7: release 3.2
======================

Release 3.2 is release 3.1's RTL on new layouts of both levels, built by the
flow of commit 8156520 (the kit's wire values fitted layer by layer, run
kit-fit-2, and a routed clock skew balance, run clock-skew-1). Its sign-off
runs are grade-signoff-3, its own checks own-checks-9 and its power
breakdown power-breakdown-3. The release commit, tagged ``release-3.2``,
differs from commit 2763b57, on which the clean build below ran, in
documents, run records and pictures, and in no input of the build; commit
2763b57 already names release 3.2 in the hand-off.

Clean checkout with the release bars
------------------------------------

A fresh clone of commit 2763b57, with ``build`` linked to an empty folder,
ran ``make -k signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` at 8
threads. ``make signoff`` built both levels from synthesis to GDS and ran the
sign-off command with its release bars on ``bvct_trk``, ``bvct_top``,
``bvct_trk_140`` and ``bvct_top_140``, one at a time, then the project's own
checks at both grades.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: lock, frozen, rebuilt
   PASS  faults       9 of 9 items passed, 135 s
   clock_tree: skew, insertion delay and bank leads within their limits
   rc_correlation: the estimate is within 3.18% of the extraction
   stage_prediction: within 80 ps of sign-off
   channels_top: every channel within 40.0 um
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   rc_correlation: the estimate is within 0.85% of the extraction
   stage_prediction: within 58 ps of sign-off
   check_floorplan: all targets met
   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: netlist at 7.142 ns
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   HANDOFF PASS: 26 views of 2 levels of release 3.2 in build/handoff/MANIFEST

The four configurations gave SIGNOFF PASS with the release bars, their power
goals among the checks, and every record check passed against
``runs/signoff.csv``: setup at the slow corner +0.772, +1.472, +0.232 and
+0.281 ns, power 33.72, 152.17, 39.24 and 177.08 mW, in the order above.
Every project check passed, and ``make -k signoff`` ended with exit 0; it
and ``make handoff`` took 33 minutes (1,953 s) together. The lock check is not applicable in a clone outside
the project's working folder; ``signoff lock`` passed in the working folder
(15 files), and the lock check passed in every run of grade-signoff-3.

The clone's final DEFs equal those of grade-signoff-3 byte for byte (sha256
``4b2ac921...`` for the partition and ``cda838e0...`` for the top), although
the working folder's power recovery read the activity of earlier sign-off
runs and the clone's none.

Hand-off
--------

``make handoff`` wrote 26 views of release 3.2: for each level the GDS, the
LEF, the netlist with and without supply pins, Liberty and SPEF at the
slow, typical and fast corners, and the SDC of ``func`` (120 MHz),
``func_140`` and ``shift``, each with its size, checksum, release and commit
in the manifest. Each level's timing views were written one corner a
session.

CI
--

``make ci`` passed on a clean clone of commit 3f5dd53, whose build inputs
equal those of 2763b57 (the later commit changes ``runs/signoff.csv`` and the
hand-off's release name only), with an empty ``HOME`` in 14 minutes (840 s)
while the sign-off of grade-signoff-3 shared the machine. Its placement
check gave the partition 55.8% (54.9% without the spares) and the top 18.0%
(17.4%).
It passed again on a clean clone of commit 62f2105, the release tag, with
an empty ``HOME`` and the machine otherwise idle, in 15 minutes (919 s).
