================================================
shift_hold: functional D pins in the shift repair
================================================

1. Cause
========

In shift every scan flip-flop takes SCD, and every clock is the scan
clock, so a path that crosses clock domains in function is an ordinary
same-clock path in shift. The shift hold repair on the global routes left
every functional D pin out except the 36 link capture pins, because delay
cells on the merge paths had cost function up to 1.3 ns of setup. Sign-off
times those pins in shift all the same. In the run closure_first it found
them short at every corner::

    u_core.g_front[1].u_anode_fifo.u_sync_acknowledge.stage1   -0.055 ns (slow)
    u_core.g_front[1].u_anode_fifo.u_sync_acknowledge.stage1   -0.031 ns (fast)
    u_core.u_ring.segment[2]                                   -0.029 ns (fast)
    u_core.g_front[3].u_link_rx.data_capture[6]                -0.019 ns (fast)
    u_core.g_front[1].popped_ptr[18]                           -0.016 ns (fast)

The link capture pin had been repaired to 0.08 ns on the global routes and
lost about 0.1 ns by the routed database.

2. Fix
======

The function session on the global routes (route.tcl) lists every scan
flip-flop whose D pin has less than 1.5 ns of function setup slack. The
shift session leaves only those out of its hold repair, so a D pin that
function does not time (a synchronizer's first stage) or times with room
is repaired in shift. A first pass repairs every endpoint to 0.08 ns as
before. A second pass, with the scan inputs and the clock gate enables set
aside, repairs the D pins to 0.18 ns, to cover the loss to the routed
database (commit 9d29716). The second pass first ran with a cap of 2% of
the cells and stopped on RSZ-0060 after 1,074 delay cells, which ended the
first attempt at the run closure_second in the global-route stage. It now
runs with a cap of 5% (commit 64e21c0).

3. Trial
========

Both passes ran on closure_first's global routes (5_1_grt_func). A single
pass at 0.15 ns on every endpoint was tried first and took too many cells,
since most chain hops lie between 0.08 and 0.15 ns.

=====================================  ============  ============  ============
Figure                                 closure_first single pass   two passes
=====================================  ============  ============  ============
D pins left out of the repair          8,754         1,401         1,401
Endpoints below the margin             163           2,540         360 + 1,283
Delay cells                            163           2,241         341 + 1,116
Cell area added (repair's figure)      +0.1%         +1.0%         +0.2% + 0.5%
Worst shift hold after (GRT)           +0.080 ns     +0.150 ns     +0.080, +0.180
=====================================  ============  ============  ============

The D pins now in the repair have 1.5 ns or more of function setup slack
on the global routes. The delay added to one of them is its gap to
0.18 ns, at most 0.44 ns at fast for the worst shift hold found (-0.258 ns),
and about 2.6 times that at slow, 1.15 ns.

4. Not checked
==============

The trial was not routed, so its routed shift hold was not read. The
clean run that carries the change gives the routed figures.
