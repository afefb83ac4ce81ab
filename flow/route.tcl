# ============================================================================
# route.tcl : global route, antennas, fill, detailed route
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage 4_4_cts_shift
hide_forwarded_outputs
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The routed database can no longer be rebuffered, so slew, capacitance,
# setup and hold are repaired here, on the global routes. Extraction loaded
# SRAM pins and long request nets over their limits, so slew and
# capacitance keep a 20% margin.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt.electrical.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The detailed routes run longer than the global ones, so the ratio keeps a
# 30% margin here and the routed nets are checked again below.
set diode_cell sg13g2_antennanp
unset_dont_use $diode_cell
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_1_grt.antenna.rpt
set_dont_use $dont_use
save_stage 5_1_grt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break Metal1 spacing beside some
# cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The detailed router may use Metal1 too, beside the pins.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
detailed_route \
    -droute_end_iter 64 \
    -output_drc $reports/5_2_route.drc.rpt \
    -verbose 1

# Nets still over the antenna ratio get diodes and are routed again, at
# most twice, since each round reruns the router.
unset_dont_use $diode_cell
for {set round 0} {$round < 2 && [check_antennas -report_file $reports/5_2_route.antenna.rpt]} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 3
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -droute_end_iter 64 \
        -output_drc $reports/5_2_route.drc.rpt \
        -verbose 1
}
set_dont_use $dont_use
check_antennas -report_file $reports/5_2_route.antenna.rpt
save_stage 5_2_route
