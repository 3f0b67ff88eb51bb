top-mutants-1: better tests for the survivors at the top
========================================================

At commit 624ab06 the sign-off draw of 30 mutants over all modules of
``bvct_top`` left four survivors: bit 7 of the divisor held at 1 in the last
quotient digit of ``u_trk2``, the idle prefetch of group 0 running during a
pending REINIT, the hold of ``SATURATIONS`` at 65,535 removed from the enable
of its clock gate, and the read enable of table 0 held on while table 1 is
active. This run was made on the working tree on top of 624ab06, with new
tests for each of them and the RTL unchanged.

The divider takes the last digit of the gain from three compares of four
times the last partial remainder against S, 2S and 3S. The vector generator
now writes a ``rounding`` script, which the ``vectors`` run plays. Its nine
operand pairs put that remainder a few units from one of the three values,
on all four victim lines, and its estimates turn a gain that is off by one to
three in its lowest bits into a different egress coefficient. The first pair
(P1 = 1, S = 3) catches the divisor bit.

The prefetch mutant shows only when SWAP and REINIT come in one write outside
a sweep while write-backs are still in flight. The swap is then taken at
once, the mutant fetches group 0 from the new table, and the initialization
starts up to five cycles late. The ``swap`` run now sends that write at 12
positions against the last write-backs. The bench bounds the rise of
``in_ready`` after a REINIT at 513 cycles after the later of its fall and the
last egress word, where it allowed 540 after the last egress word before.
The mutant misses the bound by two cycles where ``in_ready`` falls five
cycles before the last egress word.

The ``order`` run now drives ``SATURATIONS`` to 65,532, steps it over its
ceiling and holds it there. That does not catch the saturation mutant, which
is equivalent: at 65,535 the sum overflows and the register is loaded with
65,535 again. The extra reads of table 0 change no port either. The
Bitterling-VCT verification page gives both arguments.

The sign-off command ran ``--only bench,mutants`` on 624ab06 and
``--only design,bench,coverage,mutants,goals`` on the working tree.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 226 s
           note: survivor 6 (all): rtl/bvct_qr_table.v:40: 'read_enable & ~active_table' stuck at 1 ...
           note: survivor 7 (all): rtl/bvct_trk_divider.v:110: u_trk2.u_divider.single[7] stuck at 1 ...
           note: survivor 28 (all): rtl/bvct_registers.v:172: 'saturations != 16'hffff' stuck at 1 ...
           note: survivor 30 (all): rtl/bvct_sequencer.v:112: u_sequencer.reinit_pending stuck at 0 ...
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

.. code-block:: text

   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 259 s
           note: survivor 6 (all): rtl/bvct_qr_table.v:40: 'read_enable & ~active_table' stuck at 1 ...
           note: survivor 28 (all): rtl/bvct_registers.v:172: 'saturations != 16'hffff' stuck at 1 ...
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   bench_sweep_cycles: 1560 (at most 1562)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught at the top, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - Mutants caught at the top, control logic
     - 20 of 20
     - 20 of 20
   * - Mutants caught in the partition, all and control
     - 29 of 30, 17 of 20 (trk-signoff-1)
     - 29 of 30, 17 of 20
   * - Lines and branches covered at the top
     - not run
     - 100%, 99.07%
   * - ``bench_sweep_cycles``
     - 1,560
     - 1,560
   * - Simulation time of the 12 runs in Verilator
     - 2.10 s
     - 2.75 s

Each new test was seen to fail on a scratch copy of the RTL with its mutant
put in by hand, and to pass on the real RTL. ``vectors_rounding`` fails on
victim line 2 with the divisor bit held, and the ``swap`` run fails the
REINIT bound with the prefetch mutant. A copy whose ``SATURATIONS`` wraps
instead of saturating fails the ``order`` run, while the equivalent
saturation mutant and the table 0 mutant pass every run. The partition's
figures come from its own sign-off configuration on the same working tree.
The gate-level runs (``--only gatesim``) passed 24 of 24 on the synthesized
and final netlists then in the build folder. The other sign-off checks were
not part of this run.
