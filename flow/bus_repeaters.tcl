# ============================================================================
# bus_repeaters.tcl : planned repeaters on the long buses
# ============================================================================

# Sourced by place.tcl after global placement and scan stitching, with the
# slow and fast views and the function constraints loaded.

set block [ord::get_db_block]
source flow/bus_nets.tcl

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Cell and largest spacing of each bus, as derived in the bus plan
#               cell            spacing (um)
set bus_cell(link0)   sg13g2_buf_4 ; set bus_spacing(link0)   600
set bus_cell(link1)   sg13g2_buf_4 ; set bus_spacing(link1)   600
set bus_cell(link2)   sg13g2_buf_4 ; set bus_spacing(link2)   600
set bus_cell(link3)   sg13g2_buf_4 ; set bus_spacing(link3)   600
set bus_cell(event)   sg13g2_buf_8 ; set bus_spacing(event)   800
set bus_cell(gather)  sg13g2_buf_4 ; set bus_spacing(gather)  600

# Loads beyond the reach are gathered in groups of this radius, one
# repeater chain a group.
set bus_radius  150

# More than this many loads within the reach (mux selects, mostly) take a
# repeater of their own beside the register, to keep its edge under target.
set bus_local_loads 4

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# SRAM outlines with their halo, where no repeater can be placed
set bus_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [dbu [expr {$macro_halo + 5.0}]]
        lappend bus_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc bus_on_macro {point} {
    lassign $point x y
    foreach box $::bus_macros {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Point at a given distance along the path through the corner
proc bus_along {from corner to distance} {
    set first [bus_distance $from $corner]
    if {$distance > $first} {
        set from $corner
        set corner $to
        set distance [expr {$distance - $first}]
    }
    lassign $from x1 y1
    lassign $corner x2 y2
    set length [expr {max(1, abs($x2 - $x1) + abs($y2 - $y1))}]
    set share [expr {min(1.0, double($distance) / $length)}]
    return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
}

# Of the two L-shaped paths from driver to loads, the one with less length
# over the SRAMs is taken, so that the vertical run of an event or gather
# net lies in the spine and the horizontal run in a bank channel.
proc bus_corner {from to} {
    set best ""
    set best_blocked 0
    foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
        set length [expr {[bus_distance $from $corner] + [bus_distance $corner $to]}]
        set blocked 0
        for {set step 0} {$step <= $length} {incr step [dbu 10]} {
            incr blocked [bus_on_macro [bus_along $from $corner $to $step]]
        }
        if {$best eq "" || $blocked < $best_blocked} {
            set best $corner
            set best_blocked $blocked
        }
    }
    return $best
}

# A site on an SRAM slides back along the path to the nearest free point.
proc bus_site {from corner to distance} {
    for {set back 0} {$back < $distance} {incr back [dbu 10]} {
        set point [bus_along $from $corner $to [expr {$distance - $back}]]
        if {![bus_on_macro $point]} {
            return $point
        }
    }
    return $from
}

# ----------------------------------------------------------------------------
# Bus nets
# ----------------------------------------------------------------------------

# Longest Manhattan span from driver to a load of the given nets, in um
proc bus_longest {nets} {
    set longest 0
    foreach net $nets {
        set driver [bus_driver $net]
        if {$driver eq ""} {
            continue
        }
        set origin [bus_location $driver]
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                set longest [expr {max($longest, [bus_distance $origin [bus_location $iterm]])}]
            }
        }
    }
    return [expr {round([microns $longest])}]
}

# Worst slew on a pin of the given nets, and that pin
proc bus_worst {nets} {
    set slew 0.0
    set worst ""
    foreach net $nets {
        foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
            if {[get_property $pin slew_max] > $slew} {
                set slew [get_property $pin slew_max]
                set worst [get_full_name $pin]
            }
        }
    }
    return [list $slew $worst]
}

proc bus_slack {segments} {
    set slack 1e9
    foreach segment $segments {
        lassign $segment from to
        foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [expr {min($slack, [get_property $path_end slack])}]
        }
    }
    return $slack
}

estimate_parasitics -placement
foreach bus $bus_names {
    set bus_nets($bus) [bus_nets_of $bus_segments($bus)]
    set bus_before($bus) [list [lindex [bus_worst $bus_nets($bus)] 0] [bus_slack $bus_segments($bus)]]
}

# ----------------------------------------------------------------------------
# Repeater chains
# ----------------------------------------------------------------------------

# Loads beyond the reach are grouped round the farthest one left. Each group
# gets a chain whose first repeater sits beside the driver, so the weak
# register output drives no long wire, and whose others split the path into
# equal runs no longer than the spacing.
proc bus_chain {bus net} {
    set driver [bus_driver $net]
    if {$driver eq ""} {
        return {}
    }
    set origin [bus_location $driver]
    set reach  [dbu $::bus_reach]
    set radius [dbu $::bus_radius]
    set spacing [dbu $::bus_spacing($bus)]

    set far {}
    set near {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        if {[bus_distance $origin [bus_location $iterm]] > $reach} {
            lappend far [list [bus_distance $origin [bus_location $iterm]] $iterm]
        } else {
            lappend near $iterm
        }
    }
    set far [lsort -integer -decreasing -index 0 $far]

    set placed {}
    if {[llength $near] > $::bus_local_loads && [[[$driver getInst] getMaster] getName] ne $::bus_cell($bus)} {
        set pins {}
        foreach iterm $near {
            lappend pins [sta::find_pin [$iterm getName]]
        }
        set name "bus_repeater_${bus}_"
        set buffer [insert_buffer -buffer_cell $::bus_cell($bus) -net [sta::find_net [$net getName]] \
            -load_pins $pins -location [list [microns [lindex $origin 0]] [microns [lindex $origin 1]]] \
            -buffer_name $name -net_name "${name}net"]
        lappend placed [$::block findInst [get_full_name $buffer]]
    }
    while {[llength $far]} {
        set seed [bus_location [lindex $far 0 1]]
        set group {}
        set rest {}
        foreach entry $far {
            if {[bus_distance $seed [bus_location [lindex $entry 1]]] <= $radius} {
                lappend group [lindex $entry 1]
            } else {
                lappend rest $entry
            }
        }
        set far $rest

        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [bus_location $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set target [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set corner [bus_corner $origin $target]
        set length [expr {[bus_distance $origin $corner] + [bus_distance $corner $target]}]
        set count  [expr {max(1, int(ceil(double($length) / $spacing)))}]

        set pins {}
        foreach iterm $group {
            lappend pins [sta::find_pin [$iterm getName]]
        }
        set current $net
        for {set k 0} {$k < $count} {incr k} {
            set site [bus_site $origin $corner $target [expr {$k * $length / $count}]]
            set name "bus_repeater_${bus}_"
            set options [list -buffer_cell $::bus_cell($bus) -load_pins $pins \
                -location [list [microns [lindex $site 0]] [microns [lindex $site 1]]] \
                -buffer_name $name -net_name "${name}net"]
            if {[llength $pins] > 1} {
                lappend options -net [sta::find_net [$current getName]]
            }
            set buffer [insert_buffer {*}$options]
            set inst [$::block findInst [get_full_name $buffer]]
            set current [[$inst findITerm X] getNet]
            lappend placed $inst
        }
    }
    return $placed
}

foreach bus $bus_names {
    set bus_placed($bus) {}
    foreach net $bus_nets($bus) {
        set bus_placed($bus) [concat $bus_placed($bus) [bus_chain $bus $net]]
    }
}

# The repeaters are left free of dont_touch. With it, hold repair stopped
# on a gather register whose only loads were marked repeaters (RSZ-3009).
# The bus paths keep over 5 ns of setup slack, so setup repair has no cause
# to remove them, and the bus plan check counts them on the final database.
foreach bus $bus_names {
    foreach inst $bus_placed($bus) {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The first estimate after insert_buffer left stale slews on some repeater
# nets in this OpenROAD (0.83 ns on one event pin where a fresh session reads
# 0.13 ns). Timing is updated once and the wires estimated again, which
# reads them as a fresh session does.
estimate_parasitics -placement
sta::worst_slack_cmd max
estimate_parasitics -placement
puts [format "bus_repeaters: %-7s %5s %9s %11s %12s %11s %13s %12s  %s" \
    bus nets repeaters longest_um slew_before slew_after slack_before slack_after worst_pin]
foreach bus $bus_names {
    set nets $bus_nets($bus)
    foreach inst $bus_placed($bus) {
        lappend nets [[$inst findITerm X] getNet]
    }
    lassign $bus_before($bus) slew_before slack_before
    lassign [bus_worst $nets] slew_after worst_pin
    puts [format "bus_repeaters: %-7s %5d %9d %11d %12.3f %11.3f %13.3f %12.3f  %s" \
        $bus [llength $bus_nets($bus)] [llength $bus_placed($bus)] [bus_longest $nets] \
        $slew_before $slew_after $slack_before [bus_slack $bus_segments($bus)] $worst_pin]
}
