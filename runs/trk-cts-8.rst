trk-cts-8: routed skew of the row-buffer partition
==================================================

The first routed partition with the row buffers and the named tree cells of
run trk-cts-7 (flow of commit a4fa459) passed sign-off at both grades, but
the project's clock tree measurement failed on it:

.. code-block:: text

   spare flops left out of the skew: 25
   slow insertion delay mean 1.327 ns, latest 1.424 ns, skew 0.164 ns
   MISS: skew 0.164 ns at the slow corner is over 0.15 ns

The tree builder had put the same tree at 1.189 to 1.282 ns, 0.093 ns apart,
and the routed database before the ECO and recovery stages gave 0.165 ns, so
routing alone moved it. The latest registers were all behind the clock gate
of ``u_multiply_re.u_low``, at up to 1.424 ns, and the earliest were one row
of ``u_divided`` and ``u_captured`` at 1.260 ns. The late branch reached the
gate through a lone ``sg13g2_buf_1`` (0.126 ns) that the tree builder had
added to balance it, and then ran through ``sg13g2_inv_2`` stages with edges
of 0.12 ns. Such weak stages carry most of the difference between the
builder's wire estimate and the extracted routes.

Scratch runs from the same placement, each built to the routed database and
measured there with ``scripts/clock_tree.tcl``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the tree
     - Tree builder's latency and skew (ns)
     - Routed mean, latest and skew, slow (ns)
     - Bank leads, slow (ns)
   * - V1
     - skew bound 0.12 ns
     - 1.189 to 1.282, 0.093
     - 1.327, 1.425, 0.165
     - 0.807, 0.809, 0.806
   * - V2
     - skew bound 0.10 ns
     - 1.189 to 1.282, 0.093
     - 1.327, 1.425, 0.165
     - 0.807, 0.809, 0.806
   * - V3
     - inverters of drive 4 to 16, buffers of drive 2 to 16
     - 1.063 to 1.138, 0.074
     - stopped at the clock stage: bank 0 led by 0.701 ns
     -
   * - V4
     - inverters and buffers of drive 2 to 16
     - 1.198 to 1.292, 0.094
     - 1.351, 1.413, 0.137
     - 0.786, 0.811, 0.805

A tighter bound changed nothing, since the tree already met it. Without the
drive-1 cells the routed skew fell to 0.137 ns, and the insertion delay rose
by 24 ps. Dropping the drive-2 inverters as well made the tree too fast for
the banks' 0.84 ns lead, which the bank branches can only add to. The
partition's flow takes V4's cell list (``flow/bvct_trk/clock.tcl``), and
V4's global route needed no other change (0 tracks of overflow after the
repair, setup +0.479 ns).
