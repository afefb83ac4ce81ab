=====================================================
power_tree: ungated clock trees built for power
=====================================================

1. Change
=========

The tree builder gives the ungated sinks of every clock a balanced tree
of ``sg13g2_buf_8``. These sinks are the synchronizers, watchdogs, cycle
counter and beat capture, the clock gates on the root nets, the SRAM
write clocks of the links and the core_clk inputs of the clock muxes.
That tree toggles in every cycle of both power runs. In this run the tree
stage takes the ungated part of each clock out, from the pad or the clock
mux down to the first cell that is not a tree buffer, and builds it again
for power (architecture plan, section 9, item 5). The gated subtrees stay
as the builder makes them.

* Sinks are grouped by location into leaves of at most 8, cut at
  multiples of 8 so that groups come out full, with at most 300 um of
  wire (the sum of the distances from the group's middle). Joins take at
  most 8 loads within 700 um, and a level that joins nothing doubles that
  figure. A load left alone in its group is passed up a level.
* A root buffer sits beside the pad or mux. A hop longer than 400 um gets
  a repeater halfway, unless an SRAM under the halfway point would move it
  so that neither leg gets shorter.
* Every buffer starts as ``sg13g2_buf_1`` and steps up through buf_2 and
  buf_4 to buf_8 while the worst slew at its loads exceeds 120 ps at slow
  on the placement estimate, 10 ps below the 130 ps at which the flow
  splits clock leaves on the global routes.
* The link port buffers are kept as sinks, so each capture register stays
  one buffer below the tree. No balancing buffer is added, and the setup
  and hold repair of the tree stage takes up the skew.

The change is in flow/cts.tcl and is kept as runs/power_tree.patch, a
diff against commit 9db0561 written by ``git diff``. It is not part of
the project's flow, since it reads 20.8% at global route, far from the
13.5% at which the architecture plan (section 9, item 7) lets routing
start. scripts/ungated_trees.tcl, which reports the ungated trees of a
global-route database, stays in the repository. It stops on a database
without global routes (checked on 4_4_cts_shift).

2. Runs
=======

Every flow run used 3 threads. The baseline ran flow/route.tcl and
flow/route_shift.tcl of commit 9db0561, in a folder of its own, on a copy
of closure_fifth's 4_4_cts_shift.odb (22 min 33 s). Its
figures at 5_1_grt_func equal closure_fifth's on 12 threads (-0.298 ns,
-1.457 ns, +0.050 ns). The tree run used the scripts of commit 2d990af, started from a copy
of closure_fifth's 3_5_place_dp.odb and ran the recipe of 4_4_cts_shift and the first two
commands of 5_2_route (tree stage 8 min 36 s, output chains, shift repair
and fanout check 14 min 24 s, global route and both repairs 23 min 33 s)::

    openroad -exit -no_init -threads 3 flow/cts.tcl -log build/flow/logs/4_cts.log
    CORNER=slow openroad -exit -no_init -threads 3 flow/cts_outputs.tcl -log build/flow/logs/4_cts_outputs_slow.log
    CORNER=fast openroad -exit -no_init -threads 3 flow/cts_outputs.tcl -log build/flow/logs/4_cts_outputs.log
    openroad -exit -no_init -threads 3 flow/cts_shift.tcl -log build/flow/logs/4_cts_shift.log
    openroad -exit -no_init -threads 3 flow/cts_check.tcl -log build/flow/logs/4_cts_check.log
    openroad -exit -no_init -threads 3 flow/route.tcl -log build/flow/logs/5_1_grt.log
    openroad -exit -no_init -threads 3 flow/route_shift.tcl -log build/flow/logs/5_1_grt_shift.log

Each 5_1_grt database was then measured as run idle_split measured its
global-route database, with ``<run>`` the run's build folder::

    DB=<run>/5_1_grt.odb SPEF=<power>/5_1_grt.typ.spef openroad -exit -no_init -threads 3 scripts/grt_parasitics.tcl
    DB=<run>/5_1_grt.odb SPEF=<power>/5_1_grt.typ.spef WORK=<power>/check bash scripts/idle_power.sh
    DB=<run>/5_1_grt.odb SPEF=<power>/5_1_grt.typ.spef SAIF=<power>/check/idle.saif.window \
        openroad -exit -no_init -threads 2 scripts/idle_split.tcl
    DB=<run>/5_1_grt.odb openroad -exit -no_init -threads 1 scripts/ungated_trees.tcl
    DB=<run>/5_1_grt.odb SPEF=<power>/5_1_grt.typ.spef openroad -exit -no_init -threads 1 scripts/ungated_trees.tcl

The workload split differs only in its SAIF file. Every split added up to
its check within 0.001%. The baseline's power check ran beside the tree
stage of the other run.

3. Results at global route
==========================

The tree stage log reads::

    flow: core_clk ungated tree of 150 sinks on 10 levels, 80 buffers before
    flow: core_clk ungated tree has 13 repeaters on long hops
    flow: link0_clk ungated tree of 84 sinks on 6 levels, 37 buffers before
    flow: ungated trees of 238 buffers (sg13g2_buf_4 99 sg13g2_buf_1 28 sg13g2_buf_2 53 sg13g2_buf_8 58) replace 193, sized in 4 passes
    flow: 4_2_cts_repaired setup_wns 0.064 setup_tns 0.000 hold_wns 0.035 hold_tns 0.000 cell_area 1028836 utilization 51.89
    flow: clock fanout check passed, no driver over 8 real loads

The figures of both runs are compared below. Setup is at slow and hold at
fast, in function unless marked shift, from the flow's own summaries.
Slew is the worst at a clock tree pin below the pad or mux net, rdo_clk's
output pad left out, on the global-route estimate at slow and on the
typical SPEF.

==================================================  ===============  ===============
Figure                                              Baseline         power_tree
==================================================  ===============  ===============
5_1_grt_func setup WNS / TNS (ns)                   -0.298 / -1.457  -0.060 / -0.376
5_1_grt_func hold WNS / TNS (ns)                    +0.050 / 0.000   +0.050 / 0.000
5_1_grt shift hold / setup (ns)                     -0.008 / +1.790  +0.067 / +1.420
Global route overflow                               0                0
Global route wire length (um)                       4,639,442        4,634,928
Standard cells, 5_1_grt (delay cells)               53,703 (2,799)   53,603 (2,703)
Cell area (um2) / utilization, 5_1_grt_func         1,047,885 52.17% 1,044,882 52.12%
Ungated tree buffers, 5_1_grt                       232 buf_8        265, 85 of them buf_8
Worst ungated clock slew, slow / typical (ns)       0.415 / 0.279    0.508 / 0.301
Clock tree pins over 0.15 ns, slow / typical        240 / 43         151 / 30
Idle, standard cells (mW)                           8.280            7.462
Full load, standard cells (mW)                      36.727           35.918
Idle over full load                                 22.5%            20.8%
==================================================  ===============  ===============

The worst function setup path is the enable of the load-enable gate
_50848_ from ``merge_time[1]`` in both runs. The gate now sits lower in
the ungated tree, so its clock comes later and the enable gains 0.24 ns.

4. Idle power
=============

The check reads::

    idle_power: FAIL, idle 8.280 mW over full load 36.727 mW is 22.5% (limit 15%), standard cells, typical corner, 5_1_grt.typ.spef
    idle_power: FAIL, idle 7.462 mW over full load 35.918 mW is 20.8% (limit 15%), standard cells, typical corner, 5_1_grt.typ.spef

The first line is the baseline and the second power_tree. The split rows
that moved are listed below in mW, with the cell count in brackets and
links 0 to 3 summed. A buffer counts as trunk when a clock gate lies
below it, so the new trees, which mix gates and registers in their
leaves, move buffers from the leaf rows into the trunk rows. Each row is
the same in idle and at full load, except the last two.

==========================================  ============  ============
Section                                     Baseline      power_tree
==========================================  ============  ============
core_clk trunk, pad to gates                0.993 (55)    1.154 (93)
core_clk branch to the mux test inputs      0.023 (3)     0.008 (1)
core_clk leaf buffers, ungated              0.541 (36)    0.128 (20)
link clocks trunk, pad to gates             0.889 (50)    1.141 (100)
link clocks leaf buffers, ungated           1.316 (85)    0.444 (50)
ring_clk trunk and ungated leaves           0.017 (8)     0.008 (6)
All ungated tree buffers                    3.779 (237)   2.883 (270)
Logic, repair and hold buffers, idle        0.879         0.971
Standard cells, idle / full load            8.280/36.727  7.462/35.918
==========================================  ============  ============

The ungated trees take 0.896 mW less, 0.267 mW on core_clk, 0.620 mW on
the link clocks and 0.009 mW on ring_clk. The logic takes 0.092 mW more
in both runs. The hold cells of type ``sg13g2_dlygate4sd3_1`` take
0.100 mW more, and the logic of the four link receivers, whose data paths
run in every cycle, 0.093 mW more. Idle
fell by 0.818 mW and full load by 0.809 mW, so the whole saving is S_u.
0.85 x 0.81 = 0.69 mW of the 2.72 mW that 15% needs.

5. What limits it
=================

Most of what remains is wire. The ungated sinks lie across the die (the
core_clk ones over 1.7 x 1.8 mm, each link's over about 1 x 0.9 mm), and
390 of them, 153 root clock gates and the 22 unit gates among them, must
still be reached in every cycle. A trial of the same section on
closure_fifth's 4_1_cts, on the placement estimate at typical, put 10.8 pF
on the output nets of the new trees against 12.7 pF before, while their
internal power fell from 1.43 to 0.99 mW. The root gate cluster (run root_cluster) removes the long
core_clk trunks, and this run does not touch them.

Three faults of this tree were found, and none was fixed, since a second
iteration would not have finished in the time given.

* Insertion. Pairing far loads at the top levels gives core_clk 10
  levels of small buffers. At slow the mean arrival at the ungated
  core_clk registers moved from 1.815 to 3.268 ns and at the gated ones
  from 3.701 to 4.589 ns. Function hold repair in the tree stage then
  placed 784 hold cells against 369, although the global-route database
  holds 96 fewer delay cells in all, and the hold cells in the link
  receivers toggle in both runs.
* Port registers. Each link's capture registers sit one buffer below
  the new tree, at the depth of the clock gates, while the mean of the
  link's registers lies below a gate and its subtree. The capture
  registers of link 1 read 0.720 ns ahead of that mean at slow (0.450 ns
  at typical), and link 2 0.566 ns, against 0.382 and 0.380 ns in the
  baseline. Sign-off holds them within 0.5 ns.
* Slew on the global routes. The trees were sized on the placement
  estimate, and the global routes run longer. Pins read over
  0.15 ns at the loads of eight of the new buffers at slow, the worst
  0.508 ns behind ``clkbuf_ungated_209``, a buf_2 with two loads on
  link 3 (0.301 ns at typical). The long-leaf repair of flow/route.tcl
  left them alone, since it splits only leaves that span more than
  200 um and drive no buffer.

The next iteration follows from these faults. The trees would be sized
again on the global routes, the top levels would take up to 8 loads with
repeaters rather than pairs, and the gates would hang higher than the
capture registers.

6. Not run and not checked
==========================

Detailed route, extraction, the ECO rounds and sign-off were not run, so
no figure here comes from extracted parasitics, and the offset of run
idle_split was measured on the release 1.0 trees, not on these. The
readout output chains were sized by the flow, and their window was not
read. Shift setup fell by 0.37 ns at global route, and its path was not
read. The port register offsets and the slews are from
scripts/ungated_trees.tcl, not from the sign-off command. The second
iteration that the task allowed was not run. The testbench and the
equivalence check did not see the new trees.
