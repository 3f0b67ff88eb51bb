clean-signoff-1: make signoff from a clean checkout
===================================================

``make -k signoff`` ran on a fresh clone at commit 3893c62 with an empty
build folder. A first attempt at commit 5109277 signed off the partition and
then stopped, because no rule named the routed partition's abstract as an
output. With that rule added the run went through in one piece.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bvct_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   rc_correlation: the estimate is within 0.04% of the extraction
   stage_prediction: within 32 ps of sign-off
   channels_top: every channel within 40.0 um
   topmetal2_spacing: every run beside a wide line keeps 5.0 um
   rc_correlation: the estimate is within 0.98% of the extraction
   stage_prediction: within 1 ps of sign-off
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: netlist
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast

Every figure equals that of trk-signoff-1 and top-signoff-4: setup +1.640 ns
and +1.756 ns, hold +0.087 ns and +0.078 ns. The lock check reads N/A in a
clone outside the project's folder tree.
