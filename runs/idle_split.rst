================================================
idle_split: where idle power goes in release 1.0
================================================

1. Split of the idle figure
===========================

Release 1.0 (run closure_fourth, commit 214d178) draws 8.189 mW of
standard-cell power in idle against 36.445 mW at full load, 22.5% against
the 15% target. scripts/idle_split.tcl divides that figure over every
standard cell of the database. It walks each clock from its pad through
the clock muxes, the unit gates and the load-enable gates, and puts each
tree cell and register into a section of its clock. The logic and the bus
repeaters form two more groups. Each register takes the unit of its
module, or of the module that drives the core-level signal it is named
after, and the FIFO and SYNC lane are split into write and read sides by
clock. A tree cell belongs to a unit when every sink below it does,
otherwise it is counted as the shared tree of its clock. A logic cell
takes the unit that most of its loads have, followed through other logic
down to registers, SRAM pins, pads and clock gate enables.

The script reads the database on the basis of the idle power check
(typical Liberty, propagated clocks, the SPEF and the SAIF given) and
compares its sum with the figure in the check's own log. It fails on a
missing file, an unparsed line of either report, an instance that is in no
row, rows that do not add up, or a sum more than 0.5% away from the check.
The idle and workload splits of the final database passed, and a split
given the SPEF of the global routes in place of the final one stopped as
it should::

    idle_split: PASS, standard cells 8.189 mW against the check's 8.189 mW (-0.001%)
    idle_split: PASS, standard cells 36.445 mW against the check's 36.445 mW (+0.001%)
    idle_split: FAIL, standard cells 8.298 mW against the check's 8.189 mW (+1.33%)

scripts/idle_split.tcl replaces scripts/idle_clock_power.tcl, which run
idle_clock_power used. Its tree walk is kept, and the modes without
parasitics or with the placement estimate are dropped, since the check now
always reads a SPEF.

2. How it was run
=================

Every run used commit 79e6d11 and two threads, from the project root, with
``<checkout>`` the clean checkout of closure_fourth. Each split takes
about 80 s. The final database was split with the activity files of the
check::

    DB=<checkout>/build/leine_hsu/6_final.odb SPEF=<checkout>/build/leine_hsu/6_final.typ.spef \
        SAIF=<checkout>/build/checks/power/idle.saif.window CELLS=build/split/final_idle.cells \
        openroad -exit -no_init -threads 2 scripts/idle_split.tcl
    DB=<checkout>/build/leine_hsu/6_final.odb SPEF=<checkout>/build/leine_hsu/6_final.typ.spef \
        SAIF=<checkout>/build/checks/power/workload.saif.window CELLS=build/split/final_workload.cells \
        openroad -exit -no_init -threads 2 scripts/idle_split.tcl

For the global-route database, scripts/grt_parasitics.tcl wrote a typical
SPEF of the global-route estimate (30 s on 3 threads). The idle power check
then built, simulated and measured the netlist of that database (24 min),
and the split read the activity that the check wrote::

    DB=<checkout>/build/leine_hsu/5_1_grt.odb SPEF=build/grt/5_1_grt.typ.spef \
        openroad -exit -no_init -threads 3 scripts/grt_parasitics.tcl
    DB=<checkout>/build/leine_hsu/5_1_grt.odb SPEF=build/grt/5_1_grt.typ.spef WORK=build/checks/power_grt \
        bash scripts/idle_power.sh
    DB=<checkout>/build/leine_hsu/5_1_grt.odb SPEF=build/grt/5_1_grt.typ.spef \
        SAIF=build/checks/power_grt/idle.saif.window openroad -exit -no_init -threads 2 scripts/idle_split.tcl

The workload split of the global routes differs only in its SAIF file. The
failing run was the first command with
``SPEF=build/grt/5_1_grt.typ.spef``.

3. Idle and full load by section
================================

The sections of the final database are listed below. Links 0 to 3 are
summed, and the log of each run lists them one by one. A tree cell toggles
when its output switches in the idle window, and a register when its clock
pin does. Pads (96 cells, 0.218 mW idle, 18.942 mW full load) and SRAMs
(12 macros, 0.023 and 3.391 mW) are not counted, as in the check.

============  ======================================  ======  ========  =========  ==============
Clock         Section                                  Cells  Toggling  Idle (mW)  Full load (mW)
============  ======================================  ======  ========  =========  ==============
core_clk      Trunk, pad to gates                         55        55      0.943           0.943
core_clk      Branch to the mux test inputs                3         3      0.023           0.023
core_clk      Unit gates                                  22         1      0.036           0.160
core_clk      Load-enable gates on the root tree          36        18      0.065           0.108
core_clk      Buffers from unit to load-enable gates      93         8      0.045           1.239
core_clk      Load-enable gates below unit gates         159         6      0.014           0.357
core_clk      Leaf buffers, ungated                       36        36      0.533           0.533
core_clk      Leaf buffers below a unit gate             626        14      0.066           5.667
core_clk      Leaf buffers below a load-enable gate    1,172       112      0.106           2.672
core_clk      Registers, ungated                          87        87      0.418           0.446
core_clk      Registers below a unit gate              2,485        39      0.061           7.299
core_clk      Registers below a load-enable gate       4,399       406      0.181           5.042
link0..3_clk  Trunk, pad to gates                         50        50      0.889           0.889
link0..3_clk  Load-enable gates on the root tree         114        32      0.247           0.284
link0..3_clk  Leaf buffers, ungated                       85        85      1.294           1.294
link0..3_clk  Leaf buffers below a load-enable gate      491       145      0.496           0.715
link0..3_clk  Registers, ungated                         131       131      0.778           0.819
link0..3_clk  Registers below a load-enable gate       1,627       401      0.791           1.489
ring_clk      Trunk, pad to gates                          4         4      0.008           0.008
ring_clk      Load-enable gates on the root tree           3         0      0.001           0.002
ring_clk      Leaf buffers, ungated                        4         4      0.009           0.009
ring_clk      Leaf buffers below a load-enable gate       21         0      0.000           0.029
ring_clk      Registers, ungated                           6         6      0.005           0.005
ring_clk      Registers below a load-enable gate          71         0      0.000           0.035
none          Logic, repair and hold buffers          41,316    20,200      0.874           5.517
none          Bus repeaters                              930       274      0.302           0.859
all           Standard cells                          54,026    22,117      8.189          36.445
============  ======================================  ======  ========  =========  ==============

The trunks, the ungated leaf buffers and the ungated registers take
4.903 mW of the idle figure and toggle in every cycle of both runs
(4.972 mW at full load), so a saving there lowers both figures. The other
3.286 mW toggles in idle through open gates and data. The link domains
hold 1.534 mW of it in their gated leaves and registers, where 401 of the
1,627 registers are clocked, 280 of them in every fourth link cycle, once
per word. The core_clk gated trees and registers hold 0.574 mW and the
logic 0.874 mW. The word buses of the four links take all of the 0.302 mW
of bus repeaters. Of the 22 unit gates only the merge gate toggles in
idle.

The rdo_clk gate is fed from a trunk buffer of core_clk and drives its pad
directly, so rdo_clk has no standard cell below its gate, and the gate is
counted with the core_clk unit gates. Only 3 buffers (0.023 mW) carry
core_clk to the test inputs of the link and ring clock muxes alone. The
muxes of links 2 and 3 hang on a leaf net of the gate tree that also feeds
gates, so the wire to them is counted in the trunk.

4. Idle and full load by unit
=============================

The units of the final database are listed below in mW, with links 0 to 3
and banks 0 to 7 summed. On this database the tree column equals the
check's Clock group, the register column its Sequential group, and the
logic column (logic and bus repeaters) its Combinational group.

============================  ======  =================  =====  =========  =====  =====  =========
Unit                           Cells  Clocked registers   Tree  Registers  Logic   Idle  Full load
============================  ======  =================  =====  =========  =====  =====  =========
Link receivers (4)             2,214         357 of 482  1.052      1.139  0.691  2.882      3.321
Link clock trees, shared (4)     135                     1.500             0.000  1.500      1.515
core_clk tree, shared            114                     1.217             0.000  1.217      1.751
Merge                          8,532         389 of 721  0.336      0.459  0.321  1.116      4.701
FIFO write sides (4)           3,018         140 of 624  0.238      0.267  0.045  0.550      1.336
FIFO read sides (4)           13,244        96 of 2,105  0.208      0.100  0.049  0.357      4.730
SYNC lane, write side          1,277          20 of 633  0.128      0.094  0.008  0.230      0.411
Status                         4,170          39 of 769  0.021      0.063  0.038  0.122      0.981
Reset synchronizers               24           12 of 12  0.000      0.045  0.000  0.045      0.046
Scan lockup latches               33            7 of 16  0.000      0.035  0.001  0.036      0.043
Readout                        3,681           3 of 832  0.019      0.013  0.001  0.033      5.416
Combiner                       5,863           0 of 718  0.010      0.000  0.013  0.023      4.919
Binner                           332            3 of 17  0.010      0.013  0.000  0.023      0.193
Banks (8)                      9,901         0 of 1,714  0.012      0.002  0.001  0.016      6.259
ring_clk tree, shared             10                     0.014             0.000  0.014      0.022
SYNC lane, read side             955            0 of 33  0.001      0.000  0.008  0.010      0.094
Ring                             212            4 of 74  0.005      0.004  0.000  0.008      0.066
Event bus                        306            0 of 56  0.006      0.000  0.000  0.006      0.643
No unit found                      5                     0.000             0.000  0.000      0.000
All units                     54,026   1,070 of 8,806    4.777      2.235  1.177  8.189     36.445
============================  ======  =================  =====  =========  =====  =====  =========

The link domains (receivers, their shared trees, FIFO write sides and the
SYNC lane write side) take 5.162 mW, 63% of the idle figure. Each receiver
takes 0.693 to 0.740 mW and each shared link tree 0.342 to 0.440 mW.
Together with the shared core_clk tree and the merge, these units hold
7.495 mW, and everything behind the merge (combiner, binner, event bus,
banks and readout) 0.101 mW.

5. Global-route estimate
========================

The global-route database has 315 fewer logic cells than the final one,
since the ECO rounds have not run, and the same 2,737 gates and gated tree
cells and 224 ungated registers. Its figures are compared below with the
final database, each from the check and the split on its own netlist and
activity::

    idle_power: FAIL, idle 8.289 mW over full load 36.751 mW is 22.6% (limit 15%), standard cells, typical corner, 5_1_grt.typ.spef

The pin records that the check wrote on the global-route netlist are
identical to those of closure_fourth, so both netlists were driven by the
same stimulus. The table gives standard cells in mW.

====================================  ============  ======  ==========
Figure                                Global route  Final   Difference
====================================  ============  ======  ==========
Idle                                  8.289         8.189   +1.2%
Full load                             36.751        36.445  +0.8%
Idle over full load                   22.55%        22.47%  +0.09 points
Clock group, idle                     4.862         4.777   +1.8%
Trunks and mux branch, idle           1.916         1.864   +2.8%
Ungated leaf buffers, idle            1.868         1.837   +1.7%
Ungated registers, idle               1.208         1.202   +0.5%
Gates and gated tree, idle            1.078         1.077   +0.1%
Gated registers, idle                 1.031         1.033   -0.2%
Logic, idle                           0.883         0.874   +0.9%
Bus repeaters, idle                   0.306         0.302   +1.2%
Pads, idle (not counted)              0.261         0.218   +20%
====================================  ============  ======  ==========

The global-route estimate reads the ratio 0.09 points high, or 0.38% of
itself. At 13.5% that is a correction of 0.05 to 0.09 points, depending on
whether it is applied as a factor or as a difference, which is below the
0.1 point to which the check prints its verdict.

6. Not checked
==============

The offset rests on one pair of databases. Its sections range from -0.2%
to +2.8%, and the trunks, which the planned design rebuilds, read highest, so a
rebuilt tree may carry a different offset. The estimate read the guides
saved in 5_1_grt.odb and did not route again, and its typical values are
the flow's slow values divided by 1.12, because the flow fits only the
slow and fast corners. The check's power table on the global routes keeps
its fixed heading, which names the final netlist and extracted parasitics.

The unit of a logic cell is a majority vote over its loads, so logic that
feeds two units is counted whole in one of them. Five antenna diodes found
no unit and are listed as such. A cell counts as toggling when its output
switches once in the 100 us window. The activity comes from a simulation
without cell delays, as in the check, so glitches are left out. On the
ungated root nets, 145 clock pins of registers and gates and 94 buffers
take the clock's activity rather than the SAIF value. The SRAM data
outputs, the 104 buffers on them and 360 register inputs have no SAIF
activity. Both hold alike for the check. The per-cell sum and the
session's report_power differ by 4 parts per million at full load, which
the script allows. Both replay logs of the check print ``REPLAY PASS`` and
then ``REPLAY FAIL pin record ends``, because the window and the pin
record end at the same time. The check reads only the first line. No
design change, timing, sign-off or other check was run.
