==========================================================
closure_second: clean sign-off run with the routed repairs
==========================================================

1. Run
======

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 64e21c0, with an empty build folder. It carries the link port
buffers and the 100 um port groups (27782f4), the incremental ECO reroute
(e0f954a), the ECO repair of nets slow on the extracted routes, the shift
hold repair of functional D pins and the readout chains sized with a ratio
of 2.6 (9d29716), the bus repeater plan traced through the netlist
(6349a32), and a 5% cap on the second shift hold pass (64e21c0). A first
attempt from 9d29716 stopped in the global-route stage on RSZ-0060 at the
2% cap. No other flow ran on the machine during the run, and every stage
used 12 threads.

=================================  ===========
Stage                              Time
=================================  ===========
Synthesis                          0 min 40 s
Floorplan, scan, macros, grid      0 min 12 s
Placement with bus repeaters       7 min 0 s
Tree and repair                    4 min 30 s
Readout output chains              6 min 15 s
Shift hold repair                  0 min 34 s
Global route and repair            9 min 40 s
Shift hold on global routes        10 min 10 s
Detailed route, antenna rounds     40 min 10 s
Extraction                         1 min 20 s
ECO round and detailed route       about 30 min
GDS, bond pads, seal ring, fill    about 23 min
Sign-off command                   about 65 min
=================================  ===========

.. image:: closure_second.png
   :width: 600

The picture marks the bus repeaters in red and the clock buffers in blue.

2. Flow figures
===============

The flow's own figures, at slow with sign-off's maximum RC for setup and at
fast with minimum RC for hold, are listed below.

=========================  =========  =========  =========  ===========
Stage                      WNS (ns)   TNS (ns)   Hold (ns)  Utilization
=========================  =========  =========  =========  ===========
3_5_place_dp               -0.198     -0.297     -0.665     50.60%
4_2_cts_repaired           +0.071     0.000      +0.035     51.96%
5_1_grt before repair      -5.392     -449.5     -0.084     52.07%
5_1_grt_func               -0.486     -1.454     +0.048     52.16%
5_2_route, extracted       -2.191     -38.90     +0.027     52.53%
6_final, extracted         -0.079     -0.327     +0.032     52.58%
=========================  =========  =========  =========  ===========

The routed database lost 1.7 ns against the global routes on one FIFO 1
path, whose nets the router led round the FIFO macro (a register output at
1.32 ns of slew, then an a221oi_1 at 1.63 ns and an a21oi_1 at 1.63 ns into
the enable of a clock gate). The ECO round read 118 nets as slow on the
extracted routes and buffered 104 load groups and 68 drivers and upsized
12 buffers::

    flow: 118 slow nets on the extracted routes: 104 load groups buffered, 12 buffers upsized, 68 drivers buffered
    flow: ECO changed 242 cells, 273 nets routed again

The shift repair on the global routes kept 1,418 D pins out, added 319
delay cells to reach 0.08 ns and then the D pins to 0.18 ns with 1,171 delay
cells. The readout chains took 53 delay cells and expected 0.30 to 0.37 ns
of routed hold and 0.30 to 0.48 ns of routed setup.

3. Sign-off
===========

The sign-off command ended ``SIGNOFF FAIL leine_hsu (not signed off): 26
passed; failed: slack, clocks, electrical``. Clocks failed only on pending
rows of closure_first that no longer fail. The misses are listed below.

=====================================  ================================  ===========================================
Item                                   Figure                            Cause
=====================================  ================================  ===========================================
hold/shift (slow, typical, fast)       -0.089, -0.078, -0.073 ns         scan_in[7] to one FIFO 2 SCD pin, after
                                                                         the function ECO round sized its last
                                                                         hold cell up to a buf_16
slew/slow (function, shift)            0.620 ns against 0.595, 1 pin     B_ADDR[3] of the FIFO 3 SRAM
fanout (both modes, every corner)      10 against 8, 1 pin               six link 3 port buffers on one tree net
=====================================  ================================  ===========================================

Everything that failed in closure_first and was fixed since passed:

=====================================  ==================  ==================
Item                                   closure_first       closure_second
=====================================  ==================  ==================
Setup, function, slow                  -0.428 ns           +0.152 ns
Readout output setup, slow             -0.026 ns           +0.193 ns
Readout output hold, fast              +0.38 ns            +0.297 ns
Function hold, fast                    +0.024 ns           +0.046 ns
Link port skew, slow                   0.767 to 0.935 ns   0.268 to 0.365 ns
Clock slew, typical                    155.5 ps            127.4 ps
Capacitance pins, slow                 4                   0
Slew pins over 2.507 ns, slow          4                   0
=====================================  ==================  ==================

The main DRC deck and the density deck found no marker on the GDS with the
bond pads and the own fill, LVS passed 22 of 22 (295,669 instances, 55,887
nets), and IR drop was 0.65% on VDD and 0.19% on VSS. The bench (12 runs),
coverage (100% lines, 99.3% branches), mutants (28 of 30, 17 of 20),
equivalence, crossings, antenna, routing and goals passed.

The flow's final figures and sign-off's, on the same database, are set
side by side below. The flow reads setup 0.23 ns, or 2.3% of the period,
worse than sign-off, and the shift hold 0.03 ns worse.

==============================  ==============  ==============
Figure (6_final)                Flow            Sign-off
==============================  ==============  ==============
Setup, function, slow           -0.079 ns       +0.152 ns
Hold, function, fast            +0.032 ns       +0.046 ns
Hold, shift, slow               -0.120 ns       -0.089 ns
Slew pins over the limit        1 and pads      1
Capacitance pins over           pads only       none
==============================  ==============  ==============

4. Own checks
=============

The own checks ran on the same checkout, beside the sign-off command.
Scan shift (8 of 8 chains, 8,790 flip-flops), the four-state reset in RTL
and netlist, the update latency (6 cycles) and the TopMetal2 spacing
(55,954 lines) passed. Three failed:

* Utilization 52.58%, over the 52.5% bound, from the second shift hold pass.
* Idle power 22.5% (idle 8.244 mW, full load 36.587 mW).
* Bus plan: links 0 to 2 and the event bus now meet the 0.6 ns target on
  every bus net (0.30 to 0.39 ns), link 3 misses on one net (0.673 ns) and
  the gather on six (1.171 ns), where hold delay cells drive the last run
  to station 1, and the plan's routed table is still signoff_second's.

5. After the run
================

Three fixes went in after this run and are not in a clean run yet:

* The ECO stage repairs shift hold on the extracted routes in a session of
  its own. On this run's final database it took shift hold from -0.120 to
  +0.032 ns (flow figures at slow) with 3 delay cells, and function was
  unchanged (35 min 50 s on 4 threads). The second shift pass on the global
  routes is dropped, which gives back its 1,171 cells (commit 16043e7).
* The function ECO round buffers nets with more than 0.5 ns at an SRAM pin
  (commit 16043e7). On this run's routed database it read 126 slow nets
  against 118, and after its routing and extraction (6_1_eco, 4 threads)
  no pin but the pads was over its slew or capacitance limit, with setup
  at -0.073 ns and hold at +0.032 ns in the flow's figures. The shift round
  was not run after it.
* The tree stage spreads a link's port buffers over the nets of the same
  tree level with room, so no tree net carries more than 8 loads (commit
  d25d87a). On this run's placement no clock net was over 8 at 4_1_cts.

6. Not run
==========

The kit's extra DRC rules stay out, as the sign-off command leaves them
out. The three fixes of section 5 have not run in a clean run.
