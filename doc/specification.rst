Bitterling-VCT specification
============================

Bitterling-VCT tracks the 12 off-diagonal crosstalk coefficients of a
four-port G.fast vectoring chip on 512 tones. A neighbouring block correlates
pilot sequences with each line's error feedback and sends raw estimates, four
at a time (one per victim line, all for one tone and disturber slot). For each
victim line the block runs a scalar Kalman update and sends the four new
coefficients to the precoder. It is built on IHP SG13G2 as two levels: the
top level ``bvct_top`` and the tracker partition ``bvct_trk``, hardened once
and placed four times as ``u_trk0`` to ``u_trk3``, one per victim line. One
layout of each level serves two speed grades, 120 MHz and 140 MHz, with the
same function and the same latency in cycles (see `Speed grades`_).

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
widths of 12 to 18 bits were accepted. With release 3.1's row buffers the
partition synthesizes to 9,746 cells at ``QUOTIENT_WIDTH`` 12, 10,632 at 14,
11,693 at 16 and 12,323 at 18, its three banks included (run
synth-widths-1). Throughput and L are
the same at every width, so the block uses 18, the widest accepted width,
which comes nearest the plan. No logic is added to reach a size.

.. list-table:: Sizes at ``QUOTIENT_WIDTH`` 18 (run grade-signoff-2)
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized, release 3.1
     - Placed, release 3.1
     - Placed, release 3.0
   * - ``bvct_trk``, each
     - 14,500
     - 12,320
     - 16,459
     - 15,211
   * - ``bvct_top``, its own cells
     - 11,000
     - 5,241
     - 10,755
     - 10,537
   * - both levels, four partitions and the top
     - 69,000
     - 54,521
     - 76,591
     - 71,381

The counts are of standard cells, without the 14 SRAMs and the fill cells.
The placed counts take in what layout adds: buffers, the clock trees, hold
cells, antenna diodes and the spare cells. The spares are 400 cells of each
partition and 656 of the top. Release 3.0's counts are those of run
grade-signoff-1. The row buffers' AND-OR muxes, about 545 cells, and a
larger tree and more repair buffers make up most of the partition's 1,248
more placed cells.

Without its spares the partition comes to 16,059 placed cells, 10.8% over
the plan, and the top to 10,099, 901 short, so that the block without spares
exceeds 69,000 by 5,335, most of it in the row buffers' muxes. The top holds no arithmetic. Every multiply, divide
and sum of the update lies in the partitions, and the Q and R tables are
SRAMs. The top's netlist is 2,540 flip-flops and 2,701 other cells in
release 3.1, 22 flip-flops more than release 3.0's for the header line's
pointer, and its largest operators are sums of 9 to 17 bits. Most of its
flip-flops hold words in transit.

.. list-table:: Word registers of the top
   :header-rows: 1

   * - Registers
     - Flip-flops
   * - Ingress skid buffer, four words
     - 696
   * - Broadcast registers, four partitions
     - 376
   * - Header delay line, 22 rows, output register and pointer
     - 298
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

Delay lines
-----------

The words that wait beside the divider and the header that waits for the
returns are held in row buffers. A delay of D stages is D - 1 rows and an
output register. A one-hot pointer, cleared by the level's reset, advances
every cycle and picks the row that is written, and through an AND-OR mux
the row that the output register reads. A row written at edge t is read at
edge t + D - 1, so the output register holds what the last stage of a chain
of D registers would hold. Each row has its own clock gate, so only one row
and the output register are clocked in a cycle.

.. list-table::
   :header-rows: 1

   * - Line
     - Module
     - Bits
     - Stages
     - Rows
     - Written
   * - ``u_divided`` in each partition
     - ``bvct_trk_delay`` with ``ROWS`` 1
     - 109
     - 9
     - 8
     - when the divider's first stage loads (``pipe_valid[3]``)
   * - ``u_header_line`` in the sequencer
     - ``bvct_header_line``
     - 12
     - 23
     - 22
     - every cycle
   * - ``u_multiplied`` and ``u_carried`` in each partition
     - ``bvct_trk_delay`` with ``ROWS`` 0
     - 27 and 67
     - 3
     - none
     - chains of gated registers

Rows are used for 3 stages or more. The two 3-deep lines stay chains, since
rows would save 0.7 to 0.9 mW a partition at 140 MHz (run
power-breakdown-1) but their muxes would take the partition's placement
utilization from 55.8% to about 56%, the floorplan check's ceiling. In the
22 cycles after a reset the header line's output can differ from a chain's,
while ``header_valid`` is low.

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
loaded. A swap or a fetch that becomes due while another fetch runs waits
for it.

A pending swap request is taken at once while no sweep is in progress or
before a word with the first flag. During a sweep it is taken at the sweep's
first update in group 127, when the prefetch of group 0 starts, so group 0
comes from the new table. The current group still holds group 127 of the old
table for the rest of the sweep. A word with the first flag never uses those
words, and they are dropped when that word does not replace them. The
Bitterling-VCT interface page, section "Drift and noise tables", gives which
table each update uses.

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

Speed grades
------------

Release 3.0 adds a 140 MHz grade to the 120 MHz grade of the earlier
releases. The two grades differ only in the period of ``clk`` in ``func``.
The RTL, the outlines, the pins, the port budgets and the layout are shared,
and so are the 25 MHz ``ring_clk``, the 25 MHz scan shift, the clock
uncertainty, the derates, the corners and the limit of 1.5% IR drop at each
level.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Sign-off configurations
     - Design files
     - Hand-off constraints
   * - 120 MHz
     - 8.333 ns
     - ``signoff/bvct_trk.toml``, ``signoff/bvct_top_eco.toml``
     - ``designs/bvct_trk.json``, ``designs/bvct_top_eco.json``
     - ``LEVEL.func.sdc``
   * - 140 MHz
     - 7.142 ns
     - ``signoff/bvct_trk_140.toml``, ``signoff/bvct_top_eco_140.toml``
     - ``designs/bvct_trk_140.json``, ``designs/bvct_top_eco_140.json``
     - ``LEVEL.func_140.sdc``

The top's configurations and design files take their names from the
patches in ``eco/``, whose RTL ``make eco-src`` copies to
``build/eco/src``. Their design files list that patched RTL, from which the
top's synthesis reads. Release 3.2's top configurations
(``signoff/bvct_top.toml`` and ``bvct_top_140.toml``, with ``design.json``
and ``designs/bvct_top_140.json``) are no longer signed off, and they run
from the Makefile of commit e2f1811.

Each configuration includes the locked limits of its level and grade
(``signoff/bvct_trk.limits.toml``, ``bvct_trk_140.limits.toml``,
``bvct_top.limits.toml`` and ``bvct_top_140.limits.toml``) and the common
file of its level (``signoff/LEVEL.common.toml``), which holds what both
grades share. The top's configurations also include
``signoff/bvct_top_eco.common.toml``, which names the files of the layout
built from the patched RTL, and ``signoff/bvct_top_eco.faults.toml``, which
holds the top's faults. The top's entry for the partition stands
in each top configuration instead, because it names the partition's sign-off
report of the same grade, whose power the top counts. Both configurations of
a level read the same DEF, GDS and views. The 140 MHz design files differ from the 120 MHz
ones only in the period of ``clk``. ``make designs`` writes them with
``scripts/grade_design.py``, and ``make check-designs`` fails in CI where a
committed copy differs from the script's output. Sign-off passes the design
file's ``clk`` period to every bench run as ``+period_ns``, so the 140 MHz
configurations run the bench at 7.142 ns.

The layout is built once, at 7.142 ns, because the 140 MHz constraints are
the tighter in every mode. It must then meet the limits of both grades, and
release 3.4's layouts pass the sign-off of all four configurations (run
wrap-signoff-1).

.. list-table:: Worst slack of release 3.4's layouts (run wrap-signoff-1)
   :header-rows: 1

   * - Level
     - ``func`` setup, slow corner, 120 MHz
     - ``func`` setup, slow corner, 140 MHz
     - Hold, fast corner, both grades
   * - ``bvct_trk``
     - +0.772 ns
     - +0.232 ns
     - +0.081 ns
   * - ``bvct_top``
     - +1.253 ns
     - +0.258 ns
     - +0.063 ns

In release 3.1 the setup slack was +0.677 / +0.177 ns in the partition and
+1.572 / +0.381 ns at the top, with +0.095 and +0.097 ns of hold (run
grade-signoff-2). In release 3.0 it was +1.276 / +0.423 ns in the partition
and +1.558 / +0.367 ns at the top (run grade-signoff-1).

The 140 MHz grade needed no change of the RTL. Synthesized at 7.142 ns and
placed, every path class met timing at the slow corner (run speed-place-1),
and a class would have called for an RTL change only if it had missed by
more than 5% of the period (0.357 ns). The SRAM clock pins were given the
planned lead of 0.84 ns, since the clocks are still ideal at placement.

.. list-table:: Worst setup slack at placement, 7.142 ns (run speed-place-1)
   :header-rows: 1

   * - Path class
     - Worst slack (ns)
     - Worst path
   * - Multiplier stage sums
     - +0.477
     - ``u_multiply_im.u_mid`` to ``u_multiply_im.u_high``
   * - Divider digit stages
     - +0.642
     - stage 2 to stage 3
   * - Bank reads
     - +0.643
     - bank 2 to ``u_capture2``
   * - Table reads at the top
     - +0.651
     - table 0 to ``capture_0``
   * - SRAM inputs at the top
     - +0.581
     - ``u_ingress.header_buffered`` to table 0's ``A_MEN``
   * - Registers and ports of the top
     - above +1.0
     -

The plan had projected -0.220 ns for the multipliers from their routed slack
at 120 MHz, which assumed that the paths keep their length at the shorter
period. Synthesis sizes the carry network of each sum to the time it has,
and at 7.142 ns it spent 115 more cells on the partition (0.2% of its area).
``make worst-paths`` lists the worst paths of each placed level by unit and
by class in the same way.

Constraints
-----------

Each level has one SDC file for each mode, ``constraints/LEVEL.MODE.sdc``,
for both grades. Synthesis, layout and sign-off read the same files from the
project root. Each file sets the clocks, the derates, the case analysis, the
boundary drive and load, the port budgets and then the exceptions, grouped
by clock and interface.

The ``func`` file takes the ``clk`` period from the environment variable
``CLK_PERIOD``, and a session that reads it without that variable stops with
an error. The ``func`` mode of each sign-off configuration sets it to 8.333
or 7.142. The Makefile exports ``CLK_PERIOD`` as 7.142 (``FLOW_PERIOD``) to
synthesis and to every layout stage, so the layout is built at the 140 MHz
grade.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 8.333 ns (120 MHz) or 7.142 ns (140 MHz), from ``CLK_PERIOD``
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
     - 60% of the period, 5.0 ns at 120 MHz and 4.285 ns at 140 MHz
     - 60% of the period, 24 ns

Every smallest delay is 0. The top's port delays are the same absolute
values in both grades, and only the scan ports' quarter of the period
follows ``CLK_PERIOD``. The top takes 60% of the period on each path across
the partition's edge and the partition 40%, which leaves the partition
3.333 ns at 120 MHz and 2.857 ns at 140 MHz. The split is the same in both
grades, because the top's side crosses up to 400 um of channel to the
broadcast and return registers while the partition's side ends at a register
beside its pin. The partition's ``rst_n`` comes from the top's reset
synchronizer, is released on a ``clk`` edge and is therefore timed like any
other input.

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
above covered, and each layer's capacitance is scaled by a factor fitted by
least squares on the long nets of both routed levels together. ``make
fit-kit`` measures those factors into ``flow/kit/fit_layers.txt``. Placement and the clock tree stage price
Steiner trees with the mean values of the signal and clock layers, and
routing prices global routes layer by layer. No stage switches the estimates
to a forecast from the extraction rules. The clock tree and routing stages
repair setup to their margins, which are derived from the slow Liberty and
the measured detour of routed wire.

The margins are derived at the flow's ``clk`` period, which
``flow/kit/make_kit.tcl`` reads from ``CLK_PERIOD``. A typical stage of a
repaired path, an ``sg13g2_nand2_2``, takes 0.120 ns, so a critical path
holds 57 stages at 7.142 ns against 67 at 8.333 ns, and the margins shrink
with the number of stages.

.. list-table:: Setup margins of the stages
   :header-rows: 1

   * - Stage
     - At 7.142 ns, release 3.2
     - At 7.142 ns, releases 3.0 and 3.1
     - At 8.333 ns, releases 2.0 and 2.1
   * - Placement
     - 0.240 ns
     - 0.255 ns
     - 0.275 ns
   * - Clock tree
     - 0.098 ns
     - 0.113 ns
     - 0.133 ns
   * - Routing
     - 0.092 ns
     - 0.092 ns
     - 0.108 ns

The Bitterling-VCT kit setup and correlation page gives the cells with their
reasons, the values, the fit and the margins, and the correlation measured
at both levels.

Outlines and RTL freeze
-----------------------

The RTL was frozen once the sign-off runs stopped calling for RTL changes.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The outlines follow from it. Release 2.0 changes the top's RTL
for the line initialization and keeps both outlines. Release 3.0 folds
release 2.1's clip flags into the top's RTL, which was proved equal to
release 2.1's RTL at both levels (run rtl-equiv-2). It makes no RTL change
for timing and keeps both outlines. Release 3.1 turns two delay lines into
row buffers for power, with the RTL proved equal to release 3.0's (run
rows-proof-1), and keeps both outlines. Release 3.2 changes no RTL: it lays
out release 3.1's RTL again with a new fit of the kit's wire values and a
routed clock skew balance. Release 3.3 adds ``LAST_ORDER_ERROR`` as a patch
on release 3.2's RTL in ``eco/`` and as a metal-only change on release 3.2's
routed top, and keeps both outlines and every base layer. Release 3.4 mends
the sequencer in the same patch, for a new sweep whose first word falls in
tone group 127 after a swap taken at the first update of that group. The
reason is a failing bench test (run wrap-bench-1). The mend adds five
flip-flops. The top is laid out again from the patched RTL with both
outlines kept, and the partition is release 3.2's.

The partition's width is set by bank 0 in R0 (784.48 um) with its halo and
the core margins, 830.40 um or 1,730 sites. Its height is chosen so that the
standard cells of the frozen netlist fill 52% of the core less the three
banks and their halos. At placement the cells take 288,784 um2, the core is
1,030,071 um2 and the banks with their halos take 487,225 um2, which leaves
542,846 um2 and gives 53.2%. That makes 334 rows, 1,262.52 um, and a die of
830.40 x 1,262.52 um (1,048,397 um2). With its spare cells release 3.1's
placed utilization in that outline is 55.8%, and 54.9% without them, with
the row buffers' muxes (run grade-signoff-2). Release 3.0 placed at 54.1%
and 53.2%.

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
Every spare input but the flop's clock pin is tied low, and every output is
left open. The flop's clock pin is on ``clk``, while its data, scan data,
scan enable and reset are low, so it sits in reset and no chain holds it.
Repair and resizing leave the spare gates alone. Every spare instance name
begins with ``spare_`` and gives the cluster and the kind, so that a change
and a sign-off exception can find the spares by pattern.

Because the spare flops are clock sinks, the tree builder puts a leaf beside
every cluster. Leaves take six sinks at most and span 80 um at most, so
each cluster has a ``clk`` leaf within 100 um of its centre with room for
two more sinks under the fanout limit of 8. A change can then make a
register from a spare flop without editing the clock tree. Release 2.1's
spare flops had their clocks tied low, and its top had such room beside
four clusters only.

At the top a grid point that a table SRAM takes may slide up to 50 um along
its line to the nearest place clear of the table and its halo. One point
slides, so the top holds 41 clusters and the partition 25. The
Bitterling-VCT floorplan page, section "Spare cells", gives the mix of a
cluster, the pitch, the leaves, the count at each level and the reason for
each.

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
   * - 2.1
     - 52bb152
     - The clip flags of ``STATUS``, made as a metal-only change from spare
       cells of release 2.0's routed top. The RTL, testbench and model
       changes were kept as patches in ``eco/``, and the partition did not
       change.
   * - 3.0
     - fd38f49
     - The 140 MHz grade beside the 120 MHz grade, on one layout built at
       7.142 ns. Release 2.1's clip flags are folded into the RTL,
       testbench and model. Both levels are implemented again from the RTL,
       with the same outlines, pins and port budgets, and the spare flops
       are clocked.
   * - 3.1
     - dcd64cf
     - Lower power at both grades: two delay lines as row buffers, a
       partition clock tree of inverters and buffers, and a sizing recovery
       stage. Both levels are implemented again from the RTL, with the same
       outlines, pins, port budgets and limits, and power goals added.
   * - 3.2
     - 62f2105
     - Release 3.1's RTL laid out again, with the kit's wire capacitance
       fitted layer by layer on both routed levels and a clock skew balance
       on the routed trees, so that every project check passes at both
       grades.
   * - 3.3
     - e2f1811
     - ``LAST_ORDER_ERROR`` at 0x09, made as a metal-only change from the
       clocked spare cells of release 3.2's routed top. The RTL, testbench
       and model changes are kept as patches in ``eco/``, and the partition
       did not change.
   * - 3.4
     - see the release notes
     - A mend of release 3.3's sequencer, so that a new sweep whose first
       word falls in group 127, after a swap taken at the first update of
       that group, uses the new table. The top is laid out again by the flow
       from the patched RTL in ``eco/`` and uses no spare cell. The partition
       is release 3.2's, rebuilt byte for byte.
