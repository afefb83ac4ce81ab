=============================================
weakness_tests: directed tests of weak cases
=============================================

1. Tests
========

Two known weak cases of the merge got directed runs of the chip testbench,
and the surviving mutants of the function sign-off got a test or a written
argument each. Every expectation comes from the reference model at its three
latency corners, which agree on every register read. The runs and their
result on the frozen RTL are listed below.

================  ==============================================  =================================
Run               Case                                            Frozen RTL
================  ==============================================  =================================
test=wrapstop     link 2 back from a stop of 976 cycles, 48       fails: HITS2 2, DROPS2 1,
                  cycles short of a whole wrap, with three hits   EVENTS 0x144 against 0, 3 and
                  held through the stop                           0x142
test=armaside     arming with link 2 set aside behind three       fails: HITS2 2, DROPS2 1 against
                  waiting hits and no other link in the merge     3 and 0
test=ring (added  two reserved words on link 1 eleven link        passes; catches mutant 93
section)          cycles before its clock stops, LINK_ERRORS
                  read during the stop, six pacing phases
================  ==============================================  =================================

Both failing runs stay in the bench and stand in signoff/pending with their
figures and causes. A failing run stops the coverage and mutant checks,
which need every run to pass, so both stand open as well, and their figures
below come from the other ten runs.

2. Link stopped near a whole wrap
=================================

Link 2 stops on IDLE words while links 0, 1 and 3 carry hits and SYNC words.
After 976 core cycles it returns with three hits that its TDC held through
the stop. Their timestamps lie a wrap old, but modulo 2^18 they lie about 45
core cycles ahead of the current time and after R. The link then waits 48
cycles past them before its next IDLE word, so that the word is no order
error and R has passed the held hits. The model drops all three as late
when the link joins on that word (DROPS2 3, HITS2 0).

The frozen RTL passes two of them as current hits and counts two extra
events. A copy of the testbench with monitors on the merge (not committed)
showed the sequence::

    cycle 1658 link2 timeout (set aside), last trusted mark 142489
    cycle 2586 link2 mark 145561 R 132313 on_time 1 trusted 1 idle 991
    cycle 2587 link2 rejoin 1
    cycle 2639 hit out anode 8 time 145861
    cycle 2640 hit out anode 9 time 146161
    cycle 2688 link2 rejoin on mark 159897, the third held hit dropped

The first mark to arrive after the stop (145561) is that of the last IDLE
word before it, whose snapshot crossed only when the clock ran again, and
the held hits follow it. The cause is ``on_time`` in the merge watch
(rtl/hsu_merge_watch.v, line 53). It accepts a mark up to 64 core cycles
ahead of or behind ``last_mark + 256 x idle_cycles``, and ``idle_cycles``
counts modulo 1,024 cycles, one wrap. After 991 idle cycles the mark lies 45
cycles ahead of the expected 134041, so ``trusted`` (line 54) and ``recent``
(line 70) rise, ``mark_after`` holds against R, and the link rejoins at
cycle 2587 before any current word has arrived. Timestamps alone
can't separate a held word from a current one, but a mark can only lag the
current time, never lead it by more than the mark lag. The interface
specification (section 3.1) now states that a mark more than 32 core cycles
ahead of the expected time does not let a link join, which a one-sided
window in ``on_time`` would meet.

3. Set-aside link at arming
===========================

Link 2 stops behind three hits while link 3 crawls below them, so they wait
and the link is set aside. Links 0, 1 and 3 are then disabled, acquisition
is disarmed and armed, and link 2 returns 40 cycles after the arming, its
mark less than 2^17 LSB after its hits. The model and the RTL differed:

* The model leaves a set-aside link's mark and waiting hits out of the
  restart of R. With no link in the merge, R stays unset until the first
  link joins, which it does on any advanced mark, and R then starts at the
  earliest of that mark and its waiting hits, so all three hits pass.
* The RTL's arming scan takes the lane heads of every link, set aside or
  not, but the marks of links that are not set aside only. R restarts at
  link 2's first waiting hit, link 2 then rejoins by the normal window, and
  its hit at R is dropped as late while the other two pass.

The model's rule was settled in the interface specification (section 6, with
a table of the cases) and stated in the model, because it also makes
re-arming recover a chip whose links are all set aside. The RTL's rule
cannot do that: with no waiting hit the scan finds nothing and R is not
restarted, and with one it pins R to an old hit that current marks lie more
than 2^17 LSB after. The monitored run showed::

    cycle 1865 scan done R <= 96649 join 0000 lanes 0100
    cycle 1913 link2 rejoin 1 R 96649
    cycle 1915 link2 dropped R 96649
    cycle 1917 hit out anode 9 time 96749
    cycle 1918 hit out anode 10 time 96849

The cause is ``scan_include`` in rtl/hsu_merge.v, line 382, which takes
``lane_valid`` of every link where the rule needs ``scan_join``, and the
lack of a path for the no-link case: ``scan_join`` (line 399) is empty,
``force_join`` (line 422) joins nobody, and ``request`` in the merge watch
(line 71) still needs ``mark_after`` against the old R. Mutant 100, which
happens to leave link 2's lane out of the scan here, passes test=armaside
in full.

4. Surviving mutants
====================

The mutant check was run before the tests on 461a240 and after them with
the commands below. The second run was made in a clone of 68782c1 with this
work applied and the two failing runs left out of design.json, since a
failing run stops the check. The third ran on the committed project with
all 12 runs::

    signoff run signoff/leine_hsu.toml --only mutants -j 4 --out /var/cache/leine_hsu_build/h1/mutants
    signoff run signoff/leine_hsu.toml --only bench,mutants,coverage -j 4 --out /var/cache/leine_hsu_build/h1/after_passing
    signoff run signoff/leine_hsu.toml --only bench,mutants,coverage -j 4 --out /var/cache/leine_hsu_build/h1/after

The figures are compared below.

==========================  ==============  ===============================  ==============
Figure                      Before          After, ten runs                  After, 12 runs
==========================  ==============  ===============================  ==============
all mutants                 28 of 30        28 of 30                         not judged
control mutants             15 of 20        16 of 20                         not judged
lines, branches             not run         100%, 99.3%                      not judged
bench runs passing          10 of 10        10 of 10                         10 of 12
bench CPU time, all runs    not run         38.2 s                           40.1 s
==========================  ==============  ===============================  ==============

The check's own lines read::

    before   control  75 % (at least 70), 15 of 20 caught (3 others proved equivalent)
    after    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    after    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    12 runs  OPEN  mutants  error run: with no mutant on, run test=wrapstop of leine_hsu_tb does not pass

The machine was loaded by other work during these runs. The same ten runs
took 30.1 s in an earlier CI run, and the new sections add about 1.0 s of
CPU time (ring 0.3 s, wrapstop 0.35 s, armaside 0.39 s). Each survivor of
the first run was answered as follows.

=======  ==================================================  ============================================
Mutant   Change                                              Answer
=======  ==================================================  ============================================
93       held_error_count of link 1 loaded in every cycle    caught by test=ring, three of six reads
2        SNAP_CYCLES bit 28 cleared between snapshots        argument: needs CYCLES at 2^28
19       bank 5 SRAM write clock inverted                    argument: no port can change
91       link 2 full-drop delta cleared one cycle late       argument: no port can change
94       link 0 read pointer loaded outside the send cycle   argument: latency the specification leaves
97       link 3 ``stirred`` never set                        argument: no outcome the specification fixes
100      scan_include reads lane_valid of link 0 or 1 for    argument: shows only where the frozen RTL
         links 2 and 3                                       fails test=armaside
=======  ==================================================  ============================================

Mutant 93 makes ``counts_moved`` true for one link cycle only, so an error
count that changes while a snapshot is in flight waits for the next paced
snapshot, up to 16 link cycles. With the clock stopped eleven cycles after
the second word, the frozen RTL delivers both counts and the mutant misses
the second at three of the six phases (LINK_ERRORS 0x485 against 0x486).

Mutant 2 shows only in a snapshot taken once CYCLES has reached 2^28, 2.7 s
after reset, about four hours of simulation at the bench's speed.

Mutant 19 writes bank 5 at the falling edge inside the cycle that launches
W, half a cycle before the rising edge that writes it on the frozen RTL.
A port A read at a rising edge can therefore see one write earlier than
before, the one that met it on the same edge. That word is one of the three
that the bank forwards from W, H1 and H2 in both cases, so no count, frame
word or clear changes.

Mutant 91 keeps link 2's full-drop delta for one more cycle. The status
block adds the delta only in the cycle after a capture (``mark_update``),
and two captures lie at least four core cycles apart because the request
must cross back through the link clock's synchronizer, so the extra cycle
is never read.

Mutant 94 lets link 0 load the returned read pointer about two link cycles
earlier, without waiting for the acknowledge to pass its synchronizer. At
the ports this gives fewer queue-full drops when a queue is refilled within
those cycles of a pop and an earlier start of the idle pacing. Both
latencies are left to the implementation, and the model brackets them with
its corners (2 to 14 core cycles for a pop), so no case can fix an outcome
inside that window. In silicon the mutant reads a multi-bit register across
clocks without its handshake, which a zero-delay simulation can't show.

Mutant 97 keeps a set-aside link 3 frozen after its mark has moved, so its
node goes on moving up to two queue heads into its lane and dropping stale
heads while the link is out. After the join the same hits pass or drop as on
the frozen RTL. A probe with link 3 returning behind R found no difference
at the ports, but it showed the frozen RTL dropping 68 of 70 waiting hits
while the link was still out (DROPS3 0x44), where the model counts 4 queue
drops until the join. That early drop is not in the interface specification
and was not taken further.

Mutant 100 changes the arming scan only for a link that is not in the merge,
whose waiting hits the frozen RTL already takes against the settled rule.
Where other links are in the merge, R moves to their bounds in the next
cycles either way. No passing case can tell it from the frozen RTL.

5. Not run
==========

Gate-level simulation of the new runs was not run. They are listed as open
for gatesim, since their cause lies in the RTL. The Murphi merge model was
not changed, so it still leaves out arming. The early drop of a set-aside
link's waiting hits seen in the mutant 97 probe has no test.
