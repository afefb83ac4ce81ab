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
# new nets had no parasitics until they were extracted again. repair_design
# judges nets on its own placement estimate, so it does not see a net that
# detours round a macro: in a trial on closure_first a 40% slew margin
# buffered 87 other nets and left the 0.149 pF enable net of a FIFO 1 clock
# gate (2.23 ns of slew) as it was.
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

# Only the nets of new and resized cells are routed again. An earlier round
# that also let setup repair remove buffers stopped on DRT-1231 at a pin of
# an untouched cell; with sizing, buffers from repair_design and hold cells
# alone, the incremental route found every pin (run closure_first, 105
# nets).
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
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
