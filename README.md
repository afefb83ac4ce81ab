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

![Final layout](runs/closure_first.png)

## Status

The RTL was frozen at commit 5570aae and changed once since, at commit
6c22d23, where two directed tests (wrapstop and armaside) failed on the
merge's join and arming rules (run merge_fix). Synthesis now measures
34,872 logic cells (705,332 um2), 155 more than at freeze. The outline stays
as fixed at freeze: a core of 2,606.40 x 2,608.20 um and a die of 3,329 x
3,329 um, which the flow sets rather than derives (design specification,
section 4.1).

The design is not signed off. The latest `make signoff` from a clean
checkout (run closure_first, commit ef12ef2 through the ECO round and
51c69ad for the GDS and sign-off, whose flow files differ only in the bond
pads) built the routed database, a sealed and filled GDS with 96 bond pads
and the views, and ran the sign-off command in every mode and corner.
It ended SIGNOFF FAIL with 25 checks passed, among them DRC with density (main and density decks, no marker on the GDS with the bond pads and the own fill), LVS 22 of 22, equivalence, crossings, routing, antenna, IR drop, bench, coverage and mutants; slack, clocks and gatesim failed and electrical stayed open. Gatesim failed only on two pending rows that the merge change had made stale. The misses, each with its figure and cause in
signoff/pending and the run record, are function setup at one FIFO 1 clock
gate enable (-0.428 ns), readout output setup (-0.026 ns on 4 outputs), shift
hold at a synchronizer's first stage (-0.055 ns), the port skew of the four
link clocks, clock slew at one link register, four slew and four
capacitance pins, the idle power (22.3% against 15%) and the bus plan's
routed slews. Fixes for the link port skew, the clock slew and the ECO
reroute landed after that run (27782f4, e0f954a) and await the next clean
run.

## Targets and results

Each target of the specification is listed with its latest measured figure,
the run that made it and its commit.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Logic cells | about 31,000 (limit 62,000) | 34,872 | synthesis of 6c22d23 (merge_fix; closure_first) | 12% over the estimate, within the limit |
| Core utilization | 52% | 52.17% | closure_first, 51c69ad | met |
| Throughput | 1000 events per kcycle | 1000.00 | chip bench test=workload, 4f4b5b8; the bench passes in closure_first | met |
| Update latency | at most 8 core cycles | 6 on every bank | scripts/update_latency.sh, closure_first, 51c69ad | met |
| Idle power | at most 15% of full load | 22.3% (idle 8.084 mW, full load 36.211 mW, standard cells, final SPEF at typical, propagated clocks) | scripts/idle_power.sh, closure_first, 51c69ad | open: ungated clock trunks and leaves |
| Setup, slow corner, OCV | no negative slack | -0.428 ns at one FIFO 1 clock gate enable; readout outputs -0.026 ns | closure_first, 51c69ad | open |
| Hold, slow and fast | no negative slack | function met; shift -0.055 ns at a synchronizer's first stage | closure_first, 51c69ad | open |
| Port skew and clock slew | 0.5 ns; 150 ps at typical | link clocks 0.77 to 0.94 ns; 155.5 ps at one pin | closure_first, 51c69ad | open: fixed in 27782f4, not yet run clean |
| Static IR drop | at most 3% per rail | 0.64% (VDD), 0.20% (VSS) | closure_first, 51c69ad | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 12 of 12 runs; 100% and 99.3% (merge_fix), coverage passes in closure_first; 28 of 30, 17 of 20 | closure_first; merge_fix | met |
| Equivalence, crossings, LVS | pass | equivalence 6 of 6, crossings 13 of 13, LVS 22 of 22 on the GDS with bond pads and fill | closure_first, 51c69ad | met |
| DRC with density, bond pads | no marker | no marker in the main and density decks, with 96 bond pads and the own fill; the kit's extra rules not run | closure_first, 51c69ad | met |
| Scan | eight chains shift | 8 of 8 chains, 8,790 flip-flops | scripts/scan_shift.sh, closure_first, 51c69ad | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | no gap under 5 um in 55,954 lines | scripts/check_tm2_spacing.py, closure_first, 51c69ad | met |
| Bus plan against the routed database | slew at most 0.6 ns on the long buses | links 0.27 to 1.63 ns, event 1.425 ns, gather 0.947 ns; 688 planned repeaters placed | scripts/check_bus_plan.tcl, closure_first, 51c69ad | open |

The power of the final netlist at the typical corner with its extracted
parasitics and propagated clocks, from the idle and workload testbench runs
of closure_first, is listed below in mW.

| Group | Idle | Full load |
|---|---|---|
| Standard cells | 8.084 | 36.211 |
| Clock network (part of the standard cells) | 4.729 | 14.871 |
| SRAM macros | 0.023 | 3.391 |
| Pads | 0.213 | 18.939 |
| Total | 8.320 | 58.541 |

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
| `make cts`, `make route`, `make eco` | clock trees with repair, global and detailed routing, extraction and the ECO round on the extracted routes |
| `make gds` | GDS with the kit's cells, seal ring, the kit's metal fill and the own Activ and metal fill |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make checks` | the project's own checks (scan shift, four-state reset, idle power, update latency, TopMetal2 spacing, utilization, bus plan) |
| `make signoff` | everything above from a clean clone, then the sign-off command and the own checks (`SIGNOFF_ARGS=--record` writes runs/signoff.csv in the clone) |
| `make model` | the two Murphi models (needs the rumur package) |
| `make bench` | the chip testbench through sign-off |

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
| `tests/cases/` | generated stimulus and expected results |
| `flow/` | the Tcl flow and the constraints by mode |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes, bus plan |
| `runs/` | run table and run records |
