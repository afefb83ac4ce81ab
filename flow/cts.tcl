# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

source flow/lib.tcl

load_stage 3_5_place_dp
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8 on every net, clocks included, so
# leaf clusters hold at most 8 sinks and the trunks are buffered every
# 200 um. The clock gates are not sinks: each gate heads the tree of its
# own registers. Every net of the tree, gated ones included, starts on a
# buf_8, which the gates' weak outputs can drive.
# Non-default rules are left off because repair on a tree that carries them
# can stop on a database error. Dummy loads are left off because the tree
# builder finds no layout master for them with both corners loaded.
set cluster_size      8
set cluster_diameter  60
set buffer_distance   200

clock_tree_synthesis \
    -root_buf sg13g2_buf_8 \
    -tree_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -apply_ndr none \
    -dont_use_dummy_load

# The tree builder leaves some trunk nets with 16 loads. Each is split by
# location into groups of 8, each group on a buf_8 of its own.
proc clock_drivers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_* [$inst getName]] || [string match clksplit_* [$inst getName]]} {
            lappend found [$inst findITerm X]
        } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend found [$inst findITerm GCLK]
        }
    }
    return $found
}

set fanout_limit 8
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
    set crowded 0
    foreach driver [clock_drivers] {
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && ![$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
            }
        }
        if {[llength $loads] <= $fanout_limit} {
            continue
        }
        incr crowded
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
            set pins {}
            foreach entry [lrange $loads $first [expr {$first + $fanout_limit - 1}]] {
                set iterm [lindex $entry 1]
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
                -buffer_name clksplit_$split -net_name clksplit_net_$split
            incr split
        }
    }
    if {!$crowded} {
        break
    }
}
puts "flow: $split buffers split crowded clock nets"

# Long leaves

# Some leaf nets, whose loads are registers, gates and SRAMs, still spread
# over several hundred um, and their far sinks see more than 150 ps of slew
# at typical, about 160 ps at slow. Such a net's loads are split by location
# into groups no wider than 100 um, and each group gets a buf_8 at its
# middle.
proc load_groups {loads limit} {
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] < 2 || max($span_x, $span_y) <= $limit} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [load_groups [lrange $sorted $half end] $limit]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_slew  0.16
set leaf_span  [dbu 200]
set group_span [dbu 100]
set near       [dbu 50]
set repeated 0
foreach driver [clock_drivers] {
    if {[string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set net [$driver getNet]
    if {$net eq "NULL"} {
        continue
    }
    set origin [[$driver getInst] getBBox]
    set driver_x [expr {([$origin xMin] + [$origin xMax]) / 2}]
    set driver_y [expr {([$origin yMin] + [$origin yMax]) / 2}]
    set loads {}
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm isOutputSignal]} {
            continue
        }
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set loads {}
            break
        }
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
            set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        } else {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[llength $loads] == 0 || [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $leaf_span} {
        continue
    }
    set worst 0.0
    foreach load $loads {
        set iterm [lindex $load 2]
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $leaf_slew} {
        continue
    }
    foreach group [load_groups $loads $group_span] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $near} {
            continue
        }
        set pins {}
        foreach load $group {
            set iterm [lindex $load 2]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkleaf_$repeated -net_name clkleaf_net_$repeated
        incr repeated
    }
}
puts "flow: $repeated buffers shorten long clock leaves"

# Readout port registers

# The tree builder puts rdo_byte_valid at the foot of the readout unit's
# gated tree and rdo_byte behind a second gate below it, up to 1.1 ns after
# the other port registers. Both are hung on one buffer of their own, fed
# from the first buffer after the readout clock gate.
proc clock_driver {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return $candidate
        }
    }
    return ""
}

proc gate_ahead {iterm} {
    set chain {}
    for {set driver [clock_driver $iterm]} {$driver ne ""} {set driver [clock_driver [[$driver getInst] findITerm A]]} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            return [list [$driver getInst] $chain]
        }
        if {![string match sg13g2_buf_* $master]} {
            break
        }
        lappend chain [$driver getInst]
    }
    return [list "" $chain]
}

set block [ord::get_db_block]
set valid_clock [[$block findInst {u_core.rdo_byte_valid$_DFF_PN0_}] findITerm CLK]
lassign [gate_ahead $valid_clock] readout_gate valid_chain
lassign [gate_ahead [[$block findInst {u_core.rdo_byte\[0\]$_DFF_PN0_}] findITerm CLK]] byte_gate byte_chain
if {$readout_gate eq "" || $byte_gate eq "" || [llength $valid_chain] < 2} {
    error "readout port registers: clock gates not found"
}
set sinks [list $valid_clock [$byte_gate findITerm CLK]]
set source_net [[[lindex $valid_chain end] findITerm X] getNet]

set x 0
set y 0
foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $sinks]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $sinks]}]
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] rdo_port_clkbuf]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
set port_net [odb::dbNet_create $block rdo_port_clk]
$port_net setSigType CLOCK
[$port_buffer findITerm A] connect $source_net
[$port_buffer findITerm X] connect $port_net
foreach sink $sinks {
    $sink disconnect
    $sink connect $port_net
}

# Tree buffers left without a load are removed.
set chain_names {}
foreach buffer [concat $valid_chain $byte_chain] {
    lappend chain_names [$buffer getName]
}
set removed 1
while {$removed} {
    set removed 0
    foreach name $chain_names {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
            continue
        }
        set output [[$buffer findITerm X] getNet]
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            set removed 1
        }
    }
}
puts "flow: readout port registers on rdo_port_clkbuf behind [[lindex $valid_chain end] getName]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports/4_1_cts.skew.rpt
report_clock_skew -hold -digits 3 >> $reports/4_1_cts.skew.rpt

detailed_placement
global_connect
save_stage 4_1_cts

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# The SDC propagates every clock once the tree exists.
set ::clock_tree_built 1
read_constraints
hide_forwarded_outputs
estimate_parasitics -placement
report_stage_timing 4_1_cts

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Enable nets of the clock gates and other data nets that the tree moved
# are repaired for slew and capacitance first.
repair_design

# Setup is repaired against the slow corner and hold against the fast one,
# both loaded. The delay cells serve hold only. A margin of 30 ps was seen
# to leave nothing at sign-off, so 50 ps is kept.
set hold_margin 0.05
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp

# Setup repair can string dozens of single buffers on one side path and
# then fail on it. Such strings are taken out, and the path is repaired
# again by sizing alone. An empty list would strip every buffer, clock
# tree included, so it is checked first.
set strings {}
foreach inst [instances_of sg13g2_buf_*] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend strings [$inst getName]
        }
    }
}
puts "flow: [llength $strings] buffers in strings removed"
if {[llength $strings]} {
    remove_buffers {*}$strings
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering
}

# Hold repair may not give up setup. Given the choice, it put a delay cell on
# the driver of hit_time, ahead of the combiner's age compare as well.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_2_cts_repaired
report_clock_skew -setup -digits 3 >> $reports/4_1_cts.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_cts_repaired.electrical.rpt

save_stage 4_2_cts_repaired
