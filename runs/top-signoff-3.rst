top-signoff-3 and top-signoff-4: whole sign-off of the top
==========================================================

The first whole run on the routed top (top-signoff-3) failed three checks.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 700 macro inputs differ from the synthesised netlist:
           u_trk0/scan_in[0], u_trk0/scan_in[1], ...
   FAIL  rtl          5 of 6 items passed

Repair after the clock tree had split the loads of ``rst_n`` and left the
first stage of the reset synchronizer on the port net itself. The top's ECO
stage now puts a buffer between every input port and its logic where the
port has more than one load or drives anything but a register's data pin.
On this layout it buffers ``rst_n`` alone, and detailed routing of the edit
left no marker.

The stitched chains drive each partition's ``scan_in`` from the last flop of
the top's own segment, where the RTL wires the port straight through. The
partitions' scan inputs feed only scan multiplexers that ``scan_en`` holds
off in functional mode, so the configuration now holds them at 0 for the
equivalence checks.

The next whole run (top-signoff-4, commit 80297b4) ended in SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-4
   * - Worst setup slack, ``func``, slow corner
     - +1.756 ns
     - +1.756 ns
   * - Worst hold slack, fast corner
     - +0.078 ns
     - +0.078 ns
   * - Failing checks
     - electrical, equiv, rtl
     - none
   * - Placed cells
     - 9,178
     - 9,179

``make correlate-top`` then read top-signoff-4's report. Global-route
capacitance on nets over 100 um was 124.63 pF against 123.43 pF from
OpenRCX (+0.98%), and the slack foretold on global routes was 1.755 ns
against 1.756 ns at sign-off.
