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

![Final layout](runs/signoff_second.png)

## Status

The RTL is frozen at commit 5570aae (`Anode FIFO: unit clock gate opens on
waiting words and heads`). From that RTL, synthesis measured 34,717 logic
cells (703,368 um2, buffers and ties aside), with WINDOW_DEPTH at 6, the
nearest of the allowed depths to the planned 31,000 cells. At 52%
utilization, with the measured growth of 1.47 to the routed cells and the
2.498 mm2 of SRAMs, the core is fixed at 2,606.40 x 2,608.20 um and the die
at 3,329 x 3,329 um (design specification, section 4.1). Later RTL changes
need a reason from a report, a review or a failing test.

The design is not signed off. The latest `make signoff` from a clean checkout
(commit d00ef49, run signoff_second) built the routed database and a sealed,
metal-filled GDS in 1 h 38 min and ran the sign-off command in every mode and
corner. Function setup and hold, the port skew of the core clock and the
antenna, routing, IR drop, equivalence, crossings, bench, gate-level
simulation, coverage and mutant checks passed. The misses, listed with their
figures and causes in signoff/pending and in the signoff_second run record,
are rdo_valid output setup by 0.032 ns, shift hold behind the link data
inputs (3 to 14 endpoints by corner), link 3 port skew, clock slew at 14 event bus registers, four slew
and five capacitance pins, and the idle power on the final netlist. The own
Activ and dense metal fill (commit 1cd8d40) came after that run. With it,
the sign-off DRC of the signoff_first database found no marker in the 591
rules of the kit's main and density decks (run fill_drc).

## Targets and results

Each target of the specification is listed with its latest measured figure,
the run that made it and its commit.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Logic cells | about 31,000 (limit 62,000) | 34,717 | frozen synthesis, 5570aae | 12% over the estimate, within the limit |
| Core utilization | 52% | 52.05% | signoff_second, d00ef49 | met |
| Throughput | 1000 events per kcycle | 1000.00 | chip bench test=workload, 4f4b5b8; signoff_first | met |
| Update latency | at most 8 core cycles | 6 on every bank | scripts/update_latency.sh, signoff_second | met |
| Idle power | at most 15% of full load | 18.8% (idle 5.430 mW, full load 28.940 mW, final netlist) | scripts/idle_power.sh, signoff_second, d00ef49 | open: the clock trees take most of the difference |
| Setup, slow corner, OCV | no negative slack | every register path met; rdo_valid output -0.032 ns | signoff_second | open |
| Hold, slow and fast | no negative slack | function met; shift -0.235 ns (link 1 data input) | signoff_second | open |
| Static IR drop | at most 3% per rail | 0.41% (VDD), 0.19% (VSS) | signoff_second | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 10 of 12 runs (wrapstop and armaside fail on the frozen merge); 100%, 99.3%; 28 of 30, 16 of 20 on the other ten | weakness_tests | open: coverage and mutants need every run to pass |
| Equivalence, crossings, LVS | pass | pass | signoff_second | met |
| DRC with density | no marker | none in 591 rules with the own fill (Activ 40.48%, Metal2 40.09%); extra rules not run | fill_drc, 1cd8d40 on the signoff_first GDS; signoff_second predates the fill (34 density markers) | met on fill_drc, not yet in a clean run |
| Scan | eight chains shift | 8 of 8 chains, 8,790 flip-flops | scripts/scan_shift.sh, signoff_second | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | no gap under 5 um in 61,560 lines | scripts/check_tm2_spacing.py, signoff_second | met |
| Bus plan against the routed database | matches | every bus at its stations, worst slack +4.229 ns; table taken from this run | scripts/check_bus_plan.tcl, signoff_second | met once the table was renewed |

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
