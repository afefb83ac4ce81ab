=================================
Leine-HSU design review results
=================================

The architecture was reviewed before design work by reviewers who had no
part in it and read only the requirements and the plan. A second review of
the plan followed. The release 1.1 plan for idle clock power had a review of
its own, and so did its design in the specification. Each row gives a
failing case that was shown, its severity, the fix that the design carries
or the reason for none, and the test or run that covers it. Run names are
those of the chip testbench (``test=NAME``) and of the sign-off checks.

1. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The centroid floor(sum(q(2c+1)) / sum(q)) is at least 1, so pixel column 0 and row 0 are never counted and bank 0 is never written.
     - serious
     - x = min(7, floor(8 sum(w c) / (3 sum(w)))), likewise y; single hits land on 0, 2, 5 and 7.
     - test=pixels: single hits on all 16 anodes, shared-charge pairs at both grid edges, all 64 pixels and all banks reached.
   * - 2
     - Zero charge on every member divides by zero and counts the event at pixel 63.
     - minor
     - Weight w = q + 1.
     - test=pixels: zero-charge hits and clusters.
   * - 3
     - A 1024-cycle set-aside wait spans a timestamp wrap, so a stopped link's frozen bound compares as later and its later hits leave out of order.
     - serious
     - Times compared as offsets from R; set-aside after 64 cycles; a link with no valid mark left out; heads more than 7.68 us older than their link's mark dropped as stale.
     - test=links: stopped link clock, link reset with its enable set, late start; merge model.
   * - 4
     - The time mark crosses faster than the words it covers, so a hit overtakes a SYNC of the same time.
     - serious
     - Mark and write pointers cross in one handshake, and the mark is used only once every word before it has reached the merge; tie order SYNC first, then lower anode.
     - test=links: equal timestamps on two links, SYNC against a hit at one time; merge model.
   * - 5
     - Arming releases hits queued while disarmed, which compare against stale marks and SYNCs.
     - serious
     - Words discarded while disarmed; arming flushes the SYNC lane and the window; events count after the first SYNC that follows.
     - test=arming: long disarmed traffic, then arm; first frame against the model.
   * - 6
     - Reading one bank's words in sequence under one bright column holds the combiner 1024 times a frame and loses about 1024 hits.
     - serious
     - Frame order with the bank fastest (w = 1024y + 8k + x), each bank asked once every 32 cycles; at most one slot in 32 lost, stated and counted.
     - test=hotcolumn: full-rate column during a frame, frame time and drops against the limit.
   * - 7
     - A four-entry SYNC queue overflows under backlog, and later events are binned 160 bins off.
     - serious
     - Larger SYNC lane (32 entries since the second review), SYNC spacing of at least 320 ns, a lost SYNC counted and the reference invalidated.
     - test=synclane: lane overflow with the merge held back, loss marker, SYNC_LOST.
   * - 8
     - A link 0 reset alone leaves the SYNC queue's read side, which then replays stale SYNC words.
     - serious
     - A link reset covers both sides of every crossing of that link, core side released first.
     - test=reset: each link reset alone in mid-traffic, and the first word after its release.
   * - 9
     - A sync reference that stops ages back into the bin range every 10.24 us.
     - minor
     - The reference is stale once 2^17 LSB older than the merge output.
     - test=synclane: SYNC stopped for more than 10.24 us with hits going on.
   * - 10
     - A ring read of a core register needs about five ring clock edges, so four cycles of ring_load return stale data.
     - minor
     - ring_load held for at least eight ring_clk cycles.
     - test=ring: core-register reads at the minimum ring_load length.
   * - 11
     - No output pad meets the 10 pF board load within its Liberty limits (2.63 pF at the slow corner).
     - serious
     - 30 mA pads on every output, their pad pins listed with the reason and held to the pad tables' range.
     - signoff timing: electrical at every corner.
   * - 12
     - Readout output hold fails by about 0.55 ns, since the pads fall faster than they rise.
     - serious
     - At least 0.7 ns of hold delay on rdo_data and rdo_valid behind the rdo_clk path.
     - signoff timing: output_hold and setup on the readout ports at the slow and fast corners.
   * - 13
     - One clock gate per unit leaves about 34% of the cells clocked in idle.
     - serious
     - Unit gates near the root and gates on load enables below unit level.
     - Idle power script (scripts/idle_power.sh) on the final netlist.
   * - 14
     - SRAM input hold needs about 1,000 delay cells that the cell estimate leaves out.
     - minor
     - Counted in the area budget of the pin channels.
     - Placement and hold repair runs in runs/.

2. Second review
================

The cases of the second review are listed below. Each held for the plan and
is fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - R moves only on an output hit, so after 10.24 us without hits a waiting hit misses its link's mark for another wrap and is dropped as stale.
     - serious
     - In every cycle R advances to the earliest live bound when nothing waits before it.
     - test=links: a quiet period in which R must advance; merge unit bench (quiet_wrap).
   * - 2
     - A late hit of a link returning from set-aside reads as a far-future hit and blocks its link.
     - serious
     - A hit whose offset from R exceeds its own link mark's offset is dropped; a set-aside link's hits wait, and it joins again only on a mark that has advanced and lies strictly after R and less than 2^17 LSB after it.
     - test=links: late hits of a link returning from set-aside, DROPS checked.
   * - 3
     - Eight SYNC entries cover less than the allowed backlog, and the overflow is not seen in time order.
     - serious
     - 32 entries, the last free one holding a loss marker with its timestamp, consumed in time order.
     - test=synclane: overflow with the merge held back, SYNC_LOST and SYNCLESS checked.
   * - 4
     - A lost sync reference becomes fresh again every 10.24 us.
     - serious
     - The valid bit clears once R lies 2^17 LSB after the SYNC, and only a new SYNC sets it.
     - test=synclane: SYNC stopped for more than 10.24 us.
   * - 5
     - Nothing clears the histogram SRAMs after reset, so the first frame holds random counts.
     - serious
     - After reset every bank writes zero to its 1024 words (1,030 cycles); arming and frames wait for the clear.
     - test=reset: STATE.clearing, arming deferred, first frame after reset checked.

3. Release 1.1 review
=====================

The release 1.1 plan for idle clock power (design specification, the
subsections headed release 1.1) was reviewed before design work by a
reviewer who had no part in it and read only the requirements, the plan and
the kit's Liberty and layer data. Its cases are listed below. Each held for
the plan as first written and is fixed in the plan. The plan was not built
in release 1.1 and stays the planned design (design specification, the
subsections headed planned). Of the runs in the last column only the split
of closure_fourth's final and global-route databases has been made (run
idle_split, which reads 22.55% at global route against 22.47% final).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The budget does not reach 15%. A saving that also stops under load lowers the full-load figure as well, so the condition is S_t + 0.85 S_u >= 2.72 mW. Rebuilding the ungated trees gives at most about 1.35 mW of S_u, and in the idle run every link tree still runs (an IDLE word every four link cycles, beat capture in every cycle, and mark crossings whose synchronizers sit in the FIFO corners and open the read-side and merge gates 1.1 mm from the root). Estimated at 16 to 17%.
     - serious
     - Idle figure of closure_fourth split by unit and group before any change, each saving credited only where its sinks stop in the idle run; IDLE words leave the word bus still; core side of each snapshot crossing beside the final merge node, link side beside the receiver, FIFO write clock gated; release run planned to 13.5%. Pacing the marks at the interface's 16-link-cycle bound is part of the fix but is already in release 1.0, so it saves nothing more.
     - Idle split of closure_fourth's final database (scripts/idle_split.tcl, run idle_split); idle power script on the release 1.1 run; test=idle and test=links; merge model.
   * - 2
     - A check at 14% before routing could never pass. The plan's own budget (5.2 over 35 mW) is 14.9%, and 14% needs S_t + 0.86 S_u of 3.09 mW, more than the whole trunk.
     - serious
     - The offset of the global-route estimate against the final figure is measured on closure_fourth's global-route and final databases. Routing starts at a corrected estimate of at most 13.5%, for which S_t + 0.865 S_u must reach 3.27 mW.
     - Power by section at global route and on the final database, for closure_fourth and for the release 1.1 run, with the offset recorded.
   * - 3
     - The core_clk branch to the four link clock muxes and the ring mux (about 5.7 mm from the south centre, a buffer every 0.7 mm) toggles in function mode although only shift mode uses it, about 0.2 mW in both runs.
     - serious
     - A gate in the root cluster that test_mode opens heads the branch, which is timed in shift mode.
     - Idle split by tree section; sign-off in shift mode; scan shift through every chain.
   * - 4
     - Trees split at the root lose their common path. With 1.6 to 2.0 ns of insertion at slow to the far banks and the readout, paths between units lose about 0.1 to 0.15 ns of setup and 0.1 ns of hold to the 5% derates, and rdo_clk no longer shares a trunk with the output registers (about 0.1 ns more hold delay, 0.3 ns less setup).
     - minor
     - The rdo_clk gate is fed from the readout's gate. The paths between units with less than 0.2 ns of slack in release 1.0 (E1 to U0, the gather, FIFO read side to merge and back) have their subtrees balanced within 50 ps, and repair takes the derate loss.
     - Sign-off setup and hold on the readout ports and on those paths, in function and shift mode.

4. Release 1.1 design review
============================

The release 1.1 design in the design specification (the subsections headed
release 1.1) was reviewed once by a reviewer who had no part in the design
and read only the requirements, the design specification, the interface
specification and the kit's Liberty and LEF data. Its cases are listed
below with the fix taken in the specification or the reason for none.
The design was not built in release 1.1 and stays the planned design
(design specification, the subsections headed planned). Of the runs in the
last column only the split of closure_fourth by section (run idle_split)
has been made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan met 13.5% only with every bound reached in full (3.34 against 3.27 mW). With the corrections of rows 2 to 5 the idle saving falls from 3.55 to 2.97 mW and the full-load saving rises from 1.55 to 2.01 mW, which gives 15.2%.
     - serious
     - The specification states that the plan as written reaches 15.2%, not 13.5%, and that about 0.57 mW must still come from the registers and logic. The idle target of release 1.1 stays open until a design that closes it is measured. The split of closure_fourth by section in both runs comes before design work.
     - Split of closure_fourth in the idle and workload runs; estimate before routing on release 1.1; idle power script on the release 1.1 run.
   * - 2
     - The root and link clusters were credited 1.9 mW, more than the 1.88 mW of trunk, and the link share is 1.07 mW. The nets that feed the clusters still switch in idle, at least four sg13g2_buf_8 for 23 gates on core_clk and five for each link cluster, 0.31 mW before wires.
     - serious
     - Only the trunk between the clusters and the units is credited, and the feeds count as power that stays.
     - Split of closure_fourth by net; report_power on the cluster feed nets of release 1.1 in the idle run.
   * - 3
     - The ungated-tree bound left 0.20 mW for trees that still clock 211 registers. Their clock pins, leaf wires and 27 sg13g2_buf_4 take at least 0.35 mW before the joins, so the saving is at most 1.20 mW, not 1.35 mW.
     - serious
     - The saving is 1.55 mW less the power of the tree as built, at most 1.20 mW.
     - report_power by instance on the ungated tree buffers of release 1.1 in the idle run.
   * - 4
     - The FIFO-corner link branches were classed as idle-only savings. Under 25 Mhit/s a link's write branch runs one cycle in four instead of every cycle, so 0.61 of their 0.82 mW also leaves full load, which costs 0.08 mW of credit at 13.5%. The root cluster has the same fault in part.
     - serious
     - Each change is credited by its idle and full-load savings, with X_i - r X_f >= I - r F in place of the two classes. The full-load share of the root cluster comes from the workload split.
     - Activity of the gated branches in the workload run, from the split of row 1.
   * - 5
     - The merge's subtree reaches the link nodes in both FIFO corners and opens four cycles in 16, so core_clk branches to the corners still run in idle (0.03 mW). The moved crossing switches the request, the acknowledge and about two mark bits over 2.5 mm once in 16 cycles (0.06 mW).
     - serious
     - Both are counted in the budget. The capture registers take a gate of their own in the root cluster, so a handshake does not open a FIFO read-side gate. A small gate for the final node's bounds is an open alternative, because the merge's release rule has not been checked with it.
     - Toggle counts of these clock and crossing nets in the idle run of release 1.1, and their share in the split.
   * - 6
     - The look-ahead rule did not name the register's clock. Below the readout's gate it takes no edge once a frame has ended, so a later frame_strobe or COMMAND write never opens the gate. On an ungated branch to the top of the spine it costs about 0.2 mW in both runs.
     - serious
     - Every look-ahead register is placed beside the root cluster on the ungated core_clk net, fed from its unit's held state and the wake-up inputs, and counted among the ungated sinks.
     - Unit bench case with the gate closed for a long idle time, then a frame_strobe; placement check that the look-ahead registers lie in the cluster.
   * - 7
     - Release 1.1 had no area budget. Below 52.5% the core holds 12,236 um2 more than the 52.32% of closure_fourth, while the word-bus registers (at least 8,412 um2) and 384 crossing repeaters (9,058 um2), less the rebuilt trees, add at least 16,140 um2, or 52.56%.
     - serious
     - An area budget of 12,236 um2 is set, and the specification states that the design as written does not fit. Driving the word bus from the existing word register and sizing the repeaters from the real distance are open alternatives.
     - Utilization of the CI floorplan script on the placed release 1.1 database; final utilization at sign-off.
   * - 8
     - With the readout's gate at the root, the buffer of the readout port registers, fed from the first buffer after that gate, lies 2,240 um below the north strip. One sg13g2_buf_8 on 650 fF gives 0.53 ns of transition at slow, and repeated branches would share nothing with rdo_clk, which takes about 0.18 ns of the +0.193 ns output setup.
     - serious
     - The readout subtree runs as one trunk to a sg13g2_buf_8 in the north strip that feeds both the rdo_clk gate and the port-register buffer. The chain offsets of the readout outputs are measured again on release 1.1.
     - Clock slew at every pin of the readout subtree at each corner; sign-off output setup and hold of rdo_data and rdo_valid; port-register skew check.
   * - 9
     - The derate loss assumed 1.0 to 1.5 ns of insertion, but a sg13g2_buf_8 every 200 um (0.82 ns per mm at slow) gives 2.5 to 3.1 ns to the bank channels. For E1 to U0 and the gather that costs 0.19 to 0.25 ns of setup and 0.08 to 0.11 ns of hold against +0.066 and +0.032 ns, and the 0.2 ns list threshold lies below that loss.
     - serious
     - A bank-field gate in the cluster heads the event bus copy, bank and readout gates, which are placed in the bank field, so those paths share the trunk up to it. Paths are chosen by their derate loss plus 0.05 ns and balanced within 50 ps at slow and at fast.
     - STA with propagated clocks and 5% OCV at slow and fast on the release 1.1 clock tree database, with the pessimism removal and slack of every path between subtrees.
   * - 10
     - The balance list missed paths that release 1.1 creates. The captured mark and pointers travel 0.6 to 1.3 mm back to the link nodes (0.26 to 0.57 ns), shallow ungated trees leave 1.8 ns of skew to the gated subtrees at slow and 0.75 ns at fast, and a word-bus register and FIFO write clock on separate gates add 0.35 to 0.7 ns to the SRAM hold.
     - serious
     - The three classes are added to the list. Ungated sinks are balanced to the subtrees they exchange data with, and the word-bus register and the write port share one gated branch. Keeping the capture beside the FIFO read side, or moving the mark compares with it, is an open alternative.
     - STA at slow and fast on the release 1.1 clock tree database for paths from the capture registers, the ungated sinks and the word-bus registers; hold-cell count after repair.
   * - 11
     - The ungated trees were sized for 150 ps at typical, while the requirements ask the trees to meet the limit at slow. A join of about 125 fF on a sg13g2_buf_4 reads 0.144 ns at typical and 0.221 ns at slow, and sg13g2_buf_2 fails at slow (0.202 ns at 60 fF), not at typical.
     - serious
     - Every level is sized for 150 ps at slow, with joins on sg13g2_buf_8, and the leaf count and power floor come from that tree.
     - The project's clock slew measurement at every clock-tree pin at each corner and mode on the release 1.1 layout.
   * - 12
     - The enable budget used 0.20 ns of GATE setup, 2.7 mm and 2.0 ns of insertion. At slow these are about 0.26 ns, 3.0 mm and 3.1 ns, which leave 4.48 ns after clock-to-output, and the readout at 4.7 ns of insertion has 3.27 ns, not about 4 ns. No registered enable was found to fail.
     - minor
     - The figures are corrected, and the distance from each gate to the source of its enable is given.
     - Gating setup and hold of the root cluster gates at slow and fast, in function and shift mode.
   * - 13
     - The FIFO write clock was gated as A_CLK, while the FIFO read was timed from A_CLK to A_DOUT. The macro has a clock for each port, so a query on A_CLK could put the wrong port under the gate.
     - minor
     - The FIFO SRAM writes on port A from the link clock and reads on port B from core_clk. The read is timed from B_CLK to B_DOUT, whose Liberty figures equal port A's, and the flow selects the SRAM clock pin that the link clock drives.
     - Clock-domain crossing check of sign-off; clock report of the clock tree stage for the FIFO SRAM pins.
   * - 14
     - The offset in points of the estimate before routing depends on the share of wire-heavy clock power. With the clock network 10% low at global route, release 1.0 reads 0.41 points low and release 1.1 at full bounds 0.16 points high, an error of 0.57 points, over a third of the margin.
     - minor
     - The ratio of final to global-route power is measured on release 1.0 for each section and each run and applied section by section to release 1.1.
     - Comparison by section of 5_1_grt and the final database of closure_fourth in both runs.

The review found the conditions of the budget, the release 1.0 ratio, the
gates of the shift branch and of the FIFO write clock in reset and shift,
and the delay and handshake timing of the moved crossing correct. It checked
the specification as written and ran nothing. Its figures are hand
calculations from the kit's Liberty and LEF files. It could not check from
its material where the ungated link sinks lie, the slack of single paths in
release 1.0, the mean clock arrival of each link's registers in release
1.1, the length of the workload run against a frame, or whether the shift
branch lies inside the 1.88 mW of trunk, which would count its saving twice.

5. Merge join rule
==================

The cases below were shown on the join and set-aside rules of release 1.1.
The first three held for those rules and are fixed in the rules of the
interface specification, sections 3.1 and 6. The fourth holds for the
current rules and has no fix in the design. The fifth to seventh were shown
on the first design of the changed rules, by cycle-level cases on the merge
unit bench and on the core with its SRAM models. The eighth held for the
rules of release 1.1 and for the changed rules alike and was shown on the
chip testbench. It and the sixth are fixed in the merge watch, and the
seventh in the merge watch and the arming scan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A link whose TDC trails the others by 40 core cycles never joins, because R, the earliest bound of the live links, always lies after its mark. STATE shows it live while every hit of it is lost (HITS1 stays 0 of 245). A difference of 16 cycles is enough, after enable, a link reset or a set-aside alike.
     - serious
     - A link joins on any mark that has advanced on time, wherever it lies against R. A mark at or before R holds R until the link's bound lies after R, and the link's words at or before R are dropped as late meanwhile.
     - Model merge_release; test=joins: a link whose TDC trails by 40 cycles joins after enable, link reset and set-aside.
   * - 2
     - Re-arming with every link set aside after a clock stop does not bring the links back. A word held in the receiver through the stop frees the link, the arming scan joins it on that old mark, and 64 cycles later it is set aside again with its cycle count restarted from the held mark, so its current marks are never on time. One to three links stay out until a link reset.
     - serious
     - With R not started, a set-aside link is freed only by a mark that is on time, so a held word neither frees nor joins it.
     - Model merge_release; test=rearm: re-arm after every link clock has stopped, with held words.
   * - 3
     - The hits of a set-aside link are dropped while it is still out whenever its mark is not on time and lies behind R (DROPS1 reads 40 with link 1 set aside), although they must wait until it joins or is reset.
     - minor
     - The purge is removed. A set-aside link's hits wait and are dropped only as stale while it is out, and those at or before R are dropped as late when it joins.
     - Model merge_release; test=waiting: hits of a set-aside link wait while its mark lies behind R, DROPS read before and after its link reset.
   * - 4
     - A link whose clock stops after its first words after arming or a reset, before their snapshot has crossed, and runs again half a wrap or more later brings that old mark as its first trusted mark. R can start a wrap behind the current mark, the link can join on the old mark and then never be on time again, and a queued hit can leave a wrap out of time order.
     - serious
     - None in the design. The long-absence rule counts from a trusted mark, so it does not apply. The interface specification, section 3.1, forbids a link clock stop before the link's first mark has reached the merge.
     - Model merge_release, which fails on it (design specification, section 8.3).
   * - 5
     - A link whose TDC trails by about 495 core cycles or more joins behind R and holds R for its catch-up, while the marks of the other live links run more than 2^17 LSB ahead of R. The test for a mark behind R then also holds for them, and every hit of links 0, 2 and 3 is dropped as late (HITS0 stays at 90 from cycle 3,280, DROPS0 reaches 195).
     - serious
     - The test for a mark behind R serves only the link that is joining. The interface specification bounds a TDC's lag at 480 core cycles.
     - test=joins: a link whose TDC trails by 470 cycles joins while the other links carry hits, all of which pass.
   * - 6
     - A link disabled and enabled again while its clock is stopped never joins again. The receiver never sees the disable, so the merge keeps its reference for the next on-time mark while its cycle count restarts at the enable, and no later mark is on time. The fault also held for the release 1.1 rules.
     - minor
     - The cycle count since the last on-time mark runs on through a disable, so the link's current marks are on time when its clock runs again.
     - test=waiting: link 1 set aside by a clock stop, disabled and enabled again before its clock runs, joins and passes its next hits.
   * - 7
     - A link that is away for half a wrap or more and then starts R after an arming takes its waiting hits into the start of R, where the long-absence rule would drop them, so a hit a wrap old passes as a current one. With hits kept queued through a disable and a restart two wraps later, R starts at a kept hit up to half a wrap after the current marks, and the links that join after it drop their current hits as late.
     - serious
     - The long-absence rule applies at every join, the arming scan's included, and the scan takes such a link's mark in place of its lane head, so R starts at a current mark and every word that the link holds is dropped as late.
     - test=waiting: hits of link 1 kept through a disarm are dropped as late when the restart two wraps later lets link 1 start R, alone or first of four, or lets the arming scan start R at a trailing link's mark. Four waiting hits of a link set aside for 1,100 cycles are dropped when it starts R. Every later hit passes.
   * - 8
     - Hits queued on a link when it is disabled pass the merge as current hits when it joins again a wrap or more later. The disable cleared the long-absence flag and restarted the cycle count, so the queued heads were judged by their age from the new mark modulo 2^18. With link 3's TDC 200 core cycles behind and ten hits queued on link 2, an enable two wraps and about 135 cycles after the first of them passes all ten (HITS2 rises by 10, DROPS2 by 0), binned against a SYNC two wraps later.
     - serious
     - The cycle count and the long-absence flag run on through a disable, and only the join or a link reset clears the flag, so a link that joins 512 core cycles or more after its last on-time mark drops every word it holds.
     - test=waiting: ten hits queued on link 2 at its disable are dropped as late at the join two wraps later (DROPS2 rises by 10, IRQ_STATUS bit 2), and its next hits pass.
