=====================================
pad_list: pad list and its check
=====================================

1. Run
======

scripts/pad_list.tcl was run on the final database of signoff_second
(commit d00ef49) with two threads::

    make pad-list THREADS=2 DB=build/signoff_checkout2/build/leine_hsu/6_final.odb

It found the 96 pad cells by their masters, took each pad's side from its
place against the core, its net from the pad pin (or from the bonded
supply pin of a supply pad), and the timing of each signal port from the
function and shift SDC, each read in a safe interpreter that knows only the
constraint commands of the list. It wrote the table into the pad list
section of the integration notes in 5 s::

    pad_list: 96 pads from build/signoff_checkout2/build/leine_hsu/6_final.odb written to build/leine_hsu/pad_list.rst
    pad_list: table replaced in doc/integration.rst

The pad order equals the earlier hand-written table of the integration
notes on every side. The pads stand at 110 um pitch, with their centres
230 um inside the die edge (3,099 um on the east and north sides).

2. Floorplan check
==================

scripts/check_floorplan.tcl now reads the table back and holds the database
to it: each row must meet a pad within 1 um of its centre with the same
cell, side and net, and every pad must have a row. The table's columns are
taken from its first rule line, and a line with text outside the columns,
a missing file or missing markers fail the check. On the placed database of
the CI stage of the same run (3_3_place_gp) it passed::

    check_floorplan: pad_list_rows                96
    check_floorplan: pad_list_faults              0
    check_floorplan: PASSED

It was then run with ``PAD_LIST`` on altered copies of the integration
notes. Each failed, as listed below.

===========================================  ======  ===========================================
Input                                        Exit    Faults reported
===========================================  ======  ===========================================
committed table                              0       none
rdo_data[0] and rdo_data[1] swapped          1       2, the net of each of the two pads
link2_clk moved 5 um north                   1       2, a row with no pad and a pad with no row
core_clk row with text over a column gap     1       3, the unread line, 95 rows, a pad with no
                                                     row
no file                                      1       2, the file and the row count
===========================================  ======  ===========================================

The first altered copy gave::

    check_floorplan: FAIL pad at (1050.0, 3099.0) is rdo_data[0] (sg13g2_IOPadOut30mA, north), the pad list says rdo_data[1] (sg13g2_IOPadOut30mA, north)
    check_floorplan: FAIL pad at (1160.0, 3099.0) is rdo_data[1] (sg13g2_IOPadOut30mA, north), the pad list says rdo_data[0] (sg13g2_IOPadOut30mA, north)
    check_floorplan: FAILED with 2 faults

The generator itself stops on an SDC command that it does not know. A copy
of the function SDC with ``set_input_transition`` added gave::

    Error: pad_list.tcl, 293 flow/leine_hsu.func.sdc: invalid command name "set_input_transition"

3. Bond pads
============

While the outline was described, the final GDS in the signoff_second build
folder (rebuilt with the own fill at commit 4da3d09) was read
in KLayout. Its only Passiv shape is the seal ring's (25 to 29.2 um from
the edge), and the 70 um band between the seal ring and the pad cells
holds no shape at the pad of link0_data[0]. The flow places no bond pad,
so the GDS can't be bonded as it stands. The kit holds a bond pad
generator (its KLayout script bondpad.py), and the platform of the
installed flow a bondpad_70x70 cell. The integration notes list the bond
pads as missing.

4. Not run
==========

``make ci`` was not run. The check was run on the signoff_second databases
only, not on a fresh CI build. The pad list was not checked against a
package or bonding diagram, since the project has none.
