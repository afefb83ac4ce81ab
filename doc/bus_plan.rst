=====================
Leine-HSU bus plan
=====================

Three kinds of long bus cross the core: the four link word buses from the
west and east pads to the FIFOs, the 15-bit event bus from the binner to the
eight banks, and the 8 x 32-bit readout gather from the banks to the north
strip. Each is registered at its ends and at the stations listed here, so
every segment is one core or link cycle. The regions that the buses run
through are given in the design specification, section 4.2.

1. Planned buses
================

The planned figures are derived from the floorplan. Lengths are Manhattan
distances from the driving register to the farthest load, summed over the
segments. They are estimates until the routed database gives the figures of
section 3.

==========  =====  =======  ==================================  ============  ==============  ========
Bus         Bits   Clock    From, to                            Length (um)   Layers          Stations
==========  =====  =======  ==================================  ============  ==============  ========
Link 0      41     link0    receiver, FIFO0 write port          300           Metal2-Metal4   1
Link 1      41     link1    receiver, FIFO1 write port          1,300         Metal2-Metal5   1
Link 2      41     link2    receiver, FIFO2 write port          300           Metal2-Metal4   1
Link 3      41     link3    receiver, FIFO3 write port          1,300         Metal2-Metal5   1
Event       15     core     E0 in the south centre, U0 of the   1,900         Metal2-Metal5   1
                            farthest bank pair
Gather      264    core     bank responses, readout buffer in   1,600         Metal2-Metal5   2
                            the north strip
==========  =====  =======  ==================================  ============  ==============  ========

The link word bus carries the 32-bit word, the 8-bit queue address and the
write enable from the word register to the FIFO's write port. The gather
carries 32 data bits and a valid bit from each bank. Links 1 and 3 enter
in the north half of their sides and run south along the receiver strip to
the FIFO channel. The event bus runs up the spine to station E1, which has
one copy for each of the four pin channels, and then across to the channel.
The gather runs from the channels to the spine and up to the readout at the
top, through two stations. Where a bus must cross a bank, it uses Metal5 or
TopMetal1 between the power stripes. Repeaters are planned in section 2 and
placed by the flow right after global placement.

2. Repeaters
============

2.1 Slew target
---------------

Every pin of a long bus must switch within 0.6 ns at the slow corner. The
slow Liberty allows 2.51 ns, but its input slew index steps from 0.33 to
0.64 ns and then to 1.26 ns, so a slew above 0.64 ns is read from a coarse
table. A receiving buffer also gains about 0.35 ns of delay for every ns of
input slew. The repeaters are spaced for 0.4 ns under the worst wire load,
and the remaining 0.2 ns covers routed detours (the event bus ran 9% over
its plan in the run signoff_second) and the difference between the
placement estimate and extraction.

2.2 Wire and cells
------------------

Metal2 to Metal5 are 0.2 um wide at 0.103 ohm per square, which gives
0.52 ohm/um. The extraction rules give Metal3 between Metal2 and Metal4,
with neighbours at the 0.21 um minimum spacing on both sides, 2 x 0.114
fF/um of coupling and 0.027 fF/um to the layers, or 0.255 fF/um. Sign-off
scales capacitance by 1.12 at the slow corner, so 0.29 fF/um is used.
TopMetal1 has 0.011 ohm/um and about 0.18 fF/um.

The slew at the far end of a run of length L is taken as the square root of
s_d^2 + s_w^2. Here s_d is the driver's output transition from the slow
Liberty at the load C = 0.29 fF/um x L + C_in, and s_w = ln 9 x (r c L^2 / 2
+ r L C_in) is the slew that the wire adds. The table below gives the
result for the buffers, each driving the input of the next.

=============  =========  ===========  =======  =======  =======  ==============
Cell           C_in (fF)  ns per pF    600 um   800 um   1000 um  Run for 0.4 ns
=============  =========  ===========  =======  =======  =======  ==============
sg13g2_buf_4   3.5        1.54         0.30     0.40     0.51     790 um
sg13g2_buf_8   8.0        0.78         0.17     0.23     0.31     1,230 um
sg13g2_buf_16  15.9       0.39         0.13     0.17     0.23     1,400 um
=============  =========  ===========  =======  =======  =======  ==============

A drive-1 scan flip-flop (about 6.2 ns per pF) reaches 0.27 ns over 100 um
and 0.81 ns over 400 um, so a bus register drives only what lies within
100 um of it. The wire resistance adds little below about 800 um, and the
slew is set by the driver.

2.3 Plan
--------

The bus nets are every net on a path from a station register to the next
station, traced through the logic and not only along the timer's worst path
to each endpoint, and every net that a station register drives directly or
through buffers. Each bus net gets a chain of repeaters for every group of
loads that lies more than 100 um from its driver, a group being all loads
within 150 um of the farthest one left. The first repeater of a chain is
placed beside the driving register, and the others split the Manhattan path
into equal runs no longer than the spacing. Of the two L-shaped paths, the
one with less length over the SRAMs is taken, so the vertical run of an
event or gather net lies in the spine or the receiver strip and the
horizontal run in a channel. A register with more than four loads within
100 um gets one more repeater beside it for those loads. The longest run
from a repeater to a load is then the spacing plus 150 um, which is 750 um
for sg13g2_buf_4 and 0.38 ns by the table above.

The repeaters of each bus are listed below. The event bus uses sg13g2_buf_8
because it carries the bank address, whose read takes most of the period,
and the larger cell needs fewer stages over its 1.9 mm. The gather and the
links have more bits and time to spare, so sg13g2_buf_4 serves them. The
counts are those that the flow placed at global placement in the layout
arming_sixth of the run arming_mend. Link 0 takes the most because its
receiver also drives the SYNC lane in the south centre through the fanout
buffers of synthesis, and each buffer gets its own chain.

==========  =============  ============  =================  =========  ===========
Bus         Cell           Spacing (um)  Run layers         Repeaters  Target (ns)
==========  =============  ============  =================  =========  ===========
Link 0      sg13g2_buf_4   600           Metal3, Metal4     191        0.6
Link 1      sg13g2_buf_4   600           Metal3, Metal4     86         0.6
Link 2      sg13g2_buf_4   600           Metal3, Metal4     70         0.6
Link 3      sg13g2_buf_4   600           Metal3, Metal4     75         0.6
Event       sg13g2_buf_8   800           Metal4, Metal5     144        0.6
Gather      sg13g2_buf_4   600           Metal4, Metal5     372        0.6
==========  =============  ============  =================  =========  ===========

The vertical runs belong on Metal4 and the horizontal runs on Metal3 or
Metal5, and Metal5 or TopMetal1 where a run crosses a bank. The installed
OpenROAD has no routing layer range for a single net (only the global
signal and clock ranges and non-default width and spacing rules), so the
bus nets route within the flow's Metal2 to TopMetal1 range, and section 3
reports the layers that they take. The repeaters are named
bus_repeater_BUS_N. They carry no dont_touch, because hold repair stopped
on a gather register whose only loads were marked repeaters (RSZ-3009). The
bus paths keep several ns of setup slack, so setup repair has no cause to
remove them, and the bus plan check counts them on the final database.

2.4 Repairs on the routed database
----------------------------------

Steps after placement can leave a bus net on a weak driver over a long
run. In the run closure_second, hold repair in the tree stage put
sg13g2_dlygate4sd3_1 cells after the last planned repeater of eight gather
nets, and each cell then drove 365 to 481 um to station 1 alone (0.516 to
1.171 ns at slow). The tree stage also moved a load of the link 3
check_mark register 312 um away from it (0.673 ns).

Both ECO rounds therefore read every bus net of section 2.3 on the
extracted routes at the slow corner before they change anything. A net
whose slowest load is over 0.5 ns has its loads beyond 100 um moved to one
sg13g2_buf_8 placed at the driver pin, and the nearer loads stay on the
driver. A buffer smaller than sg13g2_buf_8 that drives such a net is
upsized instead, unless it is a planned repeater, whose cell the bus plan
check holds. The new buffers are named eco_bus_N in the function round and
shift_bus_N in the shift round, so the repeater counts of section 2.3
still hold. A logic gate on such a net whose loads all lie within 100 um
leaves nothing to buffer; the shift round gives it the next drive strength
of its function that the kit has and the flow may use, before it applies
the rule above.

The read is made on extracted routes, so the detours and the estimate
error that the 0.2 ns margin of section 2.1 covers at placement are already
in it. The margin of 0.1 ns under the target covers what follows the read
in the same round: sizing, hold cells and the new routes of changed nets
beside a bus net. The buffer is sg13g2_buf_8 because it keeps a routed run
within 0.4 ns up to 1,230 um, against 790 um for sg13g2_buf_4 (section
2.2), and the receiver flag runs reached 1.0 to 1.3 mm before their
repeater chains. The gather runs of closure_second carried 0.08 to
0.19 pF.

The function round places its hold cells after its read, so a cell that
lands on a bus net shows only in the next extraction. The shift round reads
the bus nets again on that extraction and applies the same rule before its
shift hold repair. The delay cells of the shift round itself are not read
again before the final extraction, and the bus plan check on the final
database covers them.

3. Routed figures
=================

The routed figures below are read from the final database and its
slow-corner parasitics by the project's bus plan check, which compares them
with this table. Lengths are Manhattan distances from each station to the
farthest load of the next, summed over the segments. Layers are those of the
routed wires of the bus nets of section 2.3. Repeaters are the buffers and
inverters that drive a bus net, the planned ones of section 2 and those of
the flow's repair. Slack is the worst setup slack at the slow corner with
5% OCV over the paths of each station register, taken one register at a
time, and slew the worst transition on any pin of a bus net there. The
figures below come from the layout arming_sixth of the run arming_mend
(commit 30e2b5c), with the 938 planned repeaters of section 2 and the ECO
bus net rules of section 2.4.

==========  ============  ================  ========  =========  ==========  =========
Bus         Length (um)   Layers            Stations  Repeaters  Slack (ns)  Slew (ns)
==========  ============  ================  ========  =========  ==========  =========
Link 0      973           Metal1-TopMetal1  1         322        6.856       0.237
Link 1      1,088         Metal1-TopMetal1  1         117        7.485       0.410
Link 2      916           Metal1-Metal5     1         89         7.308       0.323
Link 3      1,071         Metal1-TopMetal1  1         99         7.399       0.293
Event       2,078         Metal1-TopMetal1  1         175        5.973       0.497
Gather      2,145         Metal1-TopMetal1  2         384        7.040       0.492
==========  ============  ================  ========  =========  ==========  =========

Every bus has its planned stations, meets setup with more than 5.9 ns to
spare and stays under the 0.6 ns slew target on every bus net. The function
ECO round buffered 14 nets at their drivers by the rule of section 2.4 (one
on link 1, two on link 3, one on the event bus and ten on the gather),
which read 0.503 to 2.444 ns before it. The shift round buffered one gather
net (0.524 ns) and gave the sg13g2_nor2b_1 that drives an event bus net
with every load within reach (0.611 ns) an sg13g2_nor2b_2. The repeater
counts cover every buffer that drives a bus net, the rule's among them.
The worst slew is at an event bus select pin (_35071_/S, 0.497 ns).
