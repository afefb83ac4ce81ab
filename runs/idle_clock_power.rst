==================================================
idle_clock_power: idle power of the clock trees
==================================================

1. Where the idle clock power goes
==================================

The final database of run signoff_second fails the idle power target at
18.8% (idle 5.430 mW, full load 28.940 mW). scripts/idle_clock_power.tcl
walks every clock from its pad through the tree, the clock muxes and the
gates, and adds the idle-window power of each cell to a section. It was run
on that database with the idle activity that scripts/idle_power.sh wrote
for it (``build/checks/power/idle.saif.window``), on the basis of the check
(typical corner, ideal clocks, no parasitics)::

    DB=<checkout>/build/leine_hsu/6_final.odb SAIF=<checkout>/build/checks/power/idle.saif.window \
        openroad -exit -no_init -threads 1 scripts/idle_clock_power.tcl

The sections of the idle window are listed below in mW, with the cell
count in brackets. Links 1 to 3 are alike and are shown as one column per
link. A register is counted only when its clock pin toggles in the window.
The trunk row contains the clock input pads (0.033 mW in all), which the
check counts with the pads and not with the standard cells.

==========================================  ============  ===========  ===========  ==========  ============
Section                                     core_clk      link0_clk    link1..3     ring_clk    All
==========================================  ============  ===========  ===========  ==========  ============
Root to gates (pad, mux, buffers)           0.406 (41)    0.239 (23)   0.097 (10)   0.008 (5)   0.943 (99)
Unit gates                                  0.035 (22)    --           --           --          0.035 (22)
Load-enable gates on the root tree          0.065 (36)    0.100 (54)   0.048 (20)   0.001 (3)   0.308 (153)
Unit gates to load-enable gates             0.027 (95)    --           --           --          0.027 (95)
Load-enable gates below unit gates          0.014 (159)   --           --           --          0.014 (159)
Leaf buffers, ungated                       0.317 (32)    0.153 (16)   0.152 (16)   0.007 (4)   0.900 (96)
Leaf buffers, below a unit gate             0.044 (618)   --           --           --          0.044 (618)
Leaf buffers, below a load-enable gate      0.087 (1161)  0.105 (256)  0.100 (80)   0.000 (21)  0.492 (1672)
Clock tree, all of the above                0.993         0.596        0.396        0.016       2.762
Registers, ungated                          0.416 (87)    0.189 (33)   0.188 (31)   0.005 (6)   1.168 (219)
Registers, below a unit gate                0.056 (39)    --           --           --          0.056 (39)
Registers, below a load-enable gate         0.155 (406)   0.177 (102)  0.177 (99)   0.000 (0)   0.859 (805)
==========================================  ============  ===========  ===========  ==========  ============

The registers clocked in the idle window are listed below by unit. The
banks, the event bus, the combiner, the binner (E0), the readout and the
core side of the SYNC lane clock no register at all in idle.

====================================  ==========  =========  ===========  ==========
Unit (clock)                          Registers   Clocked    Every cycle  Power (mW)
====================================  ==========  =========  ===========  ==========
Merge (core_clk)                      725         393        56           0.456
Status (core_clk)                     746         34         6            0.040
Anode FIFO read side, each (core)     496 to 510  24         4            0.023
Core level and synchronizers (core)   159         9          9            0.039
Link receiver, each (linkN_clk)       60 to 63    56 to 59   26 to 28     0.24
Anode FIFO write side, each (linkN)   123 to 137  35         6            0.065
Link core-level signals, each         86 to 89    19 to 37   1            0.025 to 0.053
Ring (ring_clk)                       45          6          0            0.006
====================================  ==========  =========  ===========  ==========

2. Cause
========

The gating itself works. Behind the 22 unit gates only 0.085 mW of tree
toggles, and the 147 registers clocked there are all in the merge, whose
gate opens on every mark update. The idle clock power sits in the parts
that run in every cycle: the trunks from the pads to the gates (0.94 mW)
and the ungated leaf buffers (0.90 mW), together 1.84 mW of the 2.76 mW,
in 184 buffers, all buf_8.

The tree builder splits every root net into two trees, one for the
registers and one for the gates, the clock muxes and the macros (the log of
flow/cts.tcl shows ``Clock net "core_clk_p2c" for macros has 63 sinks`` and
``Clock net "core_clk_p2c_regs" for registers has 87 sinks``). Each is a
balanced tree over the box of its sinks. For the 87 ungated core registers
(merge watchdogs, cycle counter, FIFO handshake synchronizers) this is a
balanced tree of 32 buf_8 with 16 leaves of 5 or 6 registers, spread over
1.0 x 1.1 mm. The gate tree of core_clk reaches the bank gates in the pin
channels and the readout gate under the north pads, 1.7 mm from the south,
with about 40 buffers, 14 of them single-gate buffers from the long-leaf
repair. Each link clock gets the same pair of trees for about 31 ungated
registers and 20 load-enable gates, 24 to 37 buf_8 in all. One buf_8
toggling at 100 MHz takes 8 to 13 uW, so each of these buffers costs about
as much as a clocked register.

The remaining idle clock power is in the load-enable gates that hang on the
root trees beside the unit gates (153 gates, 0.31 mW) and in the trees
behind the link-domain load enables (0.41 mW), which open on every IDLE
word, one in four link cycles. The 36 gates beside the core unit gates
clock the handshake registers of the FIFO read sides, the merge watchdog
marks and ``merge_last``, the status cycle counter, the core-level count
deltas and ``ack_rdata``, and the binner E0 register. The RTL clocks these
registers from the free-running clock with a load enable. A tree change can't put these gates below a unit gate.
That would need the unit gate to open whenever such an enable is asserted,
which is an RTL change, and the figures give no reason for it: the 36 gates
take 0.065 mW, and their enables already stop their registers in most
cycles.

3. Fix
======

The ungated part of each tree must be short and thin, so the idle window
clocks only the trunk from each pad to its gates and the registers that
must run. The gated subtrees (all the rest) can stay as the builder makes
them. The change is a tree-construction change in flow/cts.tcl and needs no
RTL change:

1. After ``clock_tree_synthesis`` and the split of crowded nets, the
   buffers on the ungated nets of each clock (from the pad, or from the
   clock mux on the link and ring clocks, down to the first gate, register
   or mux input) are removed.
2. The ungated sinks of each clock are grouped by location into groups of
   at most 8 within 250 um, each on a buf_4 at its middle. The groups are
   grouped again, at most 8 on a buf_8 within 600 um, then within twice
   that, up to one buffer on the root net.
3. Hops longer than 400 um get a buf_8 halfway, until no hop is longer.
The prototype is flow/cts_gates.tcl (in the tree up to commit aac422a,
removed since, because run power_tree took the rebuild into the tree stage
as a patch), which does steps 1 to 3 on the tree stage that flow/cts.tcl
saves and writes 4_1_cts_gates. In flow/cts.tcl,
its sections "Ungated part of each tree" and "Trunks" go after the readout
port registers and before the skew report and ``save_stage 4_1_cts``. By
then the long-leaf repair has run, and the buffers that it placed on
ungated nets are removed with the rest of the trunk. The unit gates stay where the
placer puts them, at the middle of their units, since moving them to the
root would put 1 to 2 mm of wire on their enables and move the trunk behind
the gate without removing it.

4. Prototype figures
====================

flow/cts.tcl and then flow/cts_gates.tcl were run from a copy of
3_5_place_dp of run signoff_second, each with two threads::

    openroad -exit -no_init -threads 2 flow/cts.tcl
    openroad -exit -no_init -threads 2 flow/cts_gates.tcl

Both tree stages were then measured with the idle and workload activity of
run signoff_second, at the typical corner with propagated clocks and the
placement estimate of the parasitics (``PARASITICS=placement``). The new
trunk nets are not in the activity files and take their activity from the
driving cells (372 pins), the rest are annotated.

=====================================  =============  ===============
Figure (placement estimate)            4_1_cts        4_1_cts_gates
=====================================  =============  ===============
Idle (mW)                              7.164          6.294
Full load (mW)                         35.27          34.37
Idle over full load                    20.3%          18.3%
Clock tree in idle (mW)                4.586          3.719
Trunk, root to gates (mW, buffers)     1.959 (99)     2.369 (159)
Ungated leaf buffers (mW, buffers)     1.560 (96)     0.284 (35)
Setup WNS at slow, before repair (ns)  -0.753         -0.812
Setup TNS at slow, before repair (ns)  -8.951         -26.194
Hold WNS at fast, before repair (ns)   -1.738         -1.376
=====================================  =============  ===============

The trunk rebuild takes 0.87 mW off idle and about as much off full load,
since the trunk runs in both. A first attempt with leaf groups within
100 um, a 400 um level span and 250 um hops placed 248 buffers for the
184 it removed and read 20.7% (idle 7.354 mW, full load 35.47 mW), so the
group spans set the gain.

The same rebuild does not reach 15% alone. On the basis of the check, the
idle figure must lose about 1.28 mW with full load unchanged. The trunk of
core_clk still holds 85 buffers (1.22 mW at the placement estimate), most
of them repeaters and branches that reach the 22 unit gates across the
die. The next steps, in order of their share, are buf_4 for the trunk
levels whose loads are within 250 um, and leaf groups that take the
ungated registers of one unit together.

5. Basis of the idle power check
================================

The specification (Power) computes both figures on the final netlist with
its extracted parasitics, but scripts/idle_power.sh as make runs it reads
no SPEF and keeps the clocks ideal. With the final SPEF and propagated
clocks, the same activity gives idle 7.53 mW over full load 35.62 mW, which
is 21.1%. The clock group takes 4.36 mW of idle on that basis, against
2.73 mW without wires. The analysis script on the final database with
``PARASITICS`` set to the final SPEF puts 1.88 mW in the trunks and
1.55 mW in the ungated leaf buffers, 3.42 mW of the 4.50 mW of the tree,
so the wires raise the share of the ungated part. The check must be brought to the specified basis,
and the target will then be harder to reach than the 18.8% suggests.

6. Not run
==========

The prototype was not carried through setup and hold repair, routing or
extraction, so there is no figure from the final netlist and SPEF with the
new trunks. The clock slew at the slow corner on the new trunk nets, the
skew report and the port skew of the readout and link ports were not
checked. The rise in setup TNS before repair (-8.95 to -26.19 ns) was not
analysed. The testbench, the idle power check and sign-off were not run on
the prototype. The analysis script was run on the final database without
parasitics and with the SPEF, and on both tree stages with the placement
estimate.
