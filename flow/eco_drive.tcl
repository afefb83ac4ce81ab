# ============================================================================
# eco_drive.tcl : weak buffers, hold delays and clock leaves after the ECO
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
set isolate_slew  0.3
set isolate_room  0.3
set isolate_cell  sg13g2_buf_2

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
set isolate {}
foreach path_end $paths {
    set driver ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            if {$driver ne ""} {
                dict lappend isolate $driver [get_full_name $pin]
                set driver ""
            }
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set slew [get_property $pin slew_max]
        if {$master in $drive_weak && $slew > $drive_slew} {
            dict set weak [get_full_name $cell] [list $master $slew]
        } elseif {$slew > $isolate_slew && ![string match sg13g2_buf_* $master] && ![string match sg13g2_slgcp_* $master]} {
            set driver [get_full_name $pin]
        }
    }
}
puts "flow: [llength $paths] failing setup endpoints, [dict size $weak] weak buffers over $drive_slew ns on their paths"

# The ECO round's own edits and routes can also leave a weak buffer on more
# wire than it may drive. In disable_mend place18063, a buf_1 on 7 loads
# spread over 750 um, carried 310.7 fF at sign-off against its limit of
# 300 fF. A buf_1 or buf_2 whose net carries more than 0.25 pF at slow,
# the ECO round's bound for a slow net, gets a buf_8 as well.
set drive_load 0.25
set scene [sta::find_scene slow]
set loaded 0
foreach master $drive_weak {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $weak [get_full_name $cell]]} {
            continue
        }
        if {[$net capacitance $scene max] * 1e12 > $drive_load} {
            dict set weak [get_full_name $cell] [list $master [get_property $pin slew_max]]
            incr loaded
        }
    }
}
puts "flow: $loaded weak buffers over $drive_load pF"

# Hold delays at a driver
# Hold repair puts its delay cells at the driver when several sinks need
# them, and a sink on a failing setup path then waits for them too. In
# merge_mend a dlygate4sd3_1 at the Q of the merge's hit_time[4] fed the
# combiner's entry_time registers, which need it, and through a buf_2 the
# combiner's age compare, which failed setup by 0.515 ns with 1.13 ns of
# hold slack. The first sink on a failing path behind such a delay cell and
# its buffers moves to the delay cell's input net when, at each corner, its
# hold slack exceeds the delay it skips there by the margin, so no hold
# check can fail. Hold repair judges new nets on wire load models, and in
# disable_mend it put a dlygate4sd3_1 in front of a 134 fF wire to the
# B_MEN and B_REN pins of link 1's FIFO macro: 1.19 ns at slow on a path
# that failed setup by 0.96 ns, with 0.69 ns of hold slack at fast where
# the cell and wire take 0.44 ns. A delay cell that loses every load goes.
set split_margin 0.1
set split_cells  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set skips {}
set splits {}
foreach path_end $paths {
    set skip_from ""
    set input_arrival 0.0
    set input_net ""
    set input_pin ""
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
                set source_pin $input_pin
            }
            continue
        }
        if {$skip_from ne "" && $master ni $split_cells && ![string match "sg13g2_buf_*" $master]} {
            dict set skips [get_full_name $pin] [list $source_net $source_pin [expr {$arrival - $skip_from}]]
            set skip_from ""
        }
        set input_arrival $arrival
        set input_net [get_full_name [get_nets -of_objects $pin]]
        set input_pin [get_full_name $pin]
    }
}

# Hold paths are searched only after the last setup path, since the hold
# search would free the setup paths still being read. A hold path that
# does not pass the delay cell's input keeps the sink where it is.
foreach pin [dict keys $skips] {
    lassign [dict get $skips $pin] source_net source_pin skipped
    set room 1
    set holds {}
    foreach corner {slow fast} {
        set hold_path [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $corner] 0]
        if {$hold_path eq ""} {
            set room 0
            continue
        }
        set start ""
        set end ""
        foreach point [get_property $hold_path points] {
            set name [get_full_name [get_property $point pin]]
            if {$name eq $source_pin} {
                set start [get_property $point arrival]
            } elseif {$name eq $pin} {
                set end [get_property $point arrival]
            }
        }
        set hold [get_property $hold_path slack]
        if {$start eq "" || $end eq "" || $hold <= $end - $start + $split_margin} {
            set room 0
        }
        lappend holds $corner [format "%.3f ns over %.3f ns" $hold [expr {$start eq "" || $end eq "" ? 0.0 : $end - $start}]]
    }
    if {$room} {
        dict set splits $pin [list $source_net $skipped $holds]
    }
}
puts "flow: [dict size $skips] sinks on failing paths behind hold delays, [dict size $splits] can skip them"

# Slow gates on the failing paths
# A gate on a failing path whose output is slow because of loads off the
# path drives them through a buffer at its output, so that only the path's
# own load and the buffer's input stay on its net. In arming_mend it took a
# second load off two a221oi_1 gates of the age compare, a cell that the
# kit has in one size only. Only loads with room for the buffer's delay
# move.
set isolated {}
dict for {driver on_path} $isolate {
    set net [get_nets -of_objects [get_pins $driver]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $pin] ni $on_path && [get_property $pin slack_max] > $isolate_room} {
            lappend loads [get_full_name $pin]
        }
    }
    if {[llength $loads] > 0} {
        dict set isolated $driver $loads
    }
}
puts "flow: [dict size $isolated] slow gates on the failing paths drive loads off the path"

# Clock gates of failing launches
# The merge's output registers sit behind a second clock gate in the
# merge's gated tree, so they launch about 1 ns after the combiner's
# registers capture. In arming_mend merge_time and hit_time launched the
# age compare's failing paths at 3.45 ns against 2.41 ns at the capture. A
# clock gate whose registers launch failing paths moves from its leaf to
# the net ahead of the leaf, which clocks them one buffer earlier, when the
# setup checks into its registers and at its own enable have room for that
# buffer's delay and a margin.
set gate_room 0.05

proc gate_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

set starts {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $drive_paths -endpoint_path_count 10 -slack_max 0.0] {
    set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]]
    if {$start ni $starts} {
        lappend starts $start
    }
}
set gate_moves {}
foreach start $starts {
    set iterm [$start findITerm CLK]
    set gate ""
    for {set level 0} {$iterm ne "NULL" && $level < 4} {incr level} {
        set driver [clock_driver $iterm]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set gate [$driver getInst]
            break
        }
        set iterm [expr {[string match sg13g2_buf_* $master] ? [[$driver getInst] findITerm A] : "NULL"}]
    }
    if {$gate eq "" || [dict exists $gate_moves [$gate getName]]} {
        continue
    }
    set leaf [[clock_driver [$gate findITerm CLK]] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        continue
    }
    set upper [[$leaf findITerm A] getNet]
    set gain [expr {[get_property [sta_pin [$gate findITerm CLK]] arrival_max_rise] - [get_property [sta_pin [$leaf findITerm A]] arrival_max_rise]}]
    set room [get_property [sta_pin [$gate findITerm GATE]] slack_max]
    foreach sink [gate_sinks $gate] {
        foreach input [$sink getITerms] {
            if {![$input isInputSignal] || [[$input getMTerm] getName] eq "CLK" || [$input getNet] eq "NULL"} {
                continue
            }
            set slack [get_property [sta_pin $input] slack_max]
            if {$slack ne "" && $slack < $room} {
                set room $slack
            }
        }
    }
    set loads [llength [lsearch -all -inline [lmap iterm [$upper getITerms] {$iterm isInputSignal}] 1]]
    puts [format "flow: gate %s launches failing paths, %.3f ns earlier one level up, %.3f ns of room, %d loads there" [$gate getName] $gain $room $loads]
    if {$room > $gain + $gate_room && $loads < 8} {
        dict set gate_moves [$gate getName] [list $gate $upper]
    }
}

# Clock gates of failing captures
# In arming_mend the moves above left two clock gates of the combiner's
# entry_member registers, whose GATE pins capture paths from merge_time,
# at -0.033 ns at sign-off (-0.267 ns in the flow), with 4.6 ns of setup
# slack out of their registers and 0.19 ns of hold slack into them. A
# clock gate whose GATE pin fails setup, and that has not moved, gets up
# to two buf_1 in front of its CLK pin, which clock it and its registers
# later by about 0.1 ns each at slow and less at fast, when the hold
# checks at its own inputs and at its registers' inputs and the setup
# checks out of its registers have room for them and the margin.
set capture_cell sg13g2_buf_1
set capture_step 0.1
set capture_most 2

# The endpoints are read off before any slack query, since a later search
# frees the paths of an earlier one.
set captures {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $drive_paths -endpoint_path_count 1 -slack_max 0.0] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set name [get_full_name $cell]
    if {[string match sg13g2_slgcp_* [get_property $cell ref_name]] && ![dict exists $captures $name]
            && ![dict exists $gate_moves $name]} {
        dict set captures $name [get_property $path_end slack]
    }
}
set gate_delays {}
dict for {name capture_slack} $captures {
    set gate [sta::sta_to_db_inst [get_cells $name]]
    set room 1e9
    set hold_pins {}
    set setup_pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend hold_pins [sta_pin $iterm]
        }
    }
    foreach sink [gate_sinks $gate] {
        foreach iterm [$sink getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            } elseif {[$iterm isInputSignal]} {
                lappend hold_pins [sta_pin $iterm]
            } elseif {[$iterm isOutputSignal]} {
                lappend setup_pins [sta_pin $iterm]
            }
        }
    }
    foreach pin $hold_pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $room} {
            set room $slack
        }
    }
    foreach pin $setup_pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $room} {
            set room $slack
        }
    }
    set count [expr {min($capture_most, int(ceil((-$capture_slack + $gate_room) / $capture_step)))}]
    while {$count > 0 && $room < $count * $capture_step + $gate_room} {
        incr count -1
    }
    puts [format "flow: gate %s captures a failing path at %.3f ns, %.3f ns of room, %d buffers in front of its clock" \
        $name $capture_slack $room $count]
    if {$count > 0} {
        dict set gate_delays $name $count
    }
}

# Clock leaves
# A leaf buffer can end up far from its registers, as in merge_mend, where
# the leaves of two bank gates sat 420 um from their pending_addr registers
# and gave 0.29 ns of slew at slow and 0.216 ns at typical, against the
# clock limit of 0.15 ns at typical. Slew at slow is about 1.35 times the
# typical one, so a leaf whose register clock pins see more than 0.18 ns at
# slow moves to the middle of the box around its parent and its registers,
# which splits the longest wire between the two nets, and becomes a buf_16.
set leaf_slew 0.18
set leaf_cell sg13g2_buf_16

set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $leaf_slew} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell ne "" && [string match "sg13g2_buf_*" [get_property $cell ref_name]]} {
        dict set leaves [get_full_name $cell] [get_property $pin slew_max]
    } else {
        puts "flow: clock pin [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns has no leaf buffer to move"
    }
}

# Readout port clock
# The rdo_byte registers hang below their load-enable gate on rdo_port_clk,
# and rdo_byte_valid hangs on that net itself, so it comes a gate and its
# tree ahead of them. In merge_mend it came 0.548 ns ahead of the mean of
# the nine port registers, against 0.5 ns. A buf_8 beside it in its clock
# brings it a buffer closer to the others when it is more than 0.4 ns ahead.
set port_margin 0.4
set valid_clock [get_pins {u_core.rdo_byte_valid$_DFF_PN0_/CLK}]
set port_clocks [concat [list $valid_clock] [get_pins {u_core.rdo_byte[*]$_DFF_PN0_/CLK}]]
set port_mean [expr {[tcl::mathop::+ {*}[lmap clock $port_clocks {get_property $clock arrival_max_rise}]] / [llength $port_clocks]}]
set valid_ahead [expr {$port_mean - [get_property $valid_clock arrival_max_rise]}]
set valid_delay [expr {$valid_ahead > $port_margin}]
puts [format "flow: %d clock leaves over %.2f ns, rdo_byte_valid %.3f ns ahead of the readout port mean" [dict size $leaves] $leaf_slew $valid_ahead]

# Link port clocks
# The tree stage hangs a link's port registers on buffers one level below
# the net ahead of the next stage's leaf, while the link's gated registers
# lie a gate and its tree lower, so the port registers come ahead of the
# mean arrival of the link clock's registers, to which sign-off holds them
# within 0.5 ns. In disable_mend link 1's came 0.529 ns ahead at slow, with
# more than 1.4 ns of hold slack at every link's port D pins. A buf_8 in
# front of each port buffer of a link whose port registers come more than
# 0.4 ns ahead brings them a buffer later.
set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 1 && $arrival ne ""} {
        dict lappend register_arrivals [get_full_name [lindex $clocks 0]] $arrival
    }
}
set port_delays {}
foreach link {0 1 2 3} {
    set buffers [get_cells -quiet link${link}_port_clkbuf_*]
    set port_arrivals {}
    foreach buffer $buffers {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"] {
            lappend port_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [dict get $register_arrivals link${link}_clk]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    puts [format "flow: link %d port registers %.3f ns ahead of the mean of %d link registers" $link [expr {$mean - $port_mean}] [llength $arrivals]]
    if {$mean - $port_mean > $port_margin} {
        lappend port_delays {*}[lmap buffer $buffers {get_full_name $buffer}]
    }
}

if {[dict size $weak] == 0 && [dict size $splits] == 0 && [dict size $leaves] == 0 && !$valid_delay
        && [llength $port_delays] == 0 && [dict size $isolated] == 0 && [dict size $gate_moves] == 0 && [dict size $gate_delays] == 0 && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0} {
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
set emptied {}
foreach pin [lsort [dict keys $splits]] {
    lassign [dict get $splits $pin] source_net skipped holds
    set old_net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    puts [format "flow: split %-40s from %s to %s, skips %.3f ns, hold slack %s" $pin $old_net $source_net $skipped $holds]
    disconnect_pin $old_net $pin
    connect_pin $source_net $pin
    foreach name [list $old_net $source_net] {
        set net [sta::sta_to_db_net [get_nets $name]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lappend emptied $old_net
}

# Delay cells and buffers left without loads
foreach name [lsort -unique $emptied] {
    set net [sta::sta_to_db_net [get_nets $name]]
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {$master ni $split_cells && ![string match "sg13g2_buf_*" $master]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        puts "flow: removed $master [$driver getName] without loads"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL" && [$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        set net $input
    }
}
foreach name [lsort [dict keys $leaves]] {
    set leaf [sta::sta_to_db_inst [get_cells $name]]
    set parent ""
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[$iterm getInst] getBBox]
        }
    }
    if {$parent eq ""} {
        continue
    }
    set xs [list [$parent xMin]]
    set ys [list [$parent yMin]]
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    puts [format "flow: leaf %-50s %.3f ns, moved from %s to %.1f %.1f um" $name [dict get $leaves $name] \
        [lmap value [$leaf getLocation] {expr {$value / 1000.0}}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $leaf setLocation $x $y
    replace_cell [get_cells $name] $leaf_cell
}

if {$valid_delay} {
    set clock_net [get_nets -of_objects $valid_clock]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $valid_clock]] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $clock_net -load_pins $valid_clock \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name rdo_valid_clkbuf -net_name rdo_valid_clk
    puts [format "flow: rdo_valid_clkbuf in front of rdo_byte_valid, %.3f ns ahead of the port mean before it" $valid_ahead]
}

foreach name [lsort $port_delays] {
    set input [get_pins $name/A]
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name ${name}_delay -net_name ${name}_delayed
    puts "flow: ${name}_delay in front of $name"
}

set count 0
dict for {driver loads} $isolated {
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]] getBBox]
    insert_buffer -buffer_cell $isolate_cell -net [get_nets -of_objects [get_pins $driver]] -load_pins [get_pins $loads] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name isolate_$count -net_name isolated_$count
    puts "flow: isolate_$count behind $driver for [llength $loads] loads off the path"
    incr count
}

dict for {name move} $gate_moves {
    lassign $move gate upper
    set clock [$gate findITerm CLK]
    set lower [$clock getNet]
    disconnect_pin [$lower getName] [sta_pin $clock]
    connect_pin [$upper getName] [sta_pin $clock]
    foreach net [list $lower $upper] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "flow: $name moved from [$lower getName] to [$upper getName]"
}

dict for {name count} $gate_delays {
    set clock [get_pins $name/CLK]
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $capture_cell -net [get_nets -of_objects $clock] -load_pins $clock \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name ${name}_capture_$index -net_name ${name}_captured_$index
    }
    puts "flow: $count $capture_cell in front of $name/CLK"
}

puts "flow: after [dict size $weak] buffers resized and [dict size $splits] sinks moved, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ns\
      (total [sta::time_sta_ui [sta::total_negative_slack_cmd max]] ns), hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ns"

# Sizing on the extracted routes
# The ECO round repairs setup without its last gasp, which works on the
# worst paths left at the end. Pin swaps stay out here, since a swapped
# net keeps the parasitics of its old pins: in arming_mend a repair with
# them read +0.034 ns and the extraction after it -0.460 ns.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning
    puts "flow: after sizing, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ns\
          (total [sta::time_sta_ui [sta::total_negative_slack_cmd max]] ns), hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ns"
}

# A faster buffer shortens the hold paths through it as well.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.03} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.03
    set_dont_use $dont_use
}

reroute_changed $masters 6_1_drive
save_stage 6_1_drive
