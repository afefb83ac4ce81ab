=================================
unit_sizes: cells by unit
=================================

1. Run
======

The flow synthesizes the chip flat, so its report of the frozen RTL gives
only the total: 34,717 logic cells and 8,790 flip-flops (synth_stat_logic
of signoff_second, buffers, ties, pads and SRAMs aside). scripts/unit_sizes.tcl
repeats the flow's synthesis steps on the same RTL with every unit kept as
a module of its own and counts each unit in the same way. It ran on an
export of commit d00ef49, whose RTL equals the frozen commit 5570aae, in
51 s::

    RTL_FILES="..." OUT=.../unit_sizes.txt yosys -c scripts/unit_sizes.tcl

2. Figures
==========

The report read as follows.

======================  ======  ======  ==========
Unit                    Plan    Cells   Flip-flops
======================  ======  ======  ==========
hsu_link_rx x4          2,400   1,813   689
hsu_anode_fifo x4       3,600   7,616   2,696
hsu_sync_queue          500     1,134   634
hsu_merge               3,000   10,863  725
hsu_combiner            5,800   4,143   712
hsu_binner              500     298     17
hsu_event_bus           300     79      60
hsu_bank x8             9,600   4,714   1,696
hsu_readout             1,800   1,255   843
hsu_ring                        127     84
hsu_status              2,600   3,188   779
hsu_core outside units  900     53      15
Total                   31,000  35,283  8,950
======================  ======  ======  ==========

The plan gave hsu_ring and hsu_status 2,600 cells together.

The sum is 566 cells and 160 flip-flops above the flat synthesis, because
constants and equal registers are no longer merged across the unit
boundaries. The figures are the units' own, neither scaled to the flat
total nor rounded.

A first trial matched the merge's submodules by the same name patterns and
kept them apart too. It read 11,170 cells for the merge: four link nodes of
1,637 cells, four watchdogs of 526, the SYNC lane node of 579 and the final
node of 1,938. The specification quotes that split as the cause of the
merge's size.

3. Result
=========

The unit table of the specification (section 2.1) now carries the plan
and the measured figures side by side, with the cause of every difference
over a third. The merge is 3.6 times its plan, the FIFOs 2.1 times and the
SYNC lane 2.3 times, while the banks (0.49), the event bus (0.26) and the
combiner (0.71) came out smaller.
