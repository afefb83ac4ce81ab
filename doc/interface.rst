=====================================
Leine-HSU interface specification
=====================================

Leine-HSU counts the hits of a 16-anode MCP-PMT in a 64-pixel by 256-bin
time histogram. Four TDC chips send hit words over four 8-bit links, the chip
merges them into time order, joins coincident hits on neighbouring anodes into
events, and counts each event in one of eight SRAM banks. A host reads and
clears the histogram one frame at a time over an 8-bit output port and
configures the chip over a register ring. This document gives everything that
is seen at the ports and registers.

1. Ports
========

Every port is a pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``. The signal ports are listed below.

=================  ======  ==========  ===========================================
Port               Dir     Clock       Function
=================  ======  ==========  ===========================================
core_clk           in      (clock)     100 MHz core clock, TDC coarse reference
rst_n              in      async       chip reset, active low
link0_clk          in      (clock)     forwarded 100 MHz clock of link 0 (west)
link0_data[7:0]    in      link0_clk   link 0 beat
link0_frame        in      link0_clk   high with the first beat of a word
link1_*            in      link1_clk   link 1, as link 0 (west)
link2_*            in      link2_clk   link 2, as link 0 (east)
link3_*            in      link3_clk   link 3, as link 0 (east)
rdo_clk            out     (clock)     readout clock, forwarded from core_clk
rdo_data[7:0]      out     rdo_clk     readout byte; scan outputs in test mode
rdo_valid          out     rdo_clk     rdo_data holds a frame byte
irq                out     async       interrupt, active high, level
frame_strobe       in      async       a rising edge requests a frame
ring_clk           in      (clock)     20 MHz register ring clock
ring_in            in      ring_clk    ring serial input
ring_load          in      ring_clk    holds the segment and executes its command
ring_out           out     ring_clk    ring serial output
scan_en            in      static      scan shift enable, low in function
test_mode          in      static      scan mode, low in function
scan_in[7:0]       in      core_clk    scan chain inputs, unused in function
=================  ======  ==========  ===========================================

In function, ``test_mode`` and ``scan_en`` are held low.

1.1 Board timing
----------------

Each input is sampled on the rising edge of its clock and each output changes
after the rising edge of its clock. The budgets at the pins are listed below.

===============================  ==========  ==========  ====================
Signals                          Min (ns)    Max (ns)    Reference
===============================  ==========  ==========  ====================
linkN_data, linkN_frame (input)  1.0         4.0         rising linkN_clk
rdo_data, rdo_valid (output)     0.0         4.5         next rising rdo_clk
ring_in, ring_load (input)       0.0         25.0        rising ring_clk
ring_out (output)                0.0         25.0        next rising ring_clk
tester inputs, shift mode        0.0         10.0        rising core_clk
all outputs, shift mode          0.0         10.0        next rising core_clk
===============================  ==========  ==========  ====================

The readout outputs are timed against a minimum output delay of -0.7 ns, so
``rdo_data`` and ``rdo_valid`` change no earlier than 0.7 ns after the
``rdo_clk`` edge at the pins. That margin covers the host's hold time and
the skew of the board traces. The tester inputs of shift mode are
``scan_in``, ``ring_clk``, ``ring_in``, ``ring_load`` and every link pin.

Board loads are up to 10 pF. ``rst_n``, ``frame_strobe`` and ``irq`` are
asynchronous in both modes. ``frame_strobe`` must stay high and low for at
least 30 ns each.

2. Link words
=============

2.1 Beats
---------

A word is sent in four beats on consecutive rising edges of ``linkN_clk``,
most significant byte first. ``linkN_frame`` is high with the first beat and
low with the other three. Beats with ``linkN_frame`` low outside a word are
ignored, so a link may idle between words. A high ``linkN_frame`` on the
second, third or fourth beat is a framing error. The partial word is
discarded and counted in LINK_ERRORS, and that beat starts a new word.

2.2 Word format
---------------

The fields of a word are as follows.

========  ============================================================
Bits      Field
========  ============================================================
31:30     type: 00 IDLE, 01 HIT, 10 SYNC (link 0 only), 11 reserved
29:28     reserved, sent as zero and ignored
27:26     channel, the anode within the link
25:8      timestamp, 18 bits, LSB 39.0625 ps; bits 17:8 count core periods
7:0       charge
========  ============================================================

The global anode is 4 x link + channel. Anode a sits at row r = a[3:2] and
column c = a[1:0] of the 4 x 4 anode grid. Two anodes are edge-adjacent when
they differ by one in exactly one of r and c.

Timestamps wrap every 2^18 LSB (10.24 us). Two times are compared by their
offset (a - b) mod 2^18. The TDC sends words in non-decreasing timestamp order
on each link and sends IDLE whenever it has no hit. Its timestamps may trail
core time by up to 480 core cycles (4.8 us). A larger lag is not allowed. SYNC words on link 0 are
at least 320 ns (8192 LSB) apart.

2.3 Word checks and queues
--------------------------

Each link keeps a time mark, the timestamp of its last accepted word. A link
has no valid mark after a reset. CONTROL.link_enable reaches the receiver on
``linkN_clk`` edges, so a disable clears the mark only once ``linkN_clk`` has
run three rising edges with the bit low. The mark of a link whose clock is
stopped is cleared with CONTROL.link_reset, which acts at once. A link
disabled and enabled again while its clock is stopped keeps its mark, and it
returns like a set-aside link when its clock runs again (section 3.1). A word
is checked and then handled as follows.

==========================================  ================================
Condition                                   Outcome
==========================================  ================================
link disabled (CONTROL.link_enable low)     ignored, not counted
type 11                                     discarded, LINK_ERRORS
SYNC on links 1 to 3                        discarded, LINK_ERRORS
(t - mark) mod 2^18 >= 2^17, mark valid     discarded, LINK_ERRORS (order)
IDLE                                        mark = t
HIT or SYNC while disarmed                  mark = t, discarded, DISCARDS
HIT, queue of its channel full              mark = t, dropped, DROPSn
HIT                                         mark = t, queued
SYNC, SYNC lane has room                    mark = t, queued in the lane
SYNC, SYNC lane full                        mark = t, dropped, SYNC_LOST
==========================================  ================================

Hits queued on a link when it is disabled stay queued. When the link joins
the merge again, those at or before R are dropped as late and counted in
DROPSn. A link that joins 5.12 us or more after its last on-time mark drops
every word that it holds, because their times modulo 2^18 can't show their
age (section 3.1).

Every link has four queues of 64 hits, one for each channel. Link 0 also has
a SYNC lane of 32 entries. Beyond the queues, the merge holds up to two hits
of each link and two SYNC entries in its lane buffers, so while the merge is
held back a link keeps its two earliest hits there and its queues fill to 64
hits each behind them. The last free entry of the SYNC lane is used for a
loss marker: a SYNC that finds only one entry free is stored as a marker with
its timestamp and counted in SYNC_LOST, and SYNC words that find the lane full
are dropped and counted. When the merge reaches the marker's time it
invalidates the sync reference (section 3.3), so events are never binned
against a SYNC older than a lost one.

3. Event processing
===================

3.1 Merge
---------

The merge takes the hits and SYNC words of all live links in time order. Its
merge time R is the timestamp of its last output, and it advances to the
earliest bound of the live links whenever no hit or SYNC waits before that
bound. A link's bound is its earliest queued word, or its mark once every
word before the mark has reached the merge.

A hit h is output only when it is no later than the bound of every other live
link. Ties are broken in this order: SYNC first, then lower global anode. A
SYNC is consumed beside a hit in the same cycle and takes no output slot.

A link is live when its mark is valid, it is enabled and it is not set aside.
A link whose mark has not advanced for 64 core cycles is set aside: STATE and
IRQ_STATUS show it, and it no longer holds back R. Its hits wait, also those
already in the merge's lane buffer, so a link that never returns keeps them
until its link reset. Only the stale rule below drops them meanwhile.

A link joins the merge, when it first sends after a reset or enable and when
it returns from set-aside, on a mark that has advanced on time (below) within
the last 64 core cycles, wherever that mark lies against R. When it joins, its
waiting hits at or before R are dropped as late, because a hit of another link
at R may already have left. A link that joins on a mark at or before R, as one
whose TDC reports later than the others does, holds R: R stands still until
the link's bound lies after R, and the link's words at or before R are dropped
as late meanwhile. The 64-cycle watch and the set-aside bits of STATE cover
only links that have joined.

A link that joins by this rule or at an arming (section 6) 512 core cycles
(5.12 us) or more after its last on-time mark may hold words from a wrap
before, whose times look current modulo 2^18. Every word that it holds
when it joins, and every word that reaches its queues until they and its lane
buffer first run empty with its mark after R, is therefore dropped as late. The time since the last on-time
mark runs on while the link is disabled. It counts from the link's first
on-time mark after a reset or link reset.

When no link is live, R stands still. A link that kept its mark takes only
words less than 2^17 LSB after it (section 2.3), so it joins on a mark after
R. A link whose mark was cleared meanwhile, by a link reset or a disable, may
find its mark before R modulo 2^18, and then holds R for up to 5.12 us, in
which its words are dropped as late. The host avoids this by writing
CONTROL.arm low and high again, after which the first link whose mark
advances on time restarts R (section 6).

A link that returns from a clock stop may first send words that its receiver
or its TDC held through the stop. When the stop lasts nearly a whole number of
wraps, their timestamps lie just after R modulo 2^18 although they are a wrap
or more old. A returning link's time is expected to have moved on by 256 LSB
for every core cycle since its last on-time mark. A mark is on time when it
lies no more than 32 core cycles (8192 LSB) ahead of that time and no more
than 64 core cycles (16384 LSB) behind it, modulo 2^18. Every advance of a
link that has had no on-time mark since its reset or enable is on time. Held
words wait like any hit of a set-aside link, and when the link joins on a
current mark those at or before R are dropped as late. Held words within
that window can't be told from current ones, and whether they pass is free.

A link's first advance after a reset or enable is on time whatever its mark.
A link whose clock stops for 5.12 us or more before its first mark has
reached the merge, which takes up to 24 core cycles after its first word,
can therefore join on that old mark, may never be on time again, and can
pass a queued hit a wrap out of time order. A link clock must not stop in
that time, or the link must be reset with CONTROL.link_reset after such a
stop.

While a link's queues hold no word, its mark reaches the merge at least once
in every 16 cycles of its link clock, so the merge may see an advance of a
link that sends only IDLE words up to 16 link cycles late. Such a link is
never set aside while its clock runs, because its mark still advances at the
merge about every 16 core cycles, well inside the 64-cycle watch. When a
link's clock stops, the mark of its last 16 cycles may therefore never reach
the merge, and hits of other links in that time wait until the link is set
aside. The following hits are dropped
without an output slot and counted in DROPSn of their link:

* late: the hit lies before R, which shows as an offset from R that is larger
  than the offset of its own link's mark;
* stale: the hit lies more than 3 x 2^16 LSB (7.68 us) before its own link's
  mark.

A SYNC of link 0 that lies at or before R when it reaches the merge, which
happens while link 0 is enabled but out of the merge and when it joins, leaves
as a loss marker at R: the sync reference is invalid until the next SYNC, and
SYNC_LOST does not count it.

Arming restarts R as section 6 describes. Once started, R keeps advancing
while acquisition is disarmed, so clusters still close.

3.2 Combiner
------------

The combiner takes hits in merge order and joins them into clusters. W is
the WINDOW register (0 to 51 LSB, up to 1.99 ns). A hit at time t is taken in
these steps:

1. Every open cluster whose newest member lies more than W before t closes.
2. If the window holds WINDOW_DEPTH (6) members, the cluster with the oldest
   member is closed and counted in FORCED. Of two clusters whose oldest
   members have the same time, the one whose member came first in merge
   order closes. This repeats until a member entry is free.
3. The hit joins every open cluster that holds a member on an edge-adjacent
   anode no more than W before t. Clusters that it joins become one. A hit
   that joins none starts a new cluster.

When no hit arrives, a cluster closes once R lies more than W after its
newest member. A closing cluster gives one event. With weight w = q + 1 for
each member of charge q, row r and column c:

* pixel x = min(7, floor(8 sum(w c) / (3 sum(w))));
* pixel y = min(7, floor(8 sum(w r) / (3 sum(w))));
* pixel number p = 8y + x;
* event time T = the timestamp of the cluster's first member;
* sync reference S = the sync reference when its first member was taken.

A single hit on column c gives x = 0, 2, 5 or 7 for c = 0 to 3.

3.3 Sync reference and binning
------------------------------

The sync reference holds the timestamp of the last SYNC taken by the merge and
a valid bit. It is invalid after arming until the next SYNC, after a loss
marker until the next SYNC, once R lies 2^17 LSB or more after the SYNC, and
from the moment link 0 is set aside until the next SYNC after its return,
since SYNC words may be missed meanwhile. An event whose first member lies
2^17 LSB or more after its SYNC is therefore always SYNCLESS.
Each event is then binned:

========================================================  ==================
Condition                                                 Outcome
========================================================  ==================
S invalid                                                 dropped, SYNCLESS
d = ((T - S) mod 2^18) - offset, d < 0                    dropped, OUT_OF_RANGE
d >= 256 x 2^shift                                        dropped, OUT_OF_RANGE
otherwise, bin = d >> shift                               counted, EVENTS
========================================================  ==================

offset and shift are the BINNING fields. The count of pixel p and bin b rises
by one and saturates at 65535. The count is written to its bank exactly 6
core cycles after the event leaves the combiner.

4. Histogram and readout
========================

4.1 Frame format
----------------

The histogram is held in eight banks of 1024 words of 32 bits. Bank x holds
pixel column x. A frame is 8192 words sent in order w = 0 to 8191. Word w =
1024y + 8k + x holds bin 2k in bits 15:0 and bin 2k+1 in bits 31:16 of pixel
p = 8y + x. Each word is sent as four bytes, least significant first, one byte
in each core cycle with ``rdo_valid`` high. A frame takes 32,768 cycles of
``rdo_valid`` (327.7 us) plus a start latency of at most 32 core cycles,
counted from the rising edge of ``frame_strobe`` or from the ``ring_clk`` edge
that executes the COMMAND write.
``rdo_valid`` may drop between bytes, and the host must take only bytes with
``rdo_valid`` high.

``rdo_clk`` runs only while a frame is being sent. It starts at least one
cycle before the first byte and stops after the rising edge that samples the
last byte. The host samples ``rdo_data`` and ``rdo_valid`` on the rising edge
of ``rdo_clk``.

4.2 Read and clear
------------------

Each word is read and cleared in the same bank pipeline that counts events,
so every event is counted in exactly one frame. An event counted before the
read of its word appears in this frame, and one counted after it in the next.
Which of the two applies to an event that meets the read of its word within a
few cycles is free. Two events on one word in consecutive cycles are both
counted.

A bank does one read-modify-write per cycle. A readout read takes a bank
cycle that no event needs. A read that has waited 8 cycles holds the combiner
for one cycle, which frees the slot. While a frame is sent, a bank that
receives an event in every cycle therefore loses at most one event slot in
32, and the hits that back up are counted as queue drops.

4.3 Frame start
---------------

A frame starts on a rising edge of ``frame_strobe`` or on a COMMAND write with
bit 0 set. A request while a frame is in progress or while the banks are being
cleared is ignored. A frame ends at the rising edge of ``rdo_clk`` that samples
its last byte. A request whose start point (section 4.1) lies at or after that
edge starts a new frame, one whose start point lies 16 core cycles or more
before it is ignored, and in between either is free. FRAMES counts completed
frames, and it rises and IRQ_STATUS bit 0 is set within 2 core cycles after
that edge.

5. Register ring
================

5.1 Segment
-----------

Each chip has a 40-bit segment {command[1:0], address[5:0], data[31:0]}, bit
39 being command[1]. On each rising edge of ``ring_clk`` with ``ring_load``
low the segment shifts by one bit, ``ring_in`` entering at bit 0.
``ring_out`` shows bit 39 of the segment. Chips are chained from ``ring_out``
to ``ring_in``.

While ``ring_load`` is high the segment holds. On the first rising edge at
which ``ring_load`` is high, the command executes once:

=========  ==========================================================
Command    Action
=========  ==========================================================
00         none
01         write data to the register at address
10         read the register at address into the data field
11         none
=========  ==========================================================

The command and address fields, and the data field after a write, are left
as shifted in. A read returns data
that may come from the core domain, so ``ring_load`` must stay high for at
least 8 ``ring_clk`` cycles. A host writes a register by shifting in 40 bits,
command first, and pulsing ``ring_load``. It reads one by the same steps with
command 10 and then shifting out the 40 bits, bit 39 first, while shifting in
the next segment.

5.2 Registers
-------------

The registers are listed below. Reset values are zero except ID. Counters are
32 bits, wrap, and are cleared only by ``rst_n``. Unlisted addresses, and the
bits of a listed register that hold no field, read zero and ignore writes.
A write reaches the core registers within 20 core cycles after the
``ring_clk`` edge that executes it. Hits, events and link words that meet a
write of CONTROL, WINDOW or BINNING within those cycles may be handled with
the old or the new value, which is free. After them every link word, every
hit that the combiner takes and every event that leaves it is handled with
the new value.

=======  ============  ======  ===================================================
Addr     Name          Access  Fields
=======  ============  ======  ===================================================
0x00     ID            RO      0x4C485355
0x01     CONTROL       RW      [0] arm, [7:4] link_enable[3:0], [11:8] link_reset[3:0]
0x02     COMMAND       WO      [0] start a frame, [1] snapshot; reads zero
0x03     WINDOW        RW      [5:0] W; a value above 51 is stored as 51
0x04     BINNING       RW      [17:0] offset, [27:24] shift; a shift above 10 is stored as 10
0x05     IRQ_STATUS    RW1C    [0] frame done, [1] link error, [2] hit dropped,
                               [3] SYNC lost, [7:4] link set aside
0x06     IRQ_MASK      RW      as IRQ_STATUS
0x07     STATE         RO      [0] armed, [1] clearing, [2] frame busy,
                               [7:4] set aside now, [11:8] mark valid
0x08+n   HITSn         RO      hits of link n passed by the merge to the combiner
0x0C+n   DROPSn        RO      hits of link n dropped: queue full, late or stale
0x10     EVENTS        RO      events counted in the histogram
0x11     FORCED        RO      forced closures of the window
0x12     SYNCLESS      RO      events dropped with no valid sync reference
0x13     OUT_OF_RANGE  RO      events dropped outside the 256 bins
0x14     FRAMES        RO      frames completed
0x15     SYNC_LOST     RO      SYNC words lost at a full SYNC lane
0x16     LINK_ERRORS   RO      framing, type and order errors of all links
0x17     DISCARDS      RO      HIT and SYNC words discarded while disarmed
0x18     SNAP_CYCLES   RO      CYCLES at the last snapshot
0x19     SNAP_EVENTS   RO      EVENTS at the last snapshot
0x1A     CYCLES        RO      core cycles since reset
=======  ============  ======  ===================================================

``irq`` is high while any bit of IRQ_STATUS & IRQ_MASK is set. Where two
requests meet on one register, the outcome is:

==================================================  ===========================
Requests in one core cycle                          Outcome
==================================================  ===========================
IRQ_STATUS write of 1 and the same event again      the bit stays set
counter increment and snapshot                      snapshot takes the old value
CONTROL.arm written during the bank clear           armed once the clear ends
link_reset set and a word on that link              the word is ignored
==================================================  ===========================

6. Arming
=========

Arming is the change of CONTROL.arm from 0 to 1. A write that leaves arm at 1
does not arm again. While CONTROL.arm is low, HIT and SYNC words are discarded
at the queues and counted, and hits taken by the combiner get no valid sync
reference. Arming flushes the SYNC lane and the combiner window without
events, restarts R, and events are counted only after the first SYNC that
follows. Hits queued before disarming still pass the merge, and their events
count as SYNCLESS. A cluster whose first member was taken while armed keeps
that member's sync reference (section 3.2) and is binned with it also when it
closes after a disarm.

R restarts at the earliest of the marks of the links in the merge and of the
hits waiting for them in the merge's lane buffers. A link that takes part
5.12 us or more after its last on-time mark offers only its mark, and every
word that it holds is dropped as late (section 3.1). A link that is set aside
when arming takes effect takes no part in this start, so neither its mark nor
its waiting hits move R. What each link does at arming is listed below.

=====================================  ===================  =========================================
Link when arming takes effect          Part in the start    Afterwards
=====================================  ===================  =========================================
valid mark, enabled, not set aside     mark, waiting hits   is in the merge from the start
set aside, another link in the merge   none                 joins by section 3.1 and drops its
                                                            waiting hits at or before R as late
set aside, no link in the merge        none                 see below
no valid mark, disabled or in reset    none                 joins by section 3.1
=====================================  ===================  =========================================

When no link is in the merge at arming, R does not start until a link joins.
The first link whose mark advances on time (section 3.1) after arming joins on
that mark, whatever R was before, and R starts at the earliest of that mark
and the hits waiting for the link in the merge's lane buffer, so those hits
pass the merge. After an absence of 5.12 us or more, R starts at the link's
mark alone, as above. A word that the receiver or the TDC held through a
clock stop is not on time, so after a stop the link joins on its first
current mark, and its held words are dropped as late. Later links join by
section 3.1. This is how re-arming recovers a chip whose links have all been
set aside.

7. Resets
=========

7.1 Chip reset
--------------

``rst_n`` low resets every domain at once. It must stay low for at least 1 us
with every clock running. Each domain leaves reset through its own
synchronizer, within three rising edges of its clock after ``rst_n`` rises.
While in reset, link words are ignored, ``rdo_valid`` and ``irq`` are low,
``rdo_clk`` is stopped, ``ring_out`` is low and the segment does not shift.

After reset the banks write zero to all 1024 words in parallel, which takes
1,030 core cycles (10.3 us). STATE.clearing is high meanwhile. Arming takes
effect and frames start only once the clear has ended, so the first frame
holds only counts of events after reset.

7.2 Link reset
--------------

CONTROL.link_reset[n] holds every part of link n in reset on both sides of
its clock crossings: the receiver, its queues, the transfer of its write
pointers and mark, and on link 0 the SYNC lane. The core side leaves reset at
once when the bit is cleared, and the link side within three rising edges of
``linkN_clk``. The link has no valid mark and is left out of the merge until
its first word after the release. Hits still queued are lost and not counted,
and a link reset adds nothing to any counter and sets no IRQ_STATUS bit. A
word whose first beat comes on the fourth rising edge of ``linkN_clk`` after
the CONTROL write that clears the bit has executed, or later, is accepted.
Whether a word whose first beat comes on one of the first three of those edges
is accepted is free. The bit must stay set for at least 1 us.

7.3 Ring and readout
--------------------

The ring and readout have no reset of their own. A frame in progress is ended
only by ``rst_n``.

8. Scan
=======

With ``test_mode`` high, every clock is taken from ``core_clk`` and every
reset from ``rst_n``. With ``scan_en`` high as well, the eight chains shift
from ``scan_in[i]`` to ``rdo_data[i]`` at up to 25 MHz.
