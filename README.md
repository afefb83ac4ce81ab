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

![Placed layout](runs/place_core.png)

## Targets and results

The table gives each target of the specification with the measured figure,
the run that made it and its commit. The design is not signed off.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Logic cells | about 31,000 (limit 62,000) | 32,095 at WINDOW_DEPTH 8 | place_core | depth set to 6 |
| Core utilization | 52% | 52.0% at legal placement | place_core | met at placement |
| Setup, slow corner, placed | within 5% of 10 ns | -0.81 ns (core_clk) | place_core | open |
| Throughput | 1000 events per kcycle | 952.33 | chip bench, test=workload | open |
| Update latency | at most 8 cycles | 6 by construction | hsu_bank unit bench | script pending |
| Idle power | at most 15% of full load | not measured | | open |
| Static IR drop | at most 3% per rail | not measured | | open |
| DRC, LVS, sign-off | SIGNOFF PASS | not run | | open |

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
