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
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
    set crowded 0
    foreach driver [tree_drivers] {
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [real_loads $net] {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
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

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_long_leaves 0.13 clkleaf

# Readout port registers

# The tree builder puts rdo_byte_valid at the foot of the readout unit's
# gated tree and rdo_byte behind a second gate below it, up to 1.1 ns after
# the other port registers. Both are hung on one buffer of their own, fed
# from the first buffer after the readout clock gate.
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

# Tree buffers left without a load are removed, up the chain.
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![$driver isOutputSignal]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set block [ord::get_db_block]
set valid_clock [[$block findInst {u_core.rdo_byte_valid$_DFF_PN0_}] findITerm CLK]
lassign [gate_ahead $valid_clock] readout_gate valid_chain
lassign [gate_ahead [[$block findInst {u_core.rdo_byte\[0\]$_DFF_PN0_}] findITerm CLK]] byte_gate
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
    set old [$sink getNet]
    $sink disconnect
    $sink connect $port_net
    remove_idle_buffers $old
}
puts "flow: readout port registers on rdo_port_clkbuf behind [[lindex $valid_chain end] getName]"

# Link port registers

# The tree builder spreads a link's capture registers over its link tree,
# and sign-off holds each port register to 0.5 ns of the mean arrival of the
# link clock's registers. The registers that the link's data and frame pads
# feed are grouped by location, no group wider than 100 um, and each group
# is hung on a buf_8 at its middle. The buffers are fed from the net ahead
# of the leaf that clocks the next stage (data_beat), so the port registers
# sit one buffer below it like any leaf. Fed from the root of the link
# tree, they came 0.77 to 0.93 ns ahead of the mean at slow (run
# closure_first). Liberty allows a fanout of 8, so groups that do not fit
# on that net go to the nearest net of the same tree level with room; in
# closure_second six link 3 buffers on one net gave it a fanout of 10.
# Only a D pin marks the next stage, because the scan chain may join the
# capture register's Q to a register of a gated tree at its SCD pin, as it
# did on link 2 in merge_mend, whose port registers then stopped with the
# FIFO write address.
proc next_stage_leaf {capture} {
    foreach iterm [[[$capture findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {[[$iterm getMTerm] getName] eq "D" && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
            set leaf [clock_driver $clock]
            if {$leaf ne "" && [string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} {
                return [[[$leaf getInst] findITerm A] getNet]
            }
        }
    }
    return ""
}

set link_buffers 0
foreach link {0 1 2 3} {
    set sinks {}
    set registers {}
    foreach port [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat link${link}_data\[ $bit \]}] link${link}_frame] {
        lappend registers {*}[port_registers $port]
    }
    foreach inst $registers {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
    if {[llength $sinks] != 9} {
        error "link $link: [llength $sinks] port registers found, 9 expected"
    }

    # A bus repeater may stand between a capture register and its next
    # stage, so the first register that reaches one directly is taken.
    set source_net ""
    foreach register $registers {
        set source_net [next_stage_leaf $register]
        if {$source_net ne ""} {
            break
        }
    }
    if {$source_net eq ""} {
        error "link $link: no leaf buffer found behind the capture registers"
    }
    set level_nets [list $source_net]
    set source_driver [clock_driver [lindex [$source_net getITerms] 0]]
    if {$source_driver eq ""} {
        error "link $link: the leaf's input net has no driver"
    }
    foreach iterm [[[[$source_driver getInst] findITerm A] getNet] getITerms] {
        set sibling [$iterm getInst]
        if {[$iterm isInputSignal] && $sibling ne [$source_driver getInst]
                && [string match sg13g2_buf_* [[$sibling getMaster] getName]]} {
            lappend level_nets [[$sibling findITerm X] getNet]
        }
    }
    set groups {}
    foreach group [load_groups $sinks [dbu 100]] {
        if {[llength $group] > 8} {
            set group [lsort -integer -index 1 $group]
            lappend groups [lrange $group 0 4] [lrange $group 5 end]
        } else {
            lappend groups $group
        }
    }
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set name link${link}_port_clkbuf_$link_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block link${link}_port_clk_$link_buffers]
        $net setSigType CLOCK
        set feed ""
        foreach candidate $level_nets {
            if {[llength [real_loads $candidate]] >= $fanout_limit} {
                continue
            }
            if {$candidate eq $source_net} {
                set feed $candidate
                break
            }
            set origin [[[clock_driver [lindex [$candidate getITerms] 0]] getInst] getBBox]
            set distance [expr {abs([$origin xMin] - $x) + abs([$origin yMin] - $y)}]
            if {$feed eq "" || $distance < $feed_distance} {
                set feed $candidate
                set feed_distance $distance
            }
        }
        if {$feed eq ""} {
            error "link $link: no clock net of the leaf's level has room for a port buffer"
        }
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        foreach sink $group {
            set clock [lindex $sink 2]
            set old [$clock getNet]
            $clock disconnect
            $clock connect $net
            remove_idle_buffers $old
        }
        incr link_buffers
    }
}
puts "flow: $link_buffers buffers carry the link port registers"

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
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_2_cts_repaired
report_clock_skew -setup -digits 3 >> $reports/4_1_cts.skew.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/4_2_cts_repaired.electrical.rpt
report_fanout $reports/4_2_cts_repaired.electrical.rpt

save_stage 4_2_cts_repaired
