=====================================
window_depth: coincidence window size
=====================================

1. Run
======

The first synthesis of the full RTL (``make synth``, recorded in
place_core) counted 32,095 logic cells, buffers and ties aside, with the
combiner at its planned ``WINDOW_DEPTH`` of 8. The combiner alone was then
synthesized at the three legal depths with Yosys and mapped to the slow-corner
library of the kit.

2. Figures
==========

The combiner's mapped size by depth is listed below.

=============  ==========  ===========  ============  ======================
WINDOW_DEPTH   Cells       Flip-flops   Area (um2)    Chip logic cells
=============  ==========  ===========  ============  ======================
6              5,391       712          81,906        about 30,640 (derived)
8              6,843       885          103,664       32,095 (synthesized)
12             10,505      1,267        153,332       about 35,760 (derived)
=============  ==========  ===========  ============  ======================

The chip figures for depths 6 and 12 are the depth-8 synthesis corrected by
the combiner's difference. They are estimates until the next full
synthesis.

3. Decision
===========

Depth 6 brings the chip nearest the planned 31,000 cells and is set in
``hsu_core``. Throughput does not depend on the depth, because a closing
cluster can leave in the cycle in which it closes, so a full window always
frees an entry for the next hit. Forced closures become more frequent in
dense traffic, and the FORCED counter shows them.
