===================
Leine-HSU flow runs
===================

1. Runs
=======

Each run that decided something has its own record beside this table.
Setup slack is at the slow corner with 5% OCV and 0.3 ns uncertainty, hold
slack at the fast corner. Before the clock tree every clock is ideal.

==============  =============  ========  ========  =========  ========  =====  ==========  ===============
Run             Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
==============  =============  ========  ========  =========  ========  =====  ==========  ===============
place_first     3_5_place_dp   -1.146    -3.154    -0.662     not run   n/a    2,875,805   place_first.rst
place_core      3_5_place_dp   -1.355    -52.266   -0.661     not run   n/a    3,381,296   place_core.rst
place_repair    3_5_place_dp   +0.002    0.000     -0.660     not run   n/a    3,403,869   place_repair.rst
cts_first       4_3_cts        -0.081    -0.081    +0.024     not run   n/a    3,492,393   cts_first.rst
route_first     6_final GDS    -0.547    -10.11    -0.065     0         0      3,493,132   route_first.rst
signoff_first   sign-off       -0.137    -0.935    +0.005     0         0      3,530,027   signoff_first.rst
drc_main        drc            -0.137    -0.935    +0.005     0         34     3,530,027   drc_main.rst
signoff_second  sign-off       -0.032    -0.033    -0.235     0         34     3,538,619   signoff_second.rst
fill_drc        drc            n/a       n/a       n/a        n/a       0      3,530,027   fill_drc.rst
closure_first   sign-off       -0.428    -0.502    -0.055     0         0      3,546,283   closure_first.rst
bus_slew_probe  6_final        n/a       n/a       n/a        n/a       n/a    3,546,283   bus_slew_probe.rst
bus_fix         3_3_place_gp   -2.578    n/a       n/a        not run   n/a    n/a         bus_slew_probe.rst
shift_hold      5_1_grt        +1.765    n/a       +0.080     n/a       n/a    n/a         shift_hold.rst
eco_extracted   6_final        -0.017    -0.017    +0.022     0         0      n/a         eco_extracted.rst
closure_second  sign-off       +0.152    0.000     -0.089     0         0      3,574,177   closure_second.rst
closure_third   sign-off       +0.158    0.000     +0.050     0         0      3,554,732   closure_third.rst
bus_eco         6_final        -0.068    -0.150    +0.028     n/a       0      3,555,006   bus_eco.rst
closure_fourth  sign-off       +0.066    0.000     +0.032     0         0      3,556,641   closure_fourth.rst
idle_split      6_final        n/a       n/a       n/a        n/a       n/a    3,556,641   idle_split.rst
flow_cleanup    6_final        -0.170    -1.146    +0.018     n/a       0      3,556,893   flow_cleanup.rst
root_cluster    5_1_grt        +0.013    0.000     +0.049     0         n/a    3,548,342   root_cluster.rst
idle_marks      1_synth        n/a       n/a       n/a        n/a       n/a    n/a         idle_marks.rst
repeatability   views          n/a       n/a       n/a        0         0      3,556,347   repeatability.rst
closure_fifth   sign-off       -0.253    -2.351    +0.054     0         0      3,556,347   closure_fifth.rst
eco_drive       timing         +0.091    0.000     +0.054     n/a       n/a    3,556,460   eco_drive.rst
power_tree      5_1_grt        -0.060    -0.376    +0.050     0         n/a    3,543,287   power_tree.rst
release_1_1     sign-off       +0.091    0.000     +0.054     0         0      3,556,460   release_1_1.rst
merge_first     sign-off       -0.261    -2.872    -0.024     0         0      3,542,189   merge_mend.rst
merge_second    sign-off       n/a       n/a       n/a        0         n/a    n/a         merge_mend.rst
merge_mend      sign-off       +0.248    0.000     +0.046     0         0      3,542,824   merge_mend.rst
disable_first   6_final        -0.963    -1.599    +0.031     0         0      3,543,470   disable_mend.rst
disable_second  sign-off       +0.258    0.000     +0.044     0         0      3,543,519   disable_mend.rst
disable_mend    sign-off       +0.259    0.000     +0.044     0         0      3,544,283   disable_mend.rst
disable_stitch  sign-off       +0.238    0.000     +0.044     0         0      3,543,866   disable_mend.rst
arming_first    4_1_cts        n/a       n/a       n/a        not run   n/a    n/a         arming_mend.rst
arming_second   slack items    -0.223    -2.428    +0.051     0         0      n/a         arming_mend.rst
arming_third    6_final        -0.460    n/a       n/a        0         n/a    n/a         arming_mend.rst
arming_fourth   slack items    -0.033    -0.051    +0.051     0         n/a    n/a         arming_mend.rst
arming_fifth    sign-off       +0.005    0.000     +0.051     0         0      3,541,485   arming_mend.rst
arming_sixth    sign-off       +0.005    0.000     +0.051     0         0      3,541,489   arming_mend.rst
==============  =============  ========  ========  =========  ========  =====  ==========  ===============

The area is the placed standard cells and SRAMs. The first run used a
stand-in core, the others the full RTL. WNS and TNS cover every group,
rdo_clk included, whose forwarded clock is ideal before the tree. From the
tree on, the rdo_clk outputs are timed in a session with one corner alone
(cts_first). Overflow and DRC count belong to global and detailed routing,
and the DRC count is the detailed router's own, since the kit's deck has
not been run. From route_first on, setup and hold are the worst of the
views' one-corner sessions with extracted parasitics. In signoff_first
they are the sign-off command's, from a clean checkout, where function
hold passed at every corner and shift hold did not. In signoff_second the
worst setup is the rdo_valid output, since every register path met setup,
and the worst hold is in shift. fill_drc ran only the drc check on the
signoff_first  database with the own fill. In closure_first the worst
setup is a clock gate enable in function and the worst hold is in shift.
Its flow figures at sign-off's maximum RC are listed in its record. The
last four rows are trials on closure_first's databases. bus_slew_probe
read the final database, bus_fix placed the new repeater plan (global
placement only, setup from the placement estimate), shift_hold repaired
shift hold on the global routes (setup and hold in shift), and
eco_extracted ran the new ECO round on the routed database, with the
flow's own figures after extraction. In closure_second setup passed in
function, and the worst hold is again in shift. In closure_third every
slack item passed at sign-off, in function and shift, and one capacitance
pin failed. bus_eco ran both ECO rounds with the bus net rule on the routed
database of closure_third, with the flow's own figures after extraction. closure_fourth
ended SIGNOFF PASS, with every item of the sign-off command passed, and
its checkout passed the release bars (release 1.0, commit 214d178). idle_split
read the final and global-route databases of closure_fourth and changed
nothing. It split their idle and full-load power by clock section and unit.
flow_cleanup ran the ECO stage on the routed database of closure_fourth
with the scripts of cf97854 and with the flow clean-ups, which gave the
same databases and SPEFs, with the flow's own figures after extraction.
root_cluster placed the core_clk root gates in a cluster at the clock pad
and ran to global route on 4 threads from closure_fourth's floorplan, with
a flow change kept beside its record and not in the project's flow. Its
figures are the flow's own at 5_1_grt_func, where a baseline run of the
release 1.0 scripts on 4 threads read -0.257 ns, -2.321 ns and +0.050 ns
(area 3,546,009 um2). The idle power check on its global routes read 20.0%
against the baseline's 22.6%.
idle_marks paced the marks of idle links in the RTL and left the word bus
still on IDLE words, a change kept beside its record and not in the
project's RTL. It was judged on the synthesized netlist without wires,
where idle over full load fell from 14.82% to 14.10%.
repeatability traced why two builds of one commit differed and built
commit b1453c0 twice side by side, which gave byte-identical databases.
closure_fifth is the first of those two builds, with the sign-off command.
It failed function setup at slow and passed every other item.
eco_drive ran the new drive round, the shift round and the timing group of
the sign-off command on closure_fifth's 6_1_eco. Setup and hold are
sign-off's, and the area adds the 7 resized buffers.
power_tree rebuilt the ungated part of every clock tree for power and ran
to global route on 3 threads from closure_fifth's placement, with a flow
change kept beside its record and not in the project's flow. A baseline of
closure_fifth's tree stage, routed on 3 threads, read -0.298 ns, -1.457 ns
and +0.050 ns at 5_1_grt_func, as closure_fifth did. The idle power check
on the global routes read 20.8% against the baseline's 22.5%.
release_1_1 is the clean release run of release 1.1, with a second clone
built beside it that gave byte-identical databases and the same verdict.
merge_first, merge_second and merge_mend are the three layouts of the
mended merge and link reset RTL, the first in a clean clone of its own and
the other two in a second one. merge_first (611f106)
failed setup, removal, two SRAM pin capacitances and equivalence, the last
because link 2's port registers hung on a gated clock. merge_second
(06e21e9) passed every slack item in a sign-off run that stopped before the
decks and failed the readout port skew and the register clock slew, whose
figures its later runs overwrote, so only the verdicts are kept.
merge_mend (3bf5860) ended SIGNOFF PASS.
disable_first, disable_second, disable_mend and disable_stitch are the four
layouts of the RTL of a4ddce8. disable_first (a4ddce8) stopped after the ECO stage with
the flow's own figures after extraction, failing setup behind a hold delay
cell. disable_second rebuilt its ECO stage at fc49d44 and failed the
crossing, port skew and capacitance items at sign-off. disable_mend, a
clean clone of 1d00f77, ended SIGNOFF FAIL on the crossing item alone.
disable_stitch, a clean clone of 5a34f99 with the scan stitch of 2755244,
ended SIGNOFF PASS.
arming_first to arming_sixth are the six layouts of the RTL of bc0263d.
arming_first (bc0263d) stopped in the tree stage. arming_second (f95e556)
and arming_fourth (d62caa7) ran only the sign-off command's parasitics and
slack items, whose figures the row gives; arming_third (c5a3c26) gives the
flow's own figures after extraction. Their logs did not outlast the
machine they were built on, so the area is not given. arming_fifth
(1a35af1), a clean clone, ended SIGNOFF PASS and failed the bus plan
check; arming_sixth (30e2b5c), its ECO stage rebuilt in a second clone,
ended SIGNOFF PASS with every own check passing except idle power.
