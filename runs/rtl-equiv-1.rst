rtl-equiv-1: the top's RTL against release 1.1
==============================================

The top's RTL of this revision was proved equal to release 1.1's RTL, which
carried the line initialization as a patch on release 1.0. The script
``tools/equiv_rtl.sh`` rebuilds release 1.1's RTL from commit 723bcf6 by
applying that release's RTL patch, writes a reference of each design with the
four partitions as black boxes, and runs the equivalence tool twice, once with
each design as the golden. The candidate of each job is the other reference
lowered to Yosys's one-bit cells, because the equivalence tool reads
word-level cells in the golden alone.

Registers are free, so the new register ``init_write`` of the sequencer needs
no partner. Both designs start with ``rst_n`` and ``ring_rst_n`` asserted,
``scan_en`` is held at 0, both clocks count, and the two table SRAMs and the
four partitions are compared at their pins.

The run was made at 3bef2b8 with the working tree changed, on 4 threads::

   tools/equiv_rtl.sh build/h1/eq_rtl 4

.. code-block:: text

   equiv_rtl: rtl against release 723bcf6 in /var/cache/bvct-build/h1/eq_rtl
   equiv_rtl: extracting 723bcf6 and applying eco/rtl.patch
   golden release: equivalent in 3 s
   golden revision: equivalent in 13 s
   equiv_rtl: PASS

.. list-table::
   :header-rows: 1

   * - RTL compared with release 1.1
     - Golden release 1.1
     - Golden revision
     - Exit
   * - This revision
     - equivalent, 3 s
     - equivalent, 13 s
     - 0
   * - Scratch copy with one gate changed
     - not equivalent, 5 s
     - not equivalent, 7 s
     - 1
   * - Missing RTL folder
     - not run
     - not run
     - 5

The whole script took 16 s. Both passes were checked by the tool's proof
checker, which accepted the certificate of each.

What changed
------------

Release 1.1 gated the table SRAMs' write enables with
``init_write & ~init_keep``, where the table's ``init_write`` was the
sequencer's ``init_active`` and ``init_keep`` its ``line_only``. This AND stood
between two registers and ``A_WEN`` and ``A_MEN``, and it set the top's worst
setup slack at the slow corner (+0.831 ns). The sequencer now holds
``init_write`` in a register of its own, whose next state is
``init_active_next & ~line_only_next``. Both registers share the clock and
reset, and ``init_write`` resets to 1 as ``init_active`` does while
``line_only`` resets to 0, so ``init_write`` equals ``init_active & ~line_only``
in every cycle. The table's read enables, address selects and write data still
take ``init_active``, as in release 1.1.

The clean-up also rewrote the line initialization's holds in the sequencer.
The start of a REINIT is named ``full_start`` (``init_start & ~line_only``),
and it clears the current group tag, the pending swap and the table select.
The next group tag and the clock gate of the next group words take
``full_start`` and ``init_write`` in place of the hold term ``line_keep``.
Each of these expressions equals release 1.1's wherever ``init_write`` equals
``init_active & ~line_only``.

A first version of the clean-up ended with no answer in both directions, after
187 s and 208 s. It also relied on no fetch running during an initialization,
which needs several cycles of history to prove. That version was dropped, and
the version above keeps every change within the one relation that the tool
proves from the reset.

The bad input
-------------

A scratch copy of the revision's RTL in ``build/h1/bad_rtl`` differed in one
gate. There the current group tag is cleared by ``init_start`` instead of
``full_start``, so a line initialization drops the current group as a REINIT
does::

   REVISION_RTL=build/h1/bad_rtl tools/equiv_rtl.sh build/h1/eq_rtl_bad 4

Both jobs ended not equivalent with exit 1, and the tool named the next state
of ``cur_valid`` as the point to mend. With a folder that holds no RTL
(``REVISION_RTL=build/h1/none``) the script stopped with exit 5 before any job.

Left unchecked
--------------

* ``scan_en`` is held at 0, so shifting is not compared. ``scan_mode`` is free.
* The control rule is off for the two clocks, so glitches on clocks and
  resets are not looked for.
* The lowering to one-bit cells is trusted. Each design is the golden in one
  of the two jobs, so each is read unlowered once.
* The partitions are black boxes. Their RTL did not change.
* The job compares RTL with RTL. The synthesized and routed netlists are
  proved against the RTL by the usual equivalence steps.
