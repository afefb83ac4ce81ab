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

![Final layout](runs/closure_second.png)

## Status

The RTL was frozen at commit 5570aae and changed once since, at commit
6c22d23, where two directed tests (wrapstop and armaside) failed on the
merge's join and arming rules (run merge_fix). Synthesis now measures
34,872 logic cells (705,332 um2), 155 more than at freeze. The outline stays
as fixed at freeze: a core of 2,606.40 x 2,608.20 um and a die of 3,329 x
3,329 um, which the flow sets rather than derives (design specification,
section 4.1).

The design is not signed off. The latest `make signoff` from a clean
checkout (run closure_second, commit 64e21c0, 12 threads) built the routed
database, a sealed and filled GDS with 96 bond pads and the views, and ran
the sign-off command in every mode and corner. It ended SIGNOFF FAIL with
26 checks passed, among them DRC with density (no marker), LVS 22 of 22,
equivalence, crossings, routing, antenna, IR drop, bench, coverage and
mutants. Function setup (+0.152 ns at slow), the readout output window, the
link port skew and the clock slew now pass. Three items still fail, each
with its figure and cause in signoff/pending and the run record: shift hold
on one scan input path (-0.089 ns), the slew at one SRAM address pin
(0.620 against 0.595 ns) and the fanout of one link tree buffer (10 against
8). Fixes for all three landed after that run (16043e7, d25d87a) and await
the next clean run. Of the own checks, the idle power (22.5% against 15%),
the utilization (52.58% against 52.5%) and the bus plan (link 3 and the
gather) fail. Release 1.0 has not been declared.

## Targets and results

Each target of the specification is listed with its latest measured figure,
the run that made it and its commit.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Logic cells | about 31,000 (limit 62,000) | 34,872 | synthesis of 6c22d23 (merge_fix; closure_second) | 12% over the estimate, within the limit |
| Core utilization | 52% | 52.58% | closure_second, 64e21c0 | open: second shift hold pass (dropped in 16043e7) |
| Throughput | 1000 events per kcycle | 1000.00 | chip bench test=workload, 4f4b5b8; the bench passes in closure_second | met |
| Update latency | at most 8 core cycles | 6 on every bank | scripts/update_latency.sh, closure_second, 64e21c0 | met |
| Idle power | at most 15% of full load | 22.5% (idle 8.244 mW, full load 36.587 mW, standard cells, final SPEF at typical, propagated clocks) | scripts/idle_power.sh, closure_second, 64e21c0 | open: ungated clock trunks and leaves |
| Setup, slow corner, OCV | no negative slack | +0.152 ns in function; readout outputs +0.193 ns | closure_second, 64e21c0 | met |
| Hold, slow and fast | no negative slack | function +0.046 ns; shift -0.089 ns on one scan input path | closure_second, 64e21c0 | open: fixed in 16043e7, not yet run clean |
| Port skew and clock slew | 0.5 ns; 150 ps at typical | link clocks 0.27 to 0.37 ns at slow; 127.4 ps | closure_second, 64e21c0 | met |
| Electrical limits | Liberty and macro limits | one SRAM pin at 0.620 ns against 0.595 ns; one clock buffer with fanout 10 against 8 | closure_second, 64e21c0 | open: fixed in 16043e7 and d25d87a, not yet run clean |
| Static IR drop | at most 3% per rail | 0.65% (VDD), 0.19% (VSS) | closure_second, 64e21c0 | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 12 of 12 runs; 100% and 99.3%; 28 of 30, 17 of 20 | closure_second, 64e21c0 | met |
| Equivalence, crossings, LVS | pass | equivalence 6 of 6, crossings 13 of 13, LVS 22 of 22 on the GDS with bond pads and fill | closure_second, 64e21c0 | met |
| DRC with density, bond pads | no marker | no marker in the main and density decks, with 96 bond pads and the own fill; the kit's extra rules not run | closure_second, 64e21c0 | met |
| Scan | eight chains shift | 8 of 8 chains, 8,790 flip-flops | scripts/scan_shift.sh, closure_second, 64e21c0 | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | no gap under 5 um in 55,954 lines | scripts/check_tm2_spacing.py, closure_second, 64e21c0 | met |
| Bus plan against the routed database | slew at most 0.6 ns on every bus net | links 0 to 2 0.30 to 0.36 ns, event 0.386 ns, link 3 0.673 ns (1 net), gather 1.171 ns (6 nets); 930 planned repeaters | scripts/check_bus_plan.tcl, closure_second, 64e21c0 | open |

The power of the final netlist at the typical corner with its extracted
parasitics and propagated clocks, from the idle and workload testbench runs
of closure_second, is listed below in mW.

| Group | Idle | Full load |
|---|---|---|
| Standard cells | 8.244 | 36.587 |
| Clock network (part of the standard cells) | 4.759 | 14.900 |
| SRAM macros | 0.023 | 3.391 |
| Pads | 0.215 | 18.939 |
| Total | 8.481 | 58.916 |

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
| `make cts`, `make route`, `make eco` | clock trees with repair, global and detailed routing, extraction, and the ECO rounds on the extracted routes (function, then shift hold) |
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
