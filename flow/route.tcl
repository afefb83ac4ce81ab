# ============================================================================
# route.tcl : global route, antennas, fill, detailed route
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage 4_3_cts_outputs
hide_forwarded_outputs
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage_timing 5_1_grt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set diode_cell sg13g2_antennanp
unset_dont_use $diode_cell
repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/5_1_grt.antenna.rpt
set_dont_use $dont_use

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

check_antennas -report_file $reports/5_2_route.antenna.rpt
save_stage 5_2_route
