=====================================
signoff_second: second clean sign-off
=====================================

1. Run
======

``make signoff CHECKOUT=build/signoff_checkout2 THREADS=12
SIGNOFF_ARGS=--record`` cloned commit d00ef49 (the frozen RTL with the flow
fixes below), built it from nothing on 12 threads, ran the sign-off command
on the final database and GDS, and then the project's own checks. The flow
took 1 h 38 min from synthesis to the views. The stage times are listed
below.

=================================  ===========
Stage                              Time
=================================  ===========
Synthesis                          0 min 48 s
Floorplan, scan, macros, grid      0 min 18 s
Placement                          6 min 59 s
Tree and repair                    4 min 02 s
Readout output hold                5 min 17 s
Shift hold repair                  0 min 46 s
Global route and repair            6 min 05 s
Shift hold on global routes        2 min 24 s
Detailed route, antenna round      26 min 29 s
Extraction                         1 min 12 s
ECO round and detailed route       24 min 09 s
Extraction                         0 min 57 s
GDS, seal ring and metal fill      15 min 38 s
Views                              3 min 19 s
=================================  ===========

.. image:: signoff_second.png
   :width: 600

2. Causes and fixes
===================

The fixes address the failures of signoff_first.

Hold repair and setup. At the tree and at global route, hold repair ran
with setup violations allowed. At global route the estimate reads setup
about 0.7 ns worse than extraction, so the repair put a delay cell on the
driver of ``hit_time[0]`` and cost the combiner's age compare 0.74 ns. Both
repairs now keep setup. At global route the estimate then read -0.198 ns
after repair, against -0.806 ns before, and the routed database extracted
at +0.284 ns::

    flow: 5_1_grt_func setup_wns -0.198 setup_tns -1.312 hold_wns 0.048
    flow: 5_2_route setup_wns 0.284 setup_tns 0.000 hold_wns 0.001

Shift hold. Function repair at global route buffers and sizes the long
scan_in nets, so the shift hold of the tree stage is repaired again on the
global routes (``flow/route_shift.tcl``, 161 delay cells). A first trial
repaired every endpoint and put 425 cells on functional paths as well, two
of them on the merge-to-FIFO credit path, which then missed setup by 0.594
ns after routing. Functional D pins and SRAM inputs are now left out of
that repair, in its session only.

Readout port registers. ``rdo_byte_valid`` sat at the foot of the readout
unit's gated tree and ``rdo_byte`` behind a second gate below it. The tree
stage now hangs both on one buffer (``rdo_port_clkbuf``) behind the first
buffer after the readout gate, which moves ``rdo_byte_valid`` from 4.33 ns
to 3.11 ns at the slow corner. The port skew of ``core_clk`` passed in both
modes.

Shift port skew. ``frame_strobe`` was a tester input in shift mode, so its
synchronizer's first stage counted as a port register 1.6 ns ahead of the
mean. It is now bounded as in function, by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, and an early run
passed sdc, constrained and exceptions with the note::

    note: timed by set_max_delay alone, with no port budget: frame_strobe, rst_n

Clock slew. Leaf nets whose loads spread over more than 200 um and whose
worst load reads over 160 ps at slow on the placement estimate are split by
location into groups of at most 100 um, each on a buf_8 of its own (26
buffers).

ECO stage. The ECO round had stopped in the detailed router on diagonal
wires (DRT-1010). Extraction now runs in a session of its own
(``flow/extract.tcl``), and the ECO session (``flow/eco.tcl``) reads the
SPEF, repairs slew, capacitance and fanout, setup by sizing and pin swaps
alone, and hold with delay cells. A trial that rerouted only the touched
nets stopped on DRT-1231 at a pin of an untouched cell, and one that let
setup repair remove buffers left nets of fanout 30, so every signal wire
is routed again along the kept guides and buffers stay. The round in this
run placed 3 buffers and 36 hold cells and ended with 0 antenna nets::

    flow: ECO changed 39 cells, 53115 nets routed again
    flow: 6_final setup_wns 0.330 setup_tns 0.000 hold_wns 0.018

Fill. The own Activ and dense metal fill (``flow/fill.py``, commit
1cd8d40) landed after this run was cloned, so this run's GDS carries the
kit's metal fill alone.

3. Sign-off
===========

The sign-off command ran on 6_final.odb and 6_final.gds of the clean
checkout, with every group, and wrote runs/signoff.csv (``--record``). Its
verdict was::

    SIGNOFF FAIL leine_hsu (not signed off): 25 passed; failed: slack, clocks, record; open: drc, electrical; not applicable: frozen, rebuilt, levels, faults

Twenty-five checks passed, among them lock, bench (18 of 18), gatesim (20
of 20), coverage, mutants, equiv, rtl, crossings, structure, placement,
macros, grid, antenna, routing, power, ir, lvs (22 of 22), sdc,
constrained, exceptions, corners, parasitics and goals. Function setup and
hold passed at every corner, and so did the port skew of ``core_clk`` in
both modes. The record check failed only on the pending row of the record,
which had nothing under it once the file was written. The other items that
failed are listed below.

===========  =====================================  ====================================
Check        Item                                   Figure
===========  =====================================  ====================================
slack        output_setup/func/slow_1p08V_125C      -0.032 ns, rdo_byte_valid to
                                                    rdo_valid, 2 of 11 outputs
slack        hold/shift at slow, typical, fast      -0.235, -0.209, -0.190 ns;
                                                    link1_data[7] to the link 1
                                                    receiver's data_capture[7]
clocks       port_skew/func/slow_1p08V_125C         0.523 ns (at most 0.5), link 3
             /link3_clk                             capture registers
clocks       slew/func and slew/shift, typical      180.5 ps (at most 150), 14 of
                                                    8,804 pins, e1 registers of the
                                                    event bus channel trees
electrical   slew, slow corner, both modes          2.776 ns (at most 2.507), 4 pins
                                                    behind ``_38410_``
electrical   capacitance, slow and typical          76.0 and 68.5 fF (at most 64),
                                                    SRAM B_DOUT pins of FIFOs 1 and 2
drc          density rules                          34 markers in 7 rules, as in
                                                    drc_main (no own fill in this GDS)
===========  =====================================  ====================================

The main deck found no marker. The rows of signoff/pending for the slack of
function setup and for the port skew of ``core_clk`` had nothing under
them, so they were removed, as were the density rows once the own fill had
passed (fill_drc).

The causes, from the reports:

* Output setup. The readout output stage adds whole ``dlygate4sd3_1``
  cells of about 0.6 ns until fast-corner hold passes with 0.05 ns. The
  sixth cell on rdo_valid left 0.24 ns of hold slack and no setup margin.
  A smaller last cell would serve both checks.
* Shift hold. The repair on the global routes leaves functional D pins
  out, and the link data inputs reach the receivers' D pins in shift with
  the tester's 0 ns minimum delay. Those paths need the repair, or a bound
  that the shift SDC can justify.
* Electrical. The flow extracts with one nominal rule set, where the four
  slew pins read under their limit after the ECO round, while sign-off's
  slow corner uses maximum RC. The SRAM output pins stayed over the limit
  on the flow's own extraction too (three pins), so the ECO stage's
  repair_design did not mend them.
* Clock slew. The long-leaf pass judges leaves on the placement estimate,
  which read the event bus channel leaves under its 160 ps.

4. Own checks
=============

The project's own checks were run on the clean checkout with ``make -C
build/signoff_checkout2 checks`` beside the sign-off command, once the views
were built.

===============================  ==============================================
Script                           Result
===============================  ==============================================
scripts/check_tm2_spacing.py     passed, 61,560 lines, no gap under 5 um
scripts/check_utilization.tcl    passed, 52.05%
scripts/check_bus_plan.tcl       failed, 5 differences from the routed table of
                                 signoff_first, every bus at its planned
                                 stations with at least 4.229 ns of slack
scripts/scan_shift.sh            passed, 8 of 8 chains, 8,790 flip-flops
scripts/reset_x.sh rtl           passed, no unknown output in 60,000 samples
scripts/reset_x.sh netlist       passed, no unknown output in 60,000 samples
scripts/update_latency.sh        passed, 6 cycles on all 8 banks
scripts/idle_power.sh            failed, idle 5.430 mW over full load 28.940 mW
                                 is 18.8% (limit 15%), final netlist
===============================  ==============================================

The bus plan's routed table then took the figures of this run, and the
check passed on them with the same database::

    check_bus_plan: gather        2283  Metal1-TopMetal1   2   0   6.856   1.362   784
    check_bus_plan: PASSED

A trial on the tree stage resized each tree buffer to the smallest of
buf_2, buf_4 and buf_8 that kept its loads within 100 ps of slew at slow.
It downsized 2,000 buffers and took the clock group of the idle power from
2.63 mW to 1.94 mW, but full load fell with it and the check read 18.3% on
that database's netlist. The trial was not kept.

5. Not run or not met
=====================

The kit's extra DRC rules were not run (``decks.extra_rules = false``).
The GDS of this run carries the kit's metal fill alone, since the own fill
landed after the clone. ``make signoff`` ran ``make checks`` again after the
sign-off command, with the same figures as the run beside it (2 failed:
the bus plan against the old table, and the idle power), so ``make
signoff`` ended with an error, as its verdict requires. The idle power stays over its limit
(18.8%), and no flow change in this run addresses it.
