Layout runs
===========

``runs.csv`` has one row for each run and level. Each run that decided
something has a page of its own here, and the slacks in the table are those
that its page gives.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``run``
     - name of the run
   * - ``level``
     - ``bvct_trk``, ``bvct_top``, or ``both`` for a run over the two levels,
       which gives the worse figure of the two
   * - ``stage``
     - the stage that the run reached
   * - ``wns_ns``
     - the signed worst setup slack over the modes at the slow corner,
       positive when met (ns)
   * - ``tns_ns``
     - the total of the negative setup slacks, 0.000 when no path fails (ns)
   * - ``hold_ns``
     - the worst hold slack (ns)
   * - ``overflow``
     - global routing overflow (tracks)
   * - ``drc``
     - violations left by a trial detailed route
   * - ``area_um2``
     - standard-cell area (um2)
   * - ``commit``
     - the commit that the run was made at, marked ``+wt`` where the working
       tree had uncommitted changes

Versions of the table before the signed slacks were filled in show 0.000 as
the setup slack of every run that met setup, because the slack was written
clipped at zero. Take the slacks from the table as it stands now, or from the
run's page.

Missing slacks
--------------

Some rows have no setup slack, because neither the run's page, the stage
logs that are left nor the sign-off reports give it. The stage logs in the
build folder hold only the latest run of each stage.

.. list-table::
   :header-rows: 1

   * - Rows
     - Reason
   * - stub-1 (``bvct_trk``), trk-place-2, top-cts-2, top-route-1, top-eco-1
     - no page gives the run's setup slack, and no log of the run is left
   * - top-route-2
     - the page gives +1.622 ns at global routing only, while the row's
       hold slack (0.096 ns, against 0.100 ns there) comes from a later
       point of the run
   * - top-cts-1, top-cts-5 and check-bad-1 to check-bad-5
     - the run stopped before timing or ran on spoiled inputs, so it has no
       figures at all

For stub-1 (``bvct_top``) the table keeps the -0.203 ns of its first version,
which the clipping left as it was. Its total is empty, because no log of the
run remains to give it. Where the setup slack is missing, the total is
empty too.

top-place-1's page gives its slack to two decimals only, and the table
gives it the same way.
