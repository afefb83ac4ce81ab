=================================
cts_first: first clock tree runs
=================================

1. Runs
=======

The clock tree stage (``make cts``) was brought up on the placed design of
place_repair in four runs, each on 3 threads. The first three were stopped
or discarded after the tree, the fourth ran through setup and hold repair
and the readout output step. The last run of this record then ran on the
full chain with a growth allowance of 1.40.

2. Findings
===========

The tree builder stopped at once on its default dummy loads::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_8.

Dummy loads are now left off.

With ``-root_buf sg13g2_buf_16`` the builder put a buf_16 at the root of
every gated net as well, 2,938 in all, and the cell area rose by 133,000 um2
(from 50.95% to 52.95% utilization) before any repair. Every net of the
tree now starts on a buf_8, with trunks buffered every 200 um in place of
100 um. The tree then took 2,576 buffers at 52.02%.

Setup repair after the tree left a string of 45 single buffers on one side
path of the combiner, which alone cost about 5 ns::

     1    0.006    0.060    0.190    5.653 ^ rebuffer21167/X (sg13g2_buf_1)
     ...
     1    0.003    0.036    0.098   11.545 ^ rebuffer21181/X (sg13g2_buf_1)

Strings of rebuffer cells are now removed after the first setup pass and
the paths repaired again by sizing alone. On the trial database this took
setup from -1.077 ns to +0.060 ns, with hold unchanged at +0.028 ns.

The forwarded rdo_clk cannot be timed with two corners in one session. Its
capture path took the fast corner's delays in the slow setup check (the
rdo_clk pad at 1.955 ns in place of 5.0 ns) and the slow corner's delays in
the fast hold check, so the readout outputs read -1.17 ns of setup and
-5.46 ns of hold, both false. The flow sessions with both corners now leave
those outputs out, and a session with the fast corner alone places delay
cells in front of each output pad until its hold check passes. Hold repair
itself does not act on a path that ends at an output port (34 buffers placed
elsewhere, readout hold unchanged at -1.027 ns). With 4 or 5 delay cells on
each output the readout hold is +0.055 to +0.281 ns.

The scan_en net was left with about 9,000 loads and a slew of 128 ns,
because the timer holds it constant in function and the resizer skips
constant nets. Placement now lifts the case analysis of scan_en and
test_mode while repair_design builds their trees.

The tree builder left 41 trunk nets with 16 loads against the kit's fanout
limit of 8. The tree stage now splits each such net by location into groups
of 8 on buf_8 cells (12 buffers on the trial database, after which no
fanout violation remained).

3. Figures
==========

The figures of the run on the full chain, with the growth allowance of 1.40,
are listed below. Setup is at the slow corner and hold at the fast corner.

==========================  ==========  ==========  ==========  ===========
Step                        Setup (ns)  Hold (ns)   Cell area   Utilization
==========================  ==========  ==========  ==========  ===========
3_5_place_dp                +0.019      -0.656      897,306     51.14%
4_1_cts, tree built         -1.751      -1.643      955,779     52.02%
4_2_cts_repaired            -0.081      +0.024      993,988     52.60%
4_3_cts_outputs (fast)                  +0.055                  52.60%
==========================  ==========  ==========  ==========  ===========

Setup repair placed 564 buffers, of which 225 in strings were removed
again. Hold repair placed 2,240 delay cells. The core_clk insertion delay
at the slow corner runs from 1.52 ns (ungated counters near the root) to
4.63 ns (readout registers behind the unit gate and an inferred gate), a
skew of 3.3 ns. Most of that skew lies between registers that share no
path, and the repaired setup slack shows it costs little, but it is the
largest open item of the tree.

4. Diagnosis
============

The growth from 679,034 um2 of synthesized cells was 1.32 at legal
placement, 1.41 with the trees and 1.46 after repair, so the final
utilization came to 52.60% with the allowance of 1.40. The allowance is
now 1.47, which sizes the core for 52%.

5. Not run
==========

The clock slew was not checked against a clock-path limit, since the SDC
sets none. Routing, extraction, DRC and LVS were not part of these runs.
