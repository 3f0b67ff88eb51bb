release-4: release 2.1
======================

Release 2.1 is commit 52bb152: release 2.0's design with the clip flags of
``STATUS`` added as a metal-only change on its routed top. Its layouts are
those of eco-top-4 (the change, built with the flow of commit 02cbf6a) on
release 2.0's rebuilt levels, and its sign-off runs are eco-signoff-2 and
own-checks-6 (bench and patches of commit 95e0f83). The commits from 02cbf6a
to 52bb152 change the ECO stage's log text, the run records and the design
review, and the rebuild below gives the same DEFs byte for byte. The commits
after 52bb152 add documents, a picture and this record.

Clean checkout with the release bars
------------------------------------

A fresh clone of commit 52bb152, with ``build`` linked to an empty folder,
ran ``make -k signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` at 8
threads. ``make signoff`` built both levels of release 2.0, applied the clip
flag change to the top, and ran the sign-off command with its release bars
on the partition, release 2.0's top and the changed top, one at a time, then
the project's own checks on each.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  faults       4 of 4 items passed, 100 s
   SIGNOFF PASS bvct_top: 31 passed; not applicable: lock, frozen, rebuilt
   TAPS PASS: wrote build/eco/bvct_top/taps.txt
   WIRING PASS: only Metal1 to Metal3 and Via1 to Via2 changed
   SPARE MAP PASS: the edit matches eco/spare_map.txt
   spares: 41 used as mapped, every other cell as inserted
   ECO PASS
   PASS  frozen       13 of 13 items passed, 80 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 136 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bvct_top-eco: 32 passed; not applicable: lock, rebuilt
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   rc_correlation: the estimate is within 1.95% of the extraction
   stage_prediction: within 22 ps of sign-off
   check_floorplan: all targets met
   bvct_top: 9 chains shift through, lengths 1785 1787 1787 1792 1786 1785 1785 1789 166
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   HANDOFF PASS: 26 views of 2 levels of release 2.1 in build/handoff/MANIFEST

``make -k signoff`` passed every step in 46 minutes (2,789 s) and ``make
handoff`` took 37 s. The three final DEFs are byte-identical to those of
the runs that gave the README's figures: release 2.0's partition and top
and the changed top of eco-top-4. Every figure of the checks of the
partition and of release 2.0's top equals own-checks-5, and every figure of
the changed top equals eco-signoff-2 and own-checks-6. The record items of
each level lie within the bounds of ``runs/signoff.csv``.

The clone has no copy of the locked limits beside it, so the sign-off
command reports the lock item as not applicable there. ``signoff lock`` in
the working tree at the same commit compares the project's limits files
with the locked ones:

.. code-block:: text

   pass files: 0 of 2 locked files are missing or changed
   LOCK PASS

The manifest names release 2.1 and commit 52bb152 for each of the 26 files.
The top's views are written from the changed top: its netlist holds the
new nets (44 lines naming ``eco_flag``) and every spare (1,482 lines naming
``spare_c``). ``bvct_top.spare_map.txt`` is the committed spare map and
``bvct_top.masks.txt`` lists Metal1, Via1, Metal2, Via2 and Metal3 as
changed and every layer from Via3 up as unchanged. The partition's views
are release 2.0's.

CI (``.ci/run``) passed on a clean clone of commit 52bb152 with an empty
``HOME`` in 8 minutes 18 seconds, with the patched bench of release 2.1 as a
job of its own (``make function-eco``: bench 16 of 16, coverage 3 of 3,
mutants 2 of 2; release 2.0: 5 minutes 9 seconds without it).
