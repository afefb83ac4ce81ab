================================
checks: the project's own checks
================================

1. Scripts
==========

Four scripts measure what the sign-off command does not. Each prints one
verdict line with its figure and exits non-zero on a failure. A missing
file, a tool that stops or a log line that cannot be read is a failure too.
The scripts, their targets and their latest figures are listed below.

=========================  =======================  ==========================  ==========================
Script                     Target                   Latest figure               Input
=========================  =======================  ==========================  ==========================
scripts/scan_shift.sh      every chain shifts in    8 of 8 chains, 1,099 to     3_5_place_dp.odb
                           exactly its length       1,100 cycles
scripts/reset_x.sh         no unknown control       none over 30 us, RTL and    RTL, 1_synth.v
                           output after reset       netlist
scripts/update_latency.sh  at most 8 core cycles    6 cycles on all 8 banks     RTL, runs pixels and
                                                                                workload
scripts/idle_power.sh      idle at most 15% of      26.7%, fails                1_synth.v, runs idle
                           full load                                            and workload
=========================  =======================  ==========================  ==========================

Every run writes to build/checks/. Each script was also run once on a bad
input, as the sections below describe, and failed as it should.

2. Scan shift
=============

The netlist is written from the placed database (the final one once
6_final.odb exists) by OpenROAD's write_verilog, without the pad fillers
and corners. The chain lengths are traced in the same database, from each
``scan_in`` pad along the scan data pins, through the repair buffers on the
way and across the lockup latches, which add no cycle. The script also
counts the scan flip-flops that no chain reaches.

The netlist is simulated in Verilator with cell models that Yosys writes
from the typical Liberty files (read_liberty). The clock gate
``sg13g2_slgcp_1`` has no function there, so tb/scan/ holds its model.
The testbench holds ``test_mode`` and ``scan_en`` high and ``rst_n`` high,
runs ``core_clk`` at 25 MHz, and shifts a 32-bit LFSR sequence into all
eight chains at once for the longest chain plus 256 cycles. The shift
length of a chain is the delay at which every output bit on ``rdo_data[i]``
equals the input bit on ``scan_in[i]``, and it must equal the traced length.

The result on 3_5_place_dp.odb is shown below. The build and shift took
1 min 35 s.

=====  ==========  ========  ==============
Chain  Flip-flops  Lockups   Shift (cycles)
=====  ==========  ========  ==============
0      1,099       2         1,099
1      1,099       2         1,099
2      1,100       3         1,100
3      1,099       3         1,099
4      1,099       1         1,099
5      1,100       2         1,100
6      1,099       2         1,099
7      1,100       2         1,100
=====  ==========  ========  ==============

All 8,795 scan flip-flops are stitched and no plain flip-flop is left. The
verdict read::

    scan_shift: PASS, 8 of 8 chains shift in exactly their length, lengths 1099 1099 1100 1099 1099 1100 1099 1100, 8795 of 8795 scan flip-flops stitched, 0 plain, on 3_5_place_dp.odb

For the bad input, a copy of the database was written in which the scan
enable of ``u_core.u_readout.send_word[3]`` (the tail of chain 3) is tied
low by a new ``sg13g2_tielo``. ``DB=build/checks/bad/scan_break.odb
scripts/scan_shift.sh`` then exited 1 with chain 3 reported as "pattern
never seen" and the verdict ``FAIL, 7 of 8 chains shift in exactly their
length``.

3. Four-state reset
===================

The chip is simulated in Icarus with the kit's Verilog models of the
standard cells (with their primitives), the pads and the SRAMs (with
``FUNCTIONAL``). Every register starts unknown. ``rst_n`` is low for 1 us
from time zero while every clock runs, the link clocks a little off 100 MHz
and off each other. The links send IDLE words with an advancing time and the
ring shifts zeros. From the rising edge of ``rst_n`` on, ``rdo_clk``,
``rdo_valid``, ``irq``, ``ring_out`` and ``rdo_data`` (``test_mode`` low)
are sampled every 0.5 ns for 30 us, which covers the bank clear of 10.3 us.

The results are listed below.

=================  ========  ===========================================
View               Time      Result
=================  ========  ===========================================
RTL                2.4 s     no unknown output in 60,000 samples
1_synth.v          16 s      no unknown output in 60,000 samples
=================  ========  ===========================================

The outputs were known from the start of reset in both views, because
every output register is reset asynchronously.

For the bad input, a copy of hsu_ring.v whose segment keeps its value in
reset was given in place of the RTL file through ``RTL_FILES``. The check
exited 1 with ``ring_out`` unknown from the release on::

    unknown output at 1000.000 ns: rdo_clk 0 rdo_valid 0 irq 0 ring_out x rdo_data 00000000
    reset_x rtl: FAIL, 4157 of 60000 samples unknown, the first 0.0 ns after reset

4. Update latency
=================

scripts/update_latency.sv instantiates the chip testbench and watches the
RTL from outside it. An event is taken from E0 of the binner
(``e0_valid``, ``e0_pixel``, ``e0_bin``) and matched to the next port B
write of its bank (``pixel[2:0]``) to its word ``{y, bin[7:1]}`` whose
selected half is not zero. A read-and-clear writes a zero word, so those
writes are counted apart. Pins are sampled on the falling edge of
``core_clk``, and a write counts only if the bank's gated clock then
rises. An event with no write within 64 cycles is counted as lost.

The runs pixels and workload gave the figures below. Both runs ended with
BENCH PASS.

======  ==============  ==============  ==========
Bank    Events, pixels  Events, load    Latency
======  ==============  ==============  ==========
0       50              12,920          6
1       18              5               6
2       40              13,019          6
3       24              4               6
4       15              4               6
5       42              12,936          6
6       21              2               6
7       52              12,999          6
======  ==============  ==============  ==========

Every one of the 52,151 events was written exactly 6 cycles after it left
the combiner, as the pipeline is built, against the limit of 8. Banks 1, 3,
4 and 6 see few events in the workload because single hits land on pixel
columns 0, 2, 5 and 7.

For the bad input, a copy of hsu_bank.v whose U0 address takes
``~ev_bin[1]`` for its lowest bit was given through ``RTL_FILES`` with
``RUNS=pixels``. No count reached the word of its event, so the check
exited 1::

    update_latency: FAIL, largest 0 core cycles from E0 to the bank write (limit 8), 0 events on 0 of 8 banks, 262 events of run pixels never written, only 0 banks reached

5. Idle power
=============

The testbench cannot be traced in Verilator, which stops with an internal
error in its forked tasks. The testbench therefore runs once on the netlist
with a recorder that writes every change of the chip's input pins, and a
second netlist build replays those pins with SAIF tracing over the window.
OpenSTA (sta) then reads the typical Liberty files of the cells, pads and
SRAMs, the function SDC and the SAIF file, and reports power. The standard
cells are the report's Sequential, Combinational and Clock groups, which
leaves out the Macro (SRAM) and Pad groups. The SAIF file counts its
duration from time zero while its toggles start at the window, so the
script takes the time before the window off the duration and off T0.

The figures below rest on the synthesized netlist 1_synth.v, the typical
corner (1.20 V, 25 C), no parasitics (pin loads alone) and ideal clocks, so
the clock tree is not in them. The idle window is cycles 3,000 to 13,000 of
run idle (100 us, armed, links sending IDLE), and the full-load window is
cycles 2,600 to 34,600 of run workload (320 us of 4 x 25 Mhit/s with a frame
being read out). Both recorder runs had no testbench error up to the end of
their windows, and all 125,275 pins that need activity were annotated.

==============  ==========  ==============  ==========
Group (mW)      Idle        Full load       Ratio
==============  ==========  ==============  ==========
Sequential      5.08        18.60
Combinational   0.34        2.18
Clock           0.67        2.03
Standard cells  6.09        22.81           26.7%
SRAMs           0.02        3.26
Pads            0.22        18.90
==============  ==========  ==============  ==========

The check fails, since 26.7% is over the 15% target::

    idle_power: FAIL, idle 6.089 mW over full load 22.810 mW is 26.7% (limit 15%), standard cells, typical corner, 1_synth.v

Most of the idle figure is internal power of flip-flops whose clock still
toggles while the chip is idle. The clock tree will add to both figures, and
more to idle where it runs ahead of the gates, so the figure must be taken
again on the final netlist with extracted parasitics (``SPEF``). The
script takes the final database's netlist once 6_final.odb exists. This
failure on the design itself is the check's failing run, and an earlier
version that read an activity file with no nets showed why the script now
also fails when more than 5% of the pins have no activity.

6. Not checked
==============

The scan check covers shifting only, with the SRAMs in their functional
models and every cell without delay, so hold in shift mode is left to the
timing sign-off. The reset check covers chip reset with the clocks at
their nominal rates, not a link reset or a reset released in mid-traffic.
The latency was measured on the RTL alone.
