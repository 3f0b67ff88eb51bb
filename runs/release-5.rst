release-5: release 3.0
======================

Release 3.0 is commit fd38f49: the 140 MHz grade beside the 120 MHz grade,
on one layout per level. Its sign-off runs are grade-signoff-1 and its own
checks own-checks-7. The commits after fd38f49 add documents, run records and
this record, and change no input of the build.

Clean checkout with the release bars
------------------------------------

A fresh clone of commit fd38f49, with ``build`` linked to an empty folder,
ran ``make -k signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` at 8
threads. ``make signoff`` built both levels to GDS and ran the sign-off
command with its release bars on ``bvct_trk``, ``bvct_top``, ``bvct_trk_140``
and ``bvct_top_140``, one at a time, then the project's own checks.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: lock, frozen, rebuilt
   PASS  faults       9 of 9 items passed, 143 s
   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   check_floorplan: all targets met
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   HANDOFF PASS: 26 views of 2 levels of release 3.0 in build/handoff/MANIFEST

``make -k signoff`` passed every step in 34 minutes (2,030 s), and ``make
handoff`` in 36 s. The lock check is not applicable in a clone outside the
project's working folder, and it passed in the working folder on every run
of grade-signoff-1. Each configuration's record check passed against
``runs/signoff.csv``, and its figures are those of grade-signoff-1: setup at
the slow corner +1.276, +0.423, +1.558 and +0.367 ns, power 39.99, 46.54,
178.77 and 208.03 mW, in the order above.

The clone's final DEFs equal those of grade-signoff-1 byte for byte (sha256
``82cef1ad...`` for the partition and ``aef20cac...`` for the top). The GDS
files differ in their time stamps only.

Hand-off
--------

The manifest lists 26 views of release 3.0 at commit fd38f49: for each level
the GDS, LEF, netlists with and without supplies, Liberty and SPEF at three
corners, and the constraints ``LEVEL.func.sdc`` (``clk`` at 8.333 ns),
``LEVEL.func_140.sdc`` (7.142 ns) and ``LEVEL.shift.sdc``, each resolved on
the final database with its reference registers.

CI
--

``make ci`` passed on a clean clone of commit acb4665, which holds the same
build inputs as fd38f49, with an empty ``HOME``, in 10 minutes 51 seconds,
while the release run shared the machine. An earlier run on commit d7a40ce
took 10 minutes 55 seconds.
