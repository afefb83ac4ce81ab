# ============================================================================
# lib.tcl : procedures shared by the OpenROAD stages
# ============================================================================

source flow/setup.tcl
file mkdir $reports

# ----------------------------------------------------------------------------
# Views and databases
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
    global tech_lef cell_lef io_lef sram_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $io_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
}

# Setup is judged at slow and hold at fast, so both are loaded in every stage.
proc read_kit_libs {} {
    global libs
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire estimate before extraction: the kit's 0.103 ohm per square at the
# 0.2 um minimum width of Metal2 to Metal5, and about 0.17 fF/um.
proc read_constraints {{mode func}} {
    global design
    read_sdc flow/$design.$mode.sdc
    set_wire_rc -signal -resistance 5.2e-4 -capacitance 1.7e-4
    set_wire_rc -clock  -resistance 5.2e-4 -capacitance 1.7e-4
}

# With two corners in one session, the forwarded rdo_clk takes the latency
# of one corner where the other is timed, so its output checks read several
# ns wrong both ways. Sessions with both corners leave the readout outputs
# to sessions with one corner alone.
proc hide_forwarded_outputs {} {
    set_false_path -to [get_ports {rdo_data[*] rdo_valid}]
}

# Global routing layers. Clock nets stay off Metal2, which carries most of
# the pin access. Lower layers give up more of their tracks to pin access
# and the macro field, so Metal2 and Metal3 are derated the most.
proc set_global_routing {} {
    global signal_layers
    set_routing_layers -signal $signal_layers -clock Metal3-TopMetal1

    # The technology LEF gives about half the wire capacitance that the
    # extraction finds, so timing on the global routes read 0.9 ns better
    # than sign-off. The placement estimate's figures are used instead.
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_layer_rc -layer $layer -resistance 5.2e-4 -capacitance 1.7e-4
    }

    set_global_routing_layer_adjustment Metal2    0.65
    set_global_routing_layer_adjustment Metal3    0.50
    set_global_routing_layer_adjustment Metal4    0.15
    set_global_routing_layer_adjustment Metal5    0.15
    set_global_routing_layer_adjustment TopMetal1 0.15
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_kit_libs
    read_constraints
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    puts "flow: wrote $build/$name.odb"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Fill, then detailed route on Metal1 to TopMetal1. Nets still over the
# antenna ratio get diodes and are routed again, at most twice, since each
# round reruns the router. Plain fill only, since the kit's decap cells
# break Metal1 spacing beside some cells.
proc route_with_diodes {drc_report antenna_report} {
    global dont_use
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    set diode_cell sg13g2_antennanp
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
    detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1

    unset_dont_use $diode_cell
    for {set round 0} {$round < 2 && [check_antennas -report_file $antenna_report]} {incr round} {
        remove_fillers
        repair_antennas $diode_cell -iterations 3
        filler_placement $fill_cells
        global_connect
        detailed_route -droute_end_iter 64 -output_drc $drc_report -verbose 1
    }
    set_dont_use $dont_use
    return [check_antennas -report_file $antenna_report]
}

# ----------------------------------------------------------------------------
# Units and queries
# ----------------------------------------------------------------------------

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The pad cell whose pad pin carries the given top port.
proc pad_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "no pad on port $port"
}

# Walks back from an instance pin through buffers, clock gates and the
# functional input of clock muxes, to the top port that drives it.
proc source_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadIn   { set next pad }
            sg13g2_buf_*     { set next A }
            sg13g2_slgcp_*   { set next CLK }
            sg13g2_mux2_*    { set next A0 }
            default          { return "" }
        }
        set iterm [$inst findITerm $next]
    }
    return ""
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Standard cells without fill, SRAMs, and the core, in um2
proc placed_area {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    return [list $cell_area $macro_area [expr {[microns [$core dx]] * [microns [$core dy]]}]]
}

proc report_stage_timing {stage} {
    global reports
    set file $reports/$stage.timing.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
        -digits 3 >> $file
    set setup_wns [sta::worst_slack_cmd max]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    set hold_tns  [sta::total_negative_slack_cmd min]
    lassign [placed_area] cell_area macro_area core_area
    set summary [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f cell_area %.0f utilization %.2f" \
        $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] \
        [sta::time_sta_ui $hold_tns] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts "flow: $summary"
    set channel [open $reports/$stage.summary w]
    puts $channel $summary
    close $channel
}
