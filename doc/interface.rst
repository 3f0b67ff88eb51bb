Bitterling-VCT interface
========================

This page gives what you see at the ports and registers of ``bvct_top`` and of
the tracker partition ``bvct_trk``. It is written so that you can verify the
block from it alone. Cycle numbers count rising edges of the clock named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - 1
     - in
     - west
     - async
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - west
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - west
     - async
     - ring reset, active low
   * - ``in_valid``
     - 1
     - in
     - south
     - ``clk``
     - ingress word valid
   * - ``in_ready``
     - 1
     - out
     - south
     - ``clk``
     - ingress word taken when both are high at a rising edge
   * - ``in_data``
     - 173
     - in
     - south
     - ``clk``
     - ingress word
   * - ``eg_valid``
     - 1
     - out
     - south
     - ``clk``
     - egress word valid, no back-pressure
   * - ``eg_data``
     - 140
     - out
     - south
     - ``clk``
     - egress word
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 48
     - in
     - west
     - ``ring_clk``
     - ring frame in
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 48
     - out
     - west
     - ``ring_clk``
     - ring frame out
   * - ``scan_en``
     - 1
     - in
     - west
     - static in ``func``
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - west
     - static
     - test mode, bypasses the reset synchronizers (see the Bitterling-VCT
       integration page, section "Test mode")
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - west
     - bit 8 ``ring_clk``, others ``clk``
     - scan chains

Hold ``scan_en`` and ``scan_mode`` low in functional operation.

Ingress word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 40v+19 to 40v (v = 0 to 3)
     - real part of the estimate of victim line v
     - 20-bit two's complement
   * - 40v+39 to 40v+20
     - imaginary part of the estimate of victim line v
     - 20-bit two's complement
   * - 168 to 160
     - tone
     - unsigned, 0 to 511
   * - 170 to 169
     - disturber slot
     - unsigned, 0 to 2
   * - 171
     - first flag, set on the first word of a sweep
     -
   * - 172
     - last flag, set on the last word of a sweep
     -

A word with slot 3 is an order error (see Sweep order) and updates nothing.
Every other accepted word updates the coefficient of each victim line v for
that tone and slot, using the estimate in field v.

Egress word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 32v+15 to 32v (v = 0 to 3)
     - real part of the new coefficient of victim line v
     - 16-bit two's complement
   * - 32v+31 to 32v+16
     - imaginary part
     - 16-bit two's complement
   * - 136 to 128
     - tone
     - copied from the ingress word
   * - 138 to 137
     - disturber slot
     - copied from the ingress word
   * - 139
     - last flag
     - copied from the ingress word

Every accepted word with a slot of 0 to 2 gives exactly one egress word, in
the order of acceptance. ``eg_valid`` is high for one cycle for each word.
A word accepted at edge a, with no stall, is issued to the partitions after
edge a + 1 and leaves at edge a + 24, that is
``eg_valid`` rises after edge a + 24. Stalls delay it, never reorder it.

South-edge pin order
--------------------

The pins follow the vectoring datapath, so that each victim line's estimate
and coefficient lie under the partition that tracks it. From west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - victim 0
     - ``in_data[0]`` to ``in_data[39]``, then ``eg_data[0]`` to ``eg_data[31]``
   * - victim 1
     - ``in_data[40]`` to ``in_data[79]``, then ``eg_data[32]`` to ``eg_data[63]``
   * - header
     - ``in_valid``, ``in_ready``, ``in_data[160]`` to ``in_data[172]``,
       ``eg_valid``, ``eg_data[128]`` to ``eg_data[139]``
   * - victim 2
     - ``in_data[80]`` to ``in_data[119]``, then ``eg_data[64]`` to ``eg_data[95]``
   * - victim 3
     - ``in_data[120]`` to ``in_data[159]``, then ``eg_data[96]`` to ``eg_data[127]``

Each victim group is centred under its partition (``u_trk0`` to ``u_trk3``,
west to east), and the header group is centred on the die.

Sweep order and throughput
--------------------------

A sweep is 1,536 words in the order tone 0 slot 0, tone 0 slot 1, tone 0
slot 2, tone 1 slot 0 and so on to tone 511 slot 2. Its first word has the
first flag and its last word the last flag. You can pause the stream with
``in_valid`` at any word.

A word is in order when it has the first flag at tone 0 slot 0, or has no
first flag and is the successor of the previous accepted word, and its last
flag is set exactly at tone 511 slot 2. Any other word is an order error.
Tone 511 slot 2, a word with slot 3 and a core reset leave no predecessor, so
the next word is in order only with the first flag at tone 0 slot 0. An
order error is counted in ``ORDER_ERRORS``. It still updates its tone and slot
(a slot of 3 updates nothing and still gives no egress word), but it is issued
only after every write-back in flight has landed, so that no update reads a
stale word. A word with the first flag starts a sweep, and a word with the
last flag ends it, whether in order or not. A word with the first flag also
waits for every write-back in flight, unless the word before it was the last
word of a sweep and in order. This covers a sweep cut short, and a sweep that
ended with a misplaced last flag.

In a stream without gaps the block takes one word every cycle. After a gap, a
word waits at most two cycles for its bank. After an order error or a sweep
cut short it waits for the write-backs in flight (at most 20 cycles).

A word also waits for the Q and R of its tone group when those are not yet
fetched, as after an order error, a sweep cut short or a swap. A fetch takes
at most 6 cycles, and a swap taken before the word adds one. A swap or a fetch
that becomes due while another fetch is under way waits for it, up to 6
cycles, so each of these waits can be up to 6 cycles longer. A word after such
a swap waits at most 13 cycles for its Q and R. The Q and R of the next tone
group are fetched only once the first word of a group issues, so the word that
opens the next group after an order error can wait until 7 cycles after the
error word issued. A word that waits for its Q and R while write-backs are in
flight can then wait up to two more cycles for its bank. Sweeps in order, sent
one after another, never meet the longer waits.

A sweep sent without gaps, and without a swap taken at its start, takes at
most 1,562 cycles from the edge that accepts its first word to the edge after
which its last egress word is valid, counting both, when it follows a reset,
a REINIT or a sweep that ended in order. After a sweep that was cut short or
ended with a misplaced last flag, its first word waits for the write-backs
still in flight and for group 0 when that was not prefetched. Once those
write-backs have landed the sweep takes at most 1,566 cycles, as the first
sweep after a line initialization that followed a cut sweep does.

``in_ready`` is low while ``rst_n`` is asserted, during initialization and
while a requested initialization waits. Otherwise it is high whenever the
skid buffer of four words has room, so you may keep ``in_valid`` high.

Update arithmetic
-----------------

Each victim line v, tone and slot has a coefficient x (two 20-bit two's
complement parts) and a variance P (16-bit unsigned). Q and R (16-bit
unsigned) come from the drift and noise table, for victim line v and tone
group tone/4. With W = ``QUOTIENT_WIDTH`` and z the estimate, an update
computes, in integers:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - prior variance
     - P1 = min(P + Q, 65535)
   * - innovation variance
     - S = P1 + R, 17 bits, exact
   * - gain
     - K = floor(P1 * 2^W / S), or 0 when S = 0. K lies in 0 to 2^W.
   * - innovation
     - e = z - x for each part, exact
   * - correction
     - c = floor((K * e + 2^(W-1)) / 2^W) for each part
   * - new coefficient
     - x' = x + c for each part. Because K is at most 2^W, x' lies between
       x and z and always fits in 20 bits.
   * - new variance
     - P' = P1 - floor((K * P1 + 2^(W-1)) / 2^W)
   * - egress coefficient
     - y = floor((x' + 8) / 16) for each part, clipped to -32768 to 32767

The new coefficient x' and variance P' are stored and used by the next update
of that victim line, tone and slot. An update whose egress coefficient y was
clipped in either part counts once in ``SATURATIONS`` per victim line.
``QUOTIENT_WIDTH`` is 18 in this design. The specification gives the reason.

Initialization
--------------

After ``rst_n`` is released, or after a write of 1 to ``CONTROL`` bit 1
(REINIT) once every accepted word has left and every write-back has landed,
the block runs a 512-cycle initialization. It sets every coefficient of every
victim line, tone and slot to 0 and every variance to ``P_INIT``, sets Q and R
of every victim line and tone group in both tables to ``Q_INIT`` and
``R_INIT``, and makes table 0 active. The values are those of the registers
when the initialization starts, so you can write them and then start a
REINIT. ``in_ready`` rises at the end of the initialization, at most 520
cycles after the synchronized reset is released.

Until a REINIT's initialization starts, a pending swap, also one requested in
the same write, is taken by the usual rules (see Drift and noise tables). The
initialization drops it if it is still pending. A REINIT leaves the sweep
state and the sweep order check as they are.

Line initialization
-------------------

The line initialization restarts the tracking of the victim lines that you
choose, while the other lines keep their coefficients. It was added in
release 1.1, and release 1.0 ignores ``CONTROL`` bits 5 to 2.

To start one, write ``CONTROL`` with bit 1 clear and bit 2 + v set for each
victim line v to restart. A write with bit 1 set runs the full
initialization of the previous section, whatever bits 5 to 2 hold. A write
with bits 5 to 1 all clear starts neither.

The block takes the request as it takes a REINIT. ``in_ready`` falls, every
accepted word is issued and updated with the active table, and every
write-back lands. The block then runs 512 cycles of initialization writes
with ``in_ready`` low. Each chosen line's partition gets one write per tone,
which sets the coefficient of all three slots to 0 and the variance to
``P_INIT``, as the register holds it when the writes start. The other
partitions get no operation in those cycles (``bc_valid`` stays low). The
line initialization ends exactly as a REINIT does. ``STATUS`` bit 2 is set
from the request to the end.

.. list-table:: State after a line initialization
   :header-rows: 1

   * - State
     - After the line initialization
   * - Coefficients and variances of the chosen lines
     - 0 and ``P_INIT`` on every tone and slot
   * - Coefficients and variances of the other lines
     - unchanged
   * - Both drift and noise tables
     - unchanged, neither is written
   * - Table select
     - unchanged, the active table stays active
   * - A pending swap request
     - still pending, taken after the end as given below
   * - Prefetched Q and R words of the current and next tone group, with
       their tags
     - unchanged, neither reloaded with ``Q_INIT`` and ``R_INIT`` nor read
       again
   * - Sweep state and the sweep order check
     - unchanged
   * - Registers at 0x02 to 0x08
     - unchanged

Every update after a line initialization therefore uses the Q and R of the
active table for every line and tone group, exactly as if no initialization
had run, and a sweep cut short by the drain can resume in order.

From the accepted request until the line initialization ends, ring requests
other than those of ``OVERRUNS`` are answered not accepted and count in
``OVERRUNS``, as during a REINIT, and you must retry them. A request accepted
near the end reaches the register file after it (see Register ring), so two
initialization requests never meet, and only requests in one write combine. A
REINIT and a line initialization in one write run the full initialization.

Swaps
~~~~~

A swap request that is pending when a line initialization is requested, or
that comes with it in the same ``CONTROL`` write, stays pending until the line
initialization ends. It is taken neither at once nor at the first update in
group 127 in the meantime. After the end it is taken by the rules of the
section Drift and noise tables. A sweep cut short by the drain is still in
progress.

.. list-table::
   :header-rows: 1

   * - After the line initialization
     - The pending swap is taken
   * - No sweep in progress
     - at once, after edge e + 1 (e is defined below). Group 0 is then
       fetched again from the new table.
   * - A cut sweep in progress, resumed in order
     - when the first update of tone 508 issues, or when the sweep ends if
       that update issued before the line initialization
   * - A cut sweep in progress, followed by a new sweep with a first flag
     - before its first word, after edge a + 1, where a is the edge that
       accepts that word. The word then waits for group 0 of the new table.

Timing after the end
~~~~~~~~~~~~~~~~~~~~

Let edge e be the edge after which ``in_ready`` is high again at the end of
a line initialization, the same edge as at the end of a REINIT. The 512
initialization writes are presented to the partitions after edges e - 511 to
e, so the banks take the last one at edge e + 2. With ``in_valid`` held high
through the line initialization, the first word is accepted at edge e + 1.

The table gives when the first word after a line initialization issues, for
a first word accepted at edge a (a > e). Its egress word is valid 23 edges
after the edge after which it issues, as for every word. The last column
gives the edge after which that egress word is valid when a = e + 1. A swap
is pending at the end whether it came in the same write as the line
initialization or was requested before it.

.. list-table:: First word after a line initialization
   :header-rows: 1
   :widths: 34 14 22 10 20

   * - First word
     - Swap pending at the end
     - Issued after edge
     - Stall
     - Egress word valid after edge, for a = e + 1
   * - Successor of a cut sweep, resumed in order
     - no or yes
     - a + 1
     - 0
     - e + 25
   * - First flag, group 0 prefetched, as when the last update before the
       line initialization was of tone 508 or later
     - no
     - a + 1
     - 0
     - e + 25
   * - First flag, group 0 not prefetched
     - no
     - a + 7
     - 6
     - e + 31
   * - First flag, a cut sweep in progress
     - yes
     - a + 8
     - 7
     - e + 32
   * - First flag, or any word of tone group 0, no sweep in progress
     - yes
     - the later of a + 1 and e + 8
     - 0 to 6
     - e + 31
   * - No first flag, a tone group other than 0, no sweep in progress
     - yes
     - e + 8 for a = e + 1, e + 14 for a = e + 2 to e + 7, a + 7 from
       a = e + 8 on
     - 6 to 11
     - e + 31

A sweep sent without gaps after a line initialization between two sweeps,
without a swap, takes 1,560 cycles, as a sweep after idle cycles does.

A core reset (``rst_n``) during a line initialization ends it, and the
initialization that follows every reset runs in full (see Resets). A REINIT
after a line initialization is the full initialization again.

Drift and noise tables
----------------------

There are two tables, active and shadow. A table word, for victim line v and
tone group g, is Q in bits 15 to 0 and R in bits 31 to 16, at address
4g + v. Updates read the active table. You write the shadow table through
``TABLE_ADDRESS`` and ``TABLE_DATA``. A write of 1 to ``CONTROL`` bit 0 (SWAP)
requests a swap of the two tables.

A pending swap request is taken at once when no sweep is in progress, and
before a word with the first flag. During a sweep it is taken when the
sweep's first update in tone group 127 issues, which is when group 0 is
fetched for the next sweep. In a sweep in order that is the update of tone
508 slot 0, and the sweep's later updates of group 127 still use the old
table, so a sweep in order always uses one table. In a sweep with order
errors the swap is taken at its first update in group 127 as well, and its
later updates, up to the next first flag, may use either table. Every update
of the next sweep uses the new table.

A request that comes after that update is taken when the sweep ends, or
before the next word with the first flag. It can delay the next sweep by up
to 7 cycles, one to swap and six to fetch group 0 again from the new table,
and by two more for its bank while write-backs are in flight. So can a
request that is taken at once before the first word of a sweep that follows
idle cycles. A swap that has to wait for a fetch under way delays the next
word longer, as given in Sweep order and throughput. A sweep is in progress
from the issue of a word with the first flag to the issue of a word with the
last flag.

From the swap request until the swap, writes to ``TABLE_DATA`` are answered
not accepted and change nothing, and the master must retry them. A second
swap request while one is pending changes nothing. After a swap the shadow
table holds the previously active contents.

A table SRAM is read only for a prefetch read of the active table. A
prefetch reads the four words of one tone group g, at addresses 4g to
4g + 3, in four consecutive cycles. It starts when the first update of a
group issues, for the next group (group 0 after group 127), when the word
waiting to issue finds its group neither current nor prefetched, and, with
no word waiting, after a swap taken at once, for group 0 of the new table.
The shadow table is never read, and is enabled only for ``TABLE_DATA``
writes and initialization writes. Neither table is read during an
initialization. No prefetch starts while an initialization runs, an
initialization starts only when no prefetch is running, and its writes hold
both read enables low. After a full
initialization the prefetched group is loaded with ``Q_INIT`` and ``R_INIT``
without a read, and a line initialization neither reads nor writes either
table.

Register ring
-------------

Every frame is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47 to 44
     - node, 3 for this block
   * - 43 to 42
     - operation: 1 write, 2 read, 3 response, 0 empty
   * - 41 to 40
     - status in a response: 0 accepted, 1 not accepted; 0 in a request
   * - 39 to 32
     - register address
   * - 31 to 0
     - data: write data, read data in an accepted read's response and 0 in a
       refused one, the write data in a write's response

A frame that ``ring_in`` shows in cycle n of ``ring_clk`` appears on
``ring_out`` in cycle n + 2, unchanged, unless it is a write or read for node 3.
Such a frame is taken by the block, and the block always sends one response
for it. The response keeps the node, address and operation's data fields as
described above.

A request other than one of ``OVERRUNS`` is answered not accepted, in its own
slot at cycle n + 2, when the previous accepted request has not been answered
and finished, when the core is in reset or initializing, when it is a
``TABLE_DATA`` write while a swap is pending, or when it comes in the first
ring cycle that forwards frames after a ring reset (see Resets). A request
taken less than half a ring cycle before ``in_ready`` rises at the end of an
initialization may be accepted, and it reaches the register file after the
end. Every not-accepted answer counts in ``OVERRUNS``. Reads and writes of
``OVERRUNS`` are answered in their own slot at n + 2 and are never refused.

A request that is accepted crosses to the ``clk`` domain by a four-phase
request and acknowledge handshake with held data. Its response is ready in
cycle n + 5 to n + 8 and leaves in the first ring cycle from then on in which
no other frame leaves. The ``clk`` edge at which an accepted request reaches the
register file depends only on where the ``ring_clk`` edge that takes it falls
against ``clk``. Requests of every kind and register whose ``ring_clk``
edges fall at the same phase of ``clk`` reach it the same number of ``clk``
edges after their ``ring_clk`` edge. A request that comes 12 or more cycles
after the previous accepted one, once that one's response has left, to a core
that is running, is always accepted.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CONTROL``
     - write
     - 0
     - bit 0 SWAP requests a table swap, bit 1 REINIT starts an
       initialization, bit 2 + v (LINE_REINIT, bits 5 to 2, release 1.1)
       starts a line initialization of victim line v; reads return 0
   * - 0x01
     - ``STATUS``
     - read, bits 7 to 4 write one to clear
     - 0
     - bit 0 active table, bit 1 swap pending, bit 2 initializing or waiting
       to, bit 3 sweep in progress, bit 4 + v (CLIPPED, bits 7 to 4, release
       2.1) clip flag of victim line v
   * - 0x02
     - ``P_INIT``
     - read, write
     - 0x4000
     - initial variance, bits 15 to 0
   * - 0x03
     - ``Q_INIT``
     - read, write
     - 0x0040
     - initial drift term, bits 15 to 0
   * - 0x04
     - ``R_INIT``
     - read, write
     - 0x0400
     - initial noise term, bits 15 to 0
   * - 0x05
     - ``TABLE_ADDRESS``
     - read, write
     - 0
     - shadow table address, bits 8 to 0
   * - 0x06
     - ``TABLE_DATA``
     - write
     - none
     - writes the shadow table word at ``TABLE_ADDRESS``, which then
       increments modulo 512; reads return 0
   * - 0x07
     - ``ORDER_ERRORS``
     - read, write clears
     - 0
     - order errors, 16 bits, saturating
   * - 0x08
     - ``SATURATIONS``
     - read, write clears
     - 0
     - clipped egress coefficients, 16 bits, saturating
   * - 0x09
     - ``LAST_ORDER_ERROR``
     - read
     - 0
     - position of the most recent order error (release 3.3): bits 8 to 0
       tone, bits 10 to 9 slot, bit 11 first flag, bit 12 last flag
   * - 0x10
     - ``OVERRUNS``
     - read, write clears
     - 0
     - not-accepted answers, 16 bits, saturating, kept in the ring domain

Reads of other addresses return 0 and writes to them change nothing. Both are
accepted. Unused bits read 0. The registers at 0x00 to 0x09 live in the
``clk`` domain and are reset by ``rst_n``, ``OVERRUNS`` by ``ring_rst_n``.
A write that clears ``ORDER_ERRORS`` or ``SATURATIONS`` at the edge at which
it would count leaves 0, and that count is lost.

Clip flags
----------

The clip flags in ``STATUS`` bits 7 to 4 show you which victim lines have
clipped since you last cleared them. They were added in release 2.1.

Bit 4 + v is set by every egress word whose coefficient of victim line v was
clipped in either part, which is the event that counts that line in
``SATURATIONS``. The flag is set at the same clock edge as the counter's
increment, and it is set also while ``SATURATIONS`` stands at 0xFFFF.

A ring access reaches the register file at one edge of ``clk``, after the
edge of ``ring_clk`` that takes the request and before the one that sends its
response; the ports fix no closer edge. A read of ``STATUS`` or
``SATURATIONS`` taken at the edge that sets a flag returns the flag and the
count as they stood before that clip, and a read taken at any later edge
returns both after it. So a clip between the request and its response may be
seen by the read or not, and every later read sees it until the flag is
cleared.

To clear flags, write ``STATUS`` with 1 in the bits of the flags that you
want cleared. Bits written with 0 leave their flags as they are, and bits 3
to 0 stay read only. When a clip sets a flag at the edge at which a write
clears it, the flag stays set, so that no clip is lost. A clip between a
clearing write's request and its response may therefore leave its flag set
or cleared, and the next read of ``STATUS`` shows which. If you read
``STATUS`` and then write back the flags that you read, a line that clips
between the read and the write keeps its flag, unless its flag was among
those you wrote.

.. list-table::
   :header-rows: 1

   * - Event
     - Clip flags
   * - ``rst_n``
     - all cleared
   * - accepted write of ``STATUS``
     - the flags written with 1 cleared, unless set in the same cycle
   * - write of ``STATUS`` answered not accepted, as requests during an
       initialization are
     - unchanged
   * - REINIT, line initialization
     - unchanged
   * - write of ``SATURATIONS``
     - unchanged, only the counter is cleared

Release 2.0 reads ``STATUS`` bits 7 to 4 as 0 and ignores writes to
``STATUS``. Nothing else differs between the two releases.

Last order error
----------------

``LAST_ORDER_ERROR`` tells you where the most recent order error was. It was
added in release 3.3. When ``ORDER_ERRORS`` rises, read it to find the tone,
slot and flags of the word that broke the order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8 to 0
     - tone of the word
   * - 10 to 9
     - slot of the word
   * - 11
     - first flag of the word
   * - 12
     - last flag of the word
   * - 15 to 13
     - read 0

The register is loaded with the word's header at the edge at which
``ORDER_ERRORS`` counts the word (section "Sweep order and throughput" says
which words are order errors). It is loaded also while the counter stands at
0xFFFF, and also at an edge at which a write clears the counter, so that the
position of every order error is kept even where its count is not. It then
holds that position until a later order error replaces it.

Read it only while ``ORDER_ERRORS`` is not 0. The register is not cleared
with the counter, so after a clearing write it still shows the last error
before the write. An error at tone 0 slot 0 with no flags loads 0x0000,
which is also the value after reset. Neither case can be told from the
register alone.

A read taken at the edge that loads the register returns the value before
that error, and a read taken at any later edge returns the new one. The ports
fix no closer edge than the ring request and its response, so an error
between the two may be seen by the read or not, and every later read sees it
until a later error replaces it.

.. list-table::
   :header-rows: 1

   * - Event
     - ``LAST_ORDER_ERROR``
   * - ``rst_n``
     - cleared to 0
   * - order error, with ``ORDER_ERRORS`` below 0xFFFF, at 0xFFFF or written
       at the same edge
     - loaded with the error word's tone, slot and flags
   * - write of ``ORDER_ERRORS``
     - unchanged
   * - REINIT, line initialization, table swap
     - unchanged
   * - ``ring_rst_n`` alone
     - unchanged
   * - write of ``LAST_ORDER_ERROR``
     - accepted, unchanged; its response carries the write data like that of
       every write

Release 3.2 reads address 0x09 as 0. Nothing else differs between the two
releases.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 3 cycles of ``clk``
     - the ingress buffer, words in flight (their egress words and
       write-backs are lost), the sweep state, the table select (table 0
       becomes active and a pending swap is dropped), the registers at 0x00 to
       0x09, and the core side of the ring crossing. Initialization follows.
   * - ``ring_rst_n``
     - 3 cycles of ``ring_clk``
     - the ring node, frames in its registers, ``OVERRUNS`` and the ring
       side of the crossing
   * - both
     - 3 cycles of each clock
     - both lists

Both resets are asserted asynchronously and released on the second rising
edge of their own clock. While ``rst_n`` is asserted ``eg_valid`` and
``in_ready`` are low. While ``ring_rst_n`` is asserted and for two ring
cycles after it is released, ``ring_out_valid`` is low and frames on
``ring_in`` are dropped without an answer. In the next ring cycle frames are
forwarded as usual, and a request for node 3 other than one of ``OVERRUNS``
is answered not accepted, because the ring side cannot yet see the core's
acknowledge. From the ring cycle after that, requests are taken as usual.

A reset of one domain alone leaves the other running. After ``rst_n`` alone
the ring keeps forwarding frames throughout. The ring side sees the core
reset through a two-stage synchronizer, in the ring cycle that starts with the
second ``ring_clk`` edge after ``rst_n`` is asserted. A request that
``ring_in`` showed in cycle n and that the reset cuts before its answer is
answered not accepted in a ring cycle from n + 3 on in which no other frame
leaves, at the latest in the first such cycle after the one in which the ring
side sees the reset. After ``ring_rst_n`` alone the core keeps updating. A
write that had already crossed takes effect, and its response is lost. The ring side starts no new request until the core side has finished
the previous handshake.

Tracker partition ports
-----------------------

The partition's boundary is registered on both sides.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - core clock and the top's synchronized core reset
   * - ``bc_valid``
     - 1
     - in
     - an operation is present
   * - ``bc_init``
     - 1
     - in
     - 1 initialization write, 0 update
   * - ``bc_tone``, ``bc_slot``
     - 9, 2
     - in
     - bank address and bank (slot 0 to 2)
   * - ``bc_estimate``
     - 40
     - in
     - estimate of this victim line, imaginary part high
   * - ``bc_q``, ``bc_r``
     - 16, 16
     - in
     - Q and R of this victim line and tone group; for an initialization
       ``bc_q`` is the initial variance
   * - ``rt_valid``
     - 1
     - out
     - a result is present
   * - ``rt_coefficient``
     - 32
     - out
     - egress coefficient, imaginary part high
   * - ``rt_saturated``
     - 1
     - out
     - the egress coefficient was clipped in either part
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains

Let edge b be the edge after which ``bc_valid`` is high. For an update the
partition reads bank ``bc_slot`` at address ``bc_tone`` at edge b + 2, writes
the new word back at edge b + 22, and gives ``rt_valid`` after edge b + 21.
For an initialization it writes the word with coefficient 0 and variance
``bc_q`` into all three banks at address ``bc_tone`` at edge b + 2 and
returns nothing. The top never lets a bank be read and written at one edge,
and issues an initialization only when no write-back is in flight.

A bank word holds the real part of the coefficient in bits 19 to 0, the
imaginary part in bits 39 to 20 and the variance in bits 55 to 40. Bits 63 to
56 are written as 0.
