=========================================
release_1_1: Leine-HSU release 1.1
=========================================

1. Release
==========

Release 1.1 is commit 63341c6. It keeps the RTL, floorplan and clock structure
of release 1.0 and changes the flow: the ECO bus net rule and the 8-load
group limit (6c2cc00, e7e87cb), the bus net trace sorted by name (5236875),
the flow clean-ups (de34b61) and the drive round of the ECO stage (99a2760,
run record eco_drive).

The release run is a clean clone on 12 threads with an empty build folder.
The clone was made at commit 9db0561 and built through detailed routing by
``make route THREADS=12``. It was then moved to commit d1e6c52, which adds
the drive round and changes no input of an earlier stage, and ``make
signoff-here THREADS=12 SIGNOFF_ARGS=--record`` built the ECO stage, the
GDS and the views and ran the sign-off command and the own checks. Its
5_2_route.odb is byte-identical to closure_fifth's and to that of the
second clone of section 4, which ran from an empty folder at 99a2760 to the
views without a stop. Once make had ended, runs/signoff.csv of the run was
committed (63341c6), the checkout moved to it, and the sign-off command
ran again with the release bars::

    signoff run signoff/leine_hsu.toml --release --out build/signoff/release

The verdicts are::

    SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS leine_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 57 min 7 s, beside the sign-off command of the
second clone (section 4).

The commits after d1e6c52 change documents, records, the pending list,
runs/signoff.csv and scripts that no stage runs (flow/cts_gates.tcl removed,
scripts/ungated_trees.tcl added), so every stage input of the release
commit is that of the run. The content stamps of both checkouts were
computed again on 63341c6 and none changed.

2. Flow
=======

Stage times are taken from the log files. The clone waited 8 min between
detailed routing and the ECO stage.

=================================  ============
Stage                              Time
=================================  ============
Synthesis                          0 min 55 s
Floorplan, scan, macros, grid      0 min 16 s
Placement with bus repeaters       9 min 43 s
Tree and repair                    5 min 22 s
Readout output chains              7 min 10 s
Shift hold repair, fanout check    0 min 50 s
Global route and repair            14 min 13 s
Shift hold on global routes        4 min 47 s
Detailed route, antenna rounds     55 min 12 s
Extraction                         1 min 32 s
Function ECO round                 25 min 43 s
Extraction                         1 min 21 s
Drive round                        10 min 4 s
Extraction                         1 min 32 s
Shift ECO round                    15 min 48 s
Extraction                         1 min 12 s
GDS, bond pads, seal ring, fill    23 min 3 s
Views, both modes                  3 min 4 s
=================================  ============

The flow took 3 h 2 min to the views, sharing the cores with the second
clone, a trial of the tree stage on 3 threads and a CI run.

.. image:: release_1_1.png
   :width: 600

The picture was drawn from the run's final DEF by flow/picture.py, with
the kit's LEF files (the Makefile's KIT_LEFS) in LEFS.

Up to 6_1_eco the flow's figures equal closure_fifth's. The drive round
then resized 7 buffers, fanout26504 and six placement repeaters::

    flow: extracted 6_1_eco setup -0.46358118655977293 ns (total -11.909242817883785 ns), hold 0.031186387688336852 ns
    flow: 63 failing setup endpoints, 7 weak buffers over 0.4 ns on their paths
    flow: after 7 buffers resized, setup -0.14329782210873768 ns (total -0.8786749354599582 ns), hold 0.031186387688336852 ns
    flow: 6_1_drive changed 7 cells, 13 nets routed again

The figures below are the flow's, at slow with the capacitance scaled by
1.12 for setup and at fast with 0.88 for hold.

=========================  =========  =========  =========  ===========
Stage                      WNS (ns)   TNS (ns)   Hold (ns)  Utilization
=========================  =========  =========  =========  ===========
3_5_place_dp               -0.198     -0.297     -0.665     50.60%
4_2_cts_repaired           +0.071     0.000      +0.035     51.96%
5_1_grt_func               -0.298     -1.457     +0.050     52.17%
5_2_route, extracted       -2.381     -4.625     +0.009     52.25%
6_1_eco, extracted         -0.464     -11.909    +0.031     52.31%
6_1_drive, extracted       -0.140     -0.839     +0.031     52.32%
6_final, extracted         -0.140     -0.839     +0.031     52.32%
=========================  =========  =========  =========  ===========

The shift round added 3 hold cells on nets without wires and rerouted
none. The flow read setup 0.231 ns worse than sign-off.

3. Sign-off
===========

The recorded run passed every check. Its figures are listed below against
release 1.0 and closure_fifth, all from the sign-off command.

=====================================  ==================  ==================  ==================
Item                                   closure_fourth      closure_fifth       release_1_1
=====================================  ==================  ==================  ==================
Setup, function, slow                  +0.066 ns           -0.253 ns           +0.091 ns
Hold, function, fast                   +0.032 ns           +0.054 ns           +0.054 ns
Hold, shift, fast                      +0.032 ns           +0.054 ns           +0.054 ns
Readout output setup, slow             +0.318 ns           +0.250 ns           +0.250 ns
Readout output hold, fast              +0.242 ns           +0.265 ns           +0.265 ns
Link port skew, slow                   0.234 to 0.356 ns   0.235 to 0.370 ns   0.235 to 0.370 ns
Clock slew, typical                    126.7 ps            125.9 ps            125.9 ps
Electrical pins over                   0                   0                   0
IR drop, VDD and VSS                   0.64%, 0.20%        0.63%, 0.20%        0.63%, 0.20%
Timed and excepted endpoints           47,968 and 12,382   47,979 and 12,404   47,979 and 12,404
Wire length                            not listed          3,577,848 um        3,577,896 um
=====================================  ==================  ==================  ==================

The main DRC deck and the density deck found no marker, LVS passed 22 of
22, and the bench (20 items, 1000 events per kcycle), coverage (100% lines,
99.3% branches), mutants (28 of 30 and 17 of 20), equivalence, crossings,
antenna, routing, power, IR drop and goals passed. The kit's extra DRC
rules were not run.

4. Repeat
=========

A second clone of commit 99a2760 was built from an empty folder with
``make views THREADS=12`` beside the release run (3 h 2 min). Its
databases, netlists and DEF are byte-identical to the release run's at
every stage from 1_synth.v to 6_final.odb and the views' netlist and LEF.
The SPEFs differ in their date line alone, and the GDS, read record by
record, in its BGNLIB record and 358 BGNSTR records, which hold the time of
writing. Once runs/signoff.csv of the release run was committed, the clone
was moved to 63341c6, its content stamps were computed again and none
changed, and ``make signoff-here THREADS=12`` ran the sign-off command
without ``--record``, so its record check compared the run with the
committed figures::

    SIGNOFF PASS leine_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

5. Own checks
=============

The own checks ran in a make session of their own beside the sign-off
command in each clone, and the second run of them that make started after
the verdict was stopped. Both clones gave the same results.

================================  ==========  ===========================================
Check                             Result      Figure
================================  ==========  ===========================================
TopMetal2 spacing                 pass        no gap under 5 um over 50 um in the GDS
Utilization                       pass        52.32% (51.5% to 52.5%)
Bus plan                          pass        every bus under 0.6 ns, gather 0.485 ns
Scan shift                        pass        8 of 8 chains, 8,790 flip-flops
Reset, RTL and netlist            pass        every output known from reset
Update latency                    pass        6 core cycles (limit 8)
Idle power                        fail        22.5% (idle 8.191 mW, full load 36.434 mW)
================================  ==========  ===========================================

The bus plan check read the figures of the routed table of doc/bus_plan.rst
(closure_fifth) unchanged on every bus. The power of the final netlist at
typical is listed below in mW.

================================  ==========  ==========
Group                                   Idle   Full load
================================  ==========  ==========
Standard cells                         8.191      36.434
Clock network (standard cells)         4.787      14.951
SRAM macros                            0.023       3.391
Pads                                   0.229      18.954
Total                                  8.443      58.779
================================  ==========  ==========

6. Open at the release
======================

Idle power stays at 22.5% of full load against 15%, listed in
signoff/pending and the README. The release 1.0 figure is split in run
record idle_split. Three structures were judged and missed the limit, each
kept beside its record and not in the flow or RTL:

========================================  =================================  ==================
Structure                                 Figure                             Run record
========================================  =================================  ==================
Root gate cluster at the core_clk pad     20.0% at global route (22.6%)      root_cluster
Paced link marks, word bus still          14.82% to 14.10%, netlist only     idle_marks
Ungated trees built for power             20.8% at global route (22.5%)      power_tree
========================================  =================================  ==================

The first and third save power that toggles in both runs, so they lower
full load as well, and the ungated trunks still reach about 390 sinks
spread over the die. The second works on the link domains, which take
5.162 mW of the idle figure, but was judged without wires. The planned
idle design of the design specification was reviewed at about 15.2%, not
the 13.5% planned, and has not been built.

7. Not run
==========

The kit's extra DRC rules were not run, since the sign-off command leaves
them out above 10,000 cells. No ATPG and no check against a package
bonding diagram were run. The idle structures were not routed.
