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

define_process_corner -ext_model_index 0 X

proc extract_and_time {stage} {
    global rules build
    extract_parasitics -ext_model_file $rules
    write_spef $build/$stage.spef
    read_spef -corner slow $build/$stage.spef
    read_spef -corner fast $build/$stage.spef
    report_stage_timing $stage
}

check_antennas -report_file $reports/5_2_route.antenna.rpt
set channel [open $reports/5_2_route.antenna.rpt]
set antenna_nets [regexp -all -line {^Net:} [read $channel]]
close $channel

extract_and_time 5_2_route
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$setup_wns >= 0.0 && $hold_wns >= 0.0 && $antenna_nets == 0} {
    puts "flow: no ECO needed, setup $setup_wns ns, hold $hold_wns ns, no antenna violation"
    exit
}

# The round below stops in the detailed router on the diagonal wires that
# buffer insertion leaves on routed nets (DRT-1010). Repair therefore runs
# on the global routes, and this round only when ECO_ROUND is 1.
if {!([info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "1")} {
    puts "flow: ECO round not run, setup $setup_wns ns, hold $hold_wns ns, $antenna_nets antenna nets"
    exit
}
puts "flow: ECO round for setup $setup_wns ns, hold $hold_wns ns, $antenna_nets antenna nets"

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
set_global_routing
global_route -start_incremental

# Rebuffering would need the routes of nets that the incremental global
# router has not loaded, so setup is repaired by sizing and pin swaps alone.
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffering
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

# Diodes for the antenna nets, whose wires are then routed again
set diode_cell sg13g2_antennanp
unset_dont_use $diode_cell
repair_antennas $diode_cell -iterations 3 -ratio_margin 10
set_dont_use $dont_use
set diodes 0
foreach inst [instances_of $diode_cell] {
    if {[info exists master_of([$inst getName])]} {
        continue
    }
    incr diodes
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "flow: $diodes antenna diodes placed"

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
