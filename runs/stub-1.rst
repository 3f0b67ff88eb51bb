stub-1: flow bring-up on stub netlists
======================================

Before the RTL existed, you could run both levels on stub netlists with the
ports of the interface page, three bank SRAMs in the partition and two table
SRAMs in the top, synthesized outside the project. The run brought up every
stage and showed that the stage scripts stop where they should.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - scan ports without delays in the functional constraints
     - placement stopped, 16 unconstrained endpoints
   * - ``set_false_path -from [get_ports no_such_port]``
     - placement stopped, 1 constraint matches nothing
   * - bank 2 moved onto banks 0 and 1
     - macro check stopped, 2 macro faults

The stub partition placed at 46.6% utilization, so the outline was left for
the real netlist to size.
