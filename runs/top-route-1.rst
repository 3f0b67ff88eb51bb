top-route-1: overflow in register clumps
========================================

The first global route of the top left two tracks of overflow, so the
routing stage stopped before detailed routing. The die uses 13% of its
routing.

.. code-block:: text

   violation type: Horizontal congestion    capacity:20 usage:21
       bbox = (1108.8000, 230.4000) - (1116.0000, 237.6000)
   violation type: Vertical congestion      capacity:8 usage:9
       bbox = (1483.2000, 216.0000) - (1490.4000, 223.2000)

Both gcells lie in clumps that placement left among the register file and
the sequencer. A 30 by 30 um square around the second held 24 cells, twelve
of them ``cur_word`` and ``next_word`` registers with their leaf buffers, at
99% density. Trials on the same tree hung on single tracks. Freeing every
clock net from Metal2 to Metal5 left none, freeing only the short ones left
three, and lower layer adjustments left one or none.

Padding every cell by one site on each side left two tracks of overflow, and
two sites left none, with the adjustments as they are. The clock stage now
pads by two sites before the trunk is built, so that the trees are built on
the spread placement. top-route-2 ended global routing with no overflow,
setup slack +1.622 ns and hold slack +0.100 ns, and detailed routing with no
marker.
