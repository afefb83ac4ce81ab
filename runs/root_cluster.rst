===================================================
root_cluster: core_clk gates at the clock root
===================================================

1. Change
=========

In release 1.0 the placer leaves each gate on core_clk's root net in the
middle of its unit, so the ungated trunk from the core_clk pad reaches
every unit across the die. In this run the gates are placed in a cluster in
front of the pad and each unit's tree runs gated from there (architecture
plan, section 9, item 2). The change is in flow/place.tcl, flow/cts.tcl and
flow/lib.tcl, with scripts/clock_arrival.tcl beside it, and the RTL is
unchanged. It is not part of the project's flow, since it misses the
estimate at which routing may start (section 6). It is kept as
runs/root_cluster.patch, a diff against commit cf97854 written by
``git diff``, and ``git apply runs/root_cluster.patch`` on that commit
gives the scripts of the last run. The design specification's planned
clock gating (section 3.2.1) differs from this run, since it places the
bank, event bus copy and readout gates below one bank-field gate.

The root gates are found by query. They are the clock gates that core_clk
reaches from its pad through buffers alone, except a gate that drives an
output pad (the rdo_clk gate). There are 57 of them: the 21 unit gates of
the RTL and the 36 load-enable gates that synthesis hung on the root net
beside them (FIFO queues, merge watchdogs, ``merge_last``, binner E0,
status cycle counter, ``ack_rdata``, core-level count deltas). The binner
has no unit gate of its own, so its E0 gate stands for it.

The flow does the following.

* After global placement the gates are fixed in a block of 10 columns by 6
  rows, every other row from the core's south edge, centred on the p2c pin
  of the core_clk pad. Columns follow the gates' placed x and rows their
  y, so each gate faces its unit. The farthest gate is 93 um from the pin.
* Each gate whose enable driver lies more than 100 um away takes its
  enable from a buf_8 placed at that driver (57 of 57). The repair steps of
  placement then buffer the long enable nets.
* Before the tree builder runs, each gate whose loads lie more than 400 um
  away drives a buf_8 beside it, which drives one buf_8 at the middle of
  the loads (55 gates). The builder then makes each unit's trees at the
  unit.
* After the tree builder, the gates are taken off its balanced tree and fed
  from the pad through one buf_8 and eight buf_4, each for at most 8 gates.
  Every hop below a root gate longer than 400 um gets buf_8 repeaters
  evenly along it, and every gate below a root gate with a load more than
  50 um away drives a buf_8 beside it (300 buffers, and 7 more on the
  readout port branch).
* The rdo_clk gate stays where the placer puts it and is fed from the
  readout port registers' buffer. Its enable (``frame_busy``) implies the
  readout gate's, so rdo_clk keeps its edges.
* Every stage from 3_5_place_dp on reports the setup slack at each root
  gate's enable (``*.gate_enables.rpt``).

2. Runs
=======

Both runs started from copies of 1_synth.v and 2_4_pdn.odb of closure_fourth
and ran the recipes of 3_5_place_dp, 4_4_cts_shift and the first two
commands of 5_2_route (route.tcl and route_shift.tcl) from the project root,
each with ``openroad -exit -no_init -threads 4``. The baseline ran the
scripts of commit cf97854 (main) in a folder of its own. Its stages up to
4_4_cts_shift are identical to closure_fourth's, but its global route is
not, since closure_fourth ran on 12 threads (setup -0.257 against -0.542 ns
at 5_1_grt_func). Every figure below is therefore against the baseline.

The cluster flow ran four times, each change following from the run
before it (section 5). The figures below are those of the last run, with
the whole patch, which reran the tree stage and global route on the
placement of the third. Placement took 9 min 35 s, the tree stage with
its output chains and shift repair 14 min 52 s, and the global route with
both repairs 12 min 48 s.

scripts/clock_arrival.tcl reads a 5_1_grt database on its saved global
routes at slow and lists the clock arrival at each root gate and at the
registers, SRAMs and pads below it, and the global-route length of the
ungated nets of core_clk. It stops on a database without routes (checked on
4_4_cts_shift)::

    DB=<run>/build/leine_hsu/5_1_grt.odb OUTPUT=<file> openroad -exit -no_init -threads 1 scripts/clock_arrival.tcl

3. Results at global route
==========================

The stage figures come from the flow's own summary, gate enable and
electrical reports and logs. Setup is at slow and hold at fast, in function
unless marked shift.

==============================================  ===============  ===============
Figure                                          Baseline         root_cluster
==============================================  ===============  ===============
3_5_place_dp setup WNS / TNS (ns)               -0.198 / -0.297  -0.198 / -0.298
4_2_cts_repaired setup / hold WNS (ns)          +0.071 / +0.035  +0.037 / +0.041
5_1_grt_func setup WNS (ns)                     -0.257           +0.013
5_1_grt_func setup TNS (ns)                     -2.321           0.000
5_1_grt_func hold WNS (ns)                      +0.050           +0.049
5_1_grt shift hold / setup (ns)                 +0.080 / +1.767  +0.080 / +1.467
Worst root gate enable, 5_1_grt_func (ns)       not reported     +0.061
Cell area, 5_1_grt_func (um2)                   1,047,604        1,049,937
Utilization, 5_1_grt_func                       52.16%           52.20%
Standard cells, 5_1_grt                         53,693           53,707
Global route overflow                           0                0
Global route wire length (um)                   4,640,472        4,726,634
Electrical report, 5_1_grt                      24 pad pins      24 pad pins
==============================================  ===============  ===============

The worst setup endpoints at 5_1_grt_func are the FIFO 1 queue credit
registers and the combiner's ``entry_age`` in both runs. The enables of
the root gates that come closest, from 5_1_grt_func.gate_enables.rpt::

    gate                                                        slack_ns  clock_ns  driver_um
    _50809_                                                        0.061     1.090       1294
    u_core.g_front\[0\].g_sync_lane.u_sync_queue.u_clock_gate.u_cell     0.079     1.091        576
    _50858_                                                        0.149     1.093       1128

_50809_ is the binner's E0 gate, whose enable (``u_binner.count``) comes
from the merge output 1.3 mm away, and the SYNC lane read-side gate takes
its enable from the merge's time compare. All 57 enables meet setup.

The shift setup slack fell by 0.30 ns on the path to the rdo_clk output,
which now leaves through the readout gate and its trunk.

4. Clock tree
=============

The root gates receive core_clk at 1.09 to 1.10 ns at slow, against 1.95
to 2.65 ns in the baseline. The registers below them are reached between
1.76 and 4.38 ns (baseline 2.43 to 4.96 ns). The unit gates are listed
below with the mean and the latest arrival at their sinks and the spread
between the first and the last sink, in ns at slow.

=====================  =====  ==================  ==================
Unit gate              Sinks  Baseline            root_cluster
                              mean, max, spread   mean, max, spread
=====================  =====  ==================  ==================
Banks 0 to 7, each     214    3.23 to 3.63,       2.86 to 3.59,
                              3.65, 0.45 to 0.55  3.68, 0.57 to 0.62
Event bus channels     15     2.84 to 3.30,       2.75 to 3.14,
                              3.48, 0.06 to 0.31  3.21, 0.22 to 0.25
FIFO 0 read side       393    3.67, 3.87, 0.75    2.58, 2.78, 0.83
FIFO 1 read side       393    4.01, 4.21, 0.81    3.06, 3.43, 0.97
FIFO 2 read side       393    3.46, 3.69, 0.68    2.76, 3.06, 0.84
FIFO 3 read side       393    3.56, 3.82, 0.71    2.91, 3.10, 0.72
SYNC lane read side    26     3.41, 3.43, 0.41    2.61, 2.73, 0.64
Merge                  479    3.75, 3.91, 0.54    2.85, 3.02, 0.62
Combiner               712    3.97, 4.10, 0.86    3.22, 3.35, 0.95
Readout                843    4.72, 4.96, 1.62    4.10, 4.38, 1.51
Status                 712    3.89, 4.03, 0.78    3.17, 3.33, 0.90
=====================  =====  ==================  ==================

The 36 load-enable gates clock 7 to 34 registers each, at a mean of 1.77 to
2.45 ns (baseline 2.43 to 2.95 ns) with at most 0.10 ns of spread. The
spread inside the units grew by up to 0.23 ns (SYNC lane read side), since
their sub-gates now hang below a unit root at different depths, and fell
in the readout.

The ungated part of core_clk is compared below, as global-route lengths
of the nets that run from the pad through buffers alone.

==========================================  ==================  ==================
Section                                     Baseline            root_cluster
==========================================  ==================  ==================
Trunk, pad to the root gates                55 nets, 23,623 um  10 nets, 2,088 um
Branch to the link and ring clock muxes     3 nets, 29 um       10 nets, 4,334 um
Ungated register leaves                     37 nets, 9,936 um   36 nets, 9,943 um
Root gates, farthest from the pad pin       2,858 um            125 um
Buffers in the core_clk tree                1,985               2,340
Worst slew below the pad net, slow (ns)     0.503               0.235
==========================================  ==================  ==================

In the baseline the link muxes hang on nets of the gate tree, so their
wire is counted in its trunk. In the cluster the gates leave that tree and
its remains serve the five muxes alone, which only shift mode uses.

5. Faults found on the way
==========================

5.1 Gate output slew
--------------------

In the first run each gate drove its unit root directly, and the hop
repair spaced repeaters evenly from the gate, so a gate's own weak output
drove up to 400 um. In its 4_2_cts_repaired::

     1    0.069    0.439    0.473    1.524 ^ u_core.u_merge.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.069    0.086    0.301    1.825 ^ clkhop_86/X (sg13g2_buf_8)

Every other tree net starts on a buf_8, so each gate with a unit root now
drives a buf_8 beside it first (in the patch).

5.2 Enable driver slew
----------------------

The second run reached 5_1_grt_func at -0.377 ns, and its worst path was the
enable of the SYNC lane read-side gate. The last cell of the merge's time
compare drove the 576 um enable wire into the cluster alone::

     1    0.099    1.771    1.496   10.531 v _49770_/Y (sg13g2_nand4_1)
                   1.771    0.024   10.554 v u_core.g_front[0].g_sync_lane.u_sync_queue.u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
                           -0.575   10.177   library setup time

The repair steps fix slew and capacitance against the Liberty limits only,
and setup repair left this gating check alone. Each root gate now takes its
enable from a buf_8 placed at the enable's driver (in the patch). The third run
then read setup -0.077 ns, TNS -0.327 ns and hold +0.050 ns at
5_1_grt_func, with +0.048 ns at the worst enable.

5.3 Gates below the root gates
------------------------------

In the third run the slowest edges below the pad net were at gates inside
the units, up to 1.03 ns at slow against 0.50 ns in the baseline::

    clkbuf_0__24684_/A   1.032 ns   driven by _50745_ (sg13g2_slgcp_1), 925 um away
    clkbuf_0__24783_/A   0.886 ns   driven by _50844_ (sg13g2_slgcp_1), 240 um away

In the baseline the tree builder had moved such gates next to the root
buffers of their own trees (_50745_ from 1682, 2158 um to 1537, 2937 um
between 3_5_place_dp and 4_1_cts). Below a unit root it left them where the
placer put them and still placed their root buffers at the sinks. The hop
repair now follows these gates too, and a gate with a load more than 50 um
away drives a buf_8 beside it (in the patch). This added 118 buffers and 0.04
points of utilization, and the worst slew fell to 0.235 ns.

6. Idle power at global route
=============================

The idle power was measured on both 5_1_grt databases as run idle_split
measured closure_fourth's global-route database, with scripts/grt_parasitics.tcl
and scripts/idle_split.tcl of commit 3af1bdc. Each database got a typical
SPEF of its saved global routes, the idle power check on its netlist
(scripts/idle_power.sh, about 18 min on two threads) and a split of each
activity::

    DB=<run>/5_1_grt.odb SPEF=<power>/5_1_grt.typ.spef openroad -exit -no_init -threads 2 scripts/grt_parasitics.tcl
    DB=<run>/5_1_grt.odb SPEF=<power>/5_1_grt.typ.spef WORK=<power>/check bash scripts/idle_power.sh
    DB=<run>/5_1_grt.odb SPEF=<power>/5_1_grt.typ.spef SAIF=<power>/check/idle.saif.window \
        openroad -exit -no_init -threads 1 scripts/idle_split.tcl

Each split added up to its check within 0.002%. The check reads::

    idle_power: FAIL, idle 8.280 mW over full load 36.710 mW is 22.6% (limit 15%), standard cells, typical corner, 5_1_grt.typ.spef
    idle_power: FAIL, idle 7.571 mW over full load 37.769 mW is 20.0% (limit 15%), standard cells, typical corner, 5_1_grt.typ.spef

The first line is the baseline and the second root_cluster. The core_clk
sections of the split are listed below in mW, with the cell count in
brackets. The link and ring clocks change by less than 0.01 mW in either
run. The logic and bus repeaters take 0.04 mW less in idle and 0.07 mW
more at full load, and the rdo_clk section 0.05 mW at full load.

======================================  ============  ============  ============  ============
core_clk section                        Baseline      root_cluster  Baseline      root_cluster
                                        idle          idle          full load     full load
======================================  ============  ============  ============  ============
Trunk, pad to gates                     0.990 (55)    0.107 (9)     0.990         0.107
Branch to the clock mux test inputs     0.023 (3)     0.177 (10)    0.023         0.177
Unit gates                              0.036 (22)    0.032 (22)    0.165         0.083
Load-enable gates on the root tree      0.065 (36)    0.064 (36)    0.108         0.106
Buffers from unit to load-enable gates  0.044 (93)    0.056 (184)   1.287         2.131
Load-enable gates below unit gates      0.014 (159)   0.014 (159)   0.359         0.357
Leaf buffers, ungated                   0.541 (36)    0.539 (36)    0.541         0.539
Leaf buffers below a unit gate          0.066 (626)   0.066 (686)   5.742         6.184
Leaf buffers below a load-enable gate   0.106 (1172)  0.164 (1412)  2.704         3.194
Registers (all three sections)          0.660         0.663         12.798        12.783
All core_clk sections                   2.545         1.882         24.718        25.662
Standard cells                          8.280         7.571         36.710        37.769
======================================  ============  ============  ============  ============

Idle fell by 0.709 mW, almost all of it the trunk (0.883 mW), and full
load rose by 1.059 mW. Each root gate now drives a trunk of its own from
the cluster to its unit, and every trunk whose gate is open toggles: in
idle those of the merge watchdogs and the merge (0.058 mW more below the
load-enable gates), in the workload nearly all of them (the trunks of the
unit gates count as buffers from unit to load-enable gates, 0.844 mW more,
and those of the load-enable gates as their leaf buffers). The remains of
the builder's gate tree now serve the five clock muxes alone and take
0.177 mW in both runs. The head buffers of section 5.3 cost 0.14 mW of
full load and nothing in idle (third run: 7.570 over 37.635 mW, 20.1%).

The ratio falls from 22.6% to 20.0% at global route. The trunk saving
lowers both figures, but at full load the new trunks add more than it
saves, so the cluster alone is far from the 13.5% at which the
architecture plan (section 9, item 7) lets routing start.

7. Not run and not checked
==========================

Detailed route, extraction, the ECO rounds and sign-off were not run, so
no figure here comes from extracted parasitics. The clock slew limit of
the sign-off command (150 ps at typical) was not measured. At slow, 79 pins
of the core_clk tree below the pad net read over 0.15 ns in the cluster,
against 162 in the baseline.

Neither the equivalence check nor the testbench has seen the rdo_clk gate
fed from the readout tree. The change rests on ``frame_busy`` implying the
readout gate's enable in the RTL.

The per-unit figures rest on the saved global routes read in a new session
(scripts/clock_arrival.tcl). That session reads function setup worse than
the stage that saved the routes, -1.416 against -0.257 ns in the baseline
and -0.485 against +0.013 ns in the cluster, and its worst path in the
baseline is the enable of the FIFO 1 queue gate _50858_. A new global
route in a new session reads about the same (-1.46 ns on the baseline's
5_1_grt_func). The enable slacks of that script are therefore used only to
compare the runs, and the cause was not found.

The trees are still balanced only within each unit, so the paths between
units that had little slack in release 1.0 (architecture plan, section 9,
item 6) have not been balanced. At global route they meet setup and hold,
which is not a routed result. The branch to the link and ring clock muxes, which only
shift mode uses, has no gate in the cluster, since that needs an RTL change
(architecture plan, section 9, item 2). The design specification, section
3.5 (Clock trees), still describes the release 1.0 trees.
