======================================================
eco_extracted: ECO repair of nets slow after routing
======================================================

1. Cause
========

In the run closure_first the routed database read -1.040 ns of setup at
slow with sign-off's maximum RC, and the ECO round left -0.644 ns (sign-off
read -0.428 ns at the enable of a FIFO 1 clock gate). The path's last gate,
an o21ai_1, drives a net that the router led round a FIFO macro::

    flow: slow net _01399_    sg13g2_o21ai_1    fanout   1 0.150 pF 2.243 ns

repair_design and repair_timing judge every wire on their own placement
estimate, which reads this net far shorter, so neither acted on it. The
same blind spot left the electrical misses of that run: four pins behind
an xnor2_1 at 2.57 ns of slew, and 0.31 to 0.35 pF on a bank's starve
register and two repair buffers.

2. Fix
======

The ECO round now reads the extracted slow corner, before it edits
anything, for every signal net driven by a standard cell. A net over
0.25 pF gets a buf_4 at each group of loads no wider than 250 um. A net
whose slowest load sees more than 1.2 ns of slew gets a buf_8 in place of a
smaller buffer, or a buf_4 at its driver. The repairs on the placement
estimate follow as before, and only the changed nets are routed again
(flow/eco.tcl, commit 9d29716).

3. Trial
========

The new ECO round ran on closure_first's routed database (5_2_route with
its three SPEFs) on 4 threads, and the result was extracted again as the
flow extracts it. The figures below are the flow's own, at slow with the
maximum RC for setup and at fast with the minimum RC for hold, with the
readout outputs left to their own sessions.

The table sets the trial against the run closure_first, whose ECO round
rerouted every signal net, and against the incremental reroute trial of
the same database (commit e0f954a).

=============================  ===============  ===============  ===============
Figure                         closure_first    incremental      this trial
=============================  ===============  ===============  ===============
Nets read as slow              none             none             131
Load groups buffered           none             none             116
Buffers upsized to buf_8       none             none             9
Drivers buffered               none             none             77
Nets routed again              all              105              251
Router rounds (antenna nets)   1                1                3 (21, 1, 0)
Setup WNS after the round      -0.644 ns        -0.639 ns        -0.017 ns
Setup TNS after the round      -0.746 ns        not read         -0.017 ns
Hold WNS at fast               +0.017 ns        not read         +0.022 ns
Other slew and cap. pins       8 at sign-off    not read         none
Round time                     35 min 37 s, 10  21 min, 4        59 min 41 s, 4
=============================  ===============  ===============  ===============

The one endpoint left is a merge path (u_core.merge_time[0] to
u_core.hit_valid), which is not a detoured net. The pads' own slew and
capacitance limits stand below the board load and are judged as macro
pins by sign-off (design specification, section 6.4).

4. Not checked
==============

Sign-off did not run on the trial database, and its shift-mode hold was
not read. The longer round comes from two extra antenna rounds on the new
long nets.
