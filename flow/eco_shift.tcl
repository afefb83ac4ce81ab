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

# The bus net rule buffers only loads beyond the reach and upsizes only
# buffers. A logic gate whose loads all lie within the reach therefore
# first takes the next drive strength of its function that the kit has
# and the flow may use. In the layout arming_fifth a nor2b_1 of the event bus with
# every load within 100 um read 0.610 ns in the function round and
# 0.611 ns here, over the 0.6 ns target, and the bus plan check failed.
# The function round keeps its rule as it was, since that layout met setup
# at sign-off by 5 ps on the function and drive rounds.
proc stronger_master {master} {
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> base size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        set name ${base}_$next
        if {$next <= $size || [[ord::get_db] findMaster $name] eq "NULL"} {
            continue
        }
        foreach pattern $::dont_use {
            if {[string match $pattern $name]} {
                return ""
            }
        }
        return $name
    }
    return ""
}

proc upsize_bus_gates {slow_nets} {
    set reach [dbu $::bus_reach]
    set upsized 0
    dict for {net entry} $slow_nets {
        lassign $entry bus driver slew
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            continue
        }
        set origin [bus_location $driver]
        set far 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [bus_distance $origin [bus_location $iterm]] > $reach} {
                incr far
            }
        }
        set stronger [stronger_master $master]
        if {$far == 0 && $stronger ne ""} {
            puts "flow: slow bus net [$net getName]: [$inst getName] from $master to $stronger"
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            incr upsized
        }
    }
    puts "flow: $upsized gates on slow bus nets upsized"
}

set repair [expr {$hold_wns < 0.03 || [dict size $bus_slow]}]
if {$repair} {
    set masters [start_incremental_round]

    upsize_bus_gates $bus_slow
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
