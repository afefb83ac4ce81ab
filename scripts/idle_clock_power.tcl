# ============================================================================
# idle_clock_power.tcl : idle clock power by clock and tree section
# ============================================================================

# Run from the project root:
#   openroad -exit -no_init -threads 2 scripts/idle_clock_power.tcl
# DB, SAIF and SCOPE default to the final database and the idle activity of
# scripts/idle_power.sh. PARASITICS is none (the idle power check's basis,
# ideal clocks), placement, or a SPEF file (both with propagated clocks).

source flow/lib.tcl

set database   [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set activity   [expr {[info exists ::env(SAIF)] ? $::env(SAIF) : "build/checks/power/idle.saif.window"}]
set scope      [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "idle_power_replay/dut"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "none"}]

# ----------------------------------------------------------------------------
# Database, typical corner and activity
# ----------------------------------------------------------------------------

read_db $database
foreach lib $libs(typ) {
    read_liberty $lib
}
if {$parasitics ne "none"} {
    set ::clock_tree_built 1
}
read_constraints
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics ne "none"} {
    read_spef $parasitics
}

read_saif -scope $scope $activity
report_activity_annotation

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set period 10.0e-9

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Every cell on a clock net is recorded with its clock, the gates above it
# and its power. Clock muxes are followed through their functional input
# alone, since test_mode is held low in function.
proc is_unit_gate {name} {
    return [regexp {u_clock_gate|u_gate\.|u_rdo_clock_gate} $name]
}

proc walk_clock {net clock gates} {
    global cells children scene
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_mux2_* $master] && $pin ne "A0"} {
            continue
        }
        if {[info exists cells($name)]} {
            continue
        }
        switch -glob $master {
            sg13g2_IOPadIn  { set kind input;    set output p2c }
            sg13g2_IOPad*   { set kind output;   set output "" }
            sg13g2_mux2_*   { set kind mux;      set output X }
            sg13g2_buf_*    { set kind buffer;   set output X }
            sg13g2_slgcp_*  { set kind gate;     set output GCLK }
            sg13g2_*df*     { set kind register; set output "" }
            RM_IHPSG13_*    { set kind macro;    set output "" }
            default         { set kind other;    set output "" }
        }
        set sta_inst [sta::find_instance $name]
        set density  [lindex [get_property [get_pins $name/$pin] activity] 0]
        set cells($name) [list $clock $kind $gates $density {*}[sta::instance_power $sta_inst $scene]]
        lappend children([$net getName]) $name
        if {$output ne ""} {
            set next [$inst findITerm $output]
            if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                set below $gates
                if {$kind eq "gate"} {
                    lappend below $name
                }
                set children($name) [[$next getNet] getName]
                walk_clock [$next getNet] $clock $below
            }
        }
    }
}

set clocks {core_clk link0_clk link1_clk link2_clk link3_clk ring_clk}
foreach clock $clocks {
    walk_clock [[$block findBTerm $clock] getNet] $clock {}
}

# A tree cell is on a branch when a gate lies below it, else it is a leaf.
proc reaches_gate {name} {
    global cells children
    if {![info exists children($name)] || ![info exists children($children($name))]} {
        return 0
    }
    foreach load $children($children($name)) {
        set kind [lindex $cells($load) 1]
        if {$kind eq "gate" || ($kind in {buffer mux} && [reaches_gate $load])} {
            return 1
        }
    }
    return 0
}

# Units by hierarchy: a unit gate names its unit, else the register's path
# does, and flattened signals of the core level keep the core level.
proc unit_of {name} {
    set path [string map {\\ ""} $name]
    if {[regexp {^u_core\.(g_front\[\d\]\.(u_link_rx|u_anode_fifo|g_sync_lane\.u_sync_queue))\.} $path -> unit]} {
        return $unit
    }
    if {[regexp {^u_core\.(g_bank\[\d\])\.} $path -> unit]} {
        return $unit
    }
    if {[regexp {^u_core\.(u_[a-z_]+)(\[\d+\])?\.} $path -> unit]} {
        return $unit
    }
    if {[regexp {^u_core\.(g_front\[\d\])\.} $path -> unit]} {
        return "$unit (core level)"
    }
    if {[regexp {^u_core\.(g_link_clock\[\d\])\.} $path -> unit]} {
        return $unit
    }
    return "hsu_core (core level)"
}

# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

set sections {
    trunk        "Root to gates (pad, mux, buffers)"
    unit_gate    "Unit gates"
    root_enable  "Load-enable gates on the root tree"
    unit_branch  "Unit gates to load-enable gates (buffers)"
    unit_enable  "Load-enable gates below unit gates"
    leaf_root    "Leaf buffers, ungated"
    leaf_unit    "Leaf buffers, below a unit gate"
    leaf_enable  "Leaf buffers, below a load-enable gate"
    reg_root     "Registers, ungated"
    reg_unit     "Registers, below a unit gate"
    reg_enable   "Registers, below a load-enable gate"
}

foreach {key title} $sections {
    foreach clock $clocks {
        set power($key,$clock) 0.0
        set count($key,$clock) 0
    }
}

foreach name [array names cells] {
    lassign $cells($name) clock kind gates density internal switching leakage total
    set under_unit   0
    set under_enable 0
    foreach gate $gates {
        if {[is_unit_gate $gate]} {
            set under_unit 1
        } else {
            set under_enable 1
        }
    }
    set key ""
    switch $kind {
        input - mux {
            set key trunk
        }
        buffer {
            if {[reaches_gate $name]} {
                set key [expr {$under_unit ? "unit_branch" : "trunk"}]
            } elseif {$under_enable} {
                set key leaf_enable
            } elseif {$under_unit} {
                set key leaf_unit
            } else {
                set key leaf_root
            }
        }
        gate {
            if {[is_unit_gate $name]} {
                set key unit_gate
            } else {
                set key [expr {$under_unit ? "unit_enable" : "root_enable"}]
            }
        }
        register {
            set key [expr {$under_enable ? "reg_enable" : ($under_unit ? "reg_unit" : "reg_root")}]
            set owner $name
            foreach gate $gates {
                if {[is_unit_gate $gate]} {
                    set owner $gate
                    break
                }
            }
            set unit [unit_of $owner]
            set entry "$clock,$unit"
            if {![info exists registers($entry)]} {
                set registers($entry) {0 0 0 0.0}
            }
            lassign $registers($entry) all clocked every unit_power
            incr all
            if {$density > 0.0} {
                incr clocked
                set unit_power [expr {$unit_power + $total}]
            }
            if {$density >= 0.99 * 2.0 / $period} {
                incr every
            }
            set registers($entry) [list $all $clocked $every $unit_power]
            if {$density == 0.0} {
                set key ""
            }
        }
    }
    if {$key ne ""} {
        set power($key,$clock) [expr {$power($key,$clock) + $total}]
        incr count($key,$clock)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rule [string repeat - 118]
puts "\nidle_clock_power: [file tail $database], parasitics $parasitics, activity [file tail $activity]"
puts "Power in mW, cell count in brackets. Registers are counted when their clock pin toggles."
puts $rule
puts [format "%-44s %s" Section [join [lmap clock $clocks {format %11s $clock}] ""]][format %11s all]
puts $rule
set totals {}
foreach {key title} $sections {
    set line [format "%-44s" $title]
    set sum 0.0
    set cell_sum 0
    foreach clock $clocks {
        append line [format "%6.3f %4s" [expr {1e3 * $power($key,$clock)}] "($count($key,$clock))"]
        set sum [expr {$sum + $power($key,$clock)}]
        incr cell_sum $count($key,$clock)
    }
    puts "$line[format "%6.3f %4s" [expr {1e3 * $sum}] "($cell_sum)"]"
}
puts $rule

# Tree alone: every section but the registers
set line [format "%-44s" "Clock tree (buffers, gates, pad, mux)"]
set tree_all 0.0
foreach clock $clocks {
    set tree 0.0
    foreach {key title} $sections {
        if {![string match reg_* $key]} {
            set tree [expr {$tree + $power($key,$clock)}]
        }
    }
    set tree_all [expr {$tree_all + $tree}]
    append line [format "%6.3f      " [expr {1e3 * $tree}]]
}
puts "$line[format %6.3f [expr {1e3 * $tree_all}]]"
puts $rule

puts "\nRegisters by unit"
puts [string repeat - 86]
puts [format "%-12s %-40s %9s %9s %9s %11s" Clock Unit Registers Clocked "Every cycle" "Power (mW)"]
puts [string repeat - 86]
foreach entry [lsort [array names registers]] {
    lassign [split $entry ,] clock unit
    lassign $registers($entry) all clocked every unit_power
    if {$clocked > 0} {
        puts [format "%-12s %-40s %9d %9d %9d %11.3f" $clock $unit $all $clocked $every [expr {1e3 * $unit_power}]]
    }
}
set quiet {}
foreach entry [lsort [array names registers]] {
    lassign [split $entry ,] clock unit
    if {[lindex $registers($entry) 1] == 0} {
        lappend quiet "$unit ($clock, [lindex $registers($entry) 0])"
    }
}
puts [string repeat - 86]
puts "Units with no register clocked: [join $quiet {, }]"

# ----------------------------------------------------------------------------
# Report groups
# ----------------------------------------------------------------------------

# The same standard-cell sum as scripts/idle_power.tcl, so that idle and
# full load can be compared on one basis.
set groups_report $reports/idle_clock_power.groups.rpt
report_power > $groups_report
set channel [open $groups_report]
set text [read $channel]
close $channel
puts "\n$text"
set cell_power 0.0
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        set cell_power [expr {$cell_power + $total}]
    }
}
puts [format "STDCELL_POWER %.6e W" $cell_power]
