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
section 2.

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
TopMetal1 between the power stripes. Repeaters are left to the flow's repair
and are counted from the routed database.

2. Routed figures
=================

The routed figures below are read from the final database and its
slow-corner parasitics by the project's bus plan check, which compares them
with this table. Lengths are Manhattan distances from each station to the
farthest load of the next, summed over the segments. Layers are those of the
routed wires. Repeaters are the buffers and inverters that the flow's repair
placed on the bus paths. Slack is the worst setup slack at the slow corner
with 5% OCV, and slew the worst transition on a bus pin there.

==========  ============  ================  ========  =========  ==========  =========
Bus         Length (um)   Layers            Stations  Repeaters  Slack (ns)  Slew (ns)
==========  ============  ================  ========  =========  ==========  =========
Link 0      1,003         Metal1-Metal5     1         24         6.099       1.078
Link 1      971           Metal1-TopMetal1  1         11         4.793       1.651
Link 2      1,125         Metal1-Metal5     1         26         7.212       1.263
Link 3      1,186         Metal1-TopMetal1  1         14         6.181       1.623
Event       2,077         Metal1-TopMetal1  1         44         4.229       2.760
Gather      2,283         Metal1-TopMetal1  2         0          6.856       1.362
==========  ============  ================  ========  =========  ==========  =========

Every bus has its planned stations and meets setup with more than 4 ns to
spare, in the run signoff_second on the frozen RTL. The links run 971 to
1,186 um against the planned 300 and 1,300 um. The routed length sums both
segments, from the receiver registers to the word register and from there
to the write port. The event bus runs 2,077 um against 1,900 um and carries
the worst slew, 2.760 ns, over the 2.51 ns limit of the slow Liberty, so it
is the first candidate for a repeater plan of its own.
