===================
Leine-HSU flow runs
===================

1. Runs
=======

Each run that decided something has its own record beside this table.
Setup slack is at the slow corner with 5% OCV and 0.3 ns uncertainty, hold
slack at the fast corner. Before the clock tree every clock is ideal.

===========  =============  ========  ========  =========  ========  =====  ==========  ===============
Run          Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
===========  =============  ========  ========  =========  ========  =====  ==========  ===============
place_first  3_5_place_dp   -1.146    -3.154    -0.662     not run   n/a    2,875,805   place_first.rst
place_core   3_5_place_dp   -1.355    -52.266   -0.661     not run   n/a    3,381,296   place_core.rst
===========  =============  ========  ========  =========  ========  =====  ==========  ===============

The area is the placed standard cells and SRAMs. The first run used a
stand-in core, the second the full RTL. WNS and TNS cover every group,
rdo_clk included, whose forwarded clock is ideal before the tree. Overflow and DRC count
belong to global and detailed routing, which no run has reached yet.
