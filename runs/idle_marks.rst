=============================================
idle_marks: paced marks and a still word bus
=============================================

1. Cause
========

The planned idle design counts a mark crossing for every IDLE word of an idle
link. On release 1.0's RTL (commit 214d178) the snapshot of a link with
nothing queued was already paced to once in 16 link cycles (run idle_power).
In the idle window of the chip testbench each link ran 625 handshakes in
100 us, one in 16 link cycles, and the read-side unit gates of the FIFOs
never opened. What still switched with every IDLE word, one in four link
cycles, was the receiver's word register, which drives the word bus to the
FIFO's write port and on link 0 the SYNC lane time to the south centre, and
the receiver's mark, which drives the mark bus to the snapshot registers on
the FIFO's write side. Both buses changed about two bits per IDLE word.

2. Fix
======

The receiver now keeps the time of the last accepted word for its order
check apart from the mark that goes into the snapshot, and paces the mark.
The mark takes the last time at once with a HIT or SYNC, while words written
by the link have not been seen popped, and on the first word after a reset
or enable. A link that sends only IDLE words moves its mark at most once in
16 link cycles and takes the latest time on the 16th. Every mark move flips
a toggle, and the FIFO's write side starts a snapshot on a flip, on a moved
count, or while words are queued. The pace counter moved from the FIFO into
the receiver. The word check reads the type, channel and timestamp from the
three byte registers, which hold the word through the check cycle, so an
IDLE word no longer loads the word register. The rules and their margins
were written as a new section 2.5 of the design specification.

The change is not in the project's RTL. It saves 0.14 mW of idle power
without wires (section 4), far from what the idle target needs, and it has
been through no layout or sign-off run. It is kept as runs/idle_marks.patch,
a diff against commit cf97854 written by ``git diff``, which holds the RTL,
the unit testbench, the reference model check, scripts/idle_activity.py and
the specification section. ``git apply runs/idle_marks.patch`` on that
commit gives the sources of the runs below.

3. Verification
===============

The commands below were run from the project root. The chip testbench and
the function checks ran through the sign-off command::

    signoff run signoff/leine_hsu.toml --only design,bench -j 2 --out <scratch>/signoff_bench2
    signoff run signoff/leine_hsu.toml --only mutants,coverage -j 2 --out <scratch>/signoff_mutcov
    make model
    bash scripts/reset_x.sh rtl
    bash scripts/reset_x.sh netlist
    bash scripts/update_latency.sh

The front end unit testbench gained a pacing test. The link sends 120 IDLE
words back to back, 60 with random gaps, a hit held in its queue with 60
IDLE words behind it, and 40 stretches of 4 to 19 IDLE words each followed
by a hit. It checks that the word bus and the SYNC lane time stand still and
the mark moves at most once in 16 link cycles while only IDLE words arrive,
that the snapshots of back-to-back IDLE words reach the core 16 link cycles
apart within one core cycle, that the mark of a queued word or of a word
behind queued words reaches the core within 140 ns of its last beat, and
that an idle word's mark takes at most 16 link cycles longer. It ran on
Icarus against the RTL with the SRAM's behavioural model::

    iverilog -g2012 -DFUNCTIONAL -s hsu_front_tb -o front.vvp tb/unit/hsu_front_tb.v rtl/hsu_link_rx.v \
        rtl/hsu_anode_fifo.v rtl/hsu_sync_queue.v rtl/hsu_sync_cell.v rtl/hsu_reset_sync.v \
        rtl/hsu_clock_gate.v rtl/hsu_sram_256x32.v tb/scan/sg13g2_slgcp_1.v \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    vvp -n front.vvp +seed=N [+link_slow]

The test was seen to fail on each of the inputs below, and it passes on the
new RTL with seeds 1 to 7 at both clock ratios.

=================================================  ==================================================
Input                                              Result
=================================================  ==================================================
release 1.0 receiver and FIFO                      fails: word bus driven by an IDLE word, mark moved
                                                   twice in 16 link cycles
pace of 24 link cycles                             fails: idle marks 230 to 240 ns apart, idle mark
                                                   313 ns after its last beat
pace of 8 link cycles                              fails: idle marks 70 to 80 ns apart
hit that waits for the pace                        fails: queued word's mark after 241 ns
=================================================  ==================================================

The results of the new RTL are listed below.

=========================================  =================  =================
Check                                      Link 1% fast       Link 1% slow
=========================================  =================  =================
Front end unit testbench, pacing included  pass               pass
Snapshots of back-to-back IDLE words       150 to 160 ns      160 to 170 ns
Last beat to mark, queued word (worst)     128.9 ns           130.4 ns
Last beat to mark, idle word (worst)       237.2 ns           241.4 ns
=========================================  =================  =================

Release 1.0's receiver gives the same latencies (128.8 and 129.8 ns queued,
237.1 and 241.4 ns idle, seed 1), so no queued word is delayed. The other
results are listed below.

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
Chip testbench, 12 runs                     20 of 20 items, ``FIGURE events_per_kcycle`` 1000
Coverage                                    lines 100% (1,123), branches 99.5% (559 of 562)
Mutants                                     28 of 30 caught, control 17 of 20 caught
``make model``                              bank_pipeline and merge_release pass (11,846,872
                                            states in 177 s), mark_pacing passes
scripts/reset_x.sh rtl and netlist          pass, every output known from 0.0 ns
scripts/update_latency.sh                   pass, 6 core cycles on 8 of 8 banks
==========================================  ==================================================

Five mutants survive. A snapshot counter bit stuck at 0 and an inverted bank
5 SRAM clock lie outside the link path. Two load registers that hold their
value anyway (the count deltas of link 2 and the popped pointers returned to
link 0), which a zero-delay simulation can't tell apart, and the last forces
the set-aside branch of link 3's stirred flag. The reference model's check
of its own paced marks (model/mark_pacing.py) fails with an idle lag of 20
core cycles and with hits that wait for the pace.

4. Idle activity and power
==========================

Both netlists were synthesized with flow/synth.tcl (``make synth``), the
release 1.0 one from an export of commit cf97854. Each was recorded and
replayed with the commands of scripts/idle_power.sh, and its power was read
with sta at the typical corner without parasitics and with ideal clocks,
since that script needs a SPEF. The toggles come from scripts/idle_activity.py
on the idle activity file::

    python3 scripts/idle_activity.py build/leine_hsu/1_synth.v <work>/idle.saif.window

The toggles of the 100 us idle window (cycles 3,000 to 13,000), summed over
the four links, are listed below.

=================================================  ============  ============
Group                                              Release 1.0   Paced marks
=================================================  ============  ============
Word register, output toggles                      19,964        0
Word register, flip-flops clocked                  124 of 156    4 of 140
Mark register, output toggles                      19,964        7,464
Mark register, clock pin toggles                   440,002       175,002
Last time, check pulses and pace, output toggles   95,006        119,970
Handshake request and acknowledge, toggles         5,002         5,002
Mark synchronizers, output toggles                 10,008        10,008
Mark capture in the core, output toggles           9,968         9,968
Read-side unit gate enables, toggles               0             0
Merge unit gate enable, toggles                    1,251         1,251
Flip-flops clocked in the window                   1,063         1,027
=================================================  ============  ============

The power groups are listed below in mW.

=================================  ============  ============
Figure                             Release 1.0   Paced marks
=================================  ============  ============
Idle, standard cells               3.312         3.173
Full load, standard cells          22.350        22.496
Idle over full load                14.82%        14.10%
Idle, SRAM macros                  0.023         0.006
Cells (logic)                      34,872        35,077
Cell area (um2)                    705,332       708,868
=================================  ============  ============

The idle standard cells lose 0.139 mW and full load gains 0.146 mW. The
gain comes from the last time, which loads with every word beside the mark,
and from the pace counter, which runs while words arrive. The SRAM figure
falls because the FIFO's data inputs no longer switch.

5. Not checked
==============

The figures rest on synthesized netlists without wires, so the word and
mark buses count only their pin loads. On the die the word buses of links 1
and 3 run about 1.3 mm with 75 and 80 repeaters (bus plan), and their saving
in idle is larger than the table shows. It was not measured, because no
placed or routed database of the new RTL was built. The snapshot rate, and
with it the synchronizers, the core-side capture and the merge gate, is the
same as in release 1.0, since the interface's 16-cycle bound was already
used. A longer pace would break that bound. The Murphi merge model lets a
snapshot cross at any time within a step, which covers the pacing, and was
not changed. Gate-level simulation, equivalence, the crossing check and timing
were not run on the new RTL. The cell area grows by 0.5%, which raises
utilization by about 0.08% once the routed growth of 1.47 is applied.
