# ============================================================================
# ungated_trees.tcl : ungated clock trees, slew and arrival
# ============================================================================

# Run from the project root on a global-route database:
#   DB=FILE openroad -exit -no_init -threads 1 scripts/ungated_trees.tcl
# With SPEF=FILE it reads that typical SPEF at the typical corner instead
# of the slow estimate of the saved global routes.

source flow/lib.tcl

proc fail {message} {
    puts "ungated_trees: FAIL, $message"
    exit 1
}

set database $::env(DB)
if {![file readable $database]} {
    fail "cannot read $database"
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Corner and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
    define_corners typ
    foreach lib $libs(typ) {
        read_liberty -corner typ $lib
    }
    read_sdc flow/$design.func.sdc
    read_spef -corner typ $::env(SPEF)
    set corner typ
} else {
    set guided 0
    set signal 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            incr signal
            if {[llength [$net getGuides]] > 0} {
                incr guided
            }
        }
    }
    if {$guided < 0.9 * $signal} {
        fail "$database holds guides for $guided of $signal nets, not a global-route database"
    }
    read_kit_libs
    read_constraints
    set_global_routing
    estimate_parasitics -global_routing
    set corner slow
}
report_worst_slack -max > /dev/null

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Each clock is followed from its pad through the functional input of its
# mux, buffers and clock gates. A net above every gate is ungated.
proc walk {net gated} {
    global buffers sinks registers tree_pins
    foreach iterm [real_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        lappend tree_pins [list $iterm $gated]
        if {[string match sg13g2_buf_* $master]} {
            if {!$gated} {
                dict incr buffers $master
            }
            walk [[$inst findITerm X] getNet] $gated
        } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
            if {!$gated} {
                lappend sinks $iterm
            }
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                walk $output 1
            }
        } else {
            if {!$gated} {
                lappend sinks $iterm
            }
            if {[regexp {^sg13g2_(sdf|df)} $master] && $pin eq "CLK"} {
                lappend registers [list $iterm $gated]
            }
        }
    }
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts [format "%-10s %7s %-44s %5s %6s %6s %5s %7s %7s %7s" \
    clock sinks "ungated buffers" pins slew_u slew_a over arr_u arr_g port_dev]
foreach port {core_clk link0_clk link1_clk link2_clk link3_clk ring_clk} {
    set root [[[pad_of $port] findITerm p2c] getNet]
    foreach iterm [real_loads $root] {
        if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            set root [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set buffers {}
    set sinks {}
    set registers {}
    set tree_pins {}
    walk $root 0
    if {[llength $registers] == 0} {
        fail "$port reaches no register"
    }

    # Slew at every tree pin below the pad or mux net, at the corner read.
    # The rdo_clk output pad is left out, since its gate drives it directly.
    set worst_ungated 0.0
    set worst_all 0.0
    set over 0
    foreach entry $tree_pins {
        lassign $entry iterm gated
        if {[$iterm getNet] eq $root || [[[$iterm getInst] getMaster] isPad]} {
            continue
        }
        set slew [get_property [sta_pin $iterm] slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at [[$iterm getInst] getName]"
        }
        set worst_all [expr {max($worst_all, $slew)}]
        if {!$gated} {
            set worst_ungated [expr {max($worst_ungated, $slew)}]
        }
        if {$slew > 0.15} {
            incr over
        }
    }

    # Mean rising arrival at ungated and gated registers
    set ungated {}
    set gated {}
    set all {}
    foreach entry $registers {
        lassign $entry iterm below_gate
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        lappend all $arrival
        if {$below_gate} {
            lappend gated $arrival
        } else {
            lappend ungated $arrival
        }
    }

    # Link capture registers against the mean of their clock's registers
    set deviation ""
    if {[string match link* $port]} {
        set link [string index $port 4]
        set deviation 0.0
        foreach data [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat link${link}_data\[ $bit \]}] link${link}_frame] {
            foreach inst [port_registers $data] {
                set offset [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - [mean $all]}]
                if {abs($offset) > abs($deviation)} {
                    set deviation $offset
                }
            }
        }
        set deviation [format %.3f $deviation]
    }
    set sizes [join [lmap {master count} $buffers {string cat [string range $master 7 end] " " $count}] ", "]
    puts [format "%-10s %7d %-44s %5d %6.3f %6.3f %5d %7.3f %7.3f %7s" $port [llength $sinks] $sizes \
        [llength $tree_pins] $worst_ungated $worst_all $over [mean $ungated] [mean $gated] $deviation]
}
puts "ungated_trees: $corner corner, slew and arrival in ns; arr_u and arr_g are the mean arrivals at ungated and gated registers, port_dev the capture register farthest from the mean of all registers"
