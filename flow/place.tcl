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
