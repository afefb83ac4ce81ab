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

![Routed layout](runs/route_first.png)

## Status

The RTL is frozen at commit 5570aae (`Anode FIFO: unit clock gate opens on
waiting words and heads`). From that RTL, synthesis measured 34,717 logic
cells (703,368 um2, buffers and ties aside), with WINDOW_DEPTH at 6, the
nearest of the allowed depths to the planned 31,000 cells. At 52%
utilization, with the measured growth of 1.47 to the routed cells and the
2.498 mm2 of SRAMs, the core is fixed at 2,606.40 x 2,608.20 um and the die
at 3,329 x 3,329 um (design specification, section 4.1). Later RTL changes
need a reason from a report, a review or a failing test.

The design is not signed off. The first routed run reached a sealed, filled
GDS, and its partial sign-off failed on the items listed in the route_first run record.
The open items stand in signoff/pending with their figures.

## Targets and results

Each target of the specification is listed with its latest measured figure,
the run that made it and its commit.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Logic cells | about 31,000 (limit 62,000) | 34,717 | frozen synthesis, 5570aae | 12% over the estimate, within the limit |
| Core utilization | 52% | 51.87% | route_first, 55fb4c9 | met |
| Throughput | 1000 events per kcycle | 1000.00 | chip bench, test=workload, 4f4b5b8 | met |
| Update latency | at most 8 core cycles | 6 on every bank | scripts/update_latency.sh, 35e7bad | met |
| Idle power | at most 15% of full load | 14.8% (synthesized netlist, no clock tree) | scripts/idle_power.sh, 459e5d1 | met before the tree, final netlist open |
| Setup, slow corner | no negative slack | -0.547 ns (route_first, older RTL) | route_first, 55fb4c9 | open |
| Hold, slow and fast | no negative slack | -0.065 ns (route_first, older RTL) | route_first, 55fb4c9 | open |
| Static IR drop | at most 3% per rail | not measured yet | | open |
| Bench, coverage, mutants | all runs, 90%, 26 of 30 and 14 of 20 | 10 of 10 runs; lines 100%, branches 99.3%; 28 of 30, 15 of 20 | signoff, 4f4b5b8 | met |
| Crossings | every crossing listed | 13 of 13 items | signoff on the placed database, 6863613 | met before the idle-power changes |
| Scan | eight chains shift | 8 of 8 chains, 1,099 to 1,100 cycles | scripts/scan_shift.sh, 35e7bad | met on the placed database |
| TopMetal2 spacing, bus plan | TM2.bR, plan matches the routed database | pass, pass | flow_checks record, 55fb4c9 | met |
| DRC, LVS, sign-off | SIGNOFF PASS | not run yet | | open |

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
