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

![Final layout](runs/disable_mend.png)

## Status

The RTL was frozen at commit 5570aae and has changed three times since: at
commit 6c22d23 (run merge_fix), at commits 611f106 and 676e37b (run
merge_mend), which mend four faults of the merge and the link reset, and at
commit a4ddce8 (run disable_mend), which keeps a link's count of cycles
since its last on-time mark through a link disable. A link whose TDC trails
the others now joins, a re-arm after a clock stop brings every link back,
the hits of a set-aside link wait, a link reset adds nothing to any counter,
and the hits that a link kept queued through a disable are dropped as late
when it joins 5.12 us or more after its last on-time mark, rather than
passed as current hits (interface specification, sections 2.3, 3.1, 6 and
7.2). Each fault has a case or phase of the extra bench (joins, rearm,
waiting, counts) that fails on the RTL before its mend and passes now (run
records merge_mend and disable_mend). Synthesis measures 33,955 cells
(33,881 logic cells). The outline stays as fixed at freeze: a core of
2,606.40 x 2,608.20 um and a die of 3,329 x 3,329 um, which the flow sets
rather than derives (design specification, section 4.1).

The design is signed off at its latest RTL. Run disable_mend built the RTL
of a4ddce8 in four layouts on 12 threads. The last (disable_stitch), a
clean clone of commit 5a34f99, built the routed database, a sealed and
filled GDS with 96 bond pads and the views of both modes, and ran the
sign-off command in every mode and corner with
`make signoff-here THREADS=12 SIGNOFF_ARGS=--record`:
`SIGNOFF PASS leine_hsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.
Function setup is +0.238 ns at slow and hold +0.044 ns at fast. The first
three layouts failed setup behind a hold delay cell, then the crossing
check, link 1's port skew and the load of one buffer, and then the
crossing check alone, where the scan stitch had ended a domain's part of a
chain on a synchronizer's first stage ahead of a lockup latch; the ECO
drive round and the scan stitch were changed for them (run record
disable_mend). runs/signoff.csv holds the figures of the last layout's
sign-off. With the release bars, at 1469353 on the same layout, the
command gave `SIGNOFF PASS leine_hsu: 30 passed`. No second clone was
built.

The previous signed-off design is that of commit 88f7859, with the RTL of
676e37b and the stage inputs of 3bf5860 (run merge_mend): `SIGNOFF PASS
leine_hsu: 29 passed`, and with the release bars at a572ff6 `SIGNOFF PASS
leine_hsu: 30 passed`.

Release 1.1 is commit 63341c6 (run release_1_1), signed off with
`SIGNOFF PASS leine_hsu: 29 passed` and the release bars, with the RTL of
release 1.0 and the faults above. Release 1.0 is commit 214d178 (run
closure_fourth, run record release_1_0). Both build from their commits.
The trial patches in runs/ (idle_marks and root_cluster against cf97854,
power_tree against 9db0561) are outside the build and CI.

The project's own idle power check fails in both releases and in runs
merge_mend (22.5%) and disable_mend (22.8% in its last two layouts), against 15%. The idle figure is split by section and unit in run record
idle_split. Three structures were judged for it and kept beside their
records, not in the flow or RTL: a root gate cluster at the core_clk pad
(run root_cluster, 20.0% at global route against 22.6%, the largest step
on the check's own basis), paced link
marks with a still word bus (run idle_marks, 14.82% to 14.10% on the
netlist without wires) and ungated trees rebuilt for power (run
power_tree, 20.8% at global route). What limits them is the wire to the
ungated sinks across the die, which toggles in both runs, and the link
domains, which take 5.162 mW of the idle figure. The planned idle design in
the design specification was reviewed once at about 15.2%, not the 13.5%
planned, and is not built.

## Known limits

Besides the failing items above, the following are open or left out. Each
is written down in the record or document named.

| Item | State |
|---|---|
| Merge model | The Murphi merge model fails on a link whose first snapshot after arming or a reset crosses only after a clock stop of half a wrap or more, which the design does not cover and the interface specification, section 3.1, forbids as an input (design specification, section 8.3). It leaves out links 2 and 3, the link enable and link reset and most of the lane buffers (design specification, section 8.4). |
| Reference model | hsu_model clears a link's mark as soon as it is disabled, while the chip keeps the mark of a link whose clock is stopped, so the model would show STATE's mark bit low for such a link and would trust a word that the link held through the stop. The waiting case reads STATE only after the join and sends current words (run record disable_mend). |
| Fault cases | The four cases of the merge, link reset and link disable faults run in an extra bench, since the main bench holds the twelve locked runs that a bench may have. The coverage and mutant checks run them and require them to pass; the bench check and the release bars do not. The twelve main cases are the files that make_cases.py wrote at release 1.1, and the generator with the changed merge rules writes other files for them, so it writes only the four fault cases unless a case is named. |
| Link clock stops | A link clock that stops before the link's first mark after a reset or enable has reached the merge can leave the link out of the merge until its link reset, and the interface specification, section 3.1, forbids it (design review, section 5). |
| Equivalence | Proved with scan_en and test_mode at 0; 22 of 30,369 compare points of the RTL check rest on 20,000 random cycles (closure_third, closure_fourth). |
| DRC | The kit's extra rules are not run, as the sign-off command leaves them out above 10,000 cells. |
| IR drop | Fed at the west and east core supply pads alone; the north and south pads feed the core only along the pad ring rail. |
| Pad list | Not checked against a package bonding diagram, since the project has none. |
| Test | Eight scan chains shift; no ATPG pattern set is part of the project. |
| Power | The SRAM figures rest on the kit's abstract model, and glitch power is left out. |
| Flow against sign-off | The flow reads setup 0.21 to 0.27 ns worse than sign-off (closure_fourth, closure_fifth, release_1_1, merge_mend, disable_mend, disable_stitch). Its ECO setup repair judges changed nets before they are routed and its hold repair judges new nets on wire load models; the drive round mends weak and overloaded buffers and hold delays in front of sinks that do not need them, only on what extraction shows after the round. |
| Scan enable tree | The flow's fanout count finds fanout22934/X on the scan_en tree with 10 real loads, which neither OpenSTA nor sign-off reports, since scan_en is held by case analysis in both modes (run record flow_cleanup). |
| Liberty views | OpenROAD's timing model writer lists the setup arcs of rst_n in another order in each session, so two builds give the same arcs in another order (run record repeatability). |
| Idle power replay | The locked idle power script's replay log prints a second line, `REPLAY FAIL pin record ends`, after its `REPLAY PASS`; the script reads only the first (run record idle_split). |

## Targets and results

Each target of the specification is listed with its latest measured figure,
the run that made it and its commit.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Logic cells | about 31,000 (limit 62,000) | 33,881 | synthesis of a4ddce8 (disable_mend, disable_stitch) | 9% over the estimate, within the limit |
| Core utilization | 52% (51.5% to 52.5%) | 52.13% | disable_stitch, 5a34f99 | met |
| Throughput | 1000 events per kcycle | 1000.00 | chip bench test=workload; the bench passes in disable_stitch | met |
| Update latency | at most 8 core cycles | 6 on every bank | scripts/update_latency.sh, disable_stitch, 5a34f99 | met |
| Idle power | at most 15% of full load | 22.8% (idle 8.200 mW, full load 36.023 mW, standard cells, final SPEF at typical, propagated clocks) | scripts/idle_power.sh, disable_stitch, 5a34f99 | open: three structures judged and kept beside their records, best 20.0% at global route (root_cluster); the ungated trunks and leaves and the link domains hold the idle power (run idle_split) |
| Setup, slow corner, OCV | no negative slack | +0.238 ns in function; readout outputs +0.423 ns | disable_stitch, 5a34f99 | met |
| Hold, slow and fast | no negative slack | +0.044 ns in function and in shift (fast); readout outputs +0.112 ns | disable_stitch, 5a34f99 | met |
| Port skew and clock slew | 0.5 ns; 150 ps at typical (sign-off limits) | readout port registers 0.443 ns and link clocks 0.172 to 0.444 ns at slow; 105.1 ps | disable_stitch, 5a34f99 | met |
| Electrical limits | Liberty and macro limits | no slew, capacitance or fanout pin over its limit | disable_stitch, 5a34f99 | met |
| Static IR drop | at most 3% per rail | 0.52% (VDD), 0.19% (VSS), fed at the west and east supply pads alone | disable_stitch, 5a34f99 | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 20 of 20 items; 100% and 99.3% with the fault cases; 28 of 30, 18 of 20 | disable_stitch, 5a34f99 | met |
| Equivalence, crossings, LVS | pass | equivalence 6 of 6, crossings 13 of 13, LVS 22 of 22 on the GDS with bond pads and fill | disable_stitch, 5a34f99 | met |
| DRC with density, bond pads | no marker | no marker in the main and density decks, with 96 bond pads and the own fill; the kit's extra rules not run | disable_stitch, 5a34f99 | met |
| Scan | eight chains shift | 8 of 8 chains, 8,772 flip-flops | scripts/scan_shift.sh, disable_stitch, 5a34f99 | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | no gap under 5 um in 55,954 lines | scripts/check_tm2_spacing.py, disable_stitch, 5a34f99 | met |
| Bus plan against the routed database | slew at most 0.6 ns on every bus net | links 0 to 3 0.368 to 0.424 ns, event 0.318 ns, gather 0.493 ns; 985 planned repeaters and 5 of the ECO bus net rule | scripts/check_bus_plan.tcl, disable_stitch, 5a34f99, with the routed table of this layout | met |

The power of the final netlist at the typical corner with its extracted
parasitics and propagated clocks, from the idle and workload testbench runs
of disable_stitch (commit 5a34f99), is listed below in mW. The SRAM figures come from the
macros' abstract power model, and the activity from a simulation without
cell delays, so glitch power is left out.

| Group | Idle | Full load |
|---|---|---|
| Standard cells | 8.200 | 36.023 |
| Clock network (part of the standard cells) | 4.874 | 15.044 |
| SRAM macros | 0.023 | 3.391 |
| Pads | 0.213 | 18.937 |
| Total | 8.436 | 58.351 |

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
