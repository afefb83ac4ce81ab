===========================
route_first: first routing
===========================

1. Run
======

The chain ran from the tree stage of cts_first, with the growth allowance
of 1.47, through global and detailed routing (``flow/route.tcl``) on 6
threads and into the ECO stage (``flow/eco.tcl``), then to the GDS and the views.
The routing stage took
35 min 45 s, of which the detailed router took 28 min 17 s.

.. image:: route_first.png
   :width: 600

2. Global route
===============

Global routing took 37 s and ended with no overflow. The layer adjustments
(0.65 on Metal2, 0.50 on Metal3, 0.15 above) leave the routing resources
far from full::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          542950        118276           21.78%             0 /  0 /  0
    Metal3         1003557        175080           17.45%             0 /  0 /  0
    Metal4         1323233        105502            7.97%             0 /  0 /  0
    Metal5         2019456         65642            3.25%             0 /  0 /  0
    TopMetal1       173113           878            0.51%             0 /  0 /  0

At global route, setup was +0.598 ns at the slow corner and hold -0.098 ns
(TNS -0.627 ns) at the fast corner, with wires estimated from the global
routes. The antenna check after global routing found no violation, so no
diode was placed there.

3. Detailed route
=================

The detailed router reached zero violations in its seventh iteration. Most
of the early markers were Metal2 spacing and shorts at the pin rows::

    0th optimization iteration   16207 violations
    1st optimization iteration    3256
    2nd optimization iteration    2678
    3rd optimization iteration      33
    6th stubborn tiles iteration     0

The signal wire is 3.39 m long with 367,815 vias, most of it on Metal2 to
Metal4 (Metal1 9.7 mm, Metal2 916 mm, Metal3 1,250 mm, Metal4 738 mm,
Metal5 469 mm, TopMetal1 8.5 mm, TopMetal2 none). After detailed routing
the antenna check found 12 nets (13 pins) over the ratio, where the wires
that the router chose are longer than the global routes.

4. Extracted timing and ECO
===========================

With parasitics extracted by OpenRCX, the routed database read setup
-0.163 ns (TNS -0.823 ns, 15 endpoints) and hold -0.072 ns (TNS -0.391 ns,
60 endpoints), at 51.87% utilization. The ECO stage then ran one round on
it. Its first attempt stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_29317_/Y'
    and net '_07105_' at grid (1458000, 716400): found route to 1 pins, expected 2

because rebuffering needs the global routes of untouched nets, which the
incremental global router had not loaded. Setup is now repaired there by
sizing and pin swaps alone. The second attempt sized 5 cells up, swapped
pins on 15, placed 58 hold buffers and 22 antenna diodes, and then stopped
in the detailed router::

    flow: ECO changed 63 cells, rerouting 0 nets
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2837.115, 1360.93)
    end=(2840.16, 1359.54), layer Metal2 on net net4367

The round found no wire to destroy on the nets of its 63 changed cells,
although those nets were routed, and buffer insertion split the old wires
onto the new nets with diagonal pieces. Pin swaps change no master, so the
round does not count them as changes at all. Both must be mended before the
ECO stage can land a repair. The final database is therefore the routed
database itself, which the ECO stage writes out as 6_final before it
extracts.

5. Final database
=================

The GDS was streamed from 6_final.def with the kit's cell, SRAM and I/O
layouts (27 s), given the kit's seal ring (5 s) and filled with the kit's
metal fill, Activ and GatPoly left out (16 min 39 s). The views were written
in one session a corner, each in about a minute.

The final timing by corner, one corner a session with its own extraction
(slow with 11% more and fast with 11% less resistance and capacitance than
nominal), is listed below.

=========  ==========  ==========  =========================================
Corner     Setup (ns)  Hold (ns)   Worst groups
=========  ==========  ==========  =========================================
slow       -0.547      -0.065      core_clk setup, TNS -10.11 ns; link1_clk
                                   -0.076; rdo_clk -0.013
typical    +1.908      -0.063      link3_clk and core_clk hold
fast       +2.946      -0.054      link3_clk, core_clk, link2_clk hold
=========  ==========  ==========  =========================================

The readout outputs hold with +0.249 ns at the fast corner. The project's
checks gave utilization 51.87% (passed), no TopMetal2 spacing fault on the
GDS (passed) and bus figures that match the plan (passed).

6. Figures
==========

The figures by stage are listed below. Setup is at the slow corner and hold
at the fast corner, both loaded in one session up to 5_2_route, with the
readout outputs timed in sessions of one corner.

================  ==========  ==========  ========  ====  ==========  ===========
Stage             Setup (ns)  Hold (ns)   Overflow  DRC   Cell area   Utilization
================  ==========  ==========  ========  ====  ==========  ===========
4_3_cts_outputs   -0.114      -0.001                      993,785     51.85%
5_1_grt           +0.598      -0.098      0               994,471     51.86%
5_2_route         -0.163      -0.072      0         0     994,727     51.87%
6_final, views    -0.547      -0.065      0         0     994,727     51.87%
================  ==========  ==========  ========  ====  ==========  ===========

7. Sign-off, in part
====================

The sign-off command ran on 6_final.odb with ``--only
timing,routing,antenna,placement,macros,grid`` (7 min 26 s) and gave
SIGNOFF FAIL. Placement, macros, parasitics, corners, constrained,
exceptions and sdc passed. The failed checks are listed below.

=============  ============================================================
Check          Finding
=============  ============================================================
slack          func setup -0.337 ns at slow (27 endpoints, worst merge_time
               to the FIFO 1 clock gate enable), func hold -0.047 ns at fast
               (6 endpoints), shift hold -3.106 ns (scan_in to scan data
               pins) and shift removal -1.859 ns (rst_n), neither mode of
               which the flow repairs
clocks         clock pin slew 204 ps at typical on the link 1 capture
               registers (50 of 8,778 pins over 150 ps), port skew 0.61 ns
               on link 3 and 0.58 ns on rdo_byte_valid, 1.57 ns in shift
electrical     21 pins over the slew limit and 14 over the capacitance
               limit at slow, among them SRAM data pins of FIFO 1
antenna        the 12 nets that the ECO round did not mend
routing        68 top ports lie on the pads' TopMetal2 bond pins, above the
               TopMetal1 limit; opens, shorts and the router's rules passed
grid           IOVDD and IOVSS had no feed. With their pads' pins as
               sources the grid check passed 11 of 11 on a second run
=============  ============================================================

8. Not run or not met
=====================

The ECO round did not complete, so setup misses by 0.547 ns at the slow
corner with its wider wires, hold by up to 0.065 ns, and 12 nets (13 pins)
break the antenna rule. Activ and GatPoly fill is missing, so the kit's
density rules for those layers are expected to fail. The function, logic,
power, IR drop, DRC, LVS and project checks of the sign-off command were not
run, nor was ``make signoff`` from a clean checkout.
