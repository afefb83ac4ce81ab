=====================
Leine-HSU unit ports
=====================

This document fixes the ports between the units of ``hsu_core``. The
behaviour at the chip's ports and registers is in the interface
specification. Every unit is Verilog-2005, one module per file under rtl/,
with a rising-edge clock ``clk`` and an asynchronous active-low reset
``rst_n`` already synchronized to that clock. Units in the core domain also
take ``test_enable`` (the ``scan_en`` pin), which goes to the test enable of
their clock gates. Times are 18-bit timestamps, compared as offsets modulo
2^18.

1. Wrappers
===========

The kit's cells and macros are used only through these wrappers.

===================  ============================================================
Module               Ports
===================  ============================================================
hsu_sram_256x32      wr_clk, wr_en, wr_addr[7:0], wr_data[31:0], rd_clk, rd_en,
                     rd_addr[7:0], rd_data[31:0] (valid after the rd_clk edge that
                     samples rd_en, until the next read)
hsu_sram_1024x32     clk, rd_en, rd_addr[9:0], rd_data[31:0], wr_en, wr_addr[9:0],
                     wr_data[31:0]
hsu_clock_gate       clk, enable, test_enable, gated_clk
hsu_clock_mux        clk_func, clk_test, select_test, clk_out
hsu_sync_cell        #(RESET_VALUE) clk, rst_n, d, q (two stages)
hsu_reset_sync       clk, arst_n, test_mode, rst_n
===================  ============================================================

2. Clocks and resets in hsu_core
================================

==============  ===============================================================
Signal          Source
==============  ===============================================================
core_clk        pad, root of the core domain
link_clk[n]     hsu_clock_mux(linkN_clk, core_clk, test_mode)
ring_clk_int    hsu_clock_mux(ring_clk, core_clk, test_mode)
rst_core_n      hsu_reset_sync(core_clk, rst_n)
rst_link_n[n]   hsu_reset_sync(link_clk[n], rst_n & ~link_reset[n])
rst_ring_n      hsu_reset_sync(ring_clk_int, rst_n)
link_clear[n]   link_reset[n] itself, in core
==============  ===============================================================

``link_clear[n]`` is a synchronous clear for the core side of link n (FIFO
read side, SYNC lane read side, merge state of that link). It is the same
CONTROL flip-flop that resets the link side, so the core side is cleared from
the first core edge of a link reset and released at once when the bit is
cleared.

3. Front end (link domain to core)
==================================

``hsu_link_rx``, ``hsu_anode_fifo`` and ``hsu_sync_queue`` together take
the pad signals of a link and present per-queue heads in the core domain.
Their own wiring is described in their files. Towards the rest of the core
each link n presents:

==================  =====  ======================================================
Signal              Dir    Meaning (core domain)
==================  =====  ======================================================
q_valid[3:0]        out    queue c has a head
q_time[4*18-1:0]    out    head timestamp of queue c at [18c +: 18]
q_charge[4*8-1:0]   out    head charge of queue c at [8c +: 8]
q_drained[3:0]      out    queue c has no head and every word written before the
                           current snapshot has been popped
q_pop[3:0]          in     pop the head of queue c (only when q_valid[c])
mark_valid          out    the snapshot holds a valid mark
mark_time[17:0]     out    mark of the current snapshot
mark_update         out    one-cycle pulse when a new snapshot is taken
cnt_full_drop[7:0]  out    queue-full drops since the last snapshot, valid with
                           mark_update (zero otherwise)
cnt_error[7:0]      out    link errors, as cnt_full_drop
cnt_discard[7:0]    out    words discarded while disarmed, as cnt_full_drop
==================  =====  ======================================================

Link 0 also presents the SYNC lane:

==================  =====  ======================================================
s_valid             out    the lane has a head
s_time[17:0]        out    its timestamp
s_marker            out    the head is a loss marker
s_drained           out    no head and every entry before the snapshot popped
s_pop               in     pop the head
s_flush             in     one-cycle pulse: drop every entry up to the snapshot
cnt_sync_lost[7:0]  out    SYNC words lost, as cnt_full_drop
==================  =====  ======================================================

A new snapshot, its mark and the drained flags change in the same cycle, so
the merge always sees a mark together with the pointers it covers. The
configuration inputs are the core-domain register bits ``link_enable[n]``
and ``arm``, synchronized inside the front end.

4. Merge to combiner
====================

``hsu_merge`` takes every link's heads and the SYNC lane.

==================  =====  ======================================================
hit_valid           out    a hit is offered
hit_anode[3:0]      out    global anode
hit_time[17:0]      out
hit_charge[7:0]     out
hit_ready           in     the combiner takes the hit and the SYNC of this cycle
sync_valid          out    a SYNC or loss marker is consumed, ahead of the hit
sync_marker         out    it is a loss marker
sync_time[17:0]     out
merge_time[17:0]    out    R after this cycle's outputs
merge_time_valid    out    R is defined (armed, some live link)
taken[3:0]          out    pulse: a hit of link n left its queue (HITSn)
dropped[3:0]        out    pulse: a hit of link n was dropped late or stale
set_aside[3:0]      out    level: link n is set aside
==================  =====  ======================================================

Nothing moves while ``hit_ready`` is low. Other inputs: ``arm`` (level),
``arm_start`` (pulse when arming takes effect), ``link_enable[3:0]``,
``link_clear[3:0]``.

5. Combiner to binner
=====================

``hsu_combiner`` (parameter ``WINDOW_DEPTH``, 6 in ``hsu_core``) takes the merge
outputs above, ``window[5:0]``, ``arm`` and ``arm_start``, and gives:

==================  =====  ======================================================
hit_ready           out    to the merge
ev_valid            out    a closed cluster's event is offered
ev_pixel[5:0]       out    8y + x
ev_time[17:0]       out    first member's timestamp
ev_sync_valid       out    sync reference valid
ev_sync_time[17:0]  out
ev_ready            in     from the binner; the combiner stalls while low
forced              out    pulse: a forced closure (FORCED)
==================  =====  ======================================================

``hsu_binner`` takes the event, ``bin_offset[17:0]``, ``bin_shift[3:0]`` and
``hold``. It drives ``ev_ready = !hold`` and registers E0:

==================  =====  ======================================================
e0_valid            out    event to count
e0_pixel[5:0]       out
e0_bin[7:0]         out
cnt_event           out    pulse (EVENTS)
cnt_syncless        out    pulse (SYNCLESS)
cnt_out_of_range    out    pulse (OUT_OF_RANGE)
==================  =====  ======================================================

6. Event bus, banks and readout
===============================

``hsu_event_bus`` registers E0 into four copies of E1, one for each pin
channel k, which serves banks 2k and 2k+1: ``e1_valid[3:0]``,
``e1_pixel[4*6-1:0]``, ``e1_bin[4*8-1:0]``.

``hsu_bank`` (parameter ``BANK`` 0 to 7) takes its channel's E1 and the
readout request bus, and gives:

==================  =====  ======================================================
ev_valid, ev_pixel  in     E1 of its channel; the bank counts when pixel[2:0]
[5:0], ev_bin[7:0]         equals BANK
rq_valid            in     one-cycle request on the readout request bus
rq_bank[2:0]        in
rq_addr[9:0]        in     {y[2:0], k[6:0]}
rsp_valid           out    pulse: the word read for the request, before clearing
rsp_data[31:0]      out
starve              out    its request has waited 8 cycles or more
clearing            out    the post-reset clear is running
==================  =====  ======================================================

``hsu_readout`` takes ``frame_start`` (pulse), ``clearing[7:0]``,
``rsp_valid[7:0]``, ``rsp_data[8*32-1:0]`` and ``starve[7:0]``, and gives the
request bus, ``hold`` (to the binner), ``rdo_data[7:0]``, ``rdo_valid``,
``rdo_clk_enable``, ``frame_busy`` and ``frame_done`` (pulse).

7. Ring and status
==================

``hsu_ring`` runs on ``ring_clk_int`` and carries a request to
``hsu_status`` by a toggle handshake. The request fields are held from the
toggle until its acknowledge:

==================  =====  ======================================================
req_toggle          out    ring domain, toggles once per command
req_write           out    1 for a write, 0 for a read
req_addr[5:0]       out
req_wdata[31:0]     out
ack_toggle          in     core domain, follows req_toggle when done
ack_rdata[31:0]     in     read data, held from ack_toggle's change
==================  =====  ======================================================

``hsu_status`` holds the registers and counters and drives ``arm`` (with the
clear applied), ``arm_start``, ``link_enable[3:0]``, ``link_reset[3:0]``,
``window[5:0]``, ``bin_offset[17:0]``,
``bin_shift[3:0]``, ``frame_command`` (pulse) and ``irq``. It takes every
counter pulse and delta above, ``mark_valid[3:0]``, ``set_aside[3:0]``,
``clearing`` (any bank), ``frame_busy`` and ``frame_done``.
