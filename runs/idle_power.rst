==========================================
idle_power: idle power against full load
==========================================

1. Cause
========

The first run of scripts/idle_power.sh on the synthesized netlist failed::

    idle_power: FAIL, idle 6.089 mW over full load 22.810 mW is 26.7% (limit 15%), standard cells, typical corner, 1_synth.v

A per-instance report (report_power -instances) of the idle window showed
clock edges at 1,902 of the 8,761 flip-flops, 564 of them clocked in every
cycle. In the idle run every link sends an IDLE word every four link
cycles, so each link's mark moves and its snapshot handshake runs every 5
to 8 cycles. Each handshake loaded the whole bundle again on both sides,
although only the mark had changed. The largest groups are listed below.

=======================================================  ==========  ===========
Registers (idle, all copies)                             Flip-flops  Power (mW)
=======================================================  ==========  ===========
Count deltas ``cnt_*`` of the FIFO core side, no enable  104         0.56
Merge bounds ``bound_hold``, loaded with an equal mark   90          0.53
Snapshot and returned pointers, both sides               466         0.50
Watchdog cycle counters                                  44          0.27
Snapshot counts, held and seen                           208         0.22
Cycle counter                                            32          0.19
Merge ``merge_last``, no enable                          18          0.11
=======================================================  ==========  ===========

2. Fix
======

Registers that loaded an unchanged value got a load enable, which the
synthesis turns into a clock gate. The snapshot bundle is split into mark,
pointers, counts and returned pointers. Each side loads a part only when it
differs from its own copy, and compares it only in the cycle in which the
handshake takes it, while the bundle stands still. The count deltas load on
a capture that moved a count and clear in the next cycle. The merge loads a
bound only when the head or the mark has moved, and ``merge_last`` only when
R has moved.

A link whose written words have all been popped, and whose counts and mark
validity stand still, now sends a snapshot at most once every 16 link
cycles. Anything else is sent at the next handshake, as before. The marks
that the core sees are then at most about 24 cycles apart, well inside the
64-cycle set-aside limit of the interface specification, which fixes no
crossing rate.

The cycle counter and the watchdog counters count their low four bits on
the free-running clock and load their upper bits on a carry. The four
queue-full flags of a link load only on a change. On links 1 to 3 the SYNC
type is folded to zero in the receiver, so that their SYNC lane logic is
still removed behind the new enables.

3. Results
==========

The figures below come from scripts/idle_power.sh on netlists synthesized
with flow/synth.tcl, at the typical corner without parasitics and with
ideal clocks. Step A adds the load enables, and step C adds the pacing, the
split counters and the full flags. Step A was measured by replaying the
pins that the baseline run recorded, since its port behaviour is the
baseline's. A flip-flop counts as clocked above 0.1 uW and as clocked in
every cycle above 5 uW.

=================================  ==========  ==========  ==========
Figure                             Baseline    Step A      Step C
=================================  ==========  ==========  ==========
Idle (mW)                          6.089       4.262       3.214
Full load (mW)                     22.810      22.040      21.770
Idle over full load                26.7%       19.3%       14.8%
Flip-flops                         8,761       8,765       8,781
Flip-flops clocked in idle         1,902       1,122       1,122
Flip-flops clocked in every cycle  564         334         221
Clock gates                        288         321         334
Cells (logic)                      32,556      33,905      33,958
Cell area (um2)                    678,904     695,198     696,831
=================================  ==========  ==========  ==========

The verdict of step C read::

    idle_power: PASS, idle 3.214 mW over full load 21.770 mW is 14.8% (limit 15%), standard cells, typical corner, 1_synth.v

The report groups of the idle window moved as follows (mW).

==============  ==========  ==========  ==========
Group           Baseline    Step A      Step C
==============  ==========  ==========  ==========
Sequential      5.08        3.27        2.40
Combinational   0.34        0.35        0.24
Clock           0.67        0.64        0.58
==============  ==========  ==========  ==========

The compares add about 400 cells to each FIFO (2.4% of the cell area).
The chip testbench passed all ten runs after each step (``signoff run
--only design,bench``, 18 of 18 items, ``FIGURE events_per_kcycle`` 1000).

4. Merge timing
===============

The worst merge path runs from the lane counts through the bound compares,
the final node and the pop back to the lane counts. None of the new enables
lies on it. The only new load on it is one compare input on each bit of R
for ``merge_last``. Slack on the synthesized netlist after repair_design
(slow corner, no wires) is listed below.

=========================================  ==========  ==========  ==========
Worst slack into merge registers (ns)      Baseline    Step A      Step C
=========================================  ==========  ==========  ==========
From any register                          -1.145      -1.233      -2.391
From merge registers                       -0.125      -0.094      -1.153
=========================================  ==========  ==========  ==========

The mapping spreads these figures more than the change does. Step C leaves
the merge RTL of step A as it was apart from the watchdog counters, which
are not on the path, and still reads 1.06 ns worse. The baseline merge
synthesized alone gave +0.04 ns, a functionally equal rewrite of its SYNC
lane +0.36 ns, and the same baseline with register names kept -1.49 ns.
After repair_timing the merge alone closed with +0.07 to +0.87 ns as the
baseline and +0.58 to +1.06 ns with the changes.

5. Not checked
==============

The 14.8% lies close to the limit. The clock tree, which runs ahead of the
gates, will add more to idle than to full load, so the figure must be taken
again on the final netlist with parasitics. The placed timing of the merge
was not run. Gate-level simulation, coverage, mutants and the crossing
check were not run. The crossing check must accept the compares of a held
bundle with the receiving side's copy, which feed the clock gates of that
copy together with the synchronized request or acknowledge.
