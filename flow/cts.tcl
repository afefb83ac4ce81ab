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

unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -allow_setup_violations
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
