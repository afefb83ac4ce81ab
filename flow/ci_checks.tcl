# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks on a placed stage
# ============================================================================

source flow/lib.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place_gp"}]
read_db $build/$stage.odb
read_kit_libs

set failures {}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# A name that matches nothing is only a warning in the timer, so the
# messages of reading the SDC are kept and searched.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

sta::redirect_string_begin
read_constraints $mode
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
        lappend failures "$mode sdc: $line"
    }
}

sta::redirect_string_begin
check_setup -no_clock -generated_clocks -loops
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
    lappend failures "$mode setup: $setup_messages"
}

# The timer counts an endpoint as unconstrained when it is reached only from
# inputs that the SDC bounds by set_max_delay alone, and a port that carries
# a generated clock. Both are constrained, so only other endpoints fail.
set bounded_inputs [get_ports -quiet {rst_n frame_strobe scan_in[*]}]
set clock_outputs {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_outputs [get_full_name $source]
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [split [string trim [sta::redirect_string_end]] "\n"]
set bounded_names {}
foreach port $bounded_inputs {
    lappend bounded_names [get_full_name $port]
}
set unbounded 0
foreach line [lrange $unconstrained 1 end] {
    set name [string trim $line]
    if {$name eq "" || $name in $clock_outputs} {
        continue
    }
    set starts {}
    foreach start [get_fanin -to [get_pins -quiet $name] -startpoints_only -flat] {
        lappend starts [get_full_name $start]
    }
    foreach start $starts {
        if {$start ni $bounded_names && ![string match sg13g2_tie* [get_property [get_cells -quiet -of_objects $start] ref_name]]} {
            incr unbounded
            if {$unbounded <= 20} {
                lappend failures "$mode unconstrained endpoint $name from $start"
            }
            break
        }
    }
}

if {$mode ne "func"} {
    foreach failure $failures {
        puts "ci-flow: FAIL $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
    puts "ci-flow: $mode constraints pass on $stage"
    exit
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [dbu 0.005]
set macros [concat [instances_of RM_IHPSG13_*]]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The rails reach cells only once they sit in rows, so a scratch legal
# placement, never saved, comes first.
detailed_placement
foreach net {VDD VSS} {
    set report $reports/$stage.$net.grid.rpt
    file delete $report
    if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $report} message]} {
        lappend failures "$net grid: $message"
    }
    if {[file exists $report] && [file size $report] > 0} {
        lappend failures "$net grid: unconnected pins, see $report"
    }
}
foreach net {IOVDD IOVSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend failures "no $net net on the pad ring"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "ci-flow: FAIL $failure"
}
if {[llength $failures]} {
    puts "ci-flow: [llength $failures] failures on $stage"
    exit 1
}
puts "ci-flow: $mode constraints, macros and supplies pass on $stage"
