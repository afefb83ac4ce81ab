========================================================
closure_first: clean sign-off run with the closure fixes
========================================================

1. Run
======

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` was started on a clean
clone of commit ef12ef2 (the merge change of 6c22d23 and the flow fixes
below). Before the GDS stage the clone was moved forward to commit 51c69ad,
whose flow files differ from ef12ef2 only in flow/gds.py (the bond pads of
section 2), so every stage up to the ECO round ran on ef12ef2's inputs and
the GDS, views and sign-off on 51c69ad's. Two trial flows shared the
machine during placement and the tree stage. The stage times are listed
below.

=================================  ===========
Stage                              Time
=================================  ===========
Synthesis                          0 min 46 s
Floorplan, scan, macros, grid      0 min 16 s
Placement with bus repeaters       11 min 48 s
Tree and repair                    6 min 33 s
Readout output chains              9 min 15 s
Shift hold repair                  0 min 55 s
Global route and repair            15 min 11 s
Shift hold on global routes        3 min 20 s
Detailed route, antenna rounds     46 min 29 s
Extraction                         1 min 45 s
ECO round and detailed route       35 min 37 s
Extraction                         1 min 22 s
GDS, bond pads, seal ring, fill    about 24 min
=================================  ===========

.. image:: closure_first.png
   :width: 600

The picture marks the bus repeaters in red and the clock buffers in blue.

2. Causes and fixes
===================

The fixes address the misses of signoff_second, one class at a time.

Outline. The floorplan stage derived the core from the measured cell area
on every run, so a change of synthesis could move the outline. It now sets
the frozen core (2,606.40 x 2,608.20 um) and die (3,329 um) and stops only
if the macro stack or the bank width no longer fits. The merge change added
155 logic cells (34,872 against 34,717), and the area figure now asks for a
core side of 2,607.5 um, which the flow reports and the utilization check
judges (52.17%, within 51.5% to 52.5%).

Correlation. The flow extracted with one nominal rule set, while sign-off
scales every capacitance by 1.12 at slow and 0.88 at fast. The extraction
stage now writes all three SPEFs as sign-off forms them, the ECO round
repairs on them, and the views copy them. The wire estimate at placement
and global route takes the per-layer resistance and capacitance fitted to
the extracted routes of signoff_second (run rc_correlation).

Electrical. The SRAMs' read outputs drove nets of several hundred um (76 fF
against 64 fF on five FIFO pins). After global placement every B_DOUT net
with a load over 40 um away gets a buf_4 beside the macro at its pin (104
nets).

Buses. The bus plan now sets a slew target of 0.6 ns and a cell and spacing
per bus (bus plan, section 2), and flow/bus_repeaters.tcl places them after
global placement (688 repeaters).

Clocks. The nine capture registers of each link were hung on two buf_8 fed
from the root net of the link tree, and long clock leaves were judged at
130 ps at slow on the placement estimate and again on the global routes
(41 and 41 buffers).

Output timing. Whole sd3 cells went in front of each readout pad until fast
hold passed, which left rdo_valid 0.032 ns short of setup at slow. Each
chain is now sized from a slow setup session and the fast hold session so
that both routed margins come out equal (design specification, section
6.4). The tree stage expected 0.38 to 0.49 ns of routed hold margin and
0.43 to 0.59 ns of setup margin on every output (59 cells)::

    flow: rdo_valid    hold 0.212 ns, setup 0.831 ns expected, routed 0.382 and 0.541, chain sd3_1 sd3_1 sd3_1 sd3_1 sd3_1 sd3_1

Shift hold. The shift repair on the global routes left every functional D
pin out, the link capture registers among them. Their 36 D pins now keep
the check there::

    flow: 36 link capture pins keep their shift hold check
    flow: 5_1_grt shift hold 0.080 ns, setup 1.765 ns

ECO. The pre-route antenna repair of the ECO round was taken out.

Bond pads. The GDS had none. flow/gds.py now places a 72.2 um TopMetal2
bond pad over the pad pin of each of the 96 pad cells (integration notes,
section 7).

3. Flow figures
===============

The flow's own figures, at slow with sign-off's maximum RC for setup and at
fast with minimum RC for hold, are listed below.

=========================  =========  =========  =========  ===========
Stage                      WNS (ns)   TNS (ns)   Hold (ns)  Utilization
=========================  =========  =========  =========  ===========
3_5_place_dp               -0.198     -0.297     -0.665     50.54%
4_2_cts_repaired           +0.071     0.000      +0.036     51.91%
5_1_grt before repair      -5.436     -417.8     -0.042     52.04%
5_1_grt_func               -0.358     -0.426     +0.050     52.11%
5_2_route, extracted       -1.040     -4.947     -0.023     52.16%
6_final, extracted         -0.644     -0.746     +0.017     52.17%
=========================  =========  =========  =========  ===========

The worst path of 6_final ends at the enable of a clock gate in the FIFO 1
unit, whose last gate (an o21ai_1, the only drive of that cell) drives
0.149 pF at 2.23 ns of slew and takes 1.74 ns. The ECO round repairs setup
by sizing alone, so it could not mend a net behind a cell with one drive.
The global-route estimate had read this net shorter, and repair there did
not buffer it::

    1    0.149    2.234    1.735   12.981 ^ _48108_/Y (sg13g2_o21ai_1)

4. Trials on the routed database
================================

Two ECO variants were run on this run's 5_2_route database and its SPEFs,
outside the clean run.

Incremental reroute. With only the 105 nets of new and resized cells
routed again, the detailed router found every pin (no DRT-1231) and ended
with no violation and no antenna net. The round took 21 min on 4 threads,
against 35 min 37 s on 10 threads for the full reroute of 53,694 nets, and
its extraction read -0.639 ns (TNS -0.809) and +0.015 ns of hold, within
0.07 ns of the full reroute.

Slew margin. With repair_design at a 40% slew and 20% capacitance margin,
68 buffers went into 87 nets, but the enable net of section 3 was not among
them, and extraction read -0.648 ns. repair_design judges nets on its own
placement estimate, which does not see a net that detours round a macro.
The margin was therefore not kept. Such nets need their lengths from the
global or detailed routes, which is left to the next round.

5. Sign-off
===========

The sign-off command ran on the final database and GDS in both modes at
every corner. It ended ``SIGNOFF FAIL leine_hsu (not signed off): 25
passed; failed: gatesim, slack, clocks; open: electrical``. The misses are listed below with their worst
figure. Each stands in signoff/pending with its cause.

=====================================  ================================  ===========================================
Item                                   Figure                            Cause
=====================================  ================================  ===========================================
setup/func/slow                        -0.428 ns, 1 endpoint             FIFO 1 clock gate enable, section 3
output_setup/func/slow                 -0.026 ns, 4 of 9 outputs         chain ratio 2.6 at slow, not 2.3
hold/shift (slow, typical, fast)       -0.055, -0.040, -0.031 ns         FIFO 1 sync_acknowledge first stage, left
                                                                         out of the shift repair
port_skew/func, links 0 to 3           0.767 to 0.935 ns (slow)          capture registers one buffer below the
                                                                         link root, ahead of the tree's mean
clock slew/typical                     155.5 ps, 1 pin                   one port buffer over five spread registers
electrical slew/slow                   2.538 ns against 2.507, 4 pins    long net behind _33043_
electrical capacitance/slow            352 fF against 300, 4 pins        long nets after routing
gatesim                                two stale pending rows            wrapstop and armaside pass on the netlist
=====================================  ================================  ===========================================

The readout outputs kept 0.38 to 0.48 ns of hold at fast and -0.03 to
0.13 ns of setup at slow (design specification, section 6.4). Function hold
passed at every corner (+0.024 ns at fast). The link capture registers no
longer miss shift hold. The main DRC deck (front, back and wells) found no
marker on the GDS with the bond pads and the own fill, nor did the density
deck, and LVS passed 22 of 22. The kit's extra rules were not run. IR
drop was 0.64% on VDD and 0.20% on VSS.

The own checks ran on the same checkout. Scan shift (8 of 8 chains), the
four-state reset in RTL and netlist, the update latency (6 cycles), the
TopMetal2 spacing (55,954 lines) and the utilization (52.17%) passed. The
idle power failed at 22.3% (idle 8.084 mW, full load 36.211 mW) on the
specified basis, and the bus plan failed on the routed slews of the event
bus (1.425 ns) and the gather (0.947 ns) against the 0.6 ns target, and on
its routed table, which still holds signoff_second's figures. The power
table of this run is in the design specification, section 7.

6. Not run
==========

The kit's extra DRC rules stay out, as the sign-off command leaves them
out. The flow has no second clean run with the fixes that this run showed
to be needed (link port registers, the ECO slew margin).
