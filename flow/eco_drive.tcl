# ============================================================================
# eco_drive.tcl : weak buffers on failing setup paths, read on extracted routes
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

if {[dict size $weak] == 0} {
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
puts "flow: after [dict size $weak] buffers resized, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ns\
      (total [sta::time_sta_ui [sta::total_negative_slack_cmd max]] ns), hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ns"

# A faster buffer shortens the hold paths through it as well.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.03} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.03
    set_dont_use $dont_use
}

reroute_changed $masters 6_1_drive
save_stage 6_1_drive
