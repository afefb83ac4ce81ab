==========================================================
closure_third: clean sign-off run with the extracted ECOs
==========================================================

1. Run
======

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 0aedff4, with an empty build folder. Against closure_second it
carries the shift hold repair on the extracted routes in place of the
second shift pass on the global routes, the ECO rule for nets with more
than 0.5 ns at an SRAM pin (16043e7), and the link port buffers spread
over the nets of one tree level (d25d87a). Every stage used 12 threads,
and from the GDS on the own checks ran beside the sign-off command on 2
threads. Stage times are taken from the log files.

=================================  ============
Stage                              Time
=================================  ============
Synthesis                          0 min 45 s
Floorplan, scan, macros, grid      0 min 14 s
Placement with bus repeaters       6 min 11 s
Tree and repair                    3 min 41 s
Readout output chains              5 min 20 s
Shift hold repair                  0 min 39 s
Global route and repair            10 min 37 s
Shift hold on global routes        3 min 33 s
Detailed route, antenna rounds     38 min 28 s
Extraction                         0 min 58 s
Function ECO round                 26 min 15 s
Extraction                         1 min 26 s
Shift ECO round                    15 min 46 s
Extraction                         1 min 13 s
GDS, bond pads, seal ring, fill    20 min 2 s
Views                              1 min 37 s
Sign-off command                   about 71 min
=================================  ============

The flow took 1 h 55 min to the final database and the whole run 3 h 28
min.

.. image:: closure_third.png
   :width: 600

The picture marks the bus repeaters in red and the clock buffers in blue.

2. Flow figures
===============

The flow's own figures, at slow with the capacitance scaled by 1.12 for
setup and at fast with 0.88 for hold, are listed below.

=========================  =========  =========  =========  ===========
Stage                      WNS (ns)   TNS (ns)   Hold (ns)  Utilization
=========================  =========  =========  =========  ===========
3_5_place_dp               -0.198     -0.297     -0.665     50.60%
4_2_cts_repaired           +0.071     0.000      +0.035     51.96%
5_1_grt before repair      -4.202     -537.4     -0.033     52.07%
5_1_grt_func               -0.218     -1.346     +0.048     52.16%
5_2_route, extracted       -3.353     -16.11     +0.024     52.24%
6_1_eco, extracted         -0.068     -0.172     +0.028     52.29%
6_final, extracted         -0.068     -0.172     +0.028     52.29%
=========================  =========  =========  =========  ===========

The function ECO round read 121 nets as slow on the extracted routes and
changed 238 cells. The shift round read -0.128 ns of shift hold on the
extracted 6_1_eco and added 5 delay cells::

    flow: 121 slow nets on the extracted routes: 107 load groups buffered, 9 buffers upsized, 67 drivers buffered
    flow: 6_1_eco changed 238 cells, 253 nets routed again
    flow: extracted shift hold -0.1277564756812856 ns, setup 2.0218849389249645 ns
    flow: 6_final changed 5 cells, 0 nets routed again

The shift repair on the global routes now stops at 0.08 ns and adds no
second pass, so the utilization fell from 52.58% to 52.29%.

3. Sign-off
===========

The sign-off command ended ``SIGNOFF FAIL leine_hsu (not signed off): 28
passed; failed: electrical``. Every slack item passed, in function and in
shift, and the one miss is a capacitance pin at slow::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_bank[7].u_bank.clearing$_DFF_PN1_/Q 314.4 fF (at most 300)

The ECO round had read this net over 0.25 pF on the routed database and
moved its one far load group, about 990 um away, onto a buf_4 placed at
the group. The driver, a sdfrbpq_1, still drove the whole run to that
buffer (297 fF of wire in the flow's extraction, 315.7 fF in all). The
flow's own electrical report of 6_final lists the pin as well. Commit
214d178 feeds a load group more than 250 um from its driver from a buf_8
beside the driver.

The three misses of closure_second passed, with the figures below.

=====================================  ==================  ==================
Item                                   closure_second      closure_third
=====================================  ==================  ==================
Shift hold, slow                       -0.089 ns           +0.157 ns
Shift hold, fast                       -0.073 ns           +0.050 ns
Slew at SRAM pins, slow                0.620 ns            under 0.595 ns
Clock net fanout                       10                  8
Setup, function, slow                  +0.152 ns           +0.158 ns
Function hold, fast                    +0.046 ns           +0.050 ns
Readout output setup, slow             +0.193 ns           +0.206 ns
Readout output hold, fast              +0.297 ns           +0.290 ns
Link port skew, slow                   0.268 to 0.365 ns   0.253 to 0.346 ns
Clock slew, typical                    127.4 ps            127.1 ps
=====================================  ==================  ==================

The main DRC deck (591 rules) and the density deck found no marker on the
GDS with the bond pads and the own fill, LVS passed 22 of 22 (295,615
instances, 54,701 nets, 68 ports), and IR drop was 0.65% on VDD and 0.20%
on VSS. The bench (12 runs), coverage (100% lines, 99.3% branches),
mutants (28 of 30, 17 of 20), equivalence, crossings, antenna, routing,
power and goals passed. The kit's extra DRC rules were not run, as the
command leaves them out above 10,000 cells.

The flow's final figures and sign-off's on the same database are set side
by side below. The flow reads setup 0.23 ns, or 2.3% of the period, worse
than sign-off.

==============================  ==============  ==============
Figure (6_final)                Flow            Sign-off
==============================  ==============  ==============
Setup, function, slow           -0.068 ns       +0.158 ns
Hold, function, fast            +0.028 ns       +0.050 ns
Capacitance pins over           1 and pads      1
Slew pins over the limit        pads only       none
==============================  ==============  ==============

4. Own checks
=============

The own checks ran on the same checkout. The TopMetal2 spacing (55,954
lines), the utilization (52.29%), scan shift (8 of 8 chains, 8,790
flip-flops), the four-state reset in RTL and netlist and the update
latency (6 cycles) passed. Two failed:

* Idle power 22.5% (idle 8.183 mW, full load 36.393 mW)::

      idle_power: FAIL, idle 8.183 mW over full load 36.393 mW is 22.5% (limit 15%), standard cells, typical corner, 6_final.typ.spef

* Bus plan. Links 0 to 2 and the event bus meet the 0.6 ns target
  (0.31 to 0.36 ns). Link 3 misses on two nets (0.797 ns at a FIFO 3 clock
  gate enable) and the gather on seven (1.180 ns at station 1, behind hold
  delay cells). The plan's routed table still holds signoff_second's
  figures, so the check also reports every row as different::

      check_bus_plan: FAIL link3: worst slew 0.797 ns over the target of 0.6 ns, 2 nets over
      check_bus_plan: FAIL gather: worst slew 1.180 ns over the target of 0.6 ns, 7 nets over

The power of the final netlist at typical with its extracted parasitics and
propagated clocks is listed below in mW.

================================  ==========  ==========
Group                                   Idle   Full load
================================  ==========  ==========
Standard cells                         8.183      36.393
Clock network (standard cells)         4.776      14.939
SRAM macros                            0.023       3.391
Pads                                   0.212      18.936
Total                                  8.417      58.719
================================  ==========  ==========

5. Not run
==========

The shift-mode timing models (324b6af) came after this commit, so the
views of this run hold the function models alone. The ECO change of
214d178 was not tried on this run's databases before the next clean run
was started from it. The own checks were stopped after the sign-off
command's verdict, when make started them a second time.
