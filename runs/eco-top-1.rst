eco-top-1: first layout of the line initialization ECO
======================================================

The first run of the ECO stage on release 1.0's routed top (commit 2d7d3c8's
edit list, before the fixes below) proved its netlist equal to the patched
RTL, routed without a marker and then stopped in its own checks.

.. code-block:: text

   changes: 150 cells added (57 of the edits), 80 removed (113 fill), 33 resized, 0 start cells moved, 130 nets rerouted
   slack func_slow  setup  -1.226 hold   0.202
   slack func_fast  setup   3.691 hold   0.085
   u_qr_table.u_table0.u_sram/A_WEN        0.60    1.89   -1.29 (VIOLATED)
   eco_line_keep/Y                           8     10     -2 (VIOLATED)
   u_sequencer.init_active$_DFF_PP1_/Q       8      9     -1 (VIOLATED)
   FAIL: the ECO moved 0 and resized 33 start cells

Three causes were found:

* The new gates were placed at the mean of their neighbours' origins. A
  macro's origin is its corner, so the four gates in front of the table
  SRAMs' ``A_WEN`` and ``A_MEN`` pins stood far from the pins and drove long
  wires with a weak output (1.25 ns, 1.89 ns of slew).
* The keep select drove ten loads, and ``init_active`` got two new ones on
  top of its seven, over the fanout limit of 8.
* The fill cells put back by ``filler_placement`` reused the names of removed
  ones, so the stage's own count saw them as resized start cells.

The placement now takes the mean of the pins, the gates at the SRAM pins
have twice the drive, the keep select is split in two and ``init_active``
feeds the new logic through one inverter, and new fill cells get the prefix
``ECO_FILL_`` (run eco-top-2).
