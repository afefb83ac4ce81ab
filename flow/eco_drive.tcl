# ============================================================================
# eco_drive.tcl : weak buffers and hold delays on failing setup paths
# ============================================================================

source flow/lib.tcl

# The function ECO round inserts buffers and resizes cells on the
# placement estimate of the new nets, and only the extraction after it
# shows their real load. In closure_fifth its repair_design put a buf_1
# on a net of 8 loads and 157 fF (0.99 ns of slew at slow): the round read
# -0.263 ns of setup, the extraction after it -0.464 ns, and sign-off
# -0.253 ns. This round reads 6_1_eco on its own extraction and gives
# every buf_1 and buf_2 whose output slew is over 0.4 ns on a path with
# negative setup slack a buf_8; a trial of that rule on closure_fifth's
# final database, with its routes unchanged, read -0.143 ns. The resized
# cells are legalised and their nets routed again, and the round's own
# extraction follows in the next stage.
file delete $build/6_1_drive.unchanged
load_extracted_stage 6_1_eco
hide_forwarded_outputs

set drive_slew    0.4
set drive_weak    {sg13g2_buf_1 sg13g2_buf_2}
set drive_cell    sg13g2_buf_8
set drive_paths   2000

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "flow: extracted 6_1_eco setup $setup_wns ns (total $setup_tns ns), hold $hold_wns ns"

# Every output pin on the worst path to each failing endpoint. A path
# count at its limit would leave endpoints unread, so it stops the round.
set paths [find_timing_paths -path_delay max -group_path_count $drive_paths -endpoint_path_count 1 -slack_max 0.0]
if {[llength $paths] >= $drive_paths} {
    error "eco_drive: $drive_paths failing paths or more, the path count is too small"
}
set weak {}
foreach path_end $paths {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set slew [get_property $pin slew_max]
        if {$master in $drive_weak && $slew > $drive_slew} {
            dict set weak [get_full_name $cell] [list $master $slew]
        }
    }
}
puts "flow: [llength $paths] failing setup endpoints, [dict size $weak] weak buffers over $drive_slew ns on their paths"

# Hold delays at a driver
# Hold repair puts its delay cells at the driver when several sinks need
# them, and a sink on a failing setup path then waits for them too. In
# merge_mend a dlygate4sd3_1 at the Q of the merge's hit_time[4] fed the
# combiner's entry_time registers, which need it, and through a buf_2 the
# combiner's age compare, which failed setup by 0.515 ns with 1.13 ns of
# hold slack. The first sink on a failing path behind such a delay cell and
# its buffers moves to the delay cell's input net when its hold slack
# exceeds the slow delay it skips by the margin, so no hold check can fail.
set split_margin 0.1
set split_cells  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set skips {}
set splits {}
foreach path_end $paths {
    set skip_from ""
    set input_arrival 0.0
    set input_net ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set master [get_property $cell ref_name]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            if {$master in $split_cells && $skip_from eq ""} {
                set skip_from $input_arrival
                set source_net $input_net
            }
            continue
        }
        if {$skip_from ne "" && $master ni $split_cells && ![string match "sg13g2_buf_*" $master]} {
            dict set skips [get_full_name $pin] [list $source_net [expr {$arrival - $skip_from}]]
            set skip_from ""
        }
        set input_arrival $arrival
        set input_net [get_full_name [get_nets -of_objects $pin]]
    }
}

# Hold slacks are read only after the last path, since the hold search
# they start would free the setup paths still being read.
foreach pin [dict keys $skips] {
    lassign [dict get $skips $pin] source_net skipped
    set hold [get_property [get_pins $pin] slack_min]
    if {$hold > $skipped + $split_margin} {
        dict set splits $pin [list $source_net $skipped $hold]
    }
}
puts "flow: [dict size $skips] sinks on failing paths behind hold delays, [dict size $splits] can skip them"

if {[dict size $weak] == 0 && [dict size $splits] == 0} {
    save_stage 6_1_drive
    set channel [open $build/6_1_drive.unchanged w]
    puts $channel 6_1_eco
    close $channel
    puts "flow: 6_1_drive unchanged from 6_1_eco"
    exit
}

set masters [start_incremental_round]
foreach name [lsort [dict keys $weak]] {
    lassign [dict get $weak $name] master slew
    puts [format "flow: drive %-40s %-14s %.3f ns -> %s" $name $master $slew $drive_cell]
    replace_cell [get_cells $name] $drive_cell
}

# Both nets of a moved sink lose their routes, so the round routes them again.
foreach pin [lsort [dict keys $splits]] {
    lassign [dict get $splits $pin] source_net skipped hold
    set old_net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    puts [format "flow: split %-40s from %s to %s, skips %.3f ns, hold slack %.3f ns" $pin $old_net $source_net $skipped $hold]
    disconnect_pin $old_net $pin
    connect_pin $source_net $pin
    foreach name [list $old_net $source_net] {
        set net [sta::sta_to_db_net [get_nets $name]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "flow: after [dict size $weak] buffers resized and [dict size $splits] sinks moved, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ns\
      (total [sta::time_sta_ui [sta::total_negative_slack_cmd max]] ns), hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ns"

# A faster buffer shortens the hold paths through it as well.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.03} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.03
    set_dont_use $dont_use
}

reroute_changed $masters 6_1_drive
save_stage 6_1_drive
