# ============================================================================
# eco_shift.tcl : shift-mode hold repair on the extracted routes
# ============================================================================

source flow/lib.tcl

# The function ECO round resizes and buffers without the shift constraints,
# and the global routes read shift hold higher than extraction, so shift
# hold is repaired once more on the extracted routes. In closure_second a
# scan input path read -0.120 ns at slow after a function repair had sized
# its last hold cell up to a buf_16.
file delete $build/6_final.unchanged
load_extracted_stage 6_1_drive shift
set_false_path -hold -to [shift_hold_exceptions]

set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "flow: extracted shift hold $hold_wns ns, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ns"
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_2_eco_shift.before.rpt

# Hold cells that the function round placed after its own read can drive a
# bus net alone, and only this extraction shows them, so the bus nets are
# read again here. The shift constraints give them the same slews as
# function (the same 9 nets on closure_second's final database).
set block [ord::get_db_block]
source flow/bus_nets.tcl
set bus_slow [bus_slow_nets $bus_eco_slew]

set repair [expr {$hold_wns < 0.03 || [dict size $bus_slow]}]
if {$repair} {
    set masters [start_incremental_round]

    repair_bus_nets $bus_slow shift_bus

    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
    set_dont_use $dont_use

    reroute_changed $masters 6_final
}

save_stage 6_final
write_def $build/6_final.def

# Without a repair 6_final holds the routes of 6_1_drive, so the marker
# lets the extraction take over the parasitics of 6_1_drive.
if {!$repair} {
    set channel [open $build/6_final.unchanged w]
    puts $channel 6_1_drive
    close $channel
    puts "flow: 6_final unchanged from 6_1_drive"
}
