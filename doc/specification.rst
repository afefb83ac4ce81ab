=================================
Leine-HSU design specification
=================================

Leine-HSU is a flat IHP SG13G2 chip with a 96-pad ring. It takes the hit words
of four TDC front ends over four 8-bit links, merges the 16 anode streams into
time order, joins coincident hits on edge-adjacent anodes into events, and
counts each event in a 64-pixel by 256-bin histogram held in eight SRAM
banks. A host reads and clears the histogram one frame at a time and
configures the chip over a register ring. The core runs at 100 MHz and holds
about 35,000 logic cells and 12 SRAM macros.

What is seen at the ports and registers is given in the Leine-HSU interface
specification, and the ports between units in the Leine-HSU unit ports
document. This document covers the internal structure, the floorplan, the
clocks, the budgets and the results of the protocol models.

Releases 1.0 (commit 214d178, run closure_fourth) and 1.1 are built as this
document describes, except in the subsections headed planned. Release 1.1
keeps the RTL and the clock structure of release 1.0 and differs from it
only in the flow:

* An ECO rule for the bus nets and a limit of 8 loads on each ECO load group
  meet the bus plan, with every bus under the 0.6 ns slew target (run
  closure_fifth).
* The bus net trace is sorted by name, so two builds of one commit are
  identical byte for byte (run repeatability).
* The delay cells are listed once, fanout is counted on real loads, both ECO
  rounds share one incremental start, a shift round that repairs nothing is
  not extracted again, and a clock fanout check ends the tree stage (run
  flow_cleanup).
* An ECO drive round gives every weak ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` on a failing setup path a ``sg13g2_buf_8``, judged on
  the extracted routes (run eco_drive).

The planned subsections give the design that is to bring the idle power
within its limit (section 7). It has not been built or measured.

1. Block diagram
================

The data flows from the west and east pads to the south of the core, up
through the bank field and out at the north pads:

1. Four link receivers (``hsu_link_rx``) capture the link beats beside their
   pads, assemble 32-bit words, check them and keep each link's time mark.
2. Four anode FIFOs (``hsu_anode_fifo``), one 256x32 two-port SRAM per link,
   hold four 64-entry queues each. The write side runs on the link clock. The
   write pointers and the time mark cross into the core together as one
   snapshot, by handshake.
3. The SYNC lane (``hsu_sync_queue``) holds the SYNC words of link 0 in 32
   flip-flop entries.
4. The merge (``hsu_merge``) releases the hits and SYNCs of all live links in
   time order and keeps the merge time R.
5. The combiner (``hsu_combiner``) forms clusters in a window of
   ``WINDOW_DEPTH`` entries and computes each cluster's pixel, time and sync
   reference.
6. The binner (``hsu_binner``) bins the event against its sync reference and
   registers it in E0.
7. The event bus (``hsu_event_bus``) carries E0 up the spine to station E1,
   which has one copy for each of the four bank pin channels.
8. Eight banks (``hsu_bank``), one 1024x32 two-port SRAM each, count the
   events with a read-modify-write pipeline and serve read-and-clear requests
   of the readout.
9. The readout (``hsu_readout``) sequences the frame, gathers the 32-bit words
   from the banks, and sends them as bytes with the forwarded ``rdo_clk``.
10. The register ring (``hsu_ring``) and the status block (``hsu_status``)
    hold the configuration, the counters and the interrupt.

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below with the size that the plan gave them and the
size that synthesis measured on the frozen RTL (commit 5570aae). Cells are
logic cells mapped to the slow-corner library, flip-flops and clock gates
included, with buffers, ties, pads and SRAMs left aside. The flow
synthesizes the chip flat, which gives 34,717 cells and 8,790 flip-flops on
the frozen RTL. The units were measured with the same synthesis steps but
with every unit kept as a module of its own (scripts/unit_sizes.tcl, run
unit_sizes). Their sum is 35,283 cells and 8,950 flip-flops, because no
optimization crosses a unit boundary there. A wrapper is counted in the unit
that holds it.

The merge's join and arming rules were changed once after freeze (run
merge_fix). That change adds 155 cells to the merge and no flip-flop, so the
released RTL synthesizes to 34,872 cells flat. The table keeps the frozen
figures, from which the outline was fixed.

=====================  ===========  ======================================  ========  ======  ======  ==========
Unit                   Domain       Function                                Memories  Plan    Cells   Flip-flops
=====================  ===========  ======================================  ========  ======  ======  ==========
hsu_link_rx x4         linkN        capture, word check, time mark                    2,400   1,813   689
hsu_anode_fifo x4      linkN, core  four queues, head buffers, snapshot     256x32    3,600   7,616   2,696
hsu_sync_queue         link0, core  SYNC lane, 32 entries with loss marker            500     1,134   634
hsu_merge              core         link nodes, final node, R, set-aside              3,000   10,863  725
hsu_combiner           core         window, clusters, centroid, sync ref              5,800   4,143   712
hsu_binner             core         bin from sync reference, E0                       500     298     17
hsu_event_bus          core         station E1, four channel copies                   300     79      60
hsu_bank x8            core         read-modify-write, forwarding, clear    1024x32   9,600   4,714   1,696
hsu_readout            core         frame sequencer, gather, serializer               1,800   1,255   843
hsu_ring, hsu_status   ring, core   register ring, counters, interrupt                2,600   3,315   863
wrappers and ties      all          reset, clock and strobe wrappers of               900     53      15
                                    hsu_core
Total                                                                                 31,000  35,283  8,950
=====================  ===========  ======================================  ========  ======  ======  ==========

The flat count lies 12% above the plan's total. The units that differ from
their plan by more than a third are listed below with the cause.

=====================  ========  ==================================================================
Unit                   Measured  Cause
                       / plan
=====================  ========  ==================================================================
hsu_merge              3.6       Every head of the 16 queues is compared with R (late), with its
                                 own link's mark (wrap) and with the stale limit, beside the
                                 earliest-of-four select of each link node. The set-aside and join
                                 rules that the merge model added need a watchdog per link with the
                                 join window. Kept apart, the four link nodes measured 1,637 cells
                                 each, the four watchdogs 526 each, the SYNC lane node 579 and the
                                 final node with its bounds and tie order 1,938. The plan counted
                                 one compare tree per node.
hsu_sync_queue         2.3       Eight entries cover less than the backlog that the queues allow
                                 (design review results, section 2), so the SYNC lane holds 32
                                 entries of 18 bits in flip-flops, the last free one for a loss
                                 marker.
hsu_anode_fifo x4      2.1       Each FIFO holds three-entry head buffers of 26 bits for its four
                                 queues (312 flip-flops) and the snapshot of mark, write pointers
                                 and counts on both sides of its crossing. For the idle power the
                                 snapshot is split into parts that load only when they differ,
                                 which adds a compare per part (about 400 cells per FIFO, run
                                 idle_power).
hsu_bank x8            0.49      The forwarding match is decided at U2 into four select bits, so W
                                 holds a four-way select and one 16-bit saturating increment on the
                                 half that bin[0] selects. A bank measured 589 cells against 1,200
                                 planned.
hsu_event_bus          0.26      E1 is four 15-bit registers and their clock gates. The repeaters
                                 that the plan counted here are placed by the flow after synthesis.
hsu_combiner           0.71      WINDOW_DEPTH is 6, not the planned 8 (run window_depth).
hsu_binner             0.60      The sync reference and its age check sit in the combiner, which
                                 hands each event its own reference. The binner holds only two
                                 18-bit subtractions, the bin shifter and the 17 flip-flops of E0
                                 and its count flags.
wrappers and ties      0.06      The wrappers inside units are counted with their unit, and the
                                 SRAM BIST and mask ties fall under the ties that the count leaves
                                 aside. What remains is the reset synchronizers, clock
                                 multiplexers, strobe synchronizer, rdo_clk gate and two output
                                 registers of hsu_core.
=====================  ========  ==================================================================

2.2 Merge
---------

Each queue and the SYNC lane is a source with a tie key (SYNC lane first,
then the global anode). The bound of a source of a live link is its head, or
the mark of the last snapshot when the source has no head and every word of
that snapshot has been popped. A source that has a word of the snapshot still
on its way to the head buffer has no known bound. The merge releases the
earliest head when every other live source has a known bound, the head lies
no later than each bound, and strictly before the bound of a source with a
lower tie key. This rule holds inside a link as well as across links, so a
hit that has the same time as its own link's mark waits for the next word of
that link (four cycles at most while the link runs).

A head that is late or stale is dropped before anything is released behind
it, and it hides the next entry of its queue until then. R moves to the
earliest live bound in every cycle in which nothing waits. The handling of
set-aside and returning links is given in the interface specification,
section 3.1. Section 8.3 lists the cases in which the merge model finds that
handling incomplete.

2.3 Bank pipeline
-----------------

Bank b holds pixel column x = b at word address {y[2:0], bin[7:1]}. The
pipeline has a fixed length, so the update latency is the same for every
event. The following table gives the register at each core clock edge,
counted from the edge at which the event leaves the combiner.

====  ==============  ============================================================
Edge  Register        Action
====  ==============  ============================================================
0     E0              binner output
1     E1              spine station, one copy per pin channel
2     U0              bank match, or the waiting readout request in a free slot
3     SRAM port A     read of the word
4     U2              read data captured beside the DOUT pins
5     W               forward from W, H1, H2, then increment the half selected
                      by bin[0] (saturating at 65535), or clear to zero
6     SRAM port B     write of W, which moves to H1 (H1 moves to H2)
====  ==============  ============================================================

An operation that reads at edge n is written at edge n + 3. The three
operations ahead of it are written at edges n + 2, n + 1 and n, so its read
misses all three. The read at edge n and the write at edge n meet on one
address when they match, and the SRAM gives undefined data then. At the W
step the three missed words are held in W (written at the coming edge), H1
(written at the last edge) and H2 (written at the edge before). Forwarding
from them, newest first, therefore covers every hazard. A read-and-clear uses
the same forwarding, returns the forwarded word to the readout, and writes
zero.

A readout request waits in the bank until E1 carries no event for the bank.
When it has waited 8 cycles, the readout holds the combiner for one cycle.
The bubble reaches U0 two edges later, so the request enters U0 on the 11th
edge after it arrived at the latest. The hold is raised once for each
request, when ``starve`` rises. A hold that lasts as long as ``starve`` would
cost three event slots for each request.

2.4 Update latency
------------------

The count of an event is written 6 core cycles after the event leaves the
combiner. The requirement is at most 8. The latency follows from the table in
section 2.3 and is checked by the bank pipeline model (section 8.1).

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. All are asynchronous to each other.

=============  =========  ==========================================================
Clock          Frequency  Loads
=============  =========  ==========================================================
core_clk       100 MHz    merge, combiner, binner, banks, readout, status, FIFO reads
link0..3_clk   100 MHz    link receiver and FIFO write port of each link
ring_clk       20 MHz     register ring
rdo_clk        100 MHz    generated from core_clk, forwarded on its pad
=============  =========  ==========================================================

3.2 Clock gating
----------------

Most flip-flops hold their value in idle, so the gating sits near the root.
The first level gates the tree of each core unit with one ``hsu_clock_gate``:
each FIFO read side, the core side of the SYNC lane, the merge, the
combiner, each of the four event bus copies, each bank, the readout and the
status block. The second level gates groups of registers that load on an
enable: the head buffers of each queue, the counters, the configuration
registers, the binner's E0 and each link's word register, which loads once
in four beats. Only the synchronizers, the watchdogs, the cycle counter and
each link's beat capture run on an ungated clock. The test enable of every
gate is driven from ``scan_en``.

In release 1.0 the flow leaves each unit gate where the placer puts it, in
the middle of its unit. The trunk from the ``core_clk`` pad to every unit
gate is therefore ungated and runs in every cycle. On the final database of
run signoff_second, 36 load-enable gates on ``core_clk`` and 117 on the link
and ring clocks hung on the ungated root trees beside the unit gates (run
idle_clock_power).

3.2.1 Root gate cluster (planned)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate that heads a unit's tree on ``core_clk`` outside the bank field
is placed by the flow in one cluster within about 100 um of the point where
the ``core_clk`` tree leaves its input pad (south pad 12, near the core's
centre line). The flow finds the gates by a query on their instances and
places them before the trees are built. The output of each gate is the root
of its own subtree, so the ``core_clk`` net ahead of the cluster carries
only the cluster, the look-ahead registers (section 3.2.2) and the tree of
the ungated registers (section 3.5.2).

The event bus copies, the banks and the readout hang below one bank-field
gate in the cluster. It is open whenever one of the gates below it is open,
and its subtree is one trunk to the bank field. The gates below it are
placed in the bank field, each bank gate and event bus copy gate at the
spine end of its pin channel and the readout's gate in the spine. The paths
between these units then share the trunk up to the bank field, which the 5%
derates would otherwise take from their margins (section 3.5.1). In idle no
gate below it opens, so that trunk stays still.

The gates are listed below with the region that each subtree reaches and
the distance from the gate to the source of its enable, taken from the
regions of section 4.2.

========================  =====  ============  ==============================  ==========================  ==========
Gate                      Count  Placed        Subtree reaches                 Enable made in              Distance
                                                                                                           (mm)
========================  =====  ============  ==============================  ==========================  ==========
FIFO read side            4      cluster       FIFO corners                    FIFO corners                0.6 to 1.3
SYNC lane, core side      1      cluster       south centre                    south centre                up to 1.1
Merge                     1      cluster       south centre and the link       south centre, FIFO corners  up to 1.3
                                               nodes in the FIFO corners
Combiner                  1      cluster       south centre                    south centre                up to 1.1
Binner E0                 1      cluster       south centre                    south centre                up to 1.1
Status                    1      cluster       south centre                    south centre                up to 1.1
Shift branch              1      cluster       link and ring clock muxes       ``test_mode`` pad           0.8
Bank field                1      cluster       the gates below                 bank field, spine, E0       up to 3.0
Event bus copy            4      pin channel   spine and its pin channel       E0 and E1                   up to 3.0
Bank                      8      pin channel   its pin channel                 its pin channel             up to 0.7
Readout                   1      spine         spine and north strip           look-ahead register,        up to 2.8
                                                                               readout engine
Total                     24
========================  =====  ============  ==============================  ==========================  ==========

The ``rdo_clk`` forwarding gate in the north strip is fed from the end of
the readout's trunk (section 3.5.1), so the readout output registers and
``rdo_clk`` still share one trunk and the output window of section 6.4 keeps
its basis. The readout's gate is open whenever a frame is being sent.

The ``core_clk`` branch to the four link clock muxes and the ring clock mux
is used only in shift mode, but in release 1.0 it toggles in function mode
as well. In the planned design the gate that heads it opens on
``test_mode``, so the branch is still in function mode. It is timed in shift
mode with the rest of the shift trees.

3.2.2 Enables across the die (planned)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate in the cluster samples its enable on a clock edge that reaches it
earlier than the registers of its unit by the insertion of the unit's
subtree. The enable is made in the unit, up to 3.0 mm from the cluster at
the far ends of the upper bank pin channels. That path is budgeted below at
the slow corner for the 3.1 ns of insertion that the tree rule gives there
(section 3.5.1), from sg13g2_stdcell_slow_1p08V_125C and the wire figures
of the bus plan (0.29 fF/um, 0.52 ohm/um).

================================================================  ========
Item                                                              ns
================================================================  ========
Period                                                            10.00
Setup uncertainty                                                 -0.30
Insertion of the launching register, 3.1 ns with 5% late derate   -3.26
GATE setup of sg13g2_slgcp_1 at 0.27 ns GATE slew                 -0.26
3.0 mm of wire, a sg13g2_buf_8 every mm (0.44 ns per mm)          -1.32
Left for clock-to-output and the enable logic                     4.86
Clock-to-output of sg13g2_sdfrbp_1 at 10 fF                       -0.38
Left for the enable logic                                         4.48
================================================================  ========

In the clock tree stage of run closure_fourth the readout's gather stations
were reached 4.7 ns after the ``core_clk`` input (skew report of stage
4_1_cts). A subtree that deep leaves 3.27 ns for clock-to-output and the
logic of an enable made 2.8 mm away in the readout engine. An enable that
does not fit is taken one cycle earlier from a look-ahead register in the
RTL, so the same registers load in the same cycles as in release 1.0. Each
look-ahead enable must be high in every cycle in which a register behind
its gate takes a new value, and the unit bench checks this with an
assertion.

A look-ahead register must take an ungated clock. Below its own gate it
would take no edge once the gate had closed, and a later wake-up (a rising
edge of ``frame_strobe`` or a COMMAND write for the readout) would never
open the gate. Every look-ahead register is therefore placed beside the
cluster on the ungated ``core_clk`` net and counted among the ungated sinks
of section 3.5.2. It is fed from its unit's held state, which does not
change while the gate is closed, and from the wake-up inputs, over a path
budgeted as above. An ungated branch of its own to the top of the spine
would cost about 0.2 mW in both runs.

``link_clear`` is the CONTROL.link_reset register of the status block and
clears synchronously,
so every enable of a unit that it clears must include it, as the release 1.0
enables of the FIFO read side and the merge do. The gating setup and hold of
every gate are sign-off timing items in both modes.

3.2.3 Load-enable gates and crossings (planned)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The load-enable gates that hang on the ungated root trees move in the
planned design. On ``core_clk`` each goes below the gate of the unit that
holds its registers, whose enable then also covers that load enable, or into
the cluster where no unit gate can cover it. The link and ring clocks have
no unit gates, so their load-enable gates form a cluster of their own beside
the clock mux that roots each tree.

The snapshot crossing of each link moves as well. Its core side is placed
beside the final merge node, and its capture registers take a load-enable
gate of their own in the root cluster, so a handshake does not open the gate
of a FIFO read side. Its link side is placed beside the receiver. Each FIFO
SRAM is written on port A from the link clock and read on port B from
``core_clk`` (``hsu_sram_256x32``). The write clock comes from a load-enable
gate in the link's cluster that opens on a queued word, and the flow finds
that pin as the SRAM clock pin that the link clock drives, not by its name.
The register that drives the word bus takes its clock from the same gated
branch as the write clock, because on a gate of its own beside the receiver
the write clock would arrive 1 to 2 mm later (0.35 to 0.7 ns at the fast
corner) and the SRAM hold on about 40 inputs of each FIFO would grow by as
much. In the idle run of release 1.0 the write clock pin and the pacing
counter of the crossing take the link clock in every cycle (idle activity
of run closure_fourth), so each link tree runs to its FIFO corner whether or
not a word is written. The sinks that move are listed below.

==========================================  ==========================  ==============================
Sinks                                       Release 1.0                 Planned design
==========================================  ==========================  ==============================
Unit gates on ``core_clk``                  middle of their units       root cluster, or below the
                                                                        bank-field gate
Load-enable gates on the ``core_clk`` root  ungated root tree           below their unit gate, or in
tree (36)                                                               the root cluster
Load-enable gates on the link and ring      ungated root trees          cluster beside each clock mux
root trees (117)
Core side of each snapshot crossing         with the FIFO read side     beside the final merge node,
(request synchronizer, capture registers,                               capture registers on a gate in
count deltas)                                                           the root cluster
Link side of each snapshot crossing         with the FIFO write side    beside the receiver
(pacing counter, request, acknowledge
synchronizer, held bundle)
FIFO SRAM write port clock (port A)         ungated link clock          load-enable gate, open on a
                                                                        queued word, shared with the
                                                                        word bus register
``core_clk`` branch to the clock muxes      ungated                     gate in the root cluster, open
                                                                        on ``test_mode``
==========================================  ==========================  ==============================

With these moves the branches of the link clocks to the FIFO corners run
only while words are written. The ``core_clk`` branches to the FIFO corners
still run in idle, because the merge's subtree reaches the link merge nodes
in both corners and opens on every handshake, four times in 16 cycles with
four links. The held bundle now crosses the die on its way to the final
merge node. It stays still from its request until its capture, as in
release 1.0, and about 2.5 mm of buffered wire (1 ns at the slow corner)
fits the 10 ns maximum delay that the SDC sets on the crossing. Once in 16
cycles the request, the acknowledge and about two bits of the mark change on
that wire. The captured mark and write pointers must travel back 0.6 to
1.3 mm to the link merge nodes, whose wrap and stale compares they feed,
which adds 0.26 to 0.57 ns to a path that had less than 0.2 ns of slack in
release 1.0. The cost of these wires in power and area is counted in
sections 7.3 and 4.3.

3.3 Resets
----------

The resets and their lengths are given in the interface specification,
section 7. Inside the core, ``hsu_reset_sync`` releases each domain. The
CONTROL.link_reset flip-flop of a link resets its link side asynchronously
through that link's synchronizer and, as ``link_clear`` (unit ports, section
2), clears its core side synchronously from the first core edge after the
write. From that edge no core-side register of the crossings (snapshot
capture, mark, write pointers, counts, and the SYNC lane's pointer and
entries) takes a value from the link side. The core side is released first,
at once when the bit is cleared, so the link side can't present a snapshot
that the core side has not cleared.

3.4 Scan
--------

With ``test_mode`` high, a ``hsu_clock_mux`` for each link clock and for the
ring clock selects ``core_clk``, and every reset comes from ``rst_n``. The
flip-flops are stitched into eight chains of about equal length, from
``scan_in[7:0]`` to ``rdo_data[7:0]`` behind a ``test_mode`` multiplexer.
Shift runs at 25 MHz from the ``core_clk`` pad.

3.5 Clock trees
---------------

The kit's Liberty allows a fanout of 8 on every net, clock nets included,
so the trees are built with leaf clusters of at most 8 sinks and 60 um, a
trunk buffer every 200 um, and a ``sg13g2_buf_8`` at the head of every tree
net. Each clock gate heads the tree of its own registers and is not a sink
of the tree above it. A leaf that spreads over more than 200 um and whose
worst sink slew exceeds 130 ps at the slow corner is split into groups no
wider than 100 um, each on a ``sg13g2_buf_8`` at its middle. This is done on
the placement estimate and again on the global routes.

The tree builder spreads the port registers of a clock over its tree, so the
flow hangs them on buffers of their own. Sign-off holds every port register
within 0.5 ns of the mean clock arrival of the registers of its clock. The
nine capture registers of each link (eight data bits and the frame) are
grouped by location into groups no wider than 100 um. Each group is driven
by a ``sg13g2_buf_8`` at its middle, which is fed from the net ahead of the
leaf that clocks the next stage of the receiver. The capture registers thus
lie one buffer below that net, like any leaf. Where that net already has 8
loads, the buffer is fed from the nearest net of the same tree level with
room. Fed from the root of the link tree instead, the capture registers came
0.77 to 0.93 ns ahead of the mean (run closure_first). The two readout port
registers (``rdo_byte`` and ``rdo_byte_valid``) are driven by one buffer of
their own, fed from the first buffer after the readout clock gate.

The tree stage ends with a fanout check. Every net of every clock is
followed from its port through pads, buffers, inverters, clock gates and
clock muxes, and the stage fails when a driver on these nets has more than
8 loads or when a clock pin lies on none of them. Antenna diodes are not
counted as loads, as in sign-off.

3.5.1 Gated subtrees (planned)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate heads a subtree that the tree builder makes by the rules above. A
``sg13g2_buf_8`` every 200 um drives about 66 fF and takes 0.16 ns at the
slow corner and 0.07 ns at the fast corner, about 0.82 and 0.35 ns per mm
with its wire. The bank pin channels lie 2.3 to 3.0 mm from the cluster. A subtree from
the cluster reaches them after 1.9 to 2.5 ns of trunk, 0.21 ns of gate and
about 0.4 ns of leaf levels, 2.5 to 3.1 ns at slow and 1.1 to 1.3 ns at
fast.

Two units whose gates both sit in the cluster share only the path from the
pad to it, so the 5% derates act on their whole separate insertion. For E1
to U0 and the gather both sides lie in the bank field, and 5% of 1.9 to
2.5 ns of separate trunk on each side would cost 0.19 to 0.25 ns of setup
and 0.08 to 0.11 ns of hold, against the +0.066 and +0.032 ns of release
1.0. Hold repair cannot take that loss where a path is tight in both checks,
because a ``sg13g2_dlygate4sd3_1`` that adds 0.294 ns at fast adds 0.636 ns
at slow. These units therefore hang below the bank-field gate (section
3.2.1) and share the trunk up to the bank field.

A path between two subtrees is balanced when its slack in release 1.0 is
less than the derate loss on its separate clock paths plus 0.05 ns, both
taken on the planned tree, for setup at slow and for hold at fast. Its
launching and capturing registers then get mean clock arrivals within 50 ps
of each other at the slow and at the fast corner. The classes of path are
listed below. The first four had less than 0.2 ns of slack in release 1.0,
and the planned design creates or lengthens the others (sections 3.2.3 and
3.5.2).

==========================================  ============================  ============================
Path                                        Launch                        Capture
==========================================  ============================  ============================
E1 to U0                                    event bus copy                bank
Gather                                      bank                          readout (gather stations)
FIFO read side to link merge node           FIFO read side                merge
Link merge node to FIFO read address        merge                         FIFO read side
(``q_pop``)
Captured mark and write pointers to the     crossing capture, south       merge, FIFO corners
link merge nodes                            centre
Request synchronizer to capture registers,  ungated tree                  gated subtree
cycle counter low bits to high bits
Accepted mark to the merge watchdog         merge                         ungated tree
Word bus register to FIFO SRAM write port   link cluster                  link cluster
==========================================  ============================  ============================

Balance removes the skew between two subtrees but not the derate on their
separate parts. That loss is taken by setup and hold repair as on any path,
and sign-off judges the result with the margins of release 1.0.

The readout subtree runs as one trunk from the readout's gate to a
``sg13g2_buf_8`` in the north strip, which feeds both the ``rdo_clk`` gate
and the buffer of the two readout port registers. The rule of section 3.5,
which feeds that buffer from the first buffer after the readout clock gate,
would put it far below the north strip in the planned design. A single
``sg13g2_buf_8`` on 2,240 um of wire (650 fF) gives 0.53 ns of transition at
slow, well over the 150 ps clock slew, and a repeated branch of its own would
share nothing with ``rdo_clk`` beyond the gate. The
offsets of 0.17 and 0.29 ns that size the output chains (section 6.4) were
measured on the release 1.0 tree and are measured again on the database of
the planned design before the chains are sized.

3.5.2 Ungated trees (planned)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ungated sinks of each clock are the synchronizers, the watchdogs, the
low bits of the cycle counter, each link's beat capture and, in the planned
design, the look-ahead registers of section 3.2.2. On the final database of
run signoff_second there were 87 on ``core_clk`` and about 31 on each link
clock, 211 in all (run idle_clock_power). The tree builder gave the 87
``core_clk`` registers a balanced tree of 32 ``sg13g2_buf_8`` over 1.0 x
1.1 mm, and each link's registers a tree of the same kind.

The planned design builds these trees for power instead of balance. The
sinks are grouped by location, at most 8 on one buffer, and every level,
leaves and joins alike, is driven by the smallest buffer that meets the
clock slew of 150 ps at the slow corner, where the requirements ask the
trees to meet it. The output transition at 60 fF and the load at which each
buffer reaches 150 ps are given below, read from
sg13g2_stdcell_typ_1p20V_25C and sg13g2_stdcell_slow_1p08V_125C at 0.1 ns
input slew.

=============  ============  ============  ======================  ======================
Cell           Typical (ns)  Slow (ns)     Load at 150 ps,         Load at 150 ps,
                                           typical (fF)            slow (fF)
=============  ============  ============  ======================  ======================
sg13g2_buf_2   0.13          0.20          70                      43
sg13g2_buf_4   0.08          0.12          140                     83
sg13g2_buf_8   0.05          0.07          280                     170
=============  ============  ============  ======================  ======================

A group of 8 clock pins of about 2.9 fF with about 150 um of wire at
0.25 fF/um loads its buffer with about 60 fF. The leaf cell is therefore
``sg13g2_buf_4``, and ``sg13g2_buf_2`` drives only groups under 43 fF. A
join with six leaf inputs and 400 um of wire carries 120 to 130 fF and takes
a ``sg13g2_buf_8``. The 211 registers need at least 27 leaf buffers. Their
clock pins, leaf wires and leaf inputs switch about 1.7 pF (0.25 mW), and
the 27 ``sg13g2_buf_4`` take 0.037 pJ each per cycle (0.10 mW), so the
trees keep at least 0.35 mW before the joins and the net to each root. The
saving of section 7.3 is 1.55 mW less the power of the tree as built.

No balancing is added beyond what setup and hold on their paths need, with
two exceptions. Sign-off still holds every port register within 0.5 ns of
the mean clock arrival of its clock's registers, and a short tree would
bring the link capture registers in early. Their groups are therefore fed
from the point of the link tree that section 3.5 gives, and not from the
root. An ungated sink that exchanges data with a gated subtree is also
balanced to that subtree. A tree of about 0.4 ns at slow against at least
2.2 ns of gated subtree would leave about 1.8 ns of skew at slow and
0.75 ns at fast, which takes about three ``sg13g2_dlygate4sd3_1`` of hold
delay on every such endpoint in one direction and 1.8 ns of setup in the
other. The buffers of that balance count against the saving.

4. Floorplan
============

4.1 Die and core
----------------

The core area follows from the macro area, the standard-cell area and the
52% utilization target. Before RTL freeze the core was sized from the
estimate below. The macro sizes are read from the kit's LEF files.

==================================================  ===============
Item                                                Area or size
==================================================  ===============
Bank SRAM (RM_IHPSG13_2P_1024x32_c2_bm_bist)        685.49 x 385.37 um
FIFO SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist)         702.83 x 136.97 um
8 bank SRAMs                                        2.113 mm2
4 FIFO SRAMs                                        0.385 mm2
6,500 scan flip-flops x 68.9 um2 (sdfrbp_1)         0.448 mm2
24,500 other cells x 10 um2                         0.245 mm2
1,000 hold delay cells x 16.3 um2 (dlygate4sd3_1)   0.016 mm2
Clock gates, tree and repair buffers                0.041 mm2
Standard cells, total                               0.75 mm2
Core area, (2.498 + 0.75) / 0.52                    6.25 mm2
Core side                                           2,500 um
Core ring and its feeds from the supply pads        40 um
Pad cells                                           180 um
Bond pads                                           70 um
Seal ring zone                                      70 um
Die side, 2,500 + 2 x (40 + 180 + 70 + 70)          3,220 um
==================================================  ===============

The RTL was frozen at the commit that gates the anode FIFO's read side on
its waiting words (``Anode FIFO: unit clock gate opens on waiting words and
heads``), and the core was fixed from the area that synthesis then measured.
The growth factor from the synthesized cells to the routed cells (scan,
repair, clock trees, hold cells and antenna diodes) was measured on the first
routed run. The derivation is listed below.

==================================================  ===============
Item                                                Area or size
==================================================  ===============
Synthesized standard cells, buffers and ties aside  703,368 um2
Growth to the routed cells, measured                1.47
Macros (8 bank and 4 FIFO SRAMs)                    2,498,405 um2
Core area, (2,498,405 + 1.47 x 703,368) / 0.52      6,792,992 um2
Core side                                           2,606.3 um
Core, on the row and site grid                      2,606.40 x 2,608.20 um
Die side, 2,606.4 + 2 x (40 + 180 + 70 + 70)        3,329 um (rounded up)
==================================================  ===============

The flow sets this core and die as fixed figures. It still measures the
synthesized area and stops if the core is under the macro stack or the bank
width, and reports a core under the area figure, but a later change of
synthesis or repair does not move the outline. The released RTL asks for a
core side of 2,607.5 um by the same rule, 1.1 um over the frozen core.

Utilization is the area of the standard cells (fill cells left out) and the
SRAMs over the core area, read on the final database. The 52% target is met
when the figure rounds to 52%, from 51.5% up to but not including 52.5%.

Each side holds 24 pads of 80 um at a pitch of 110 um between two 180 um
corner cells. The pad row starts 140 um inside the die edge, so
3,329 - 2 x 140 - 2 x 180 = 2,689 um lie between the corners for 1,920 um of
pads. The remaining 769 um on each side is I/O filler. The pad order is
given in the integration notes, section 5.1.

4.2 Regions
-----------

The data flow sets the placement. The regions are given below in core
coordinates with the origin at the south-west corner of the 2,606.40 x
2,608.20 um core, as the macro placement sets them. The east regions mirror
the west ones about the core's centre line.

==================================  ==================================  =====================================================
Region                              Place (um)                          Contents
==================================  ==================================  =====================================================
FIFO corner, west                   x 0 to 703, y 0 to 417              FIFO0 (MX) and FIFO1 (R0) facing a 143 um channel,
                                                                        write and read sides, link merge nodes
FIFO corner, east                   x 1,903 to 2,606, y 0 to 417        FIFO2 (MX) and FIFO3 (R0), as in the west
Receiver strip, west                x 0 to 100, y 476 to 2,340          link 0 and 1 receivers beside their pads
South centre                        x 703 to 1,903, y 0 to 476          final merge node, SYNC lane, combiner, binner, ring,
                                                                        status, reset synchronizers, clock root
Bank column, west                   x 100 to 785, y 476 to 2,340        banks 0 to 3 as two pairs, each pair facing a
                                                                        140 um pin channel that holds both bank pipelines
Bank column, east                   x 1,821 to 2,507, y 476 to 2,340    banks 4 to 7, as in the west
Spine                               x 785 to 1,821                      event bus trunk and E1, readout request bus,
                                                                        readout gather trunk, readout engine at the top
North strip                         y 2,340 to 2,608                    readout output registers, rdo_clk gate, scan
                                                                        output multiplexers
==================================  ==================================  =====================================================

Only the SRAMs and the pads are fixed. The logic settles into these regions
in global placement, drawn by its pads and macros, and no region constraint
holds it there.

The SRAM pins lie on one long edge on Metal2, so the macros are placed at R0
or MX with their pins facing a channel. Four banks with two 140 um channels
and 40 um between back-to-back pairs take 4 x 385.37 + 2 x 140 + 40 =
1,861 um of height. The bus plan gives the lengths, layers and stations of
the long buses.

4.3 Area budget (planned)
-------------------------

The planned design must keep the utilization below 52.5%. The final database
of run closure_fourth reads 52.32%, which leaves 0.18% of the 6,798,012 um2
core, or 12,236 um2, for every cell that the planned design adds, hold and
balancing cells included. The main additions of the design as written are
listed below with the kit's LEF sizes.

================================================================  ================
Item                                                              Area (um2)
================================================================  ================
Word bus and SYNC lane registers, 4 x 26 to 4 x 32 bits plus 18,  8,412 to 10,066
``sg13g2_sdfrbp_1`` (68.95 um2)
Crossing repeaters, 48 wires of each link over 2.5 mm, 384        9,058
``sg13g2_buf_8`` (23.59 um2)
Ungated trees rebuilt, about 76 ``sg13g2_buf_8`` replaced by      -1,330
about 32 ``sg13g2_buf_4`` (14.52 um2)
Net growth, at least                                              16,140
Budget                                                            12,236
================================================================  ================

The net growth alone gives 52.56%, before the hold cells of section 3.5.1,
the balancing buffers and the new gates. The design as written therefore
does not fit, and section 7.3 lists the alternatives that would bring it
within the budget.

5. Power grid
=============

Metal1 rails feed the rows. TopMetal1 vertical and TopMetal2 horizontal
straps form the core mesh and join a core ring on the same layers, which the
VDD and VSS pads feed. Over every SRAM, horizontal Metal5 stripes cross the
macro's Metal4 supply pins (VDD, VDDARRAY, VSS) and join TopMetal1. Their
pitch leaves Metal5 tracks for the buses that cross the bank field. TopMetal2
carries power only.

The kit's TM2.bR rule asks for 5 um between TopMetal2 lines where one of them
is wider than 5 um and they run side by side for more than 50 um. The straps
and the ring are spaced for it, and the project measures it on the final
layout. The static IR drop must stay within 3% of 1.2 V (36 mV) on each rail,
fed at the pads, at the typical corner.

The core ring taps the supply rail of the pad ring only beside the VDD and
VSS pads of the west and east sides. The other core supply pads, four pairs
on the south side and two on the north, reach the core along the pad ring
rail. The IR drop is therefore measured with two feed points on each rail,
the outer ends of those taps, and the drop along the pad ring rail is not
part of the figure.

6. Timing budget
================

The figures below come from the kit's Liberty files. Setup is taken at the
slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C for
the cells and pads, -55 C for the SRAMs), with 5% OCV and the clock
uncertainty of the interface specification. Slews of about 0.1 ns and loads
of about 10 fF are assumed inside the core. The SRAM views are the kit's
abstract models, so the SRAM figures are estimates.

6.1 Bank read
-------------

The bank read from port A to U2 is the critical path. It is budgeted below
from RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C and
sg13g2_stdcell_slow_1p08V_125C.

========================================================  ========
Item                                                      ns
========================================================  ========
Period                                                    10.00
Setup uncertainty                                         -0.30
A_CLK to A_DOUT, 0.1 ns clock slew, 10 fF (7.41 to 7.60)  -7.45
Late derate, 5% of the clock-to-output                    -0.37
U2 setup (sg13g2_dfrbp_1)                                 -0.25
Early derate on the capture clock, 5% of about 1 ns       -0.05
Left for the DOUT wire                                    1.58
========================================================  ========

U2 is therefore placed beside the DOUT pins, and nothing else lies on that
path. The address side has room: A_ADDR has a setup of -0.66 ns and a hold
of 0.85 ns at the slow corner (0.34 ns at the fast corner), against about
0.4 ns of clock-to-output of U0. The address and data inputs of the 12 SRAMs
therefore need hold delay cells, about 1,000 in all, which are in the area
estimate of section 4.1.

6.2 FIFO read
-------------

RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C gives 5.25 to 5.57 ns from
B_CLK to B_DOUT on the read port, and the same on port A (5.29 ns at 0.1 ns
and 10 fF, 5.55 ns with the late derate).
After 0.3 ns of uncertainty and 0.25 ns of setup, about 3.9 ns remain for the
wire and the head buffer select.

6.3 Link inputs
---------------

Link data arrive at least 1.0 ns after their clock edge at the pin. Data and
clock enter through the same ``sg13g2_IOPadIn`` (0.05 to 0.1 ns at the fast
corner, sg13g2_io_fast_1p32V_3p6V_m40C), so the pad delays nearly cancel. The
capture flip-flop's hold is -0.04 to 0.0 ns (sg13g2_stdcell_fast_1p32V_m40C),
and the hold uncertainty is 0.05 ns. About 0.9 ns is therefore left for the
link clock insertion at the capture flip-flops, and the receivers are placed
at their pads. Setup has room: 4.0 ns of input delay, about 0.4 ns of pad
delay at the slow corner and 0.3 ns of uncertainty leave over 4 ns. The
capture flip-flops sit near the mean arrival of their link tree (section
3.5), so where the insertion exceeds 0.9 ns, hold repair adds the delay on
the data side out of that setup room.

6.4 Readout outputs
-------------------

``rdo_clk`` leaves through the same ``sg13g2_IOPadOut30mA`` as the data. At
10 pF the pad rises in 1.83 ns and falls in 1.46 ns at the fast corner, and
rises in 4.11 ns and falls in 3.91 ns at the slow corner
(sg13g2_io_fast_1p32V_3p6V_m40C and sg13g2_io_slow_1p08V_3p0V_125C, 0.1 ns
input slew). A falling data bit thus reaches the pin 0.37 ns before the
rising clock that launched it.

The board samples ``rdo_data`` and ``rdo_valid`` on the rising edge of
``rdo_clk`` with 4.5 ns of setup. The interface budget asks for no hold time
at the host (minimum output delay 0.0 ns), but the SDC holds the outputs to
a minimum of -0.7 ns, which leaves 0.7 ns for the host's hold time and the
skew of the board traces. With 0.3 ns of setup and 0.05 ns of hold
uncertainty, each output must therefore change at its pin between 0.75 ns
and 5.2 ns after the ``rdo_clk`` edge at its pin, a window of 4.45 ns. The
5% OCV derates and the spread of the pads and registers between the slow and
the fast corner take about 1 ns of it. The rest is split between the two
checks by a chain of delay cells in front of each output pad.

A chain's delay at the slow corner is about 2.3 times its delay at the fast
corner in the Liberty tables (``sg13g2_dlygate4sd1_1`` to ``sd3_1``, light
load), and 2.6 times on the routed database (see below). Let h0 be the
hold slack at fast and s0 the setup slack at slow of an output without a
chain. A chain of fast delay d gives a hold slack of h0 + d and a setup
slack of s0 - 2.6 d, which are equal for d = (s0 - h0) / 3.6. The flow
builds each chain at the clock tree stage from the placement estimate, on
which the routed database reads the outputs 0.17 ns later at fast and
0.29 ns later at slow (run signoff_second), so the chain is sized for equal
routed margins. The same rule applies to the eight data bits and
``rdo_valid``. Each chain takes the largest cell that fits the remaining
gap first.

The ratio was found as follows. In the run signoff_second, whole ``sd3_1``
cells were added until hold passed, which left 0.39 to 0.45 ns of hold slack
and -0.03 to 0.19 ns of setup slack. In the run closure_first the chains
were sized with a ratio of 2.3 and left 0.38 to 0.48 ns of hold slack and
-0.03 to 0.13 ns of setup slack, against about 0.45 ns of each expected.
Hold landed where expected, so the chains' delay at slow on the routed
database is about 2.6 times their fast delay. In the run closure_second,
sized with 2.6, the tree stage expected 0.30 to 0.37 ns of routed hold and
0.30 to 0.48 ns of routed setup, and sign-off read a worst output hold of
+0.297 ns at fast and a worst output setup of +0.193 ns at slow.

The output pads' Liberty capacitance limit (2.63 pF at the slow corner) lies
below the 10 pF board load, although their delay tables reach 30 pF. The
output pad pins are therefore listed as macro pins in the sign-off
configuration and held to the range of the tables.

7. Power
========

The standard-cell idle power must be at most 15% of the full-load power. Full
load is the activity of the workload testbench run (4 x 25 Mhit/s with
coincidences, SYNCs and a frame readout). Idle is the activity of the idle
run, in which the links send IDLE words and acquisition is armed. Both are
computed on the final netlist with its extracted parasitics at the typical
corner and with propagated clocks, so the clock trees count with their wires.
The SRAM macros and the pads are left out of both figures. The project's idle
power script gives the ratio.

7.1 Releases 1.0 and 1.1
------------------------

The figures of the runs closure_fourth (release 1.0) and release_1_1
(release 1.1) are listed below in mW. In both releases the standard cells
draw 22.5% of their full-load power in idle, against the limit of 15%, since
release 1.1 changes no clock gate or tree. The clock network takes about
4.8 mW of the idle figure, most of it in the ungated trunks and leaves of the
trees. The pads' full-load power is mostly the readout outputs driving the
10 pF board load. The SRAM figures rest on the kit's abstract power model
and are estimates. The activity comes from a zero-delay simulation, so
glitch power is not counted.

================================  ==========  ==========  ==========  ==========
Group                             1.0 idle    1.0 full    1.1 idle    1.1 full
================================  ==========  ==========  ==========  ==========
Standard cells                         8.189      36.445       8.191      36.434
Clock network (standard cells)         4.777      14.933       4.787      14.951
SRAM macros                            0.023       3.391       0.023       3.391
Pads                                   0.218      18.942       0.229      18.954
Total                                  8.429      58.777       8.443      58.779
================================  ==========  ==========  ==========  ==========

The idle figure of release 1.0 is split by unit and by clock tree section
in run record idle_split. The trunks, the ungated leaf buffers and the
ungated registers take 4.903 mW of it and toggle in every cycle of both
runs, and the link domains take 5.162 mW. Three structures were judged
against the limit and missed it: a root gate cluster (20.0% at global
route, run root_cluster), paced link marks with a still word bus (14.82%
to 14.10% on the netlist without wires, run idle_marks) and ungated trees
built for power (20.8% at global route, run power_tree).

7.2 Budget (planned)
--------------------

The planned design must meet the 15% on the same basis, with the same
testbench and the same idle power script. Each change is credited by the
power that it removes in each run, an idle saving X_i and a full-load saving
X_f. A gate that shuts a tree in idle saves mostly in idle, and a tree that
no longer exists saves the same in both runs. With the idle figure
I = 8.189 mW and the full-load figure F = 36.445 mW of closure_fourth, a
ratio r is met when the following holds::

    (I - X_i) / (F - X_f) <= r
    X_i - r X_f >= I - r F

The bounds for the limit and for the plan are listed below.

================  ==============  ==================================
Ratio r           I - r F (mW)    Condition
================  ==============  ==================================
15% (limit)       2.722           X_i - 0.15 X_f >= 2.72 mW
13.5% (plan)      3.269           X_i - 0.135 X_f >= 3.27 mW
================  ==============  ==================================

A saving under load counts against the credit, because it also lowers the
full-load figure. The planned design aims at 13.5%, about 0.5 mW of idle
power below the limit at about 35 mW of full load. That margin covers the
spread from run to run and the error of the estimate before routing
(section 7.4).

Release 1.1 must keep every figure that release 1.0 signed off. They are
listed below with the release 1.0 figures and the targets of the planned
design.

=============================  ==============================  ==========================
Item                           Release 1.0 (closure_fourth)    Planned design (target)
=============================  ==============================  ==========================
Sign-off                       SIGNOFF PASS                    SIGNOFF PASS
Setup, slow corner             +0.066 ns                       no negative slack
Hold, fast corner              +0.032 ns                       no negative slack
Outline                        3,329 um die, fixed             unchanged
Utilization                    52.32%                          51.5% to 52.5%
Throughput                     1000.00 events per kcycle       at least 1000
Update latency                 6 cycles                        6 cycles
Frame time                     32,768 cycles of ``rdo_valid``  unchanged
Idle over full load            22.5%                           at most 15%
=============================  ==============================  ==========================

7.3 Sources of the saving (planned)
-----------------------------------

Before design work starts, the idle and workload figures of the final
database of closure_fourth are split by unit and by section: the trunk of
each clock to its gates, the gates, the gated and the ungated leaves, the
registers, the logic and the bus repeaters. A change is credited in each
run only for sinks that do not clock, and nets that do not switch, in that
run. The split is run record idle_split.

In the idle run each link sends an IDLE word every four link cycles. The
receiver checks it, loads its word register and moves the link's mark.
Release 1.0 already sends the snapshot of a link whose words have all been
popped at most once in 16 link cycles, which is the bound of the interface
specification, section 3.1. The idle activity of closure_fourth shows 625
handshakes per link in its window of 10,000 cycles, one in 16. The planned
design keeps that rate, so pacing the marks saves nothing beyond the
release 1.0 figure. Each handshake opens the merge's gate, four times in 16
cycles with four links, and the merge holds the largest group of registers
clocked in idle (393, 0.456 mW without wires in run idle_clock_power).

What the planned design adds to the idle activity is that an IDLE word,
which carries only time, leaves the word bus still. The word bus to the FIFO
and the SYNC lane data to the south centre are driven from a register of
their own that loads only a queued word, so their repeaters switch only for
HIT and SYNC words. In the idle activity of closure_fourth the timestamp
bits of each link's word bus toggle about once in two cycles in all (bit 10
with every word, 2,500 times in the window), so this saving is small.

The changes are listed below with the most that each can remove in each
run. The figures are scaled from the sections of signoff_second, whose
trees took 4.50 mW, but applied to the idle figure of closure_fourth, whose
clock network takes 4.777 mW, so the split replaces them. Only the trunk
between the clusters and the units is credited. The nets that feed the
clusters still switch in every cycle, and with a ``sg13g2_buf_8`` for every
8 gates they take about 0.05 mW on ``core_clk`` and 0.06 mW on each link
clock before wires. The last two rows are idle power that the planned
design adds.

================================  =======  ========  =========  ==========================================
Change                            Section  X_i (mW)  X_f (mW)   Basis
================================  =======  ========  =========  ==========================================
Ungated trees built for power     3.5.2    1.20      1.20       1.55 mW of ungated leaf buffers, less a
                                                                floor of at least 0.35 mW
Shift branch gated                3.2.1    0.2       0.2        about 5.7 mm of branch, 1.5 pF with its
                                                                buffers
Root gate cluster                 3.2.1    0.75      not known  ``core_clk`` share of the 1.88 mW of
                                                                trunk (0.81 mW), less the cluster's feed
Link clusters, FIFO corner        3.2.3    0.81      0.61       link and ring share of the trunk
branches gated                                                  (1.07 mW), less four feeds. Under load
                                                                the write branch runs one link cycle
                                                                in four instead of every cycle.
Word bus still on IDLE words      7.3      0.1       0          toggle counts of closure_fourth
Marks paced at 16 link cycles     7.3      0         0          already in release 1.0
Merge subtree to the FIFO         3.2.3    -0.03     0          1.2 mm of trunk with six
corners                                                         ``sg13g2_buf_8``, open four cycles in 16
Crossing wires across the die     3.2.3    -0.06     0          four transitions on 2.5 mm for each
                                                                link, once in 16 cycles
Total                                      2.97      2.01
================================  =======  ========  =========  ==========================================

With these figures the idle ratio is (8.189 - 2.97) / (36.445 - 2.01) =
15.2%. The credit X_i - r X_f is 2.67 mW against 2.72 mW at 15%, and
2.70 mW against 3.27 mW at 13.5%. The plan as written therefore does not
reach 13.5%, nor 15%. About 0.57 mW of idle power must still come from the
registers and logic to reach 13.5%, and the idle target, open in
release 1.1, stays open until a design that closes it has been measured.
The figures count none of the root cluster's saving under load, which
lowers the credit further. They take the shift branch at 0.2 mW, although
the kit's figures put it nearer 0.48 mW, and whether it lies inside the
1.88 mW of trunk, in which case it is counted twice, is not known.

The registers and logic of the idle figure (3.4 mW in closure_fourth) stay
as in release 1.0 under the changes above. They include the merge's
0.456 mW, each receiver's word register, checks and mark on every IDLE
word, and the clock pins of the closed gates, about 0.2 mW for 140 gates.
The alternatives below are open. None has been worked through far enough to
be taken into the design.

==========================================================  ==========================================
Alternative                                                 What it addresses
==========================================================  ==========================================
A handshake updates only the final merge node's bound       the merge's registers in idle and its
registers, under a load-enable gate of their own, if the    subtree to the FIFO corners
merge model shows that the release rule still holds
The word bus is driven from the existing word register,     area of section 4.3 (8,412 to
loaded only on a queued word, with the checks and the       10,066 um2) and the word register in idle
mark taken from the beat assembly
The crossing repeaters are sized from the real distance     area of section 4.3 (9,058 um2)
of each link
The capture of mark and write pointers stays beside the     the 0.26 to 0.57 ns added to the mark
FIFO read side, or the link merge nodes' mark compares      compares (section 3.2.3)
move with it
==========================================================  ==========================================

7.4 Estimate before routing (planned)
-------------------------------------

The power of each tree section, the registers and the logic is computed at
global route, with the idle and workload activity of the same build, at the
typical corner, with propagated clocks and the parasitics that global
routing estimates. On release 1.0 the ratio of the final power to the
global-route power is first measured for each section and each run, between
the global-route database (5_1_grt) and the final database with its typical
SPEF of closure_fourth. The global-route figures of the planned design are
corrected section by section with those ratios. One offset in points would
not carry over, because the planned design changes the share of wire-heavy
clock power in each run. With the clock network 10% low at global route in
both runs, for example, release 1.0 reads 0.41 points low and the planned
design at full bounds 0.16 points high, so the offset of release 1.0 would
leave the planned design 0.57 points off. Routing of the planned design
starts only when the corrected estimate reads at most 13.5%. On
closure_fourth the global-route figures read -0.2% to +2.8% against the final
ones in each section of the idle run, and the ratio 0.09 points high (run
record idle_split, section 5).

8. Protocol models
==================

The bank pipeline and the merge release rule are checked with two Murphi
models (model/), built with Rumur, compiled with ``cc -O2 -mcx16`` and run
with two threads by ``make model``. Each run is limited to five minutes.

8.1 Bank pipeline model
-----------------------

The bank model steps the pipeline of section 2.3 edge by edge. One bank has
two words with one count each, saturating at 3. In every cycle the bank
receives an event on either word or a bubble, and the readout may ask for
either word. A read that meets a write of its word returns undefined data,
so any use of it is an error. A reference count per word is updated in
pipeline order. The model checks the following properties:

* every result at W equals the reference count (no lost or doubled update);
* every read-and-clear returns the reference count (each event in one frame);
* the memory, or W where it holds the word, equals the reference;
* the write happens 6 edges after E0;
* a readout request enters U0 within 11 edges, with one hold per request.

The run explores 483,022 states in about 7 s with no error. Changed copies of
the model were run to show that the checks find the faults they are meant
for. The results are given below.

=================================================  ===========================================  ========
Change                                             Result                                       States
=================================================  ===========================================  ========
forwarding without H2                              undefined read data used                     3,305
forwarding oldest first                            readout word wrong                           941
hold for as long as ``starve`` is high             three holds for one request                  431,084
no hold                                            readout request starves                      417,475
request limit of 10 edges instead of 11            readout request starves                      432,524
=================================================  ===========================================  ========

The model leaves out the two halves of a word, the other banks, the
post-reset clear, and readout requests to one bank closer than one read in
flight (the readout asks each bank once in 32 cycles).

8.2 Merge model
---------------

The merge model has two links. Link 0 has one hit queue and the SYNC lane,
and link 1 has one hit queue. Each hit queue holds one entry and the SYNC
lane two. Times are absolute inside the model, so that the order of the
outputs can be checked, and the rules use them modulo a wrap of 4 steps (a
step stands for 2^16 LSB). A running link sends at least one word in each
step, its snapshot crosses at any time within the step, and the core settles
before the next step. Link clocks stop or start three times in all, and each
link stops and starts once at most. A word that a link accepts just before
its clock stops crosses only when the clock runs again, which is how words
held through a stop reach the core. The watchdog sets a link aside when its
clock has stopped or its current words are order errors, and the host
re-arms once no link is live and one has been set aside.

The model holds the join, set-aside and arming rules of the interface
specification, sections 3.1 and 6. The watchdog's on-time test is taken to
the step: a trusted mark is expected to move on by one step for every step
since it crossed, a link without a trusted mark trusts any advance, and a
live link trusts every advance. The model checks the following properties:

* between armings, the outputs are in time order, and in tie order at equal
  times;
* a hit is binned only against the last SYNC that the TDC sent before it,
  and never against one a wrap old;
* a hit of a set-aside link is neither output nor dropped while the link is
  set aside, except as stale;
* a live link drops a word as late only while it catches up after joining,
  or when the word was already waiting when it joined;
* the marks of live links lie less than a wrap after R, and the mark of a
  link that is catching up lies at most half a wrap before R;
* once time has moved past every word, every link whose clock runs with a
  current mark is live, and nothing that crossed is still queued on a live
  link.

Time runs to 5 steps, one wrap and one step. The model fails on the last
case of section 8.3 within a second, after 84,000 to 88,000 states, as the
two threads stop at the first error either finds. A copy in which a link's
clock stops only once its first snapshot has crossed explores 14,492,784
states in 213 s with no error.

8.3 Findings and decisions
--------------------------

The counterexamples below were found while the model was built. Each led to
a rule and to a named testbench case.

==================================================  ====================================  ========================
Counterexample                                      Rule taken                            Testbench case
==================================================  ====================================  ========================
a head is released while another queue of its link  a source with a word of the snapshot  links, fetch gap
has a word of the snapshot still being fetched      still on its way has no known bound
hit and SYNC of link 0 at one time, SYNC second     tie order also inside a link          links, tie in one link
a late head looks like a far bound and lets a       a late or stale head is dropped       links, late hit with tie
later tie pass                                      before anything behind it leaves
a stopped link whose last word is a hit at its      set-aside does not wait for an empty  links, stop after hit
mark blocks the merge for good                      link
link 0 set aside while other links count events     sync reference invalid while link 0   synclane, SYNC link aside
against its old SYNC, although SYNCs are missed     is out, and a dropped SYNC makes it
                                                    invalid
a hold as long as ``starve`` loses three slots      one hold for each request             hotcolumn, one hold
forwarding depth or order changed                   W, H1, H2, newest first               hotcolumn, forward
                                                                                          distance
==================================================  ====================================  ========================

Copies of the model with a rule of release 1.1 in place of the changed one
give the results below. The testbench case named with each covers the same
rule on the chip.

====================================  ============================================  ===================
Rule of release 1.1                   Result of the copy                            Testbench case
====================================  ============================================  ===================
a link joins only on a mark strictly  fails: the first mark of link 1 lies at R,    joins, trailing TDC
after R and less than 2^17 LSB after  so it does not join, and after a stop its
it                                    mark lies more than half a wrap past R,
                                      which has stood still, so it never joins
a set-aside link's waiting hits are   fails: a waiting hit of set-aside link 0 is   waiting
dropped once its mark is not on time  dropped while link 1 starts R after the
and lies behind R                     re-arm
with R not started, any advance       no error, 14,586,892 states in 206 s          rearm
frees a set-aside link
====================================  ============================================  ===================

The model has one old mark for each stop, and the advance after a join is a
current one. It therefore does not show the case of the third rule on the
chip, in which a held mark arrives after the link has joined and becomes its
trusted mark.

The model fails on the case below, which the design does not cover yet. Link
0 accepts its first word after arming, and its clock stops before the
snapshot of that word has crossed. The clock runs again five steps later. The
first snapshot then carries the mark from before the stop, which the
watchdog trusts, since the link has no trusted mark yet, and the arming scan
starts R there. The next snapshot carries the current mark, more than a wrap
after R, so every offset from R is off by a wrap. With that invariant taken
out, copies of the model fail in two further ways. A link whose first
snapshot crosses after a stop of half a wrap or more joins on the old mark,
is set aside again while its current words are order errors, and then misses
the on-time window for good, because its trusted mark is off by the length
of the stop. A hit that a link queued before such a stop, and that crosses
after it with a current mark, leaves as a current hit, out of time order by a
wrap. The long-absence rule does not apply in either case, because it counts
from a trusted mark. No testbench case covers this. The interface
specification, section 3.1, forbids a link clock stop in that time.

8.4 What the merge model leaves out
-----------------------------------

The merge model leaves out the third and fourth link, the other three queues
of each link, the link enable and link reset, the combiner and the
counters. The lane buffers of the merge are left out, except that the hits
visible when a link is set aside stand for its lane buffer when arming
starts R. The wrap is 4
steps instead of 2^18 LSB, so the stale limit (3 steps), the sync reference
life (2 steps) and the half wrap of the order test are scaled with it. The
hit queues hold one entry and the SYNC lane two, so queue-full drops come
early and a late hit never hides a second one in its own queue. A copy with
two entries in the link 0 hit queue, in which a link's clock stops only once
its first snapshot has crossed, explores 42,636,375 states in 587 s with no
error, past the five-minute limit.

A step is coarser than the windows of the design, so the model decides the
following cases itself:

* The side of R on which a mark lies is taken from the absolute times. The
  design takes it from the sign of their offset, which agrees while they lie
  less than half a wrap apart, and the model's steps put R up to two steps
  behind a current mark in normal running. What the design does when a link
  joins after R has stood still for half a wrap or more with no link live,
  which it reads as a mark behind R, is left out.
* The on-time test is exact to the step. A TDC that trails the others by
  less than a step is covered, because its mark may reach each step only
  after R has. Trails of a step or more, and words held through a stop that
  ends within 32 cycles of a whole number of wraps, are left out.
* A word a whole number of wraps after its link's mark counts as an order
  error, since in whole steps it equals the mark.
* The core acts on a mark that lets a link join before the next snapshot
  crosses, and the watchdog sets a link aside only once its late heads have
  been dropped.
* The arming scan takes one link at a time, and the host re-arms only when
  no link is live and one has been set aside.
