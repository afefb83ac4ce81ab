# ============================================================================
# droute.tcl : fill cells and detailed route
# ============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage 5_1_grt
set_dont_use $dont_use

route_with_diodes $reports/5_2_route.drc.rpt $reports/5_2_route.antenna.rpt
save_stage 5_2_route
