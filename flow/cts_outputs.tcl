# ============================================================================
# cts_outputs.tcl : readout output hold at the fast corner alone
# ============================================================================

source flow/lib.tcl

# The readout outputs are timed here with the fast corner alone, where
# rdo_clk gets its own latency. Their pads fall faster than the rdo_clk pad
# rises, so each output needs about 1 ns of delay behind the clock edge.
read_db $build/4_2_cts_repaired.odb
define_corners fast
foreach lib $libs(fast) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set outputs [get_ports {rdo_data[*] rdo_valid}]
report_checks -path_delay min -to $outputs -digits 3 -format full_clock_expanded \
    > $reports/4_3_cts_outputs.before.rpt

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Hold repair does not act on paths that end at an output port, so delay
# cells go in front of each output pad, one at a time, until the hold check
# at the pad pin passes with the margin. Eight cells bound the chain.
set margin     0.05
set delay_cell sg13g2_dlygate4sd3_1
set block      [ord::get_db_block]

proc hold_slack {port} {
    set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
    return [get_property $path slack]
}

set inserted 0
foreach port $outputs {
    set name [get_full_name $port]
    set pad_input [[pad_of $name] findITerm c2p]
    for {set count 0} {$count < 8 && [hold_slack $port] < $margin} {incr count} {
        insert_buffer -buffer_cell $delay_cell \
            -net [get_nets [[$pad_input getNet] getName]] \
            -load_pins [get_pins [[$pad_input getInst] getName]/c2p] \
            -buffer_name output_hold_$inserted -net_name output_hold_net_$inserted
        estimate_parasitics -placement
        incr inserted
    }
    puts [format "flow: %-12s hold slack %.3f ns after %d delay cells" $name [hold_slack $port] $count]
}
puts "flow: $inserted delay cells in front of the readout pads"

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay min -to $outputs -digits 3 -format full_clock_expanded \
    > $reports/4_3_cts_outputs.after.rpt

save_stage 4_3_cts_outputs
