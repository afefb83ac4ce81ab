# ============================================================================
# eco.tcl : last repairs on the extracted routed database
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage 5_2_route
hide_forwarded_outputs
set_dont_use $dont_use
set block [ord::get_db_block]

read_spef -corner slow $build/5_2_route.slow.spef
read_spef -corner fast $build/5_2_route.fast.spef

set setup_wns    [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns     [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins    [sta::max_slew_violation_count]
set cap_pins     [sta::max_capacitance_violation_count]
set antenna_nets [check_antennas -report_file $reports/5_2_route.antenna.rpt]
puts "flow: routed setup $setup_wns ns, hold $hold_wns ns, $slew_pins slew and $cap_pins capacitance pins, $antenna_nets antenna nets"

if {$setup_wns >= 0.0 && $hold_wns >= 0.0 && $slew_pins == 0 && $cap_pins == 0 && $antenna_nets == 0} {
    save_stage 6_final
    write_def $build/6_final.def
    exit
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
set_global_routing
global_route -start_incremental

# Setup is repaired by sizing and pin swaps alone, so that every net keeps
# its extracted parasitics. Buffer removal left nets of fanout 30, and the
# new nets had no parasitics until they were extracted again.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.03
set_dont_use $dont_use

# Only new and resized cells may move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# An incremental detailed route stopped on pins of untouched cells that had
# lost their access points beside the new cells (DRT-1231). Every signal
# wire is therefore removed and routed again along the kept guides.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "flow: ECO changed [llength $changed] cells, $rerouted nets routed again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas, fill and detailed route
# ----------------------------------------------------------------------------

# The router's own antenna rounds mend the few routed nets over the ratio,
# so no diodes go in ahead of it.
route_with_diodes $reports/6_final.drc.rpt $reports/6_final.antenna.rpt

save_stage 6_final
write_def $build/6_final.def
