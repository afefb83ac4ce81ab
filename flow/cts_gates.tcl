# ============================================================================
# cts_gates.tcl : short ungated clock trunks, rebuilt after the trees
# ============================================================================

# Trial step, not in the Makefile. It reads the tree stage that flow/cts.tcl
# saves and writes 4_1_cts_gates beside it.

source flow/lib.tcl

load_stage 4_1_cts
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ungated part of each tree
# ----------------------------------------------------------------------------

# The builder spreads a balanced tree over the box of all ungated sinks, so
# every clock runs a few dozen buf_8 in every cycle, idle or not. Each
# trunk is taken out here, from the pad or the clock mux down to the first
# cell that is not a tree buffer: clock gates, ungated registers and the
# scan inputs of the clock muxes.
proc trunk_root {port} {
    set pad [pad_of $port]
    set net [[$pad findITerm p2c] getNet]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

proc trunk_cells {net buffers_name sinks_name} {
    upvar $buffers_name buffers $sinks_name sinks
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            trunk_cells [[$inst findITerm X] getNet] buffers sinks
        } else {
            lappend sinks $iterm
        }
    }
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads split by location until each group holds at most count loads
# within span on either axis.
proc split_loads {loads count span} {
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $count && max($span_x, $span_y) <= $span} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                   [split_loads [lrange $sorted $half end] $count $span]]
}

proc place_buffer {master name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Leaf groups hold at most 8 loads within 250 um on a buf_4. Each level
# above takes at most 8 buffers on a buf_8 within twice the span of the
# level below, up to a single buffer on the root net.
set fanout      8
set leaf_span   [dbu 250]
set branch_span [dbu 600]
set hop_limit   [dbu 400]

set created 0
set removed 0
set trunk_buffers {}
foreach port {core_clk link0_clk link1_clk link2_clk link3_clk ring_clk} {
    set root [trunk_root $port]
    set buffers {}
    set sinks {}
    trunk_cells $root buffers sinks

    foreach sink $sinks {
        $sink disconnect
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }

    set loads [lmap sink $sinks {concat [centre $sink] [list $sink]}]
    set level 0
    while {1} {
        set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        set span   [expr {$level == 0 ? $leaf_span : $branch_span << ($level - 1)}]
        set groups [split_loads $loads $fanout $span]
        set next {}
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set buffer [place_buffer $master clktrunk_$created $x $y]
            lappend trunk_buffers $buffer
            incr created
            set output [[$buffer findITerm X] getNet]
            foreach load $group {
                [lindex $load 2] connect $output
            }
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set loads $next
        incr level
        if {[llength $loads] == 1} {
            break
        }
    }
    [lindex $loads 0 2] connect $root
    puts "flow: $port trunk of [llength $sinks] sinks on $level levels"
}
puts "flow: $removed trunk buffers removed, $created placed"

# Long hops

# A hop longer than 400 um gets a buf_8 halfway along it, again until no hop
# is that long, so that the trunk slew stays near the leaves'.
set repeated 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst $trunk_buffers {
        set driver [$inst findITerm X]
        lassign [centre $driver] driver_x driver_y
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [centre $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $hop_limit} {
                continue
            }
            set buffer [place_buffer sg13g2_buf_8 clktrunk_$created [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
            lappend trunk_buffers $buffer
            incr created
            incr repeated
            $iterm disconnect
            $iterm connect [[$buffer findITerm X] getNet]
            [$buffer findITerm A] connect [$driver getNet]
            set changed 1
        }
    }
}
puts "flow: $repeated repeaters on long trunk hops"

# ----------------------------------------------------------------------------
# Checks and stage
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

set ::clock_tree_built 1
read_constraints
hide_forwarded_outputs
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports/4_1_cts_gates.skew.rpt
report_clock_skew -hold -digits 3 >> $reports/4_1_cts_gates.skew.rpt
report_stage_timing 4_1_cts_gates

save_stage 4_1_cts_gates
