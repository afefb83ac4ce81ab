# ============================================================================
# place.tcl : global placement, scan chains, repair, legal placement
# ============================================================================

source flow/lib.tcl

# make ci-flow stops after global placement
set last_stage [expr {[info exists ::env(LAST_STAGE)] ? $::env(LAST_STAGE) : "3_5_place_dp"}]

load_stage 2_4_pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------------

# The SRAMs' read outputs are weak (64 fF at most), and the placer spreads
# their loads up to a few hundred um from the pin edge. Every B_DOUT net with
# a load more than 40 um from its pin gets a buf_4 just outside the macro at
# the pin, so the pin drives a short net.
set block [ord::get_db_block]
set near [dbu 40]
set pin_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match B_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set loads {}
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set box [[$load getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            set far [expr {max($far, $distance)}]
            lappend loads [sta_pin $load]
        }
        if {$far <= $near || [llength $loads] == 0} {
            continue
        }
        if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
            set y [expr {[microns [$macro yMin]] - 2 * $row_height}]
        } else {
            set y [expr {[microns [$macro yMax]] + 2 * $row_height}]
        }
        set name sram_dout_buf_[llength $pin_buffers]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
            -location [list [microns $pin_x] $y] -buffer_name $name -net_name sram_dout_net_[llength $pin_buffers]
        lappend pin_buffers $name
    }
}
puts "flow: [llength $pin_buffers] SRAM read data nets buffered at the pin"

source flow/bus_repeaters.tcl

estimate_parasitics -placement
report_stage_timing 3_3_place_gp
save_stage 3_3_place_gp

if {$last_stage eq "3_3_place_gp"} {
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The timer holds scan_en and test_mode constant in function, and the
# resizer skips constant nets, so their case analysis is lifted while their
# fanout trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect

save_stage 3_4_place_resized

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup at the slow corner. The forwarded rdo_clk is ideal here, so its
# output paths read about 1 ns short until the tree is built and no repair
# at this stage can mend them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_5_place_dp
report_design_area

# Every instance's supply pins must reach the grid, which reaches the pads.
check_power_grid -net VDD -dont_require_terminals -error_file $reports/3_5_place_dp.vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $reports/3_5_place_dp.vss.rpt

save_stage 3_5_place_dp
