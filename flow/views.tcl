# ============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ============================================================================

source flow/setup.tcl

# With several corners loaded, a timing model takes the slow clock-to-output
# at every corner, so make runs this script once for each corner and mode.
set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set name   [expr {$mode eq "func" ? "$design.$corner" : "$design.$mode.$corner"}]
set views  $build/views
file mkdir $views

read_db $build/6_final.odb
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}

set ::clock_tree_built 1
read_sdc flow/$design.$mode.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction stage wrote the corner's SPEF from one rule set, with the
# capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off scales it.
if {$mode eq "func"} {
    file copy -force $build/6_final.$corner.spef $views/$design.$corner.spef
}
read_spef -corner $corner $views/$design.$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The board driver is left out of the model, or its delay would be counted
# into every input arc again by the level above.
set_drive 0 [all_inputs]
write_timing_model -library_name [string map {. _} $name] -cell_name $design $views/$name.lib

report_checks -path_delay min_max -group_path_count 3 -digits 3 > $views/$name.timing.rpt
report_tns >> $views/$name.timing.rpt
report_wns >> $views/$name.timing.rpt

# ----------------------------------------------------------------------------
# Layout views, once
# ----------------------------------------------------------------------------

if {$corner eq "typ" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.pg.v
    file copy -force flow/$design.func.sdc flow/$design.shift.sdc $views
    file copy -force $build/6_final.gds $views/$design.gds
    file copy -force $build/6_final.def $views/$design.def
}
