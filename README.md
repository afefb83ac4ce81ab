# Leine-HSU

Leine-HSU is a hit-summing and histogramming chip for a 16-anode MCP-PMT in
fluorescence-lifetime imaging. Four TDC front-end chips send 32-bit hit words
over four 8-bit source-synchronous links. The chip queues the hits per anode,
merges the 16 anode streams into time order, joins hits on edge-adjacent
anodes within a window of up to 2 ns into events, and counts each event in a
64-pixel by 256-bin histogram held in eight SRAM banks. A host reads and
clears the histogram one 32 KiB frame at a time over an 8-bit output port and
configures the chip over a daisy-chained register ring. The chip is built
flat in IHP SG13G2 at 100 MHz, with 12 SRAM macros and a 96-pad ring.

![Final layout](runs/arming_mend.png)

## Status

The RTL was frozen at commit 5570aae and has changed four times since, to
mend faults of the merge, the link reset and the link disable (runs
merge_fix, merge_mend, disable_mend and arming_mend). Its latest change,
commit bc0263d, applies the long-absence rule at every join: a link that
takes part 5.12 us or more after its last on-time mark, whether it
rejoins while R runs or is taken by the arming scan, offers only its mark
and drops every word that it holds as late, and the arming scan starts R
at such a link's mark rather than at a hit that it kept (interface
specification, sections 2.3, 3.1 and 6; design review, section 5, case 7).
Each mended fault has a case or phase of the extra bench (joins, rearm,
waiting, counts) that fails on the RTL before its mend and passes now (run
records merge_mend, disable_mend and arming_mend). Synthesis of bc0263d
measures 33,911 cells by the sign-off command's count (33,837 logic cells
in the flow's synthesis statistics). The outline stays as fixed at freeze:
a core of 2,606.40 x 2,608.20 um and a die of 3,329 x 3,329 um, which the
flow sets rather than derives (design specification, section 4.1).

The design is signed off at its latest RTL. The layout arming_sixth of run
arming_mend carries the RTL of bc0263d and the flow of commit 30e2b5c:
the routed database, a sealed and filled GDS with 96 bond pads and the
views of both modes, built on 12 threads. Its sign-off, with
`make signoff-here THREADS=12 SIGNOFF_ARGS=--record`, ended
`SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
with function setup +0.005 ns at slow (merge_time to the combiner's age
compare) and hold +0.051 ns at fast. runs/signoff.csv holds its figures.
With the release bars (`signoff run signoff/leine_hsu.toml --release`), on
the same layout at c23b5e7, the command gave
`SIGNOFF PASS leine_hsu: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
arming_sixth was built in a clone that took a copy of the build folder of
arming_fifth, a clean clone built from an empty folder through detailed
routing with the same stage inputs, and rebuilt the ECO stage and all after
it; no clone of 30e2b5c was built from an empty folder, and none twice.
The layout that was signed off before it, disable_stitch (RTL of a4ddce8,
layout of 5a34f99, release bars at 1469353), does not apply the
long-absence rule at the arming scan. No ECO script or patch outside the
flow is part of arming_sixth.

Release 1.1 is commit 63341c6 (run release_1_1) and release 1.0 commit
214d178 (run closure_fourth, run record release_1_0); both build from their
commits and carry the faults mended since. The trial patches in runs/
(idle_marks and root_cluster against cf97854, power_tree against 9db0561)
are outside the build and CI.

The project's own idle power check fails: 21.8% in arming_sixth, against
15%. The idle figure is split by section and unit in run record
idle_split. Three structures were judged for it and kept beside their
records, not in the flow or RTL: a root gate cluster at the core_clk pad
(run root_cluster, 20.0% at global route against 22.6%, the largest step
on the check's own basis), paced link marks with a still word bus (run
idle_marks, 14.82% to 14.10% on the netlist without wires) and ungated
trees rebuilt for power (run power_tree, 20.8% at global route). What
limits them is the wire to the ungated sinks across the die, which toggles
in both runs, and the link domains, which take 5.162 mW of the idle figure
(run idle_split). The planned idle design in the design specification was
reviewed once at about 15.2%, not the 13.5% planned, and is not built.

## Known limits

Besides the failing items above, the following are open or left out. Each
is written down in the record or document named.

| Item | State |
|---|---|
| Merge model | The Murphi merge model fails on a link whose first snapshot after arming or a reset crosses only after a clock stop of half a wrap or more, which the design does not cover and the interface specification, section 3.1, forbids as an input (design specification, section 8.3). It leaves out links 2 and 3, the link enable and link reset and most of the lane buffers (design specification, section 8.4). |
| Reference model | hsu_model clears a link's mark as soon as it is disabled, while the chip keeps the mark of a link whose clock is stopped, so the model would show STATE's mark bit low for such a link and would trust a word that the link held through the stop. While disarmed with R unset, the model joins each link at its mark, where the chip joins none until the arming scan. It drops hits kept through a disable as stale, on their unwrapped times, at the enable, where the chip drops them as late at the arming; the counts agree because the cases read no counter in between. The waiting case reads STATE only after the join and sends current words (run records disable_mend and arming_mend). |
| Fault cases | The four cases of the merge, link reset and link disable faults run in an extra bench, since the main bench holds the twelve locked runs that a bench may have. The coverage and mutant checks run them and require them to pass; the bench check and the release bars do not. The twelve main cases are the files that make_cases.py wrote at release 1.1, and the generator with the changed merge rules writes other files for them, so it writes only the four fault cases unless a case is named. |
| Link clock stops | A link clock that stops before the link's first mark after a reset or enable has reached the merge can leave the link out of the merge until its link reset, and the interface specification, section 3.1, forbids it (design review, section 5). |
| Equivalence | Proved with scan_en and test_mode at 0; 22 of 30,315 compare points of the RTL check rest on 20,000 random cycles (arming_sixth; 22 of 30,369 in closure_third and closure_fourth). |
| DRC | The kit's extra rules are not run, as the sign-off command leaves them out above 10,000 cells. |
| IR drop | Fed at the west and east core supply pads alone; the north and south pads feed the core only along the pad ring rail. |
| Pad list | Not checked against a package bonding diagram, since the project has none. |
| Test | Eight scan chains shift; no ATPG pattern set is part of the project. |
| Power | The SRAM figures rest on the kit's abstract model, and glitch power is left out. |
| Setup margin | Function setup is met by 5 ps at slow in arming_sixth, on merge_time to the combiner's age compare, which the flow reads at -0.231 ns; a change of the flow ahead of the ECO drive round can move it either way (run record arming_mend). |
| Flow against sign-off | The flow reads setup 0.21 to 0.27 ns worse than sign-off (closure_fourth, closure_fifth, release_1_1, merge_mend, disable_mend, disable_stitch, arming_fifth, arming_sixth: -0.231 ns in the flow against +0.005 ns). Its ECO setup repair judges changed nets before they are routed and its hold repair judges new nets on wire load models; the drive round mends weak and overloaded buffers and hold delays in front of sinks that do not need them, only on what extraction shows after the round. |
| Scan enable tree | The flow's fanout count finds fanout22934/X on the scan_en tree with 10 real loads, which neither OpenSTA nor sign-off reports, since scan_en is held by case analysis in both modes (run record flow_cleanup). |
| Liberty views | OpenROAD's timing model writer lists the setup arcs of rst_n in another order in each session, so two builds give the same arcs in another order (run record repeatability). |
| Idle power replay | The locked idle power script's replay log prints a second line, `REPLAY FAIL pin record ends`, after its `REPLAY PASS`; the script reads only the first (run record idle_split). |

## Targets and results

Each target of the specification is listed with its latest measured figure,
the run that made it and its commit.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Logic cells | about 31,000 (limit 62,000) | 33,837 | synthesis of bc0263d (arming_sixth) | 9% over the estimate, within the limit |
| Core utilization | 52% (51.5% to 52.5%) | 52.10% | arming_sixth, 30e2b5c | met |
| Throughput | 1000 events per kcycle | 1000.00 | chip bench test=workload; the bench passes in arming_sixth | met |
| Update latency | at most 8 core cycles | 6 on every bank | scripts/update_latency.sh, arming_sixth, 30e2b5c | met |
| Idle power | at most 15% of full load | 21.8% (idle 7.776 mW, full load 35.701 mW, standard cells, final SPEF at typical, propagated clocks) | scripts/idle_power.sh, arming_sixth, 30e2b5c | open: three structures judged and kept beside their records, best 20.0% at global route (root_cluster); the ungated trunks and leaves and the link domains hold the idle power (run idle_split) |
| Setup, slow corner, OCV | no negative slack | +0.005 ns in function; readout outputs +0.191 ns | arming_sixth, 30e2b5c | met |
| Hold, slow and fast | no negative slack | +0.051 ns in function and in shift (fast); readout outputs +0.256 ns (fast) | arming_sixth, 30e2b5c | met |
| Port skew and clock slew | 0.5 ns; 150 ps at typical (sign-off limits) | readout port registers 0.236 ns and link clocks 0.265 to 0.416 ns at slow; 91.1 ps | arming_sixth, 30e2b5c | met |
| Electrical limits | Liberty and macro limits | no slew, capacitance or fanout pin over its limit | arming_sixth, 30e2b5c | met |
| Static IR drop | at most 3% per rail | 0.58% (VDD), 0.19% (VSS), fed at the west and east supply pads alone | arming_sixth, 30e2b5c | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 20 of 20 items; 100% and 99.3% with the fault cases; 28 of 30, 18 of 20 | arming_sixth, 30e2b5c | met |
| Equivalence, crossings, LVS | pass | equivalence 6 of 6, crossings 13 of 13, LVS 22 of 22 on the GDS with bond pads and fill | arming_sixth, 30e2b5c | met |
| DRC with density, bond pads | no marker | no marker in the main and density decks, with 96 bond pads and the own fill; the kit's extra rules not run | arming_sixth, 30e2b5c | met |
| Scan | eight chains shift | 8 of 8 chains, 8,772 flip-flops | scripts/scan_shift.sh, arming_sixth, 30e2b5c | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | no gap under 5 um in 55,954 lines | scripts/check_tm2_spacing.py, arming_sixth, 30e2b5c | met |
| Bus plan against the routed database | slew at most 0.6 ns on every bus net | links 0 to 3 0.237 to 0.410 ns, event 0.497 ns, gather 0.492 ns; 938 planned repeaters, 15 of the ECO bus net rule and one gate upsized | scripts/check_bus_plan.tcl, arming_sixth, 30e2b5c, with the routed table of this layout (c23b5e7) | met |

The power of the final netlist at the typical corner with its extracted
parasitics and propagated clocks, from the idle and workload testbench runs
of arming_sixth (commit 30e2b5c), is listed below in mW. The SRAM figures come from the
macros' abstract power model, and the activity from a simulation without
cell delays, so glitch power is left out.

| Group | Idle | Full load |
|---|---|---|
| Standard cells | 7.776 | 35.701 |
| Clock network (part of the standard cells) | 4.561 | 14.739 |
| SRAM macros | 0.023 | 3.391 |
| Pads | 0.200 | 18.927 |
| Total | 7.999 | 58.019 |

## Use

The project's test command, which CI runs on every landing, is:

    make ci

It runs `signoff run signoff/leine_hsu.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its constraint, macro and supply
checks, `signoff run --early` on the placed database and the floorplan and
scan check. Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | synthesized netlist with clock gates |
| `make place` | floorplan, pad ring, scan, macros, power grid, placement |
| `make cts`, `make route`, `make eco` | clock trees with repair and a clock fanout check, global and detailed routing, extraction, and the ECO rounds on the extracted routes (function, weak buffers on the failing setup paths, then shift hold) |
| `make gds` | GDS with the kit's cells, seal ring, the kit's metal fill and the own Activ and metal fill |
| `make views` | hand-off views: GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC |
| `make checks` | the project's own checks (scan shift, four-state reset, idle power, update latency, TopMetal2 spacing, utilization, bus plan) |
| `make signoff` | everything above from a clean clone, then the sign-off command and the own checks (`SIGNOFF_ARGS=--record` writes runs/signoff.csv in the clone) |
| `make model` | the two Murphi models (needs the rumur package); merge_release fails on an open case (known limits) |
| `make bench` | the twelve runs of the chip testbench through sign-off; the four fault cases of the extra bench run in the coverage and mutant checks |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout,
Magic and Netgen, with the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `leine_hsu` is the chip, `hsu_core` the core |
| `tb/` | the chip testbench, unit testbenches and open test items |
| `model/` | reference model, case generator and Murphi models |
| `tests/cases/` | generated stimulus and expected results: the twelve locked main cases, as generated at release 1.1, and the four fault cases |
| `flow/` | the Tcl flow and the constraints by mode |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes, bus plan |
| `runs/` | run table and run records |
