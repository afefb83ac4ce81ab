=====================================================
merge_mend: the mended merge and link reset, laid out
=====================================================

1. Change
=========

Four faults of the RTL of release 1.1 (commit a1f20f3) were mended in one
change of the RTL and taken through a new layout run.

================================  ===============================================  ============================
Fault                             Mend (RTL)                                       Case (extra bench)
================================  ===============================================  ============================
A link whose TDC trails the       A link joins on any mark that moved on time,     joins (links with the
others never joins                wherever it lies against R. A mark behind R      phases trailing_join,
                                  holds R, and the link's words up to R are        tie_after_return and
                                  dropped as late until its bound passes R         large_lag)
                                  (hsu_merge_watch, hsu_merge_link,
                                  hsu_merge_sync; 611f106, 676e37b).
Re-arm leaves links set aside     With R not started, a set-aside link is freed    rearm (armaside with
                                  only by an on-time advance, so a held word       rearm_after_stop and
                                  neither frees nor joins it (611f106).            rearm_held_hit)
Hits of a set-aside link are      The purge is removed. A link that joins 512      waiting (wrapstop with
dropped while it is out           core cycles or more after its last on-time       aside_hits_wait)
                                  mark takes every word it holds as late until
                                  its queues first run empty (611f106).
A link reset adds to the error,   The core side of a link clears on the CONTROL    counts (reset with
discard, drop and SYNC loss       flip-flop that resets its link side, from the    reset_counts)
counters                          first core edge of the reset (hsu_core,
                                  hsu_status; 611f106).
================================  ===============================================  ============================

A review of the first design of the changed rule found that while R stood
still for a link that joined behind it, the other links' marks could run
more than half a wrap ahead of R and take their own hits as late (a TDC
trailing by about 495 cycles or more). The behind-R test now serves only
the joining link (676e37b), and the interface specification bounds the lag
at 480 core cycles.

The twelve runs of the main bench are locked and the bench may hold no
more, so the four cases run as an extra bench of the same testbench
(signoff/leine_hsu.toml), which the coverage and mutant checks run and
require to pass. Each repeats a main case and adds its phases.

2. Cases against the RTL of release 1.1
=======================================

Each case was run on a copy of the project with the merge, core and status
RTL of a1f20f3 (``signoff run ... --only design,coverage`` with one case in
the extra bench). Each fails on its own fault:

=======  ==========================================================================
Case     First failing check on a1f20f3
=======  ==========================================================================
joins    ``register 09 reads 0000024b, expected 000002ab`` (HITS1 stays, 44 errors)
rearm    ``register 08 reads 0000005e, expected 0000007c`` (HITS0, 9 errors)
waiting  ``register 0d reads 00000002, expected 00000000`` (DROPS1 while link 1 is out)
counts   ``register 05 reads 00000002, expected 00000000`` (IRQ_STATUS after a link reset)
=======  ==========================================================================

The large_lag phase of joins fails on 611f106, before the review's mend
(HITS0 0x302 against 0x340, DROPS0 0x3e against 0). On the final RTL the
twelve main runs and the four cases pass, with 100% of lines and 99.3% of
branches covered and 28 of 30 and 18 of 20 mutants caught.

3. Layouts
==========

Three layouts were built on 12 threads, in clean clones with empty build
folders: the first in a clone of its own, the other two in turn in a second
clone, each restarting at the stage whose inputs had changed.

First, commit 611f106 (``make views``, then ``make signoff-here`` on 3
threads). Sign-off
gave ``SIGNOFF FAIL leine_hsu (not signed off): 21 passed; failed: gatesim,
equiv, rtl, crossings, power, ir, slack, electrical, record``:

* equiv and rtl found 9 registers whose next states differ: link 2's
  data_capture and frame_capture. The scan chain had joined
  data_capture[0]'s Q to the SCD pin of the FIFO write address register,
  whose clock is gated, and the tree stage took that register's leaf as
  the next stage and fed link 2's port buffers from the gated net. The
  capture registers then clocked only with the write address, so gatesim
  and the workload on the final netlist failed too (power, ir).
* Setup failed by 0.261 ns at slow on 22 endpoints, all behind one
  dlygate4sd3_1 at the Q of the merge's hit_time[4] that only the
  combiner's entry_time registers need.
* Removal failed by 0.024 ns at fast on 6 FIFO head entries, and two
  SRAM A_DOUT pins of bank 2 carried 69.9 fF against 64 fF.
* crossings found the link reset flip-flops under new names, as synthesis
  now names each after a core-side clear that it drives.

Fixes: the tree stage finds the next stage through D pins alone
(06e21e9); the drive round moves a sink on a failing setup path behind a
hold delay cell to the delay cell's input net when its hold slack allows
(bc3da3e); the crossing entry takes the new names.

Second, the second clone, built from an empty folder at bc3da3e through
detailed routing and from the tree stage on at 06e21e9 (61 min). Its sign-off,
run with case files that the lock refused, passed every slack,
electrical, crossing, equivalence, gatesim, power, IR, routing and mutant
item and failed two clock items:

* port_skew/func/slow/core_clk: rdo_byte_valid 0.547 ns ahead of the mean
  of the nine readout port registers, against 0.5 ns;
* slew/typ: 215.8 ps at typical on 18 register clock pins, against
  150 ps, where eight leaf buffers sat up to 420 um from their registers.

Fix: the drive round moves a leaf whose register clock pins see more than
0.18 ns at slow to the middle of the box around its parent and its
registers and makes it a buf_16, and puts a buf_8 in rdo_byte_valid's
clock when it is more than 0.4 ns ahead (3bf5860). A trial on the
second layout's 6_1_eco read 0.174 ns at slow (0.290 ns before) and
rdo_byte_valid 0.453 ns ahead.

Third, the second clone from the ECO stage on at 3bf5860, which rebuilt the
ECO rounds, the GDS and the views in 30 min. The drive round moved the
eight leaves and added rdo_valid_clkbuf as in the trial. The clone then
moved to 828560f, whose stage inputs are those of 3bf5860 (no content
stamp changed), and ``make signoff-here THREADS=12 SIGNOFF_ARGS=--record``
ran the sign-off command and the own checks (35 min 47 s)::

    SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

4. Results
==========

The sign-off figures of the three layouts are below. The first two are
those of their sign-off runs, which ran in full on the first layout and
up to the decks on the second.

=======================================  ====================  ====================  ====================
Figure                                   611f106               06e21e9               3bf5860 (final)
=======================================  ====================  ====================  ====================
Setup, func slow (ns)                    -0.261                pass                  +0.248
Hold, fast (ns)                          -0.024 (removal)      pass                  +0.046
Readout outputs, setup / hold (ns)       n/a                   pass                  +0.348 / +0.274
Port skew, readout / links (ns)          n/a                   0.547 / pass          0.443 / 0.048-0.450
Register clock slew at typical (ps)      n/a                   215.8                 107.3
Electrical pins over                     2                     0                     0
Equivalence, RTL check                   9 registers differ    pass                  pass
IR drop VDD / VSS                        error                 pass                  0.43% / 0.26%
DRC, LVS                                 pass, 22 of 22        not run               no marker, 22 of 22
Synthesized cells                        33,891                33,955                33,955
Cell area (um2), utilization             1,043,784, 52.11%     n/a                   1,044,419, 52.12%
=======================================  ====================  ====================  ====================

Own checks on the final layout: TopMetal2 spacing (no gap under 5 um in
55,954 lines), utilization 52.12%, scan 8 of 8 chains of 1,096, reset_x on
RTL and netlist and update latency (6 cycles) pass. The bus plan check
failed against the routed table of closure_fifth, since the placement has
changed (link 0 routed 981 um against 1,590 um), and passed once the bus
plan took this run's repeater counts and routed figures (e5f9d8d). Idle
power fails as before: 22.5% (idle 8.178 mW, full load 36.289 mW).

5. Not run or open
==================

After the run, the checkout moved to a572ff6, which changes documents
only, and the sign-off command ran with the release bars (27 min 41 s)::

    signoff run signoff/leine_hsu.toml --release --out build/signoff/release
    SIGNOFF PASS leine_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed there against runs/signoff.csv of the run. The
release bars leave out the extra bench. No second clone of the final
commit was built from an empty folder. The merge model fails on an open case (a
link clock that stops before its first mark has reached the merge), which
the interface specification forbids as an input and the design review
lists. A link disabled and enabled again while its clock is stopped stays
out of the merge until its link reset, as the interface specification
states. The ECO round's clock leaf rule was judged on this layout alone.
