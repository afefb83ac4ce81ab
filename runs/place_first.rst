=========================
place_first: first placed
=========================

1. Run
======

The flow ran from synthesis to legal placement with ``make place``, on a
stand-in core that is not part of the repository, because the units of
hsu_core had not landed. The stand-in has the chip's ports, the 12 SRAMs
and roughly the planned register content (link capture, FIFO pointer
crossings, earliest-head search, bank read-modify-write pipelines, readout
gather and serializer, register ring and counters). Its figures test the
flow and the floorplan, not the design's timing or size.

.. image:: place_first.png
   :width: 600

The stages took the following times on 4 threads.

===================  ==========
Stage                Time
===================  ==========
1_synth              20 s
2_1_floorplan        3 s
2_2_scan             3 s
2_3_macro            1 s
2_4_pdn              4 s
3_3 to 3_5 place     3 min 30 s
===================  ==========

2. Figures
==========

The synthesized and placed figures are listed below.

==================================  ======================================
Figure                              Value
==================================  ======================================
Logic cells (no buffers, ties)      11,837, 282,645 um2
Flip-flops, all scan                4,010
Clock gates (RTL and inferred)      82, of which 70 on scan_en
Scan chains                         8 of 501 to 502, 12 lockup latches
Core from area at 52%               2347.6 um
Core from the macro stack           2446.5 um (binding)
Core, die                           2446.56 x 2449.44 um, 3170 x 3170 um
Placed utilization                  48.0%
Repair buffers                      1,874 in 583 nets
==================================  ======================================

Setup slack after legal placement, by clock group, is listed below.

=============  ==============  =============================================
Group          Setup WNS (ns)  Note
=============  ==============  =============================================
core_clk       +0.655          bank pipeline address to write data
link0..3_clk   +3.49 to +3.98  input budgets against the link clock pins
ring_clk       +18.50
rdo_clk        -1.146          ideal clock at the rdo_clk port
asynchronous   +5.32           reset recovery
=============  ==============  =============================================

The report lines of the worst path read::

     2    0.410    1.287    1.200    1.200 ^ u_core.rdo_byte[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     1   10.000    2.439    4.472    6.346 ^ g_byte[1].u_pad_rdo_data/pad (sg13g2_IOPadOut30mA)
                            0.000   10.000   clock network delay (ideal)
                                    -1.146   slack (VIOLATED)

3. Diagnosis
============

The rdo_clk miss is not a miss of the layout. Before the tree the forwarded
clock is ideal at its port, so it gets no credit for the core_clk pad, the
rdo_clk gate and its 4.5 ns output pad, while the data path pays for the
same output pad. With propagated clocks both paths carry the pad, and about
3 ns of setup slack is expected. This is checked only after the clock tree.

The hold misses (-0.22 to -0.27 ns at fast) are the SRAM input hold of
0.32 ns against ideal clocks. They are repaired after the tree.

A first run on the same stand-in missed core_clk by 7.5 ns, through a chain
of four 18-bit modular compares in one cycle of the stand-in's merge. A
balanced compare tree in the stand-in removed it. The flow was unchanged.

4. Checks
=========

``make check-floorplan`` passed on 3_3_place_gp and 3_5_place_dp. To see it
fail, one bank SRAM was turned to R90 and the irq and ring_in pads were
swapped in a copy of 3_5_place_dp. The check failed with 13 faults::

    check_floorplan: FAIL u_core.g_bank\[0\].u_sram.u_macro is at R90, not R0 or MX
    check_floorplan: FAIL row ROW_225_1 runs into the halo of u_core.g_bank\[0\].u_sram.u_macro
    check_floorplan: FAIL port irq is on the core side, not north
    check_floorplan: FAILED with 13 faults

Its first versions also failed on the good database, because repair had put
buffers into the chains and between the test multiplexers and the output
pads. The chain trace now follows buffers.

``signoff run --early`` on 3_3_place_gp gave SIGNOFF PARTIAL with lock,
exceptions, constrained and sdc passed. The flow's own constraint, macro and
supply checks (``make ci-flow``) passed in both modes.

5. Not run
==========

Clock tree, routing, extraction, IR drop, DRC and LVS were not run. The
utilization is below the 52% target because the stand-in is smaller than
the planned logic, so the macro stack set the core. No figure here rests on
the real hsu_core.
