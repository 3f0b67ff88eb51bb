eco-top-2: slew at the table SRAM pins
======================================

With the fixes of eco-top-1 the stage counted its changes correctly (59 edit
cells, 115 fill cells removed, no start cell moved or resized) and setup
rose to +0.264 ns, but three SRAM pins were still over the slew limit.

.. code-block:: text

   slack func_slow  setup   0.264 hold   0.203
   u_qr_table.u_table0.u_sram/A_WEN        0.60    0.98   -0.38 (VIOLATED)
   u_qr_table.u_table0.u_sram/A_MEN        0.60    0.85   -0.26 (VIOLATED)
   u_qr_table.u_table1.u_sram/A_WEN        0.60    0.64   -0.05 (VIOLATED)

The worst setup path ended at ``u_table0``'s ``A_MEN``: the release's driver
``_03201_`` had driven the long wire to the pin, and the new gate, placed at
the mean of its pins, took over half of that wire. The mean still fell
between the driver and the pin. A gate in front of a macro's pin is now
placed at the pin itself, so the old driver keeps the long wire and the new
gate drives a short stub.
