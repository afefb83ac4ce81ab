===================================
place_repair: timing repair placed
===================================

1. Run
======

The flow ran from synthesis to legal placement with ``make place`` on 6
threads, after the merge, combiner and binner had landed. Timing repair now
follows repair_design at placement (repair_timing, setup at the slow corner,
50 ps margin), and the core was sized with a growth allowance of 1.40 in
place of 1.30. Clocks are ideal.

.. image:: place_repair.png
   :width: 600

The whole run took 9 min 32 s, of which timing repair took under a minute.

2. Figures
==========

The synthesized and placed figures are listed below.

==================================  ======================================
Figure                              Value
==================================  ======================================
Synthesized cell area               694,852 um2
Core, die                           2583.84 x 2585.52 um, 3306 x 3306 um
Scan flip-flops                     8,917 in 8 chains, 14 lockup latches
Placed cell area                    905,464 um2 (growth 1.303)
Placed utilization                  50.95%
Repair at placement                 19 buffers, 29 cells sized up
==================================  ======================================

Slack by clock group after legal placement is listed below, setup at the
slow corner and hold at the fast corner.

=============  ==============  =============  ================================
Group          Setup WNS (ns)  Hold WNS (ns)  Note
=============  ==============  =============  ================================
core_clk       +0.052          -0.171         hold at SRAM inputs
link0..3_clk   +2.16 to +3.57  -0.27          hold at FIFO write ports
ring_clk       +3.82           +0.12
rdo_clk        +0.002          +0.85          ideal forwarded clock
asynchronous   +4.15           +0.44          reset recovery and removal
=============  ==============  =============  ================================

The repair log reads::

    [INFO RSZ-0094] Found 528 endpoints with setup violations.
         0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -1.306 | -9.7 | -126.0 | 528 | rdo_data[1]
      final |  0 | 29 | 19 | 0 | 8 | +0.0% |  0.001 |  0.0 |    0.0 |   3 | rdo_data[7]

3. Diagnosis
============

At global placement the merge's release decision missed core_clk by
2.26 ns on this RTL. repair_design, which ran inside timing-driven placement
and again after it, brought the worst core_clk path to within the period,
and timing repair closed the rest with 19 buffers and 29 larger cells. The
rdo_clk paths are timed against an ideal forwarded clock here, so the pad
delay of the clock is missing and the 0.002 ns is no result. They are judged
after the tree.

The growth from synthesis to legal placement was 1.303, against 1.305 in
place_core. With the allowance of 1.40 the placed utilization is 50.95%,
which leaves 1.05 points (about 70,000 um2) for the tree, hold cells and
post-route repair.

4. Not run
==========

The tree, routing, extraction, DRC and LVS were not run in this record.
