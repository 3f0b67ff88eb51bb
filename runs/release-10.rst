release-10: release 3.4, signed off
===================================

Release 3.4 mends the table of a sweep that starts in tone group 127 after a
swap taken at the wrap and lays the top out again from the patched RTL. Its
bench run is wrap-bench-1, its layout wrap-top-1, and its first sign-off
and project checks wrap-signoff-1. The clean build below ran at commit
e82b611, and the later commits change documents and run records only.

Clean checkout with the release bars
------------------------------------

A fresh clone of commit e82b611, with ``build`` linked to an empty folder,
ran ``make -k signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` at 8
threads. ``make signoff`` built the partition and the top (from the patched
copy of ``make eco-src``) from synthesis to GDS, ran the sign-off command
with its release bars on the four configurations one at a time, and then
the project's own checks at both grades.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_eco: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_top_eco_140: 31 passed; not applicable: lock, frozen, rebuilt
   clock_tree: skew, insertion delay and bank leads within their limits
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   rc_correlation: the estimate is within 3.18% of the extraction
   stage_prediction: within 80 ps of sign-off
   rc_correlation: the estimate is within 0.70% of the extraction
   stage_prediction: within 18 ps of sign-off
   channels_top: every channel within 40.0 um
   topmetal2_spacing: every run beside a wide line keeps 5.0 um
   check_floorplan: all targets met
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: netlist at 7.142 ns
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   HANDOFF PASS: 26 views of 2 levels of release 3.4 in build/handoff/MANIFEST

``make -k signoff`` ended with exit 0 in 96 minutes (09:11 to 10:47 on the
machine's clock), and ``make handoff`` followed in under five minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, slow corner
     - Hold, fast corner
     - Workload power
     - IR drop
   * - ``bvct_trk``, 8.333 ns
     - +0.772 ns
     - +0.081 ns
     - 33.72 mW
     - 0.051%
   * - ``bvct_trk_140``, 7.142 ns
     - +0.232 ns
     - +0.081 ns
     - 39.24 mW
     - 0.059%
   * - ``bvct_top_eco``, 8.333 ns
     - +1.253 ns
     - +0.063 ns
     - 152.37 mW
     - 0.052%
   * - ``bvct_top_eco_140``, 7.142 ns
     - +0.258 ns
     - +0.063 ns
     - 177.31 mW
     - 0.061%

The top's bench, now with ``swap_wrap_first``, passed every run; coverage
is 437 of 437 lines and 236 of 238 branches, the mutants 30 of 30 and 20 of
20 at both grades, and all 25 faults were caught at both grades. The
clone's final DEFs equal those of the working build of runs wrap-top-1 and
wrap-signoff-1, byte for byte: sha256 ``4b2ac921...`` for the partition, as
in releases 3.2 and 3.3, and ``7908aa3c...`` for the top, so the figures of
wrap-signoff-1 hold for this build. The lock check is not applicable in a
clone outside the project's working folder; ``signoff lock`` passed in the
working folder.

Hand-off
--------

``make handoff`` wrote 26 views of release 3.4: for the partition and for
the top the GDS, the LEF, the netlist with and without supply pins,
Liberty and SPEF at the slow, typical and fast corners, and the SDC of
``func`` (120 MHz), ``func_140`` and ``shift``. The top carries no spare map
or list of changed masks, since no spare is used. The manifest gives each
view's size, checksum, release and commit.

CI
--

``.ci/run`` (``make ci`` at 8 threads) passed on a clean clone of commit
78f7014, the documents of this release, with an empty ``HOME`` and the
machine otherwise idle, in 28 minutes (10:52 to 11:20 on the machine's
clock), against 15 minutes for release 3.3. CI now runs the patched top's
bench, coverage and mutants with ``swap_wrap_first`` in place of release
3.2's, and ``make bench-last-error`` runs both tests at both periods. Every
bad input of the project's own checks in CI failed as expected. A first CI
run on commit 7b4188b, before the current group cases, passed as well.
