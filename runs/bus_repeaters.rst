=====================================
Run bus_repeaters: planned repeaters
=====================================

In the run signoff_second the long buses had only the repeaters that the
flow's repair gave them. The event bus got 44 and still reached 2.760 ns of
slew at the slow corner, over the 2.51 ns limit of the slow Liberty, and the
2,283 um gather had none (1.362 ns). The drivers were drive-1 scan
registers and small repair buffers pulling several hundred um of wire, so
the slew was set by the driver, not by the wire's resistance.

The bus plan, section 2, now sets a target of 0.6 ns on every bus pin and
spaces the repeaters for 0.4 ns under the worst wire load (0.52 ohm/um,
0.29 fF/um with the slow scaling): sg13g2_buf_8 every 800 um on the event
bus, sg13g2_buf_4 every 600 um on the gather and the links. The script
flow/bus_repeaters.tcl finds the bus nets along the timing paths between
the stations, gives every load group beyond 100 um of its register a chain
whose first repeater sits beside the register, and marks the repeaters
dont_touch.

1. Prototype
============

The script was run on a copy of 3_3_place_gp.odb of the run signoff_second
(commit d00ef49, global placement with scan), with the flow library of the
working tree on top of commit c4f30b0 (wire RC per corner):

.. code-block:: tcl

   source flow/lib.tcl
   read_db build/leine_hsu/3_3_place_gp.odb
   read_kit_libs
   read_constraints
   source flow/bus_repeaters.tcl
   write_db build/leine_hsu/3_3_place_gp_repeaters.odb

It ran in 73 s on 4 threads and printed the table below. Slews and slacks
are at the slow corner from the placement estimate, over every pin of the
bus nets. The longest run is the Manhattan span from a driver to a load.

::

   bus_repeaters: bus      nets repeaters  longest_um  slew_before  slew_after  slack_before  slack_after
   bus_repeaters: link0      92        58         551        0.996       0.302         6.745        7.585
   bus_repeaters: link1      79        40         553        1.040       0.303         6.305        7.319
   bus_repeaters: link2      94        58         540        0.991       0.254         7.133        7.272
   bus_repeaters: link3      83        51         629        0.987       0.305         7.090        7.415
   bus_repeaters: event     163       120         810        1.348       0.237         6.028        7.313
   bus_repeaters: gather    792       388         625        1.283       0.308         7.860        8.263

The before and after figures are summarized below.

======  =========  ================  ===============  =================  ================
Bus     Repeaters  Slew before (ns)  Slew after (ns)  Slack before (ns)  Slack after (ns)
======  =========  ================  ===============  =================  ================
Link 0  58         0.996             0.302            6.745              7.585
Link 1  40         1.040             0.303            6.305              7.319
Link 2  58         0.991             0.254            7.133              7.272
Link 3  51         0.987             0.305            7.090              7.415
Event   120        1.348             0.237            6.028              7.313
Gather  388        1.283             0.308            7.860              8.263
======  =========  ================  ===============  =================  ================

The 715 repeaters take about 11,500 um2. A first version without the
repeater for local loads left 0.59 to 0.66 ns on mux selects within 100 um
of a link or event register, and the rule for more than four local loads
took those to 0.16 ns. In that version the report also read 0.83 ns on one
event pin that a fresh session read at 0.13 ns, a stale estimate after
insert_buffer. The script therefore updates timing and estimates the wires
again before its report. A fresh session on the written database read at
most 0.297 ns on the nets of the repeaters (link 1), below the worst slews
of the table.

2. Bus plan check
=================

The check compares the repeater plan as well: every bus must hold
repeaters named bus_repeater_BUS_N, all in the planned cell, and its worst
slew must meet the target. On the prototype database (DB set to it,
SPEF=none) the new comparisons found nothing to report, and only the
routed figures of section 3 differed, as expected on an unrouted database.
With a copy of the plan that names sg13g2_buf_16 for the event bus, the
check failed with one more fault::

   check_bus_plan: FAIL event: 120 of 120 repeaters are not the planned sg13g2_buf_16

3. Not run
==========

The flow was not run with the script, so there are no routed or extracted
figures, no sign-off slews and no check of the bus plan on a routed
database. Legal placement, repair_design and the later stages were not
run on the prototype database, so it is not known how far detailed
placement moves the repeaters or whether repair adds buffers beside them.
The run layers of the plan are not enforced, since this OpenROAD has no
layer range for a single net. The database of signoff_second still fails
the new slew target (2.760 ns on the event bus) until a run places the
repeaters.
