# ============================================================================
# pad_ring.tcl : pad order by side, corners and I/O fill
# ============================================================================

# Sourced by floorplan.tcl. West and east run from south to north, north and
# south from west to east. Supply entries take the next unplaced pad of that
# kind. Each link's clock sits amid its own data pads, and the I/O supplies
# of the north side sit between the readout outputs that switch together.

set side_order(IO_WEST) {
    link0_data[0] link0_data[1] link0_data[2] link0_data[3] link0_clk
    link0_frame link0_data[4] link0_data[5] link0_data[6] link0_data[7]
    IOVDD VDD VSS IOVSS
    link1_data[0] link1_data[1] link1_data[2] link1_data[3] link1_clk
    link1_frame link1_data[4] link1_data[5] link1_data[6] link1_data[7]
}

set side_order(IO_EAST) {
    link2_data[0] link2_data[1] link2_data[2] link2_data[3] link2_clk
    link2_frame link2_data[4] link2_data[5] link2_data[6] link2_data[7]
    IOVDD VDD VSS IOVSS
    link3_data[0] link3_data[1] link3_data[2] link3_data[3] link3_clk
    link3_frame link3_data[4] link3_data[5] link3_data[6] link3_data[7]
}

set side_order(IO_NORTH) {
    scan_in[7] scan_in[6] VDD VSS
    IOVDD IOVSS rdo_data[0] rdo_data[1] rdo_data[2]
    IOVDD IOVSS rdo_data[3] rdo_data[4] rdo_clk rdo_valid rdo_data[5]
    IOVDD IOVSS rdo_data[6] rdo_data[7] irq
    VDD VSS scan_in[5]
}

set side_order(IO_SOUTH) {
    scan_in[0] scan_in[1] VDD VSS
    ring_clk ring_in ring_load ring_out VDD VSS
    IOVDD core_clk IOVSS VDD VSS
    rst_n frame_strobe scan_en test_mode VDD VSS
    scan_in[2] scan_in[3] scan_in[4]
}

set supply_master(VDD)   sg13g2_IOPadVdd
set supply_master(VSS)   sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Rows and pads
# ----------------------------------------------------------------------------

make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite \
    -offset [expr {$seal_margin + $bondpad_depth}]

foreach kind [array names supply_master] {
    set unplaced($kind) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [instances_of $supply_master($kind)]]
}

foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    if {[llength $side_order($row)] != $pads_per_side} {
        error "$row lists [llength $side_order($row)] pads, not $pads_per_side"
    }
    set names {}
    foreach entry $side_order($row) {
        if {[info exists supply_master($entry)]} {
            if {![llength $unplaced($entry)]} {
                error "$row asks for more $entry pads than the netlist holds"
            }
            set inst [lindex $unplaced($entry) 0]
            set unplaced($entry) [lrange $unplaced($entry) 1 end]
        } else {
            set inst [pad_of $entry]
        }
        lappend names [$inst getName]
    }
    place_pads -row $row {*}$names
}

foreach kind [array names unplaced] {
    if {[llength $unplaced($kind)]} {
        error "[llength $unplaced($kind)] $kind pads have no side"
    }
}

# ----------------------------------------------------------------------------
# Corners and fill
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

# Every gap gets a filler, so no supply pad abuts another pad.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Each top port gets its pin on its pad's bond side.
place_io_terminals [get_pins */pad] -allow_non_top_layer

# The pad pin has shapes from Metal2 to TopMetal2, and the terminal lands on
# the top one. TopMetal2 carries power only, so each port's pin is moved to
# the same shape on TopMetal1.
set port_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $pin $port_layer {*}$shape
        }
        $pin setPlacementStatus $status
    }
}

remove_io_rows
global_connect
