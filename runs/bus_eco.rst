=============================================
bus_eco: slow bus nets in the ECO rounds
=============================================

1. Cause
========

The bus plan check on the final database of closure_second and its slow
SPEF (with the three shift hold cells of the trial behind commit 16043e7)
finds links 0 to 2 and the event bus within the 0.6 ns target, and two
buses over it::

   check_bus_plan: over link3    0.673  _50786_/GATE
   check_bus_plan: over gather   1.171  u_core.u_readout.station1_data[46]$_DFF_P_/D
   check_bus_plan: FAIL link3: worst slew 0.673 ns over the target of 0.6 ns, 1 nets over
   check_bus_plan: FAIL gather: worst slew 1.171 ns over the target of 0.6 ns, 6 nets over

Every gather net over the target is driven by a sg13g2_dlygate4sd3_1 that
hold repair in the tree stage placed after the last planned repeater, and
the delay cell drives the rest of the run to station 1 alone. The link 3
net is the output of the check_mark register, whose far load, the enable
of a FIFO 3 clock gate, lies 312 um away. The ECO round reads slow nets on
the extracted routes before it edits, but only nets over 0.25 pF, over
1.2 ns, or over 0.5 ns at an SRAM pin, so these nets passed it untouched.

2. Fix
======

The netlist trace of the placement repeater step (stations, segments,
path ends and the forward trace from each station register) moved into
flow/bus_nets.tcl, which the repeater step and both ECO rounds source. The
ECO rule sits in the same file (commit 56ef0b8):

* Every bus net whose slowest load reads over 0.5 ns at slow on the
  extracted routes is taken, before any edit of the round.
* Its loads beyond 100 um from the driver pin move to one sg13g2_buf_8
  placed at the driver pin. A buffer smaller than sg13g2_buf_8 that drives
  the net is upsized instead, unless it is a planned repeater.
* The new buffers are named eco_bus_N in the function round and
  shift_bus_N in the shift round, so the plan's repeater count holds.
* The function round leaves these nets out of its own slow-net rule. The
  shift round applies the rule again on the extraction of 6_1_eco, where
  the function round's hold cells first show.

The threshold and the cell are derived in the bus plan, section 2.4.

The move was checked on the 3_3_place_gp database of the run bus_fix with
its 930 repeaters taken out. The old and the new repeater step each placed
930 repeaters (223, 75, 70, 80, 131 and 351 by bus), every one with the
same cell, site, driver and loads, and both printed the same report::

   bus_repeaters: event     207       131         793        1.255       0.341         5.901        7.273  place18697/A
   bus_repeaters: gather    793       351         651        1.305       0.291         7.852        8.246  bus_repeater_gather_22053/A

The instance names differ between the two, because the nets are taken in
the order of their database handles, which changes from one session to
the next. Two runs of the old step differ in the same way.

3. Net selection
================

On the final database of closure_second the rule takes 9 of the 3,841 bus
nets. The same test on every signal net would take 1,401 (794 over
0.6 ns), so it stays on the buses. Read under the shift constraints, as
the shift round reads them, the same 9 nets give the same slews. The read
takes 40 to 45 s on 2 threads. The nets are listed below, with the span
from the driver pin to the farthest load.

=======  ==============================  ====================  =========  ========  =========
Bus      Net                             Driver                Span (um)  Cap (pF)  Slew (ns)
=======  ==============================  ====================  =========  ========  =========
link3    u_link_rx.check_mark            sg13g2_sdfrbpq_1      312        0.106     0.673
gather   net23770                        sg13g2_dlygate4sd3_1  434        0.185     1.171
gather   net23727 (3 loads)              sg13g2_dlygate4sd3_1  420        0.156     0.991
gather   net23605                        sg13g2_dlygate4sd3_1  440        0.143     0.914
gather   net23719                        sg13g2_dlygate4sd3_1  421        0.133     0.848
gather   net23492                        sg13g2_dlygate4sd3_1  457        0.121     0.774
gather   net23731                        sg13g2_dlygate4sd3_1  481        0.112     0.714
gather   net23634                        sg13g2_dlygate4sd3_1  441        0.091     0.584
gather   net23768                        sg13g2_dlygate4sd3_1  365        0.080     0.516
=======  ==============================  ====================  =========  ========  =========

The shift round ran on that database as on a 6_1_eco (2 threads, 37 min
26 s, extraction 1 min 50 s). It placed 9 shift_bus buffers and found no
hold to repair. Link 3 then read 0.330 ns and the gather 0.466 ns, with
no bus net over the target. Setup (-0.079 ns), hold (+0.032 ns) and the
electrical report were as before, and the cell area grew by 213 um2.

4. Trial on closure_third
=========================

The clean run closure_third (commit 0aedff4, 12 threads) gave the routed
database. Its 5_2_route database and SPEFs were copied once the run's
function ECO round had started, and the two ECO rounds and their
extractions ran on them from this branch as make runs them, on 2 threads
beside the clean run. The bus plan check then read the final database with
its slow SPEF. The function round read 12 bus nets over the threshold::

   flow: slow bus net link3   u_core.g_front\[3\].sync_wr_time\[17\]               sg13g2_sdfrbpq_1         1 far loads 0.745 ns
   flow: slow bus net link3   u_core.g_front\[3\].u_link_rx.queued                 sg13g2_nor2_1            1 far loads 1.489 ns
   flow: slow bus net gather  net23770                                             sg13g2_dlygate4sd3_1     1 far loads 1.180 ns
   flow: 12 slow bus nets: 12 buffered at the driver, 0 drivers upsized
   flow: 6_1_eco changed 249 cells, 264 nets routed again

The queued net (1.489 ns) had been one of the run's own 121 slow nets, and
the bus rule took it from the general rule, which read 120. The shift round
read no bus net over the threshold on the extraction of 6_1_eco, since the
function round's hold cells landed off the buses::

   flow: extracted shift hold -0.12326340297355481 ns, setup 2.0219364532747637 ns
   flow: 0 slow bus nets: 0 buffered at the driver, 0 drivers upsized
   flow: 6_final changed 5 cells, 0 nets routed again

The check on the final database of the trial::

   check_bus_plan: link3         1216  Metal1-TopMetal1          1        99     7.586     0.301     87   238  u_core.g_front[3].u_link_rx.check_mark$_DFF_PN0_/D
   check_bus_plan: gather        2312  Metal1-TopMetal1          2       361     7.625     0.475    784  1728  u_core.u_readout.station1_data[152]$_DFF_P_/D

No bus net is over the target. The check still fails with 17 faults, all on
the routed figures of the bus plan, section 3, which are still those of
signoff_second. The run's own final database failed 19, the same 17 and
the two slew faults.

The table sets the trial against the run's own ECO rounds on the same
routed database. Flow figures are at slow with the maximum RC for setup
and at fast with the minimum RC for hold. Shift hold was read on each final
database with the shift constraints and exceptions of eco_shift.tcl.

=================================  ====================  ====================
Figure                             closure_third         bus_eco
=================================  ====================  ====================
Link 3 worst slew, nets over       0.797 ns, 2           0.301 ns, 0
Gather worst slew, nets over       1.180 ns, 7           0.475 ns, 0
Links 0 to 2, event worst slew     0.311 to 0.355 ns     0.311 to 0.355 ns
Link 3 and gather slack            7.432, 7.220 ns       7.586, 7.625 ns
Bus plan check faults              19                    17
Setup WNS, TNS                     -0.068, -0.172 ns     -0.068, -0.150 ns
Hold WNS, function at fast         +0.028 ns             +0.028 ns
Hold WNS, shift                    +0.041 ns             +0.037 ns
Slew pins over, not pads           0                     0
Capacitance pins over, not pads    1                     0
Cells over 5_2_route               237                   249
Bus buffers (eco_bus)              none                  12
Antenna diodes over 5_2_route      55                    56
Utilization                        52.29%                52.29%
Function round                     about 26 min, 12      1 h 53 min, 2
Shift round                        about 16 min, 12      1 h 15 min, 2
Extractions                        1 to 2 min each, 12   2 min 7 s, 2 min 10 s
=================================  ====================  ====================

The capacitance pin of the run is the Q output of the bank 7 clearing
register (0.32 pF against 0.30 pF in the flow, 314.4 fF in the run's
sign-off, its only failing item). The trial's report lists no such pin.
The net is not among the slow nets of either round, and the cause of the
difference was not traced.

5. Not run
==========

The sign-off command, GDS, DRC, LVS and the other own checks were not run
on the trial databases, so the trial's figures are the flow's. The shift
round's own delay cells are not read again before the final extraction,
and a trial in which the function round's hold cells land on a bus net
(so the shift round takes one) has not run. The upsizing branch of the
rule took no net on either database. The routed figures of the bus plan,
section 3, were not brought up to date, so the check fails on any
database until a clean run gives them.
