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
design behind them. The Bitterling-VCT floorplan page gives the floorplans,
power grids, clock trees and routing of both levels, the Bitterling-VCT
verification page the testbench, and the Bitterling-VCT integration page what
the chip provides around the block.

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
Both levels also hold clusters of spare cells for later changes (see
`Spare cells`_).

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

Size and quotient width
-----------------------

The plan was about 14,500 placed instances in each partition and 11,000 at
the top, 69,000 in all. The divider's quotient width moves the size most, and
widths of 12 to 18 bits were accepted. The partition synthesizes to 8,975
cells at ``QUOTIENT_WIDTH`` 12, 10,768 at 16 and 11,395 at 18, its three
banks included (the Tools page, section "Synthesis"). Throughput and L are
the same at every width, so the block uses 18, the widest accepted width,
which comes nearest the plan. No logic is added to reach a size.

.. list-table:: Sizes at ``QUOTIENT_WIDTH`` 18
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Runs
   * - ``bvct_trk``, each
     - 14,500
     - 11,368
     - 14,959
     - trk-signoff-3
   * - ``bvct_top``, its own cells
     - 11,000
     - 4,932
     - 9,786
     - top-signoff-6
   * - both levels, four partitions and the top
     - 69,000
     - 50,404
     - 69,622
     - trk-signoff-3, top-signoff-6

The counts are of standard cells, without the 14 SRAMs and the fill cells.
The placed counts take in what layout adds: buffers, the clock trees, hold
cells, antenna diodes and the spare cells. The spares are 400 cells of each
partition and 640 of the top. Sign-off's own count of all levels, 49,899,
leaves buffers and tie cells aside.

Without its spares the partition comes within 0.4% of the plan (14,559
cells), and the top falls 1,854 cells short, so that the block without
spares misses 69,000 by 1,618. The top holds no arithmetic. Every multiply,
divide and sum of the update lies in the partitions, and the Q and R tables
are SRAMs. The top's synthesized netlist is 2,510 flip-flops and 2,422 other
cells, and its largest operators are sums of 9 to 17 bits. Most of its
flip-flops hold words in transit.

.. list-table:: Word registers of the top
   :header-rows: 1

   * - Registers
     - Flip-flops
   * - Ingress skid buffer, four words
     - 696
   * - Broadcast registers, four partitions
     - 376
   * - Header delay line
     - 276
   * - Q and R words, current and next group
     - 256
   * - Ingress pin registers
     - 173
   * - Egress pin registers
     - 140
   * - Return registers, four partitions
     - 132

Layout then adds about 4,850 cells to the top, most of them
repair and port buffers, the clock trees, antenna diodes and the spare
cells.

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

A line initialization (``CONTROL`` bits 5 to 2) runs the same 512-cycle
sequence, but writes only the partitions of the chosen victim lines and
neither table SRAM, and it keeps the table select, a pending swap and the
prefetched Q and R words. Each partition has its own ``bc_valid`` and
``bc_init``, so the top alone decides which partitions receive the writes,
and the partition needs no change. The Bitterling-VCT interface page,
section "Line initialization", gives its outcome in every case.

The table SRAMs' ``A_MEN`` and ``A_WEN`` need about 1 ns of setup at the
slow corner. The sequencer therefore gives the tables the write enable of
an initialization from a register of its own (``init_write``), which is set
only for a full initialization, so that no gate for the line initialization
sits between a register and those pins.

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
one ``ring_clk`` chain on bit 8. The spare flops lie on no chain. Clock
gates are ``sg13g2_slgcp_1`` cells with ``scan_en`` on the test enable, one
for each register group with an enable. In ``func`` both ``scan_en`` and
``scan_mode`` are held low. In ``shift`` both clocks run at 25 MHz,
``scan_mode`` is held high and ``scan_en`` is timed as an input.

Constraints
-----------

Each level has one SDC file for each mode, ``constraints/LEVEL.MODE.sdc``.
Synthesis, layout and sign-off read the same files from the project root.
Each file sets the clocks, the derates, the case analysis, the boundary drive
and load, the port budgets and then the exceptions, grouped by clock and
interface.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 8.333 ns
     - 40 ns
   * - ``ring_clk`` period (top only)
     - 40 ns
     - 40 ns
   * - Clock uncertainty, setup and hold
     - 0.25 ns and 0.05 ns
     - 0.25 ns and 0.05 ns
   * - Derates, early and late, on cells and nets
     - 5%
     - 5%
   * - Case analysis
     - ``scan_en`` and ``scan_mode`` at 0
     - ``scan_mode`` at 1
   * - Input driver and output load
     - ``sg13g2_buf_4``, 10 fF at the top and 20 fF at the partition
     - as in ``func``
   * - Fan-out limit
     - 8
     - 8

Port delays count from the mean clock arrival at the registers, through the
sign-off procedure ``at_mean_arrival``. Before the clock tree that is the clock
itself. Once a layout step sets ``clock_tree_built`` to 1 and reads the file
again, the clocks are propagated and each delay names a reference register
near the mean.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Largest delay in ``func``
     - Largest delay in ``shift``
   * - top
     - ``in_valid``, ``in_data`` in, ``in_ready`` out
     - ``clk``
     - 3.3 ns in, 3.75 ns out
     - as in ``func``
   * - top
     - ``eg_valid``, ``eg_data``
     - ``clk``
     - 3.75 ns
     - as in ``func``
   * - top
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18 ns
     - 18 ns
   * - top
     - ``scan_in``, ``scan_out``, and ``scan_en`` in ``shift``
     - bit 8 on ``ring_clk``, others on ``clk``
     - a quarter of the period
     - a quarter of the period
   * - partition
     - ``bc_*``, ``rst_n``, ``rt_*``, ``scan_in``, ``scan_out``, and
       ``scan_en`` in ``shift``
     - ``clk``
     - 60% of the period, 5.0 ns
     - 60% of the period, 24 ns

Every smallest delay is 0. The top takes 60% of the period on each path across
the partition's edge and the partition 40%, because the top's side crosses the
channel to the broadcast and return registers while the partition's side ends
at a register beside its pin. The partition's ``rst_n`` comes from the top's
reset synchronizer, is released on a ``clk`` edge and is therefore timed like
any other input.

The exceptions are few, and each has its reason in a comment right above it.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - From ``rst_n`` and ``ring_rst_n`` at the top
     - ``set_max_delay`` of one period with ``-ignore_clock_latency``, and no
       hold check
     - Both resets are asserted asynchronously. In ``func`` they reach only
       their synchronizers, and in ``shift`` the bypass takes them to every
       flip-flop of their domain.
   * - ``ring_clk`` to the first stage of ``u_sync_request``, and ``clk`` to
       the first stages of ``u_sync_acknowledge``, ``u_sync_core_ready`` and
       ``u_sync_swap_pending``
     - ``set_max_delay`` of one ``clk`` period with
       ``-ignore_clock_latency``, and no hold check
     - Two-stage synchronizers take these levels at any time.
   * - From the ``held_*`` registers to ``clk``, and from the ``answer_*``
       registers to ``ring_clk``
     - as above
     - The words stay still while the other side reads them, which it does
       only after a synchronized request or acknowledge.

The crossing registers are found by the names of their leaf instances, such
as ``*u_ring_crossing.u_sync_request.stage1*/D``, which hold in the
synthesized netlist and in the flat layout alike. There are no clock groups
and no false paths of whole clocks.

Synthesis adds two settings of its own to the ``func`` file. It derates late
cell delays by 10%, so that the netlist keeps room for what layout loses, and
it cuts the partition's RTL scan feedthrough from ``scan_in`` to
``scan_out``, which the stitched chains replace after placement.

Kit setup
---------

``flow/kit/make_kit.tcl`` reads the installed SG13G2 kit and writes
``flow/kit/sg13g2.tcl``, which synthesis and every layout step source once
the design is linked. Run it with ``make kit``. The setup holds the don't-use
cells, the scan twin of each flip-flop, the wire values that timing uses
before extraction, and the setup margin of each stage.

The wire values are given for each routing layer. They come from the kit's
extraction rules, with half the neighbouring tracks taken and half the layer
above covered, and every layer's capacitance is scaled by one factor fitted
on the routed partition. ``make fit-kit`` measures that factor into
``flow/kit/fit_bvct_trk.txt``. Placement and the clock tree stage price
Steiner trees with the mean values of the signal and clock layers, and
routing prices global routes layer by layer. No stage switches the estimates
to a forecast from the extraction rules. The clock tree and routing stages
repair setup to their margins, which are derived from the slow Liberty and
the measured detour of routed wire.

The Bitterling-VCT kit setup and correlation page gives the cells with their
reasons, the values, the fit and the margins, and the correlation measured
at both levels.

Outlines and RTL freeze
-----------------------

The RTL was frozen once the sign-off runs stopped calling for RTL changes.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The outlines follow from it. Release 2.0 changes the top's RTL
for the line initialization and keeps both outlines.

The partition's width is set by bank 0 in R0 (784.48 um) with its halo and
the core margins, 830.40 um or 1,730 sites. Its height is chosen so that the
standard cells of the frozen netlist fill 52% of the core less the three
banks and their halos. At placement the cells take 288,784 um2, the core is
1,030,071 um2 and the banks with their halos take 487,225 um2, which leaves
542,846 um2 and gives 53.2%. That makes 334 rows, 1,262.52 um, and a die of
830.40 x 1,262.52 um (1,048,397 um2). With the spare cells of release 2.0
the placed utilization in the same outline is 54.0% (trk-signoff-3).

The top's width is four partitions and three channels of 30.24 um
(3,412.32 um) plus the margins and edge channels, 3,460.32 um or 7,209
sites. Its height is one partition plus a strip of about 430 um for the
broadcast and return lanes, the table SRAMs and the top's logic, 450 rows or
1,701.00 um. The die is 3,460.32 x 1,701.00 um (5,886,004 um2), 2.03 to 1
with its long side south.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a late fix can be made in
the metal layers alone. Release 1.1's change had to rewrite every layer of
the top, because that layout had no free gates. The clusters are placed on
a regular grid after global placement and scan stitching, so that no spare
joins a chain, and the detailed placer legalizes them with the other cells.
Every spare input is tied low and every output is left open, so a spare flop
sits in reset with its clock low. Repair and resizing leave the spare gates
alone. Every spare instance name begins with ``spare_`` and gives the
cluster and the kind, so that a change and a sign-off exception can find the
spares by pattern. The Bitterling-VCT floorplan page, section "Spare cells",
gives the mix of a cluster, the pitch, the count at each level and the
reason for each.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Release
     - Commit
     - Change
   * - 1.0
     - b26f7b2
     - The first design. Both levels are implemented from the RTL.
   * - 1.1
     - 723bcf6
     - The line initialization, made as an all-layer ECO on release 1.0's
       routed top. The RTL, testbench and model changes were kept as
       patches, and the partition did not change.
   * - 2.0
     - e76f3d3
     - The line initialization in the RTL, with the table write enable
       taken from a register of its own, and spare cells at both levels.
       Both levels are implemented again from the RTL, with release 1.1's
       outlines, power grids, clock plans, pin orders and limits.
