==============================
Leine-HSU integration notes
==============================

Leine-HSU sits between four TDC front-end chips and a host FPGA on the
detector head board. These notes give the board-level sequences and the pad
list. Register fields, word formats and reset behaviour are defined in the
Leine-HSU interface specification and are not repeated here.

1. Power-up
===========

The chip takes a 1.2 V core supply (VDD) and a 3.3 V I/O supply (IOVDD).
``rst_n`` must be held low until both supplies are stable and ``core_clk``,
the four link clocks and ``ring_clk`` are running. ``test_mode`` and
``scan_en`` are tied low on the board for normal operation.

2. Reset and histogram clear
============================

The chip reset is applied as follows:

1. Hold ``rst_n`` low for at least 1 us with every clock running (interface
   specification, section 7.1).
2. Release ``rst_n``. Each domain leaves reset within three edges of its
   clock.
3. The banks then write zero to every word, which takes 1,030 core cycles
   (10.3 us). STATE.clearing reads 1 meanwhile.
4. Wait until STATE.clearing reads 0 before the first frame. An arm written
   during the clear takes effect when it ends.

A single link can be reset with CONTROL.link_reset while the others run. The
bit must stay set for at least 1 us, and the link's first word is accepted
from the fourth ``linkN_clk`` edge after the write that clears it (interface
specification, section 7.2).

3. Arming and first SYNC
========================

Acquisition is started as follows:

1. Write WINDOW and BINNING.
2. Set CONTROL.link_enable for the links in use and let their TDCs send IDLE
   words, so that every link has a valid mark (STATE bits 11:8).
3. Set CONTROL.arm.
4. Events are counted from the first SYNC on link 0 after arming. Hits before
   it are counted in SYNCLESS.

Hits sent while the chip is disarmed are discarded and counted in DISCARDS,
so a long disarmed period leaves nothing behind. The TDC on link 0 must
prescale the laser sync to at least 320 ns between SYNC words.

4. Frame readout
================

A frame is read as follows:

1. Raise ``frame_strobe`` (high and low for at least 30 ns each), or write
   COMMAND bit 0 over the ring.
2. Sample ``rdo_data`` on the rising edges of ``rdo_clk`` and keep the bytes
   with ``rdo_valid`` high. 32,768 bytes follow within about 328 us.
3. Wait for IRQ_STATUS bit 0 (frame done) or for ``irq`` if it is unmasked,
   then clear the bit by writing 1.

Acquisition goes on during the frame, and every event is counted in exactly
one frame. While a frame is read, a pixel column that receives an event in
every cycle loses at most one event slot in 32. The hits that back up are
counted in DROPSn.

5. Register ring access
=======================

The chips on a board are chained from ``ring_out`` to ``ring_in``. Each chip
adds a 40-bit segment. One access to every chip of the chain is made as
follows:

1. Shift in one 40-bit segment per chip, command first, on rising edges of
   ``ring_clk`` with ``ring_load`` low. The segment for the last chip of the
   chain is shifted in first.
2. Hold ``ring_load`` high for at least 8 ``ring_clk`` cycles. Every chip
   executes its command once.
3. Drop ``ring_load`` and shift out the segments, bit 39 first, while the
   next segments are shifted in. A read returns the register value in the
   data field.

A snapshot command (COMMAND bit 1) latches EVENTS and CYCLES together into
SNAP_EVENTS and SNAP_CYCLES, which gives an event rate from two reads.

6. Pads
=======

6.1 Pad list
------------

The pad order on each side is listed below. West and east run from south to
north, and north and south run from west to east. Every signal input is a
``sg13g2_IOPadIn`` and every output a ``sg13g2_IOPadOut30mA``.

====  ==================  ==================  ==================  ==================
No.   West                East                North               South
====  ==================  ==================  ==================  ==================
1     link0_data[0]       link2_data[0]       scan_in[7]          scan_in[0]
2     link0_data[1]       link2_data[1]       scan_in[6]          scan_in[1]
3     link0_data[2]       link2_data[2]       VDD                 VDD
4     link0_data[3]       link2_data[3]       VSS                 VSS
5     link0_clk           link2_clk           IOVDD               ring_clk
6     link0_frame         link2_frame         IOVSS               ring_in
7     link0_data[4]       link2_data[4]       rdo_data[0]         ring_load
8     link0_data[5]       link2_data[5]       rdo_data[1]         ring_out
9     link0_data[6]       link2_data[6]       rdo_data[2]         VDD
10    link0_data[7]       link2_data[7]       IOVDD               VSS
11    IOVDD               IOVDD               IOVSS               IOVDD
12    VDD                 VDD                 rdo_data[3]         core_clk
13    VSS                 VSS                 rdo_data[4]         IOVSS
14    IOVSS               IOVSS               rdo_clk             VDD
15    link1_data[0]       link3_data[0]       rdo_valid           VSS
16    link1_data[1]       link3_data[1]       rdo_data[5]         rst_n
17    link1_data[2]       link3_data[2]       IOVDD               frame_strobe
18    link1_data[3]       link3_data[3]       IOVSS               scan_en
19    link1_clk           link3_clk           rdo_data[6]         test_mode
20    link1_frame         link3_frame         rdo_data[7]         VDD
21    link1_data[4]       link3_data[4]       irq                 VSS
22    link1_data[5]       link3_data[5]       VDD                 scan_in[2]
23    link1_data[6]       link3_data[6]       VSS                 scan_in[3]
24    link1_data[7]       link3_data[7]       scan_in[5]          scan_in[4]
====  ==================  ==================  ==================  ==================

The ring holds 68 signal pads, 8 VDD, 8 VSS, 6 IOVDD and 6 IOVSS pads. Each
link clock sits among its own data pads. The north side carries three I/O
supply pairs between the readout outputs, because its ten 100 MHz outputs
switch together into up to 10 pF each.

6.2 Board timing
----------------

The board must meet the budgets below at the pins. Every budget is taken
against the signal's own clock at the pin.

===============================  ==========  ==========  ==============================
Signals                          Min (ns)    Max (ns)    Reference
===============================  ==========  ==========  ==============================
linkN_data, linkN_frame          1.0         4.0         input after rising linkN_clk
rdo_data, rdo_valid              0.0         4.5         output before next rising
                                                         rdo_clk
ring_in, ring_load               0.0         25.0        input after rising ring_clk
ring_out                         0.0         25.0        output before next rising
                                                         ring_clk
===============================  ==========  ==========  ==============================

``rdo_clk`` is forwarded edge-aligned from ``core_clk``, and the data leave
with a hold delay so that they change after the clock edge at the pin. The
host should route ``rdo_clk`` and the readout lines with matched lengths.
Board loads may reach 10 pF on every output. ``rst_n``, ``frame_strobe`` and
``irq`` are asynchronous.

7. What is not covered
======================

The following are outside what the chip's sign-off covers:

* signal integrity of the board traces, and ground bounce of the north
  outputs beyond the pad models at 10 pF;
* ESD and latch-up beyond the kit's pad cells;
* the package model, since timing is taken at the pad;
* power-up with clocks stopped, and the order in which the two supplies
  rise;
* link timestamps that do not follow the TDC rules of the interface
  specification, section 2.2 (words out of order are discarded and counted);
* scan test patterns (the chains are built and their shift is checked, but
  no ATPG run is part of the project).

The SRAM figures rest on the kit's abstract timing and power models, so the
power and timing results that include the SRAMs are estimates.
