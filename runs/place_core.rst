===============================
place_core: first placed design
===============================

1. Run
======

The flow ran from synthesis to legal placement with ``make synth place`` on
the full RTL, at the first commit in which every unit of hsu_core was wired.
Clocks are ideal, so every slack below is before the clock tree.

.. image:: place_core.png
   :width: 600

The stages took the following times on 4 threads.

===================  ==========
Stage                Time
===================  ==========
1_synth              42 s
2_1 to 2_4           about 20 s
3_3 to 3_5 place     6 min 40 s
===================  ==========

2. Figures
==========

The synthesized and placed figures are listed below.

==================================  ======================================
Figure                              Value
==================================  ======================================
Logic cells (no buffers, ties)      32,095, 675,900 um2 (limit 62,000)
Flip-flops, all scan                8,795, 64% of the cell area
Clock gates (RTL and inferred)      288, of which 266 inferred on scan_en
Scan chains                         8 of 1,099 to 1,100, 17 lockup latches
Core from area at 52%               2548.6 um (binding)
Core, die                           2548.80 x 2551.50 um, 3272 x 3272 um
Placed utilization                  52.0% (3,381,296 um2)
Repair buffers                      4,060 in 1,327 nets
==================================  ======================================

Setup slack at the slow corner after legal placement, by clock group, is
listed below. Hold at the fast corner is -0.27 ns, all at SRAM inputs.

=============  ==============  =============================================
Group          Setup WNS (ns)  Worst path
=============  ==============  =============================================
core_clk       -0.808          merge_time to an anode FIFO read_queue
link0..3_clk   +2.42 to +3.86  input budgets against the link clock pins
ring_clk       +3.81
rdo_clk        -1.355          ideal clock at the rdo_clk port
asynchronous   +4.34           reset recovery
=============  ==============  =============================================

The report lines of the worst core_clk path read::

     4    0.031    0.213    0.437    0.437 ^ u_core.merge_time[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     6    0.133    0.840    0.770    1.206 ^ place17828/X (sg13g2_buf_1)
     ...
     1    0.006    0.081    0.115   10.166 ^ _40393_/Y (sg13g2_inv_1)
                                    -0.808   slack (VIOLATED)

3. Diagnosis
============

The core_clk miss is 8% of the period, over the 5% that placement should
reach. The worst paths run from merge_time through 34 gates to the read
request of the anode FIFOs in the south corners, and from the merge's
hit_valid into the combiner's entry ages. The logic depth is the merge's
release decision in one cycle, and the FIFO read sides sit about 1 mm from
the merge in the south centre. A buf_1 from placement repair drives 133 fF
with an edge of 0.84 ns on the worst path. No timing repair was run before
the tree.

The rdo_clk and hold misses have the causes given in place_first: the
forwarded clock is ideal at its port before the tree, and the SRAM input
hold is repaired after it.

The floorplan check passed at global and legal placement, and signoff's
early run on 3_3_place_gp passed lock, exceptions, constrained and sdc
(47,703 timed endpoints, 32 exceptions). The flow's own checks of both
modes, macros and supplies passed.

4. Next
=======

The scan and repair growth of the cell area was 1.31 already at legal
placement, so the tree and hold cells will take the final utilization over
52%. The growth allowance of 1.30 in the core derivation needs to rise to
about 1.40. Timing repair at placement, or a register between the merge
decision and the FIFO read request, is needed for the core_clk paths.

5. Not run
==========

Clock tree, routing, extraction, IR drop, DRC and LVS were not run.
