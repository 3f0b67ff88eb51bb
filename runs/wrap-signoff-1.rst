wrap-signoff-1: sign-off and project checks of the top laid out from the patched RTL
====================================================================================

The sign-off command and the project's own checks on the layouts of run
wrap-top-1, in the working build of commit 09f1bd0 (``make -k signoff`` on 8
sign-off jobs, then the 140 MHz top and the recordings as runs of their
own). The bench of this run is that of commit 09f1bd0, without the test
``swap_wrap_first``; run release-10 repeats every check with it.

The first pass of ``bvct_top_eco`` and ``bvct_top_eco_140`` failed only the
record check, on a figure that the new layout moves:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 1432, recorded as 1424 (within 0.02)
   SIGNOFF FAIL bvct_top_eco (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

The new layout has 34 more timed endpoints (14,805) and eight more of them
under a path exception than release 3.3's top; the cause of the eight was
not traced. Both configurations' figures were recorded again (``--only
bench,size,placement,slack,constrained,exceptions,power,routing,frozen,goals
--record``), and every other check passed on the first pass:

.. code-block:: text

   SIGNOFF PASS bvct_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bvct_trk_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  faults       20 of 20 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 764 s
           note: survivor 24 (all): .../eco/src/rtl/bvct_sequencer.v:96: u_sequencer.cur_old stuck at 1 in 'cur_old & head_first', in the logic of u_sequencer.old_first

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - Figure
     - Release 3.3 (eco-signoff-4)
     - This run
   * - Setup slack, ``func``, slow corner, 120 / 140 MHz
     - +1.420 / +0.229 ns
     - +1.253 / +0.258 ns
   * - Hold slack, fast corner
     - +0.081 ns
     - +0.063 ns
   * - Workload power, typical corner, 120 / 140 MHz
     - 152.21 / 177.12 mW
     - 152.37 / 177.31 mW
   * - Static IR drop, 120 / 140 MHz
     - 0.052% / 0.060%
     - 0.052% / 0.061%
   * - Routed wire
     - 1,196,263 um
     - 1,189,173 um
   * - Coverage, lines and branches
     - 433 of 433, 236 of 238
     - 437 of 437, 236 of 238
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Faults caught
     - 11 of 11 (the top's nine in ``bvct_top``)
     - 20 of 20, the top's nine among them

The mutant that survives holds ``cur_old`` at 1 where it meets the first
flag, so every word with the first flag misses the current group. With no
swap since the fetch, that group is fetched again from the same table, so
only the first word's wait changes; the bench then had no case that pins
that wait.

Project checks (``make project-checks``, ``measure-top``,
``correlate-top``, ``check-final``), from the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass; ``clk`` chains of 1,795, 1,795, 1,795, 1,799, 1,795, 1,795, 1,795
       and 1,799 flops and 166 on ``ring_clk``
   * - Reset X check, patched RTL and netlist, 8.333 and 7.142 ns
     - pass at both
   * - Table reads, the patched bench's 12 runs at both periods
     - pass
   * - Flat setup, ``func`` slow, 140 / 120 MHz
     - +0.136 / +1.029 ns, ``u_trk3/u_issue.q[64]`` to ``scan_out[2]``
   * - Flat hold, fast corner; ``shift`` setup, slow corner
     - +0.063 ns; +20.825 ns
   * - Port budgets at 140 MHz, slow corner
     - +1.814 ns in, +1.525 ns out
   * - ``clk`` skew of the top's registers, slow corner
     - 0.143 ns (limit 0.20 ns); partitions +0.042 to +0.078 ns of their lanes
   * - Table clock leads, slow corner (0.84 +- 0.1 ns)
     - 0.753 and 0.830 ns
   * - Capacitance on global routes against OpenRCX
     - 115.89 against 116.72 pF (-0.7%)
   * - Slack on global routes against sign-off, 140 MHz
     - within 18 ps
   * - Channels; TopMetal2 beside wide lines
     - 30.24 um; closest run 5.62 um
   * - Floorplan check, spares
     - all targets met; 41 of 41 clusters with a leaf with room; farthest
       register 148.4 um from a cluster; no spare used

The flat ``func`` setup at 140 MHz is set by the path from the last flop of
a partition's scan chain 2 to the top's ``scan_out[2]`` port, which the
shared port budget of a quarter period holds in ``func`` as well. The
stage prediction and the capacitance correlation were measured after the
140 MHz top's sign-off, as ``make correlate-top``, once its report existed.
