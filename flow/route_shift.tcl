# ============================================================================
# route_shift.tcl : shift-mode hold repair on global routes
# ============================================================================

source flow/lib.tcl

# Repair in function sizes and buffers the long scan_in nets, so the shift
# hold delay of the tree stage is checked again on the global routes.
read_db $build/5_1_grt_func.odb
read_kit_libs
set ::clock_tree_built 1
read_constraints shift
set_dont_use $dont_use

set_global_routing
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_shift.congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/5_1_grt_shift.before.rpt

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# In shift every scan flip-flop takes SCD, and delay cells on functional
# paths, placed for hold against the shift clock, cost function up to 1.3 ns
# of setup on the merge paths. So a functional D pin keeps its shift hold
# check here only where function has room for the delay: the link capture
# registers, which take the link data pads with the tester's 0 ns minimum
# delay in shift and have about 5 ns of function setup slack, and every D
# pin with 1.5 ns or more of function setup slack on the global routes, or
# none timed in function, such as a synchronizer's first stage (route.tcl
# lists the others). These exceptions live in this session alone.
foreach port [get_ports {link*_data[*] link*_frame}] {
    foreach inst [port_registers [get_full_name $port]] {
        set captured_pin([$inst getName]/D) 1
    }
}
set channel [open $build/5_1_grt_func.tight_pins]
set functional {}
foreach name [read $channel] {
    if {![info exists captured_pin($name/D)]} {
        lappend functional [get_pins $name/D]
    }
}
close $channel
puts "flow: [array size captured_pin] link capture pins keep their shift hold check, [llength $functional] functional D pins with less than 1.5 ns of function setup slack are left out"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend functional [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set_false_path -hold -to $functional

set hold_margin 0.08
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
for {set pass 0} {$pass < 4 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
}

puts [format "flow: 5_1_grt shift hold %.3f ns after the first pass" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The routed database read up to 0.1 ns less shift hold than the global
# routes at functional D pins (run closure_first), so those get a wider
# margin in a second pass. The scan inputs keep the first margin, since a
# trial with 0.15 ns on every chain hop took 2,241 delay cells against 341.
# Clock gate enables stay at the first margin too, because they are among
# the tightest function paths.
set narrow {}
foreach inst [instances_of sg13g2_sdfrbpq_*] {
    lappend narrow [get_pins [$inst getName]/SCD]
}
foreach inst [instances_of sg13g2_slgcp_*] {
    lappend narrow [get_pins [$inst getName]/GATE]
}
set_false_path -hold -to $narrow
repair_timing -hold -hold_margin 0.18 -max_buffer_percent 5
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_shift.congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/5_1_grt_shift.after.rpt
puts [format "flow: 5_1_grt shift hold %.3f ns, setup %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The detailed routes run longer than the global ones, so the ratio keeps a
# 30% margin here and the routed nets are checked again later.
set diode_cell sg13g2_antennanp
unset_dont_use $diode_cell
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_1_grt.antenna.rpt
set_dont_use $dont_use
save_stage 5_1_grt
