==================================================
idle_power_basis: idle power on the final SPEF
==================================================

1. Cause
========

The specification (Power) computes idle and full-load power on the final
netlist with its extracted parasitics at the typical corner. The idle power
check read no SPEF and kept the clocks ideal, because the SDC propagates
the clocks only when ``::clock_tree_built`` is set. The clock trees were
therefore counted without their wires, and the clock group, which holds
most of the idle power, was understated. In the run signoff_second the
check read::

    idle_power: FAIL, idle 5.430 mW over full load 28.940 mW is 18.8% (limit 15%), standard cells, typical corner, final.v

2. Fix
======

scripts/idle_power.sh now takes the final database (``DB``, default
``build/leine_hsu/6_final.odb``) and its typical-corner SPEF (``SPEF``,
default ``6_final.typ.spef`` beside the database). A missing database or
SPEF fails the check before any simulation, and the synthesized netlist is
no longer a fallback. ``WORK`` moves the work folder. scripts/idle_power.tcl
sets ``::clock_tree_built`` before it reads the SDC, stops if any clock is
still ideal, and reads the SPEF. The check fails when more than 5% of the
nets have a driver without parasitics.

Every report group (Sequential, Combinational, Clock, Macro, Pad, Total) is
now read to four digits. Each must appear exactly once, and the five groups
must add up to the total. The verdict stays on the standard cells, which
are the Sequential, Combinational and Clock groups. The script prints a
table of both runs and writes it to ``power_table.rst`` in its work folder.

3. Results
==========

The check was run on the final database of run signoff_second, with its
nominal SPEF in place of the typical one, which the extraction of that run
did not yet write and which carries the same capacitance. The idle and
workload activity files matched those of that run byte for byte. The power
table reads as follows (mW).

================================  ==========  ==========
Group                                   Idle   Full load
================================  ==========  ==========
Standard cells                         7.529      35.588
Clock network (standard cells)         4.359      14.677
SRAM macros                            0.023       3.391
Pads                                   0.221      18.947
Total                                  7.772      57.925
================================  ==========  ==========

The verdict was::

    idle_power: FAIL, idle 7.529 mW over full load 35.588 mW is 21.2% (limit 15%), standard cells, typical corner, 6_final.spef

The table below compares the bases on the same activity. The first column
repeats the session of the old check with four-digit groups, and the
middle one reads the SPEF with the clocks left ideal. Without parasitics
the three-digit groups of the signoff_second run gave 18.8%, and with them
about 21.1% (7.53 over 35.62 mW).

====================================  ============  ============  ============
Figure (signoff_second)               No SPEF,      SPEF,         SPEF,
                                      ideal clocks  ideal clocks  propagated
====================================  ============  ============  ============
Idle, standard cells (mW)             5.430         7.594         7.529
Full load, standard cells (mW)        28.980        35.854        35.588
Idle, clock group (mW)                2.729         4.400         4.359
Full load, clock group (mW)           10.650        14.805        14.677
Idle over full load                   18.7%         21.2%         21.2%
====================================  ============  ============  ============

The wires make the difference. They add 2.16 mW to idle, 1.67 mW of it in
the clock group, and 6.87 mW to full load. Propagated clocks lower both
figures by under 1% and leave the ratio as it was. The target now needs
about 2.19 mW off idle at unchanged full load.

The SPEF left 477 of 53,631 nets with an unannotated driver. They are the
input ports, the output pads, the unused SRAM outputs (B_DOUT of the eight
banks, A_DOUT and six B_DOUT bits of each FIFO) and one leaf buffer of the
readout tree (``clkleaf_522647``) whose output net has no load. The activity file
annotated all 180,007 pins in both runs.

The SRAM figures rest on the kit's typical-corner Liberty power tables of
the macros. Nearly all of the pad power at full load is in the readout
outputs, which drive the 10 pF board load of the SDC. A per-instance report
of the workload run gives 15.84 mW for the ``rdo_clk`` pad and 2.87 mW for
the ``rdo_data`` pads.

4. Commands
===========

The runs were made from the project root with ``<checkout>`` a clean clone
of run signoff_second, and ``<work>`` a folder outside the project build:

.. code-block:: sh

   DB=<checkout>/build/leine_hsu/6_final.odb WORK=<work>/missing \
       bash scripts/idle_power.sh
   DB=<checkout>/build/leine_hsu/6_final.odb SPEF=<checkout>/build/leine_hsu/6_final.spef \
       WORK=<work>/power bash scripts/idle_power.sh

The first stopped at once on its missing input, as it must::

    idle_power: FAIL, missing <checkout>/build/leine_hsu/6_final.typ.spef

The second took 21 minutes, most of it in the two simulator builds. The
columns with ideal clocks and the per-instance pad report came from one-off
sessions of sta on the same netlist and activity files.

5. Not run
==========

``make checks`` was not run, and the check has not yet read a
``6_final.typ.spef`` written by the flow. The figures come from run
signoff_second, so the trunk rebuild of the clock trees is not in them.
Gate-level timing of the activity was not simulated (the replay is
zero-delay), so glitch power is not counted on either basis.
