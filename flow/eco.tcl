# ============================================================================
# eco.tcl : last setup and hold fixes on the routed database
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage 5_2_route
hide_forwarded_outputs
set_dont_use $dont_use
set block [ord::get_db_block]

# Extraction drops the router's patches from the database in memory, so the
# routed database is written out as the final one first and only rewritten
# after a repair round.
save_stage 6_final
write_def $build/6_final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The kit ships no extraction rules, so the ones of the installed flow's
# platform are read where they lie.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc extract_and_time {stage} {
    global rules build
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $build/$stage.spef
    read_spef -corner slow $build/$stage.spef
    read_spef -corner fast $build/$stage.spef
    report_stage_timing $stage
}

extract_and_time 5_2_route
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$setup_wns >= 0.0 && $hold_wns >= 0.0} {
    puts "flow: no ECO needed, setup $setup_wns ns, hold $hold_wns ns"
    exit
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
set_global_routing
global_route -start_incremental

repair_timing -setup -setup_margin 0.0 -skip_last_gasp
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.02 -allow_setup_violations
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

# Wires of every signal net on a changed cell are rerouted.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "flow: ECO changed [llength $changed] cells, rerouting $rerouted nets"

global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# The detailed router may use Metal1 too, beside the pins.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
detailed_route \
    -droute_end_iter 64 \
    -output_drc $reports/6_final.drc.rpt \
    -verbose 1
check_antennas -report_file $reports/6_final.antenna.rpt

save_stage 6_final
write_def $build/6_final.def

extract_and_time 6_final
