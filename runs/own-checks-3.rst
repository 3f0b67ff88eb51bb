own-checks-3: project checks on the final layouts
=================================================

``make project-checks`` ran on the layouts of trk-signoff-2 and
top-signoff-5 at commit 1f35b0f, after the flat check had taken the port
budgets from the top's own registers (top-flat-hold-1).

.. code-block:: text

   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast

.. list-table::
   :header-rows: 1

   * - Figure
     - own-checks-2
     - own-checks-3
   * - Flat worst setup slack, ``func``, slow corner
     - +1.639 ns
     - +0.947 ns
   * - Flat worst hold slack, fast corner
     - +0.004 ns (``eg_data``)
     - +0.087 ns (``in_data``)
   * - Reference of the ``clk`` port budgets at the fast corner
     - a partition's register, mean over every register
     - ``u_sequencer.line_header[18][7]``, mean 0.890 ns over the top's
       registers
   * - Scan chains, partition and top
     - 8 and 9, every one shifts through
     - 8 and 9, every one shifts through

The flat worst setup path lies inside ``u_trk2`` in the real-part
multiplier and equals the partition's own sign-off figure. The worst hold
paths now run from ``in_data`` into the ingress registers, at the same
+0.087 ns that the top's sign-off gives. No egress output is among the ten
worst ``clk`` hold endpoints of the fast corner, the last of which has
+0.096 ns.
