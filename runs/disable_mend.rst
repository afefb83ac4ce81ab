=========================================================
disable_mend: hits kept through a link disable, laid out
=========================================================

1. Change
=========

One fault of the RTL at commit 6c82c9d was mended in one change of the RTL
(a4ddce8) and taken through one new layout run.

The merge watch cleared its long-absence flag, and restarted its count of
cycles since the link's last trusted mark, whenever the link was not
usable. A disable therefore cleared both. Hits queued on a link when it is
disabled stay queued, so a link enabled again a wrap or more later judged
its queued heads by their age from its new mark modulo 2^18, and the part
of them that fell between R and that mark passed as current hits, binned
against a SYNC wraps after them. The count now runs on through a disable,
restarting only on a trusted mark or a link reset and held at zero until
the link's first trusted mark after a reset or link reset (the new
``counted`` flag). The long-absence flag is cleared only by the join or a
link reset. A link that joins 512 core cycles or more after its last
on-time mark, disabled or set aside meanwhile, therefore drops every word
it holds as late until its queues first run empty (interface
specification, sections 2.3 and 3.1). The reference model keeps the time of the last trusted mark
through a disable in the same way.

The same restart kept a link that was disabled and enabled again while
its clock was stopped out of the merge until its link reset: the receiver
never saw the disable and kept its mark, while the count restarted at the
enable, so no later mark was on time (design review, section 5, case 6).
With the count running on, such a link returns like a set-aside one.

2. Cases against the RTL of 6c82c9d
===================================

The waiting case of the extra bench has two new phases (model/make_cases.py):

=======================  =====================================================================
Phase                    Input and check
=======================  =====================================================================
queued_through_disable   Link 3's TDC trails core time by 200 cycles, so R follows it. Ten
                         hits on link 2, one every 14 cycles, wait behind R when CONTROL
                         0x0B1 disables the link. CONTROL 0x0F1 executes two wraps and 130
                         to 135 cycles after the first of them. HITS2, DROPS2 and IRQ_STATUS
                         are read 1,000 cycles after the disable, 200 cycles after the
                         enable, and after six later hits of link 2.
enabled_while_stopped    Link 1 is set aside by a clock stop of about 440 cycles, and is
                         disabled and enabled again while its clock is stopped, the enable
                         120 cycles before the restart. HITS1, DROPS1, LINK_ERRORS, STATE
                         and IRQ_STATUS are read after the restart and four hits.
=======================  =====================================================================

Both were run on a copy of the project with rtl/hsu_merge_watch.v of
6c82c9d (``signoff run ... --only design,coverage`` with the waiting case
alone in the extra bench), which ended ``BENCH FAIL 7 errors in waiting``:

==========================  =========================  ===================  ==========
Phase, read                 Register                   Read on 6c82c9d      Expected
==========================  =========================  ===================  ==========
queued, after the join      HITS2                      0x0a                 0x00
queued, after the join      DROPS2                     0x03                 0x0d
queued, after the join      IRQ_STATUS                 0x00                 0x04
queued, after later hits    HITS2, DROPS2, IRQ_STATUS  0x10, 0x03, 0x00     0x06, 0x0d, 0x04
enabled_while_stopped       HITS1                      0x156                0x15a
==========================  =========================  ===================  ==========

DROPS2 reads 3 before the phase, from the case's earlier phases. A copy
without the first phase failed on the second alone (HITS1 0x78 against
0x7c). On the RTL of a4ddce8 the waiting case passes (``waiting: all
checks passed at 182.315 us``), and so do the twelve main runs and the
other three fault cases (``--only design,bench,coverage``). The joins,
rearm and counts files came out of the generator byte-identical.

3. Layouts
==========

Four layouts were built on 12 threads. The first two share one clean
clone (build/checkout_e), the second restarting at the ECO stage; the third
and the fourth are clean clones of their own, each built from an empty
build folder.

First, commit a4ddce8 (``make views``). Through global routing the run
repeats merge_mend closely: 5_1_grt_func read -0.019 ns of setup in the
flow (merge_mend -0.079 ns), the global routes have no overflow and the
detailed routes no violation. The ECO stage failed setup. The function ECO
round's hold repair, which judges new nets on wire load models, put a
dlygate4sd3_1 (hold26030) in front of a 134 fF wire to the B_MEN and B_REN
pins of link 1's FIFO macro::

    flow: extracted 6_1_eco setup -1.2637002912892232 ns (total -3.348251548566874 ns), hold -0.012459589268539531 ns
    flow: 2 sinks on failing paths behind hold delays, 0 can skip them
    flow: after 5 buffers resized and 0 sinks moved, setup -0.9470655638895066 ns (total -1.5785293519106218 ns), hold -0.012459589268539531 ns
      2    0.134    0.699    1.188   12.766 v hold26030/X (sg13g2_dlygate4sd3_1)
                     0.937    0.041   12.807 v u_core.g_front[1].u_anode_fifo.u_sram.u_macro/B_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                      -0.963   slack (VIOLATED)

The drive round would have moved the two pins ahead of the delay cell, but
its rule compared their hold slack, 0.69 ns at fast, with the delay that
the move skips at slow, 1.23 ns, while at fast the cell and its wire take
0.44 ns. The rule now takes the hold path to the sink at each corner and
compares its slack with the delay skipped on that path, and it removes a
delay cell that loses every load (fc49d44). The first layout was not
signed off.

Second, the same clone at fc49d44, rebuilt from the ECO stage on by
``make views`` (38 min)::

    flow: split u_core.g_front[1].u_anode_fifo.u_sram.u_macro/B_MEN from net26029 to net16287, skips 1.225 ns, hold slack slow {2.499 ns over 1.148 ns} fast {0.696 ns over 0.439 ns}
    flow: split u_core.g_front[1].u_anode_fifo.u_sram.u_macro/B_REN from net26029 to net16287, skips 1.225 ns, hold slack slow {2.465 ns over 1.107 ns} fast {0.685 ns over 0.439 ns}
    flow: removed sg13g2_dlygate4sd3_1 hold26030 without loads
    6_final setup_wns 0.005 setup_tns 0.000 hold_wns 0.031 hold_tns 0.000 cell_area 1045114 utilization 52.13

Its sign-off (``make signoff-here THREADS=12 SIGNOFF_ARGS=--record``) passed
every slack item, with setup +0.258 ns at slow and hold +0.044 ns at fast,
and DRC, LVS, equivalence, IR drop, gatesim, coverage and mutants, and
ended ``SIGNOFF FAIL leine_hsu (not signed off): 26 passed; failed:
crossings, clocks, electrical``:

* crossings: the first stages of link 1's reset synchronizer and arm
  synchronizer fed lockup latches (scan_lockup_2_555, scan_lockup_1_249).
  The scan stitch kept first stages off the end of a chain but not off the
  end of a domain's part of it, ahead of the lockup latch;
* clocks: ``port_skew/func/slow_1p08V_125C/link1_clk: 0.52857 ns (at most
  0.5)``, link 1's nine port registers at 2.066 ns against the link's mean
  of 2.595 ns, with more than 1.4 ns of hold slack at their D pins;
* electrical: place18063/X, a buf_1 on 7 loads spread over 750 um, at
  310.7 fF against 300 fF at slow. The flow's own report showed it from
  6_1_eco on, a load that the ECO round's own edits left.

Fixes (1d00f77): the stitch moves a first stage away from the end of each
domain's part of a chain; the drive round gives a buf_8 to every buf_1 and
buf_2 whose net carries more than 0.25 pF at slow, and puts a buf_8 in
front of each port buffer of a link whose port registers come more than
0.4 ns ahead of the mean arrival of the link's registers. A trial of the
round on the second layout's 6_1_eco upsized place18063 and two more
buffers and delayed the port buffers of links 1 (0.552 ns ahead in the
flow) and 2 (0.422 ns).

Third, a clean clone (build/checkout_f) of 1d00f77, built from an empty
folder with ``make views``.

Its placement, tree and routes differ from the first two layouts from the
scan stitch on. The ECO round started from -2.290 ns of setup on the
extracted routes, whose worst path ran from a sdfrbpq_1 on 0.242 pF through
a hold delay in front of the same B_REN pin, and ended at -0.440 ns with no
failing path behind a hold delay. The drive round then
resized nine weak buffers, four of them for their load, and delayed
link 1's two port buffers::

    flow: extracted 6_1_eco setup -0.440253179706588 ns (total -4.458102457822903 ns), hold -0.011891266086160637 ns
    flow: 4 weak buffers over 0.25 pF
    flow: link 1 port registers 0.556 ns ahead of the mean of 294 link registers
    flow: link1_port_clkbuf_5_delay in front of link1_port_clkbuf_5
    flow: link1_port_clkbuf_6_delay in front of link1_port_clkbuf_6
    6_final setup_wns -0.006 setup_tns -0.006 hold_wns 0.032 hold_tns 0.000 cell_area 1045878 utilization 52.14

The flow took 96 min to the views, sharing the cores with the second
layout's sign-off for its first 40 min. ``make signoff-here THREADS=12
SIGNOFF_ARGS=--record`` then gave::

    SIGNOFF FAIL leine_hsu (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

Every item but one passed, with setup +0.259 ns at slow, hold +0.044 ns at
fast and link 1's port registers 0.470 ns from the link's mean. The
crossing check still found link 1's reset and arm synchronizers ahead of
the lockup latches scan_lockup_2_555 and scan_lockup_1_249. The test of
1d00f77 looks only at the direct drivers of D and RESET_B, and a placement
buffer (place19574) stands in front of the arm synchronizer's D and an
o21ai_1 that joins rst_n and the link clear in front of the reset
synchronizer's RESET_B. Commit 2755244 takes the stage1 registers of the
synchronizer cells by name as well. On this layout's final database it
marks 58 flip-flops, all 25 synchronizer first stages among them, and the
chain order computed there ends no domain's part of a chain on one. The
floorplan and scan check had looked only at the end of each chain and
passed this layout's 3_3_place_gp; from fd60966 on it fails there on the
same two synchronizers feeding lockup latches.

Fourth (disable_stitch in the run table), a clean clone (build/checkout_g)
of 5a34f99, whose stage inputs are those of 2755244 (the stitch's name
rule), built from an empty folder with ``make views`` in 84 min. Its
synthesized netlist and global placement repeat the third layout's (the
same 985 bus repeaters); from the scan stitch on, the placement differs. The floorplan and scan check passed on
its 3_3_place_gp, with 15 lockup latches and chains of 1,096 and 1,097
flip-flops. Global routing read -0.100 ns of setup in the flow at
5_1_grt_func with no overflow. The ECO round started from -1.992 ns on the
extracted routes and ended at -0.345 ns; the drive round then resized
eight weak buffers, one of them for its load, moved five clock leaves and
delayed rdo_byte_valid's clock and link 1's two port buffers (link 1's
port registers 0.564 ns ahead of the link's mean in the flow); the shift
round put in seven hold buffers::

    flow: extracted 6_1_eco setup -0.3448992300492084 ns (total -3.310766865481711 ns), hold -0.02447275784625165 ns
    flow: link 1 port registers 0.564 ns ahead of the mean of 294 link registers
    flow: after 8 buffers resized and 0 sinks moved, setup 0.017310597889532583 ns (total 0.0 ns), hold -0.02447275784625165 ns
    flow: extracted shift hold -0.13665491347532124 ns, setup 1.9419861823858893 ns
    6_final setup_wns 0.020 setup_tns 0.000 hold_wns 0.031 hold_tns 0.000 cell_area 1045461 utilization 52.13

``make signoff-here THREADS=12 SIGNOFF_ARGS=--record`` (56 min with the own
checks) then gave::

    PASS  crossings    13 of 13 items passed, 115 s
    PASS  drc          3 of 3 items passed, 2371 s
    PASS  lvs          22 of 22 items passed, 2411 s
    SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.238 ns at slow (merge_time[0] to link 1's count[0]), hold
+0.044 ns at fast, and the worst link port skew 0.444 ns (link 1).

.. image:: disable_mend.png
   :width: 600

The picture was drawn from the fourth layout's final DEF by
flow/picture.py, with the kit's LEF files (the Makefile's KIT_LEFS) in
LEFS.

4. Results
==========

The sign-off figures of the last three layouts are below.

=======================================  ====================  ====================  ====================
Figure                                   fc49d44 (second)      1d00f77 (third)       5a34f99 (fourth)
=======================================  ====================  ====================  ====================
Verdict                                  FAIL, 26 passed       FAIL, 28 passed       PASS, 29 passed
Setup, func slow (ns)                    +0.258                +0.259                +0.238
Hold, fast (ns)                          +0.044                +0.044                +0.044
Readout outputs, setup / hold (ns)       +0.398 / +0.127       +0.351 / +0.152       +0.423 / +0.112
Port skew, readout (ns)                  0.434                 0.421                 0.443
Port skew, links 0 to 3 (ns)             0.298 to 0.529        0.197 to 0.470        0.172 to 0.444
Register clock slew at typical (ps)      119.7                 104.6                 105.1
Electrical pins over                     1                     0                     0
Crossings                                10 of 13              10 of 13              13 of 13
IR drop VDD / VSS                        0.63% / 0.19%         0.50% / 0.19%         0.52% / 0.19%
DRC, LVS                                 no marker, 22 of 22   no marker, 22 of 22   no marker, 22 of 22
Equivalence, gatesim                     pass                  pass                  pass
Coverage, lines / branches               100% / 99.3%          100% / 99.3%          100% / 99.3%
Mutants                                  28 of 30, 18 of 20    28 of 30, 18 of 20    28 of 30, 18 of 20
Synthesized cells                        33,955                33,955                33,955
Cell area (um2), utilization             1,045,114, 52.13%     1,045,878, 52.14%     1,045,461, 52.13%
=======================================  ====================  ====================  ====================

Own checks on the third layout: TopMetal2 spacing (no gap under 5 um in
55,954 lines), utilization 52.14%, scan 8 of 8 chains with 8,772
flip-flops, reset_x on RTL and netlist and update latency (6 cycles) pass.
The bus plan check failed against the routed table of merge_mend, since
the placement has changed (link 1 routed 1,325 um against 1,170 um), and
passed once the bus plan took this run's repeater counts and routed
figures. Idle power fails as before: 22.8% (idle 8.235 mW, full load
36.105 mW).

Own checks on the fourth layout: TopMetal2 spacing (no gap under 5 um in
55,954 lines), utilization 52.13%, scan 8 of 8 chains with 8,772
flip-flops, reset_x on RTL and netlist and update latency (6 cycles) pass.
The bus plan check failed against the third layout's routed table (link 1
routed 81 repeaters against 82, link 2 on Metal1 to Metal5 against Metal1
to TopMetal1) and passed once the bus plan took this layout's routed
figures (137e812). Idle power fails: 22.8% (idle 8.200 mW, full load
36.023 mW).

5. Not run or open
==================

* The first three layouts were not signed off; the fourth was.
* In the fourth layout the shift round's reroute step reported ``6_final
  changed 7 cells, 0 nets routed again``: none of the nets of its seven
  hold buffers had a wire left to destroy, where the third layout's round
  destroyed 5 for 5 cells. The incremental detailed route connected them
  (LVS 22 of 22, no DRC marker), and the cause was not traced.
* No second clone was built. The drive round's rules for loaded buffers,
  port clock delays and per-corner hold delays were judged on this run's
  layouts alone.
* The reference model clears a link's mark as soon as it is disabled,
  while the chip keeps the mark of a link whose clock is stopped, so the
  model would show STATE's mark bit low for such a link and would trust a
  word that the link held through the stop after the disable. The
  enabled_while_stopped phase reads STATE only after the join and sends
  current words. Its timing leaves the count under the 512 cycles that
  would set the long-absence flag: a probe outside the project (a module
  bound into the chip bench that prints link 1's watch count, Verilator,
  seed 1, RTL of 5a34f99) read 457 cycles at the link's first trusted mark
  after the stop. No check of the project covers that margin.
* A hit that a link kept through a disable and that starts R after an
  arming may still pass as a current one, as the interface specification,
  section 6, states (design review, section 5, case 7).
* The merge model has no link enable and was not changed.
* After the fourth layout's sign-off, its checkout moved to 1469353, which
  changes documents and runs/ only, and the sign-off command ran with the
  release bars (42 min 44 s, beside a CI run)::

      signoff run signoff/leine_hsu.toml --release --out build/signoff/release
      SIGNOFF PASS leine_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The record check passed there against runs/signoff.csv of the fourth
  layout. The release bars leave out the extra bench.
