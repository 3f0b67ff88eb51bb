eco-top-3: the line initialization ECO on the routed top
========================================================

The third run of the ECO stage (``make final-eco``, commit 2d7d3c8 with the
fixes of eco-top-1 and eco-top-2) passed its own checks, and sign-off of the
ECO's configuration passed every layout, timing, logic and deck check that
it ran (``signoff run signoff/bvct_top_eco.toml --only
logic,timing,layout,decks``, 23 checks).

.. code-block:: text

   fill: 115 fill cells removed where new cells stand
   changes: 172 cells added (59 of the edits), 115 removed (115 fill), 0 resized, 0 start cells moved, 132 nets rerouted
   slack func_slow  setup   0.783 hold   0.202
   slack func_fast  setup   3.691 hold   0.085
   ECO PASS

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 5 changes
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed

The stage adds 59 cells: 54 gates and 5 scan flops (``line_only`` and
``line_skip[3:0]``). The 113 other added cells are fill, in the gaps that the
new cells left of the 115 fill cells they replaced. Sign-off counts 59 cells
added, none removed, resized or moved, and 151 nets rerouted: the 132 nets
that the stage destroyed and routed again, and 19 that the router changed
beside them.

Each new flop hangs on the nearest clock leaf with room under the fanout
limit of 8 and stands beside that leaf's driver, which puts some of them up
to 1 mm from the gates they feed. The ring crossing, where the write to
``CONTROL`` is decoded, sits at the west end of the strip, about 1.3 mm from
the sequencer. Signal wire grew by 26.9 mm (2.4%), most of it on Metal5 and
Metal3, and wire capacitance by 5.6 pF at the slow corner.

The worst setup path is now ``init_active`` to table 0's ``A_MEN`` through
the new gate at the pin, +0.831 ns at sign-off against +1.686 ns before the
ECO, whose worst path ran elsewhere. Hold at the fast corner is +0.087 ns as
before.

Not checked in this run: bench, coverage, mutants, gate simulation, goals,
faults and the record, which need the ECO's testbench.
