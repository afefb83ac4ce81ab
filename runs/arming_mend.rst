Six layouts were built on 12 threads. The first four share one clean
clone, each later one restarting at the stage whose inputs had changed.
The fifth is a clean clone of its own, built from an empty build folder on
another machine, and the sixth a second clone that took a copy of the
fifth's build folder and rebuilt the ECO stage and everything after it.
The figures of the first four come from their logs as they were read at
the time, which did not outlast that machine; the commit messages of
f95e556, c5a3c26, d62caa7 and 1a35af1 hold them too.

===========================================================
arming_mend: the long-absence rule at the arming scan, laid out
===========================================================

1. Change
=========

One fault of the RTL at commit eb981fa was mended in one change of the RTL
(bc0263d) and taken through one new layout run.

The long-absence rule of the interface specification, section 3.1, was
applied only to a link that rejoined while R ran. When no link is in the
merge at an arming, the first link whose mark moves starts R through the
arming scan, and that join (``force_join``) did not set ``late_all``, so a
link back after 5.12 us or more took the words that it held as current.
The scan also took the link's lane head as R's start whenever its lane held
a hit. With hits kept queued through a disable and a restart two wraps
later, R started at a kept hit about 330 cycles after the link's new mark,
and the links that joined a few cycles later, on marks before that R,
dropped their current hits as late. The watch now sets ``late_all`` at any
join of a link whose long-absence flag (``away``) is set, and brings the
flag out to the merge, whose arming scan takes such a link's sampled mark
in place of its lane head. The same path served a set-aside link with
waiting hits that is freed at an arming 5.12 us or more after its last
on-time mark (design review, section 5, case 7).

The reference model starts R at the mark of a link back after a long
absence and holds R while that link drops every word it holds (bc0263d).
The Murphi merge model's rule for a link that starts R does the same
(5b66d4f).

2. Cases against the RTL of eb981fa
===================================

The waiting case of the extra bench has four new phases
(model/make_cases.py, 310e7a3 and c4fe350). Link 3's TDC trails core time
by 200 cycles in each of the first three, so R follows it.

=========================  ==================================================================
Phase                      Input and check
=========================  ==================================================================
kept_hits_at_restart       Link 1 keeps 30 hits queued through CONTROL 0x000. CONTROL 0x0F1
                           executes about 1,715 cycles after the first of them, with links
                           0, 2 and 3 silent for 8 cycles, so link 1 starts R. HITS0 to 3,
                           DROPS0 to 3, EVENTS, SYNCLESS, STATE and IRQ_STATUS are read
                           after 1,000 cycles of traffic.
kept_hits_link_alone       The same keeping, then CONTROL 0x021 (link 1 alone, armed) at the
                           same time and CONTROL 0x0F1 about 265 cycles later.
aside_away_at_arming       Link 2 stops for 1,100 cycles with four hits waiting behind link
                           3's crawl and is set aside. The host disables the other links
                           and arms again, so link 2's first on-time mark frees it and it
                           starts R, its hits about 120 cycles before its mark modulo 2^18.
kept_hits_behind_start     Link 1 keeps 20 hits through CONTROL 0x000. CONTROL 0x001 leaves
                           R unset, CONTROL 0x0F0 lets every link get a mark while disarmed,
                           and CONTROL 0x0F1 executes two wraps and 155 to 160 cycles after
                           the first kept hit, so the arming scan takes all four links and
                           starts R at link 3's mark, ahead of which the kept hits lie.
=========================  ==================================================================

Each phase fails on the RTL of eb981fa (hsu_merge.v and hsu_merge_watch.v
of that commit in a copy of the project, the chip testbench built by
Verilator), which ends ``BENCH FAIL 41 errors in waiting``. The reads
below are cumulative, so DROPS2 carries 0x0d from the earlier phases.

======================  =================  =============  ==========
Phase                   Register           eb981fa        Expected
======================  =================  =============  ==========
kept_hits_at_restart    DROPS0             0x12           0x00
kept_hits_at_restart    DROPS2             0x17           0x0d
kept_hits_at_restart    DROPS3             0x27           0x00
kept_hits_at_restart    HITS3              0x160          0x187
kept_hits_at_restart    EVENTS             0x485          0x4c5
kept_hits_link_alone    HITS1 (rise)       +54            +24
kept_hits_link_alone    DROPS1 (rise)      +0             +30
kept_hits_link_alone    IRQ_STATUS         0x00           0x04
aside_away_at_arming    HITS2 (rise)       +8             +4
aside_away_at_arming    DROPS2 (rise)      +0             +4
kept_hits_behind_start  HITS1 (rise)       +41            +21
kept_hits_behind_start  DROPS1 (rise)      +0             +20
======================  =================  =============  ==========

In kept_hits_at_restart only 2 of the 30 kept hits pass on eb981fa: the
scan starts R at a kept hit 334 cycles after link 1's mark, links 0 and 2
then hold R for about 330 cycles, and the 28 still queued meanwhile age
past the stale limit against link 1's advancing mark. The phase fails on
the other links' drops.

Each half of the mend was also taken alone. With the scan's change and
``late_all`` set only at a rejoin, the first three phases pass, because a
link that starts R at its own mark finds every kept hit either before R or
after its mark, where it reads a wrap old. kept_hits_behind_start fails
there (HITS1 0x20e against 0x1fa and DROPS1 0x03c against 0x050, the 20
kept hits passing as current, and IRQ_STATUS 0xf0 against 0xf4), since R
starts at link 3's mark and the kept hits lie between it and link 1's
mark. With ``late_all`` at every join and the
scan's old lane head, the waiting case fails in the first three phases.

On the RTL of bc0263d the waiting case passes (``waiting: all checks
passed at 437.915 us``), as do the twelve main runs, the other three fault
cases and the merge unit testbench. The joins, rearm and counts files come
out of the generator byte-identical. At c4fe350 the sign-off command's
function groups (``--only lock,design,bench,mutants,coverage``) passed
with coverage 100% / 99.3% and mutants 28 of 30 and 18 of 20.

3. Layouts
==========

Six layouts were built on 12 threads. The first four share one clean
clone, each later one restarting at the stage whose inputs had changed.
The fifth is a clean clone of its own, built from an empty build folder on
another machine, and the sixth a second clone that took a copy of the
fifth's build folder and rebuilt the ECO stage and everything after it. The figures of the first four come from their logs as
they were read at the time, which did not outlast that machine; the
commit messages of f95e556, c5a3c26, d62caa7 and 1a35af1 hold them too.

==============  ========  ===========  ==================================================
Layout          Commit    Built from   Result
==============  ========  ===========  ==================================================
arming_first    bc0263d   empty        stopped in the tree stage
arming_second   f95e556   tree stage   sign-off slack items: setup -0.223 ns
arming_third    c5a3c26   ECO stage    flow: setup -0.460 ns after extraction
arming_fourth   d62caa7   ECO stage    sign-off slack items: setup -0.033 ns
arming_fifth    1a35af1   empty        SIGNOFF PASS; bus plan check failed
arming_sixth    30e2b5c   ECO stage    SIGNOFF PASS; every own check but idle power
==============  ========  ===========  ==================================================

arming_first stopped in the tree stage with ``link 3: no leaf buffer
found``: a bus repeater that placement put on link 3's data_capture[0]
hid the capture register from the search for the link port buffers'
source. The search now runs over the link's capture registers and takes
the first that feeds its next stage directly (f95e556).

arming_second, the same clone rebuilt from the tree stage at f95e556, read
-0.422 ns of setup at 5_1_grt_func with no overflow, and its detailed
routes had no violation. The function ECO round left merge_time's paths
into the combiner's age compare (entry_age, behind clock gates _48689_
and _48684_) at -0.419 ns in the flow. The sign-off command's parasitics
and slack items (``--only parasitics,slack``) read -0.223 ns of setup at
slow on 23 of 18,512 endpoints, with hold passing. The merge_time and
hit_time registers launch those paths at 3.45 ns of clock latency,
behind a second clock gate in the merge's gated tree, against 2.41 ns at
the capture; the paths are deep logic, not wire.

arming_third rebuilt the ECO stage at c5a3c26, whose drive round repaired
setup with the last gasp by sizing and pin swaps. It read +0.034 ns on the
parasitics of the nets before the swaps and -0.460 ns once extracted, as a
swapped net keeps its old pins' parasitics until the extraction.

arming_fourth rebuilt the ECO stage at d62caa7. Its drive round moved the
clock gates of merge_time (_48723_) and hit_time (_48709_) from their
leaves to the net ahead of them, put the off-path loads of two a221oi_1
gates behind buf_2 cells, and sized without pin swaps. The flow read
-0.267 ns after extraction (total -3.695 ns, hold +0.037 ns); sign-off's
slack items read -0.033 ns at slow on two endpoints, the GATE pins of
_48689_ and _48684_, each of which gates six entry_member registers with
4.6 ns of setup slack out of them and about 0.19 ns of hold slack into
them, and hold +0.051 ns. The drive round now puts up to two buf_1 in
front of the CLK pin of a clock gate whose GATE pin fails setup, when the
hold checks at the gate and its registers and the setup checks out of its
registers have room for them (1a35af1).

arming_fifth is a clean clone. ``make route THREADS=12`` at d62caa7 built
it from an empty build folder through detailed routing in 1,504 s; the
stage inputs up to routing are the same at 1a35af1, to which the clone was
then moved, and ``make views THREADS=12`` built the ECO stage, the GDS and
the views in 2,215 s. Through the function ECO round it repeats
arming_second and arming_fourth exactly: 5_1_grt_func -0.422 ns (total
-8.986 ns) with no overflow, no detailed routing violation, and 6_1_eco
-0.419 ns (total -9.158 ns) on its extraction. The drive round made the
moves and buffers of arming_fourth and put one buf_1 in front of the CLK
pin of six clock gates::

    flow: gate _48689_ captures a failing path at -0.419 ns, 0.192 ns of room, 1 buffers in front of its clock
    flow: gate _48684_ captures a failing path at -0.400 ns, 0.191 ns of room, 1 buffers in front of its clock
    flow: gate _48672_ captures a failing path at -0.341 ns, 0.201 ns of room, 1 buffers in front of its clock
    flow: gate _48960_ captures a failing path at -0.306 ns, 0.183 ns of room, 1 buffers in front of its clock
    flow: gate _48961_ captures a failing path at -0.215 ns, 0.193 ns of room, 1 buffers in front of its clock
    flow: gate _48676_ captures a failing path at -0.183 ns, 0.193 ns of room, 1 buffers in front of its clock
    flow: gate _48688_ captures a failing path at -0.158 ns, 0.081 ns of room, 0 buffers in front of its clock
    flow: gate _48683_ captures a failing path at -0.047 ns, 0.100 ns of room, 0 buffers in front of its clock
    flow: 6_1_drive setup_wns -0.231 setup_tns -2.861 hold_wns 0.035 hold_tns 0.000 cell_area 1042981 utilization 52.09
    flow: 6_final setup_wns -0.231 setup_tns -2.861 hold_wns 0.035 hold_tns 0.000 cell_area 1043080 utilization 52.10

The room of two buffers (0.25 ns with the margin) was not there at any
gate, since the hold slack into each gate's registers is about 0.19 ns.
``make signoff-here THREADS=12 SIGNOFF_ARGS=--record`` ended
``SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with setup +0.005 ns at slow (merge_time[2] to
entry_age[13]) and hold +0.051 ns at fast. Of the own checks, TopMetal2
spacing, utilization, scan shift, both reset checks and update latency
passed; idle power failed at 21.8% (idle 7.776 mW over full load
35.702 mW), and the bus plan check failed with 22 faults. Twenty-one of
them were the planned repeater counts and routed figures of the plan,
which were those of disable_stitch; the other was one event bus net at
0.611 ns against the 0.6 ns target, driven by an sg13g2_nor2b_1
(_33247_) whose loads all lie within 100 um, which the bus net rule could
neither buffer nor upsize in either ECO round (0.610 ns in the function
round). The shift round now gives such a gate the next drive strength of
its function (30e2b5c); the rule lives in the shift round alone, so the
function and drive rounds, on which setup was met by 5 ps, stay as they
were, and flow/bus_nets.tcl, which placement also reads, is unchanged.

arming_sixth is a second clone of 30e2b5c that took a copy of the build
folder of arming_fifth; ``make views THREADS=12`` found the stage inputs up
to routing unchanged and rebuilt the ECO stage, the GDS and the views in
2,075 s. The function and drive rounds repeated those of arming_fifth
exactly (6_1_eco -0.419 ns, 6_1_drive -0.231 ns, total -2.861 ns), and
the shift round upsized the event bus gate and buffered one gather net::

    flow: slow bus net _09311_: _33247_ from sg13g2_nor2b_1 to sg13g2_nor2b_2
    flow: 2 slow bus nets: 1 buffered at the driver, 0 drivers upsized
    flow: 6_final changed 6 cells, 8 nets routed again
    flow: 6_final setup_wns -0.231 setup_tns -2.861 hold_wns 0.035 hold_tns 0.000 cell_area 1043084 utilization 52.10

The clone was at 30e2b5c when the sign-off command started and at c23b5e7,
which writes this layout's repeater counts and routed figures into the bus
plan, when the own checks ran. Both commits have the same flow.

4. Results
==========

The layout arming_sixth carries the RTL of bc0263d. Its sign-off,
``make signoff-here THREADS=12 SIGNOFF_ARGS=--record`` in the clone
(2,423 s with the own checks), ended::

    SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ============================================================
Item                               Figure
=================================  ============================================================
Setup, function, slow              +0.005 ns, merge_time[2] to entry_age[13]
Hold, function and shift, fast     +0.051 ns, a bank's w_zero to its SRAM's B_DIN[15]
Readout outputs                    setup +0.191 ns (slow), hold +0.256 ns (fast)
Port skew, slow                    readout 0.236 ns; links 0.265 to 0.416 ns (at most 0.5)
Register clock slew, typical       91.1 ps (at most 150)
Static IR drop                     0.58% (VDD), 0.19% (VSS)
Equivalence, crossings, LVS        6 of 6, 13 of 13, 22 of 22
Coverage, mutants                  100% lines, 99.3% branches; 28 of 30, 18 of 20
Power, workload, typical           34.72 mW
Cell area, utilization             1,043,084 um2, 52.10%
=================================  ============================================================

The own checks: TopMetal2 spacing (no gap under 5 um in 55,954 lines),
utilization (52.10%), bus plan (worst slew 0.497 ns, event), scan shift
(8 of 8 chains, 8,772 flip-flops), both reset checks and update latency
(6 core cycles) passed. The idle power check failed at 21.8% (idle
7.776 mW over full load 35.701 mW) against 15%, as in every layout since
release 1.0. runs/signoff.csv holds the figures of this sign-off, and
runs/arming_mend.png is drawn from the layout's final DEF by
flow/picture.py with the kit's LEF files (the Makefile's KIT_LEFS) in
LEFS.

With the release bars, ``signoff run signoff/leine_hsu.toml --release``
on the same layout with the clone at c23b5e7 (1,652 s) ended::

    SIGNOFF PASS leine_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

5. Not run or open
==================

* Setup is met by 5 ps at slow, on merge_time to the combiner's age
  compare. The flow reads -0.231 ns on the same layout, so it cannot
  steer that margin itself.
* arming_sixth was not built from an empty folder at 30e2b5c; it took the
  routed database of arming_fifth, whose stage inputs up to routing are
  the same. No second clone was built to compare databases.
* The logs of arming_first to arming_fourth did not outlast their
  machine; their figures are those noted when they ran.
* The reference model joins links while disarmed with R unset, where the
  chip joins none until the arming scan; it drops hits kept through a
  disable as stale at the enable, on their unwrapped times, where the chip
  drops them as late at the arming (the counts agree, since the cases read
  no counter in between); and it clears a disabled link's mark at once.
* ``make model`` failed on the open case of the design specification,
  section 8.3, with the merge model of 5b66d4f (merge_release stopped at
  5,591 states). It was not run again on the machine of arming_fifth and
  arming_sixth, which has no rumur.
* The idle power check fails (21.8% against 15%).
* No ECO script or patch outside the flow was used for these layouts.
