check-bad-1: the floorplan checks on bad input
==============================================

Both checks were run on copies of the placed partition of trk-place-3,
spoiled on purpose.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan check
     - bank 1 turned to MXR90
     - exit 1, bank 1 faces west instead of east, 3,469 cells inside its halo
   * - access check
     - the grid's vias over bank 1 removed
     - exit 1, no grid via on any of bank 1's supply pins, grid connectivity
       check failed
