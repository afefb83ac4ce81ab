=============================================
merge_fix: returning and re-armed merge links
=============================================

1. Cause
========

Two runs of the chip testbench failed on the frozen RTL (run
weakness_tests). In test=wrapstop, link 2 returns from a stop of 976 core
cycles with three hits that its TDC held through the stop. The merge
watchdog (``hsu_merge_watch``) expects a returning link's mark at the last
trusted mark plus 256 LSB per idle cycle, and its idle count wraps every
1,024 cycles. The first mark after the stop lay 45 cycles ahead of that
time, inside the window of 64 cycles either way, so the mark was trusted,
link 2 rejoined on it and two held hits left the merge as current.

In test=armaside, acquisition is armed while link 2 is set aside behind
three waiting hits and no other link is in the merge. The arming scan in
``hsu_merge`` took the lane heads of every link, set aside or not, so R
restarted at link 2's first waiting hit, which was dropped as late once the
link rejoined. With no waiting hit the scan found nothing and R kept its old
value, and a set-aside link had no way to restart it.

The interface specification settles both cases. A returning link's mark
more than 32 core cycles ahead of the expected time does not let it join
(section 3.1). A link set aside at arming takes no part in restarting R,
and with no link in the merge the first link whose mark advances joins at
once and starts R at its mark or its earliest waiting hit (section 6).

2. Change
=========

The changes are listed below.

==================  ===========================================================
Module              Change
==================  ===========================================================
hsu_merge_watch     ``on_time`` accepts a mark from 64 cycles behind to 32
                    cycles ahead of the expected time (was 64 either way)
hsu_merge_watch     ``freed``: with R not started, a set-aside link whose mark
                    advances is no longer set aside, so the arming scan
                    takes it
hsu_merge           ``scan_include`` takes only the links that the scan joins,
                    so a set-aside link's lane no longer moves R
hsu_merge           ``scan_empty``: a scan that finds no link clears
                    ``merge_valid``, and the next link to move starts R with
                    a scan of its own
==================  ===========================================================

A monitor on a copy of the RTL (not committed) showed the new sequences,
condensed here. In test=wrapstop the held marks are no longer trusted, the
three held hits are dropped while link 2 is still set aside, and the link
rejoins on its first current mark::

    cyc 2586 mark 145561 last 142489 idle 991  on_time 0 trusted 0 aside 1
    cyc 2596 mark 146461 last 142489 idle 1001 on_time 0 trusted 0 aside 1
    drop link2 cyc 2595, 2596, 2600
    cyc 2686 mark 159897 last 142489 idle 67   on_time 1 trusted 1 aside 1
    cyc 2687 rejoin R 156697

The last held mark lies 38.5 cycles ahead of the expected time. In
test=armaside the scan at arming finds no link, and link 2 starts R at its
first waiting hit, which passes with the other two::

    scan empty cyc 1865
    cyc 1902 mark 97333 aside 1 merge_valid 0, freed
    scan done cyc 1907 R <= 96649 join 0100
    hit out cyc 1910, 1911, 1912 link2 time 96649, 96749, 96849

3. Runs
=======

The chip checks ran on the working tree with this change::

    signoff run signoff/leine_hsu.toml --only bench,coverage,mutants,equiv,rtl,crossings,structure -j 4 --out /var/cache/leine_hsu_build/h6/after

Synthesis ran with ``make synth`` in two copies of the tree, each with its
own build directory, one with this RTL and one with the frozen RTL. The
size check then ran on the copy with this RTL::

    signoff run signoff/leine_hsu.toml --only size -j 2 --out /var/cache/leine_hsu_build/h6/size

The rtl check was repeated in the copy with the frozen RTL, against the
same last layout::

    signoff run signoff/leine_hsu.toml --only rtl -j 4 --out /var/cache/leine_hsu_build/h6/rtl_frozen

The merge unit testbench ran on Icarus before and after the change::

    iverilog -g2012 -DFUNCTIONAL -s hsu_merge_tb -o merge.vvp tb/unit/hsu_merge_tb.v rtl/hsu_merge*.v rtl/hsu_clock_gate.v tb/scan/sg13g2_slgcp_1.v
    vvp -n merge.vvp

The check's own lines for the function checks read::

    FAIL  bench        20 of 22 items passed, 64 s
            fail pending/run/test=wrapstop: nothing fails under the pending row leine_hsu:bench:run/test=wrapstop: remove the row
    FAIL  coverage     3 of 4 items passed, 106 s
            fail pending/*: nothing fails under the pending row leine_hsu:coverage: remove the row
    FAIL  mutants      2 of 3 items passed, 656 s
            fail pending/*: nothing fails under the pending row leine_hsu:mutants: remove the row

Every run and bar passed, and only the open rows were left to remove, which
this change does. The figures before and after are compared below.

============================  ===========================  ============================
Figure                        Frozen RTL                   This change
============================  ===========================  ============================
bench runs passing            10 of 12 (weakness_tests)    12 of 12
test=wrapstop HITS2, DROPS2   2, 1, EVENTS 0x144           0, 3, EVENTS 0x142
test=armaside HITS2, DROPS2   2, 1                         3, 0
lines, branches               not judged                   100%, 99.3%
all mutants                   not judged                   28 of 30
control mutants               not judged                   17 of 20
bench CPU time, all runs      40.1 s (weakness_tests)      35.9 s
merge unit testbench          15 of 15                     15 of 15
logic cells (synthesis)       34,717                       34,872
logic cell area               703,241 um2                  705,332 um2
flip-flops                    8,790                        8,790
============================  ===========================  ============================

The synthesis of the frozen RTL in its copy gave the frozen figure of
34,717 logic cells again, so the difference of 155 cells (0.4%) belongs to
this change. The logic cells exclude buffers, ties, pads and SRAMs, as in
the synthesis report. The mutant draw is that of run weakness_tests, except
that mutant 100 went with the old ``scan_include`` expression and another
was drawn in its place. Mutant 99 is the former mutant 97 (link 3 ``stirred`` never set), moved by
the new lines, and still survives for the reason given in run
weakness_tests. The other survivors are 2, 19, 91 and 94, as before.

4. Not run
==========

The checks equiv, rtl, structure and crossings read the final netlist of
the last layout, which predates this change. equiv (6 of 6), structure (7
of 7) and crossings (13 of 13) passed on that layout and say nothing about
this change. rtl failed with 189 of 8,989 registers differing, those of
the merge watchdogs, the arming scan and R, and the centroid sums that
follow the merge output. The same check on the same layout with the frozen
RTL passed (7 of 7), so the layout is of the frozen RTL and the difference
is this change. No layout has been built from this RTL, so equiv, rtl,
gatesim and the flow's timing and area stay open until the next full run.
The outline stays as fixed at RTL freeze, and the 0.3% of added cell area
has not been placed.
