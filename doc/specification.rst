Bitterling-VCT specification
============================

Bitterling-VCT tracks the 12 off-diagonal crosstalk coefficients of a
four-port G.fast vectoring chip on 512 tones. A neighbouring block correlates
pilot sequences with each line's error feedback and sends raw estimates, four
at a time (one per victim line, all for one tone and disturber slot). For each
victim line the block runs a scalar Kalman update and sends the four new
coefficients to the precoder. It is built on IHP SG13G2 at 120 MHz as two
levels: the top level ``bvct_top`` and the tracker partition ``bvct_trk``,
hardened once and placed four times as ``u_trk0`` to ``u_trk3``, one per
victim line.

The ports, word layouts, registers, arithmetic and the outcome of every
collision are given in the Bitterling-VCT interface page. This page gives the
design behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Function
   * - Estimate ingress
     - ``bvct_ingress``
     - top
     - Registers ``in_data`` at the pins, holds a skid buffer of four words
       and checks the sweep order.
   * - Sweep sequencer
     - ``bvct_sequencer``
     - top
     - Issues one update a cycle to all four partitions by bank hazard, runs
       the initialization, fetches Q and R ahead and delays the header for the
       egress.
   * - Drift and noise table
     - ``bvct_qr_table``
     - top
     - Two 512 x 32 SRAMs, active and shadow, swapped at a sweep boundary.
   * - Register ring interface
     - ``bvct_ring_node``, ``bvct_ring_crossing``, ``bvct_registers``
     - top
     - A ring node on ``ring_clk``, a four-phase handshake into the ``clk``
       domain, and the register file.
   * - Tracker partition
     - ``bvct_trk``
     - partition, x4
     - Three 512 x 64 banks (one per disturber slot) and the Kalman datapath.
   * - Coefficient egress
     - ``bvct_egress``
     - top
     - Joins the four returns with the delayed header and registers
       ``eg_data`` at the pins.

SRAMs, clock gates and synchronizers sit behind the wrappers
``bvct_bank_ram``, ``bvct_table_ram``, ``bvct_clock_gate``, ``bvct_sync`` and
``bvct_reset_sync``. The SRAM wrappers tie the BIST port off and ``A_DLY`` to 1.

Update pipeline
---------------

An estimate accepted at edge a is issued after edge a + 1, is read from its
bank at edge a + 3 and written back at edge a + 23. Its egress word leaves at
edge a + 24. The read-to-write-back latency L is 20 cycles for every
``QUOTIENT_WIDTH``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Work
   * - Bank read
     - 1
     - The partition's input register drives the address into the SRAM.
   * - Read register
     - 1
     - DOUT (6.4 ns after the clock at the slow corner) is captured next to
       the macro, with no logic in between.
   * - Transport
     - 1
     - The word is moved to the datapath.
   * - Prior
     - 1
     - P1, S and the innovation are formed.
   * - Gain divide
     - 9
     - A radix-4 restoring divider gives two quotient bits a stage. K = 2^W
       (R = 0) and K = 0 (S = 0) are decided beside it, so nine stages serve up
       to 18 fraction bits.
   * - Gain multiply
     - 3
     - K times each part of the innovation and K times P1, in a pipelined
       multiplier.
   * - Update, round, transport, write
     - 4
     - The sums are clipped and rounded, carried to the bank and written.

Bank rotation
-------------

Every bank is single-port, and a write-back comes exactly 20 cycles after its
read. Because 20 is not a multiple of 3, the bank written in cycle t is the
one read in cycle t - 20, which is one slot behind the slot read in cycle t
when slots rotate 0, 1, 2 on consecutive cycles. The sequencer keeps a
rotation phase and, while any write-back is in flight, issues slot d only in
the cycles where the phase selects d. When nothing is in flight the phase is
set by the next word, so a stream that starts after idle cycles never waits.
A gap in a busy stream costs at most two further cycles, and the stream never
falls into a steady stall. Issuing by the rule "slot d unless bank d is
written now" alone is not enough: with some gaps a stream stalls three cycles
in every 21 for as long as it runs.

Drift and noise prefetch
------------------------

The sequencer keeps the four Q and R words (one per victim line) of the
current tone group and of the next group in registers. When the first update
of a new group issues, the next group's words become current and the four
words of the group after it are read in four cycles. A word is issued only
when its group's four words from the applicable table are present. After
initialization, a swap while idle, an order error or a sweep cut short, the
sequencer fetches the group of the waiting word and holds issue until it is
loaded. A pending swap request is taken when the prefetch of group 0 starts,
at the first update of tone 508, or at once while no sweep is in progress.

Initialization and REINIT
-------------------------

After a core reset, or a REINIT write once the block has drained, the
sequencer issues 512 initialization operations, one a cycle, to all four
partitions, and writes the same address of both table SRAMs in the same
cycle. The control registers ``P_INIT``, ``Q_INIT`` and ``R_INIT`` are kept
through a REINIT, so REINIT is how new initial values take effect.

Clocks, resets and test
-----------------------

``clk`` enters on the west edge and runs the whole datapath. ``ring_clk``
runs only the ring node and the ring side of the crossing, at the west end of
the top. The two are asynchronous. The crossing uses a four-phase request and
acknowledge handshake with the request's data held steady, and two-stage
synchronizers. The ring side raises a request only when both request and
synchronized acknowledge are low, so a reset of either side alone cannot
pair a stale acknowledge with a new request.

Each reset is synchronized in its own domain (asserted asynchronously,
released on the second clock edge) and bypassed when ``scan_mode`` is high.

Every flip-flop is a scan flip-flop. The partition has eight chains, stitched
by location. The top has eight ``clk`` chains, each through its own top
segment and then through the matching chain of ``u_trk0`` to ``u_trk3``, and
one ``ring_clk`` chain on bit 8. Clock gates are ``sg13g2_slgcp_1`` cells
with ``scan_en`` on the test enable, one for each register group with an
enable. In ``func`` both ``scan_en`` and ``scan_mode`` are held low. In
``shift`` both clocks run at 25 MHz, ``scan_mode`` is held high and
``scan_en`` is timed as an input.
