rtl-equiv-2: the folded RTL against release 2.1
===============================================

Release 3.0 folds release 2.1's clip flags from the RTL patch into ``rtl/``.
The folded RTL of each level was proved equal to release 2.1's RTL, which
``tools/equiv_rtl.sh`` rebuilds from commit 52bb152 by applying that
release's RTL patch, with ``make equiv-rtl-top`` and ``make equiv-rtl-trk``
at commit b9e484b (the script) with the fold-in of commit 8ed37f6 in the
working tree, on 4 threads. Each level is run twice, once with each design as
the golden. The candidate of each job is the other design's reference
lowered to one-bit cells. Registers are free, the level's resets are held for
the first cycles, ``scan_en`` is held at 0, and the SRAMs (and at the top the
four partitions) are compared at their pins.

.. code-block:: text

   equiv_rtl: bvct_top of rtl against release 52bb152 in /var/cache/bvct-build/eq_rtl_bvct_top
   golden release: equivalent in 1 s
   golden revision: equivalent in 1 s
   equiv_rtl: PASS
   equiv_rtl: bvct_trk of rtl against release 52bb152 in /var/cache/bvct-build/eq_rtl_bvct_trk
   golden release: equivalent in 7 s
   golden revision: equivalent in 7 s
   equiv_rtl: PASS

Each verdict was accepted by the tool's proof checker. The partition's RTL
did not change in release 2.1 or in the fold-in, so its run shows that the
release 3.0 partition starts from release 2.1's function. No timing change
was made to the RTL in release 3.0 (run speed-place-1), so these two runs
are the whole of the equivalence to release 2.1. Nothing in them rests on
simulation.

The script was seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Golden release 2.1
     - Golden revision
     - Exit
   * - Folded RTL, top
     - equivalent, 1 s
     - equivalent, 1 s
     - 0
   * - Folded RTL, partition
     - equivalent, 7 s
     - equivalent, 7 s
     - 0
   * - Partition copy whose divider takes digit 1 where the last stage's
       compare gives 2
     - not equivalent, 2 s
     - not equivalent, 1 s
     - 1
   * - Partition copy whose radix-4 stages test bits 19 and 18 of the first
       difference rather than 19 to 17
     - no answer, its search ended at 447 s of a 600 s budget
     - not kept (the log was overwritten)
     - 2
   * - Release e76f3d3, which carries no RTL patch
     - not run
     - not run
     - 5

The second bad copy is not known to differ. The divider's comment says why a
difference that overflows 17 bits only arises where a larger multiple also
fits, so that copy may well be equivalent, and the tool found neither a
proof nor a trace. The script counts the missing answer as a failure.

The synthesized netlists at 7.142 ns were proved equal to the RTL as well
(``make equiv-trk equiv-top``): the partition in 4 s, with 1,015 compare
points compared, and the top in 1 s.
