bench-periods-1: the bench at both clk periods
==============================================

Release 3.0 is to run ``clk`` at 7.142 ns (140 MHz) on the same layout, and
release 2.1's bench will then be locked as release 2.0's ``tb/`` with
``eco/tb.patch`` applied. Before this run the bench was only known to work at
8.333 ns. Run at 7.142 ns (``+period_ns=7.142`` on every run, with release
2.1's patched sources at commit 761b237), the clip run failed and so did one
run of the partition's bench:

.. code-block:: text

   14 delays judged, 0 crossings of the access
   BENCH FAIL no judged pair of delays crossed the access (core cycle 63556, ring cycle 11348, 453920523)
   BENCH FAIL watchdog: 14000 core cycles (core cycle 14001, ring cycle 2500, 99995152)

Causes
------

``clip_timing`` sent each request five ring cycles after a ``ring_clk`` edge
and stepped a clip word through ``clk`` delays 0 to 6 from the same edge. A
request reaches the register file a fixed time after its ring edge, which is
more ``clk`` cycles at a shorter period, so at 7.142 ns every delay put the
clip before the access. The anchor, every fifth ring cycle, also kept one
phase against ``clk`` only where 200 ns is close to a whole number of ``clk``
cycles (24.0 at 8.334 ns and 28.0 at 7.142 ns). At 7.9 or 8.4 ns the phase
moved between the trials of one delay, and a first try of a wider range
failed there with ``a clear left a flag that was set before it`` on a
correct design.

The flag check left a flag unjudged wherever a set met the window of a read
or a clear (168 flags in the clip run at 8.333 ns). The partition's ``xring``
test is paced by ``ring_clk`` and its watchdog limit was a count of ``clk``
cycles, which a shorter period used up. The bench's time in ps came from
``$realtime * 1000.0``, which the sign-off simulator evaluated on whole ns, so
every time the bench compared was off by up to 1 ns.

Fixes
-----

All fixes are in the bench, its patch and the interface page, with the RTL,
the model, ``tests/cases`` and the layouts unchanged.

* ``tb/``: the time in ps goes through a real variable; the watchdog fires
  only once both the test's cycle limit and that many cycles' time at
  8.333 ns have passed, and each test prints what it used; ``+ring_offset_ns``
  moves the first ``ring_clk`` edge.
* ``eco/tb.patch``, the flag check: every flag holds the values it may have.
  Sets are kept with their edge times, and each read or clear is placed
  between the ``ring_clk`` edge that takes the request and the one that
  answers it. A read sees a set before that window and not one after it, and
  either value for a set inside it; a read's value settles an open flag. A
  read across a core reset may also see the flags cleared, and a clear whose
  answer a ring reset lost may have cleared its flags or not. The bench counts
  the ``STATUS`` answers apart from the judging and fails on any flag left
  unjudged.
* ``eco/tb.patch``, ``clip_timing``: each trial's request goes on a
  ``ring_clk`` edge of one phase class against ``clk``, the classes being the
  arcs of the ``clk`` period between the phases where a ``clk`` edge meets the
  request's ring edge or one of the next four. The clip word is taken a given
  number of ``clk`` cycles after the first ``clk`` edge that follows the ring
  edge, and the bench reads the edge at which it set its flags from its own
  record of the sets. Each step reads ``STATUS``, reads ``SATURATIONS``,
  clears at a clip of lines 0 and 2, writes ``SATURATIONS``, clears at a clip
  of lines 1 and 3 and reads ``STATUS`` again, and is judged only where all
  six words set their flags at the same edge. Each pass steps the delay
  towards the access until three judged steps show both sides of it, and
  fails if it does not close within 24 delays; the second pass takes
  another class.
* ``eco/tb.patch``, ``clip_flags``: reads of ``STATUS`` and ``SATURATIONS``
  whose data field is all ones must leave the flags.
* Interface page, section "Clip flags": a read taken at the edge of a clip
  returns the flag and count from before it, and the ports place an access
  between the edge that takes the request and the one that answers it.
  Section "Register ring": requests of every kind whose ``ring_clk`` edges
  fall at one phase of ``clk`` reach the register file the same number of
  ``clk`` edges later, which the search relies on.

Results
-------

Release 2.1's clip run (``+test=order,clip_flags,clip_ceiling,clip_timing``)
with the bench of commit de8133e, as CI runs it (``make function-eco`` at
8.333 ns, ``make bench-period`` at 7.142 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.333 ns before
     - 8.333 ns after
     - 7.142 ns before
     - 7.142 ns after
   * - Run
     - pass
     - pass
     - fail
     - pass
   * - ``clip_timing`` delays judged
     - 14
     - 8, none unjudged
     - 14
     - 8, none unjudged
   * - Crossings of the access
     - 2
     - 2 (flag edges 7 and 7, classes 5010 and 6680)
     - 0
     - 2 (flag edges 7 and 8, classes 2852 and 0)
   * - ``STATUS`` reads judged
     - 90
     - 90
     - not printed
     - 90
   * - Flags judged against one value, against two
     - not counted
     - 264, 96
     - not printed
     - 264, 96
   * - Open values settled by a read
     - none
     - 32
     - none
     - 32
   * - Flags left unjudged
     - 168
     - 0
     - not printed
     - 0

.. code-block:: text

   pass 0: the clip met the access at its edge at flag edge 7, and came before it at flag edge 6 (phase class 2852)
   pass 1: the clip met the access at its edge at flag edge 8, and came before it at flag edge 7 (phase class 0)
   8 delays judged, 0 left unjudged, 2 crossings of the access in 2 passes
   checked the clip flags at 90 STATUS reads: 360 flags judged, 264 against one allowed value and 96 against two, 32 open values decided by a read, 0 flags left unjudged

The other runs judge 65 ``STATUS`` reads at each period; the ``gaps``,
``phases`` and ``xcore,xring`` runs read none.

Every bench run of the three configurations, at both periods:

.. list-table::
   :header-rows: 1

   * - Configuration, sources
     - 8.333 ns
     - 7.142 ns
   * - ``bvct_trk``, release 2.0
     - 12 runs pass, sweep 1,560
     - 12 runs pass (``xring`` failed before), sweep 1,560
   * - ``bvct_top``, release 2.0
     - 12 runs pass, sweep 1,560
     - 12 runs pass, sweep 1,560
   * - ``bvct_top-eco``, release 2.1 patched
     - 12 runs pass, sweep 1,560, 4.3 s
     - 12 runs pass, sweep 1,560, 4.4 s

``make ci``, which runs ``make bench-period`` beside ``make function-eco``,
passed on a clean clone of commit fd4ad81 with an empty ``HOME`` in 609 s.

At 7.142 ns the partition's ``xring`` test now takes 12,048 of the watchdog's
14,000 cycles, and the tightest other tests are ``vectors`` (15,999 of
22,000) and ``order`` (19,166 of 28,000).

Sign-off's coverage and mutant checks hold their bars on every
configuration (``make function-eco``, ``function-top`` and ``function-trk``
at 8.333 ns, and the patched configuration's copy at 7.142 ns):

.. list-table::
   :header-rows: 1

   * - Check
     - ``bvct_top-eco``, both periods
     - ``bvct_top``
     - ``bvct_trk``
   * - Lines, branches
     - 413 of 413, 227 of 229
     - 403 of 403, 221 of 223
     - 28 of 28, 32 of 32
   * - Mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 17 of 20

The five clip faults (``signoff run ... --only faults``, at 8.333 ns on
``signoff/bvct_top_eco.toml`` and at 7.142 ns through ``make
faults-period``) are each caught at both periods, every one in the clip run:
``clip_clear_dropped``, ``clip_clear_unwritten``, ``clip_ceiling_unset`` and
``clip_lines_swapped`` by the flag check, and ``clip_clear_wins`` by ``a
clear in the cycle of a set removed the flag`` in ``clip_timing``.

The team's simulator ran the same bench (``make table-reads`` on release
2.1's design description, at 8.333 ns): its 12 runs passed with no stray
table read, and the clip run printed the same crossings and counts as
sign-off's simulator.

Probe
-----

A probe of the first version of the change (commit d51ef26) ran seven RTL
faults in scratch copies through ``clip_flags,clip_timing`` at both periods.
Four were caught. Three passed, each breaking a rule of the interface page
that no test reached: a ``STATUS`` read whose data field clears flags, a
clear dropped at an edge where any line clips, and a clip lost at the edge of
a ``SATURATIONS`` write. The probe also found that the search took a
trial's flag edge on trust and rested on an unstated rule that every kind of
request lands at the same edge. Commit de8133e adds the tests and checks
above and the rule to the interface page. With it, all seven fail the run at
both periods:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure, at 7.142 and at 8.333 ns
   * - a ``STATUS`` read takes the flag's next value
     - ``SATURATIONS took the clip after the access, the flag before it``
   * - the flags set one edge after the counter
     - ``SATURATIONS took the clip before the access, the flag after it``
   * - the clear mask registered
     - ``a clear in the cycle of a set removed the flag``
   * - a set at the edge of a clear lost on line 3
     - ``the lines clipped in one word disagree: 1010``
   * - a read's data field clears flags
     - ``STATUS read 00000008: the clip flag of victim line 1 (bit 5) is 0,
       the ports allow 1`` in ``clip_kept_by_reads_with_data``
   * - a clear dropped at an edge where any line clips
     - ``STATUS read 000000f8: the clip flag of victim line 1 (bit 5) is 1,
       the ports allow 0`` in ``clip_timing``
   * - a clip lost at the edge of a ``SATURATIONS`` write
     - ``STATUS read 00000058: the clip flag of victim line 1 (bit 5) is 0,
       the ports allow 1`` in ``clip_timing``

The sweep
---------

``make clip-sweep`` runs ``clip_timing`` alone at ten ``clk`` periods from
7.0 to 8.4 ns, each at eight ``ring_clk`` offsets (0.5 to 39.6 ns), through
sign-off's bench check, and ``scripts/clip_sweep.py`` judges the 80 runs. Its
table is in ``build/clip_sweep/summary.txt``.

All 80 runs pass (``CLIP SWEEP PASS: 80 runs at 10 periods``) with the
bench of commit de8133e, in 6 minutes. Every pass closed, and every step
tried was judged. The access came at flag edge 6 in 9 passes, 7 in 111 and
8 in 40, counted from the first ``clk`` edge after the request's ring edge,
set by the period and the phase class. At 8.0 ns, where 40 ns is exactly
five ``clk`` cycles, the phase never moves and both passes share one class.

.. code-block:: text

   period_ns  ring_offset_ns  access_edges  classes        delays_judged  delays_unjudged  flags_judged  result
   7.0        0.5             8 8           3500 5500      7              0                140           pass
   7.142      0.5             8 7           4266 2133      8              0                160           pass
   7.9        21.7            7 7           7400 2950      8              0                160           pass
   8.0        15.3            7 7           0 0            8              0                160           pass
   8.333      3.717           7 7           7507 0         8              0                160           pass
   8.4        34.2            6 7           1800 8000      9              0                180           pass

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``clip_timing`` search
     - ``+clip_steps=1``, which cuts each pass to one delay, at 8.333 ns
       (bench of commit d51ef26)
     - ``BENCH FAIL pass 0 found no edge where the clip meets the access
       within 1 delays``
   * - unjudged flag count
     - a scratch copy of the bench of commit d51ef26 that skips the flag
       check of reads whose data the case does not compare
     - ``BENCH FAIL 112 clip flags left unjudged``
   * - same-edge set and clear
     - fault ``clip_clear_wins``, at both periods
     - ``BENCH FAIL a clear in the cycle of a set removed the flag``
   * - ``scripts/clip_sweep.py``
     - a copy of the sweep's output with one run's ``BENCH PASS`` replaced
       by a ``BENCH FAIL`` line, and a period with no run logs
     - exit 1 with ``CLIP SWEEP FAIL:`` and ``8.4 ns, ring offset 9.1 ns:
       BENCH FAIL a clear left a flag that was set before it``, and exit 1
       with ``9.9 ns: no run logs``; the first version's pass lines also
       fail the present script (``0 passes closed, 2 wanted``)

What was not run
----------------

The flag check and the search were not run on a gate-level netlist, and the
sweep covers ``clip_timing`` alone, not the whole clip run. The phase classes
rest on the crossing reaching the register file within four ``ring_clk``
edges of taking a request and on ``clk`` edges alone; a crossing that waited
longer would need more cuts. The rule that a ``STATUS`` write lost in a ring reset may
have cleared its flags never ran, since no test sends such a write. The
probe's seven faults were run in scratch copies and are not among the
configuration's faults. The layouts, timing and sign-off of release 2.1
were not run again, since no RTL or layout file changed.
