==================================================
bus_slew_probe: routed bus slews of closure_first
==================================================

1. Cause
========

The bus plan check on the final database of closure_first and its slow SPEF
reads the slews below. Links 0 to 2 pass on the pins that it samples::

   check_bus_plan: link3         1216  Metal1-Metal5       1        56     6.316     1.629    71
   check_bus_plan: event         2179  Metal1-Metal5       1       140     6.756     1.425   160
   check_bus_plan: gather        2312  Metal1-TopMetal1    2       319     7.456     0.947   784

Every planned repeater is still in place. The placement stage wrote 688
(event 108 sg13g2_buf_8, gather 348, links 59, 49, 56 and 68 sg13g2_buf_4),
and the final database holds the same 688 in the same cells, so no later
repair removed or resized one. The slow pins lie on nets that the repeaters
never covered. They were traced through every stage database of the run.

The over-target nets on the sampled paths are listed in the table below.
Spans are Manhattan distances from the driver pin to the farthest load, and
wire lengths and capacitances are taken from the routes and the slow SPEF.

=======  ==============================  ====================  =========  =========  ========  ===========
Bus      Net (count)                     Driver                Span (um)  Wire (um)  Cap (fF)  Slew (ns)
=======  ==============================  ====================  =========  =========  ========  ===========
Event    e1_bin, e1_pixel (5)            sg13g2_sdfrbpq_1      435-474    938-1057   178-224   1.135-1.425
Gather   hold cell to station1 (5)       sg13g2_dlygate4sd3_1  417-481    766-887    105-148   0.679-0.947
Link 3   u_link_rx.queued                sg13g2_nor2_1         423        698        126       1.630
Link 3   sync_wr_time[17]                sg13g2_sdfrbpq_1      171        655        149       0.955
=======  ==============================  ====================  =========  =========  ========  ===========

Event bus. Each E1 register drives the two U0 multiplexers of its pin
channel about 450 um away, with no repeater. At 3_3_place_gp, 23 of the 70
E0 and E1 registers already had loads beyond 100 um and no planned
repeater. flow/bus_repeaters.tcl lists the nets of one worst path per
endpoint, and the worst path from the E1 registers to every U0 address pin
starts at an E1 pixel register (bank match, multiplexer select). The bin
registers enter the same multiplexers on the data input, so no listed path
starts at them::

   worst_start: _36514_  load u_core.g_bank\[1\].u_bank.u0_addr\[6\]$_DFF_P_/D worst path from u_core.e1_pixel[1]$_DFF_P_/Q slack 7.931
   worst_start: _39047_  load u_core.g_bank\[6\].u_bank.u0_addr\[3\]$_DFF_P_/D worst path from u_core.e1_pixel[20]$_DFF_P_/Q slack 7.852

Gather. Hold repair in the tree stage (4_2_cts_repaired) put a
sg13g2_dlygate4sd3_1 52 to 114 um after the last buf_4 of five chains. The
delay cell then drives the rest of the run to station 1 on its own::

   stage 4_2_cts_repaired   bus_repeater_gather_21053  sg13g2_buf_4  at 692,1276 net bus_repeater_gather_net21052 -> hold23249/A(sg13g2_dlygate4sd3_1,108)
   stage 4_2_cts_repaired   hold23249  sg13g2_dlygate4sd3_1 at 649,1344 net net23248 -> u_core.u_readout.station1_data[12]$_DFF_P_/D(sg13g2_sdfrbpq_1,441)

Link 3. The worst pin is the enable of the FIFO 3 write-address clock gate
(_50787_), which lay 81 um from its nor2_1 driver at placement and 423 um
from it after the tree stage moved the gate (4_1_cts). The register
sync_wr_time[17] drives a buf_2 that was within the 100 um reach at
placement and 171 um away after legalization, and the route runs 655 um
(349 um on Metal5, 266 um on Metal4) round the FIFO 3 macro.

The check samples one path per endpoint. Taking the paths of every start
register, 40 bus nets are over 0.6 ns: link 0 7 (worst 1.566 ns), link 1 2
(1.025 ns), link 2 5 (1.445 ns), link 3 7 (1.630 ns), event 14 (1.500 ns)
and gather 5 (0.947 ns). Links 0 and 2 therefore fail on pins that the
check does not read. 16 of the 21 link nets are receiver status flags
(check_discard, check_full_drop, check_sync_lost and the like) whose far
load lies up to 1.3 mm away.

2. Fix
======

At placement, flow/bus_repeaters.tcl should list the bus nets from the
paths of each start register alone (``-from`` one register at a time), so
the E1 bin registers and the receiver flags get their chains. That fixes
the event bus at its cause. The gather and link 3 misses arise after
placement, so the ECO round on the extracted routes needs a rule of its
own:

* Nets: signal nets on the paths from each station register, taken one
  start at a time, to the pins of the next station, and every output net
  of a station register. Nets with a clock pin are left out.
* Test: worst load slew over 0.6 ns at the slow corner with the slow SPEF.
* Action: the loads more than 100 um from the driver pin move to one
  sg13g2_buf_8 placed at the driver pin. Nearer loads stay on the driver.
  The buffers are not named bus_repeater, so the plan's cell check on the
  planned repeaters still holds.

On closure_first the rule adds 40 buffers on 40 nets, with every net
having at least one load beyond 100 um. Applied to every signal net
instead, the same test finds 937 nets, so the rule must stay on the buses.

3. Trial
========

The rule was run on a copy of the final database with the ECO round's
incremental route (2 threads). It placed 40 buffers, and the first
detailed route ended with no violation. Six of the new nets, all receiver
flag runs of 1.0 to 1.3 mm, went over the antenna ratio and took 10 diodes.
The second router round was stopped before it finished, so no database was
extracted.

The expected slews below are taken from the slow Liberty table of
sg13g2_buf_8 at each net's extracted capacitance, combined with the wire
term of the bus plan, section 2.2 (0.44 ohm/um).

=======  ===========  ============  =====  ==============
Bus      Check (ns)   All paths     Nets   Expected after
=======  ===========  ============  =====  ==============
Link 0   0.266        1.566         7      0.263
Link 1   0.361        1.025         2      0.159
Link 2   0.341        1.445         5      0.228
Link 3   1.629        1.630         7      0.144
Event    1.425        1.500         14     0.236
Gather   0.947        0.947         5      0.147
=======  ===========  ============  =====  ==============

4. Not checked
==============

No routed or extracted slews and no setup or hold after the change were
measured, because the second router round did not finish. The setup effect
on the FIFO 3 clock gate enable and the hold left on the five gather paths
(the buffer adds delay after each hold cell) are therefore not known. The
placement change to flow/bus_repeaters.tcl was not run. Nets that another
hold or tree step may leave after it were not estimated.

5. Bus nets from the netlist
============================

The bus plan check and the placement step flow/bus_repeaters.tcl now take
the same bus nets. A net belongs to a bus when it lies on a path from a
station register to a pin of the next station, traced forward from the
register outputs through logic, or when a station register drives it
directly or through buffers and inverters. The check also times the paths
of each start register alone (``-from`` one register) for the slack and the
length. Following the outputs through buffers keeps a net judged after
repair has split it. Without that step the check reads 40 nets over 0.6 ns
on closure_first, as in section 1, and with it 57.

On the final database of closure_first and its slow SPEF, the check takes
1 min 10 s to 1 min 25 s on 2 threads and fails on every bus::

   check_bus_plan: link0         1590  Metal1-TopMetal1          1       190     6.915     1.566     87   352  _50947_/GATE
   check_bus_plan: event         2179  Metal1-TopMetal1          1       142     6.756     1.500    432   379  _42007_/A1
   check_bus_plan: FAIL link0: worst slew 1.566 ns over the target of 0.6 ns, 21 nets over
   check_bus_plan: FAIL link2: worst slew 1.445 ns over the target of 0.6 ns, 5 nets over
   check_bus_plan: FAIL event: worst slew 1.500 ns over the target of 0.6 ns, 14 nets over
   check_bus_plan: FAIL gather: worst slew 0.947 ns over the target of 0.6 ns, 6 nets over

A bus net whose driver has no parasitics in the SPEF is now a fault. A SPEF
cut down to its first net read 0.10 to 0.25 ns on every bus, under the
target, and the check failed on it::

   check_bus_plan: FAIL link0: 352 of 352 nets have no parasitics in .../one_net.spef, net19957 among them

The plan also gives each bus its repeater count (bus plan, section 2.3), and
the check compares it with the bus_repeater instances in the database. A
station without registers or pins, a FIFO without its write port, or a
segment without a timed path is a fault as well.

Placement was run in a clean copy of the tree (run bus_fix): make synth
floorplan, then place.tcl with LAST_STAGE=3_3_place_gp on 4 threads, once
with the committed flow/bus_repeaters.tcl and once with the change. The
check then read both databases with SPEF=none::

   bus_repeaters: link0     243       223         599        1.286       0.273         6.612        7.105  u_core.g_front[0].g_sync_lane.u_sync_queue.entries[434]$_DFF_PN0_/D
   bus_repeaters: event     207       131         793        1.255       0.341         5.901        7.273  place18697/A

The placement estimates per bus are listed below, with the repeaters that
the step placed, the worst slew that the check reads and the nets over
0.6 ns.

=======  =========  =========  ==========  ==========  ==========  ==========
Bus      Repeaters  Repeaters  Slew (ns)   Slew (ns)   Nets over   Nets over
         before     after      before      after       before      after
=======  =========  =========  ==========  ==========  ==========  ==========
Link 0   59         223        1.286       0.273       21          0
Link 1   49         75         1.431       0.319       3           0
Link 2   56         70         1.048       0.289       5           0
Link 3   68         80         0.934       0.305       3           0
Event    108        131        0.570       0.341       0           0
Gather   348        351        0.958       0.291       1           0
Total    688        930
=======  =========  =========  ==========  ==========  ==========  ==========

The step's own report had read 0.25 to 0.37 ns before the change, because
it measured only its own nets. Of the 223 repeaters of link 0, 106 lead to
the SYNC lane, which the receiver drives through the fanout buffers of
synthesis, each with its own chain. Setup slack on the bus paths stays at
7.1 to 8.2 ns. At 3_3_place_gp the worst setup slack is -2.578 ns with and
without the change, on a path off the buses, and the cell area grows from
924,105 to 927,826 um2 (utilization 50.35% to 50.40%). The function and
shift checks of ci-flow and the floorplan and scan check pass on the new
database.

6. Not checked after the change
===============================

The bus_fix placement was not taken past global placement, so repair, the
clock tree, routing and extraction were not run, and no routed slew, hold
or setup figure exists for the new plan. The estimate understates routed
slews: before the change it read 0.570 ns on the event bus, which routed
at 1.500 ns. The misses that arise after placement (the gather hold cells
and the link 3 clock gate that the tree stage moves) still need the ECO
rule of section 2. The routed figures of the bus plan, section 3, are still
those of signoff_second, so the check fails on them on any database. The
trace treats every input of a logic cell as reaching each of its outputs,
which can add a net that no timing arc joins to the next station.
