=====================================
flow_checks: the flow's own checks
=====================================

1. Scripts
==========

Three scripts of the flow measure what the sign-off command does not. Each
prints its figures and one verdict line, and exits non-zero on a failure.
``make checks`` runs them after the views, beside the project's other own
checks. The SDC sets no slew limit on clock paths, so no clock slew script
is needed.

===============================  ===========================================  ===================
Script                           Target                                       Final figure
===============================  ===========================================  ===================
scripts/check_tm2_spacing.py     TopMetal2 lines wider than 5 um keep 5 um    0 faults, passed
                                 from any line over runs above 50 um (TM2.bR)
scripts/check_utilization.tcl    51.5% to 52.5% (52% rounded)                 51.87%, passed
scripts/check_bus_plan.tcl       routed figures equal the bus plan's, and     passed
                                 stations as planned, setup slack positive
===============================  ===========================================  ===================

2. Bad inputs
=============

Each script was run once on an input that must fail. The TopMetal2 check
read a copy of the power grid's GDS with one extra TopMetal2 line, 10 um
wide and 100 um long, 3 um above the widest strap::

    check_tm2_spacing: FAIL gap 3.00 um at (1534.7, 339.1) to (1634.7, 342.1)
    check_tm2_spacing: FAILED with 1 faults

The utilization check read the database after the power grid, before
placement grows the cells::

    check_utilization: FAIL utilization 50.46% is outside 51.5% to 52.5%
    check_utilization: FAILED

The bus plan check read the routed database while the plan's routed table
was still empty::

    check_bus_plan: FAIL link0: no routed figures in doc/bus_plan.rst
    check_bus_plan: FAILED with 6 faults

3. Final runs
=============

On the final database the TopMetal2 check found 60,934 merged lines, 180
wide parts and no gap under 5 um over 50 um, on the filled GDS with the
seal ring. The utilization check read 994,727 um2 of cells and 2,498,405 um2
of SRAMs in a core of 6,734,801 um2. The bus figures are in the bus plan.
