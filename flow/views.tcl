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

# The slow corner takes the wires 11% above nominal and the fast one 11%
# below, as sign-off does.
set rc_factor(slow) 1.11
set rc_factor(typ)  1.00
set rc_factor(fast) 0.89

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
adjust_rc -res_factor $rc_factor($corner) -cc_factor $rc_factor($corner) -gndc_factor $rc_factor($corner)
write_spef $views/$design.$corner.spef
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
