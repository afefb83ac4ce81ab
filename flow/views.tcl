# ============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ============================================================================

source flow/setup.tcl

# With several corners loaded, a timing model takes the slow clock-to-output
# at every corner, so make runs this script once for each corner.
set corner $::env(CORNER)
set views  $build/views
file mkdir $views

read_db $build/6_final.odb
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}

set ::clock_tree_built 1
read_sdc flow/$design.func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction stage wrote the corner's SPEF, at sign-off's maximum RC at
# slow and minimum at fast.
file copy -force $build/6_final.$corner.spef $views/$design.$corner.spef
read_spef -corner $corner $views/$design.$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The board driver is left out of the model, or its delay would be counted
# into every input arc again by the level above.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib

report_checks -path_delay min_max -group_path_count 3 -digits 3 > $views/$design.$corner.timing.rpt
report_tns >> $views/$design.$corner.timing.rpt
report_wns >> $views/$design.$corner.timing.rpt

# ----------------------------------------------------------------------------
# Layout views, once
# ----------------------------------------------------------------------------

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.pg.v
    file copy -force flow/$design.func.sdc flow/$design.shift.sdc $views
    file copy -force $build/6_final.gds $views/$design.gds
    file copy -force $build/6_final.def $views/$design.def
}
