# ============================================================================
# floorplan.tcl : the frozen die and core, pad ring
# ============================================================================

source flow/lib.tcl

read_kit_lefs
read_kit_libs
read_verilog $build/1_synth.v
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

set needed    [expr {($macro_area + $area_growth * $cell_area) / $utilization}]
set from_area [expr {sqrt($needed)}]

# The macro stack sets a floor: two FIFOs around their channel, the gap to
# the banks, four banks with two pin channels and one back-to-back gap, and
# the north strip for the readout outputs. Four rows cover the rounding of
# the stacked macros to the row grid.
set fifo_height [microns [[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight]]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set bank_height [microns [$bank_master getHeight]]
set bank_width  [microns [$bank_master getWidth]]
set from_stack  [expr {2 * $fifo_height + $fifo_channel + $fifo_to_bank \
    + 4 * $bank_height + 2 * $bank_channel + $bank_gap + $north_strip + 4 * $row_height}]
set from_width  [expr {2 * ($bank_column_x + $bank_width) + $spine_width}]

# The outline was fixed at RTL freeze from these figures (Specification,
# Floorplan): the core and die below are set, not derived again, so a change
# of synthesis or repair cannot move them. A core under the macro stack or
# the bank width stops the flow; one under the area figure is reported, and
# the utilization check judges the final database.
set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_side    $frozen_die_side
foreach {name need} [list stack $from_stack width $from_width] {
    if {$need > min($core_width, $core_height)} {
        error "flow: the frozen core ($core_width x $core_height um) is under the $name figure [format %.1f $need] um"
    }
}
if {$from_area > min($core_width, $core_height)} {
    puts [format "flow: warning: the measured cells ask for a core of %.1f um, over the frozen one" $from_area]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set edge [expr {$seal_margin + $bondpad_depth + $pad_depth + $ring_margin}]
if {$die_side < max($core_width, $core_height) + 2 * $edge} {
    error "flow: the frozen die ($die_side um) leaves under $edge um for the pad ring"
}
set core_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site $site

set channel [open $reports/floorplan.txt w]
puts $channel [format "cell_area_um2        %10.0f" $cell_area]
puts $channel [format "macro_area_um2       %10.0f" $macro_area]
puts $channel [format "core_from_area_um    %10.1f" $from_area]
puts $channel [format "core_from_stack_um   %10.1f" $from_stack]
puts $channel [format "core_from_width_um   %10.1f" $from_width]
puts $channel [format "core_um              %10.2f x %.2f" $core_width $core_height]
puts $channel [format "die_um               %10.0f x %.0f" $die_side $die_side]
close $channel
puts "flow: core $core_width x $core_height um, die $die_side um"

# ----------------------------------------------------------------------------
# Pad ring and tracks
# ----------------------------------------------------------------------------

source flow/pad_ring.tcl

# Metal1 to Metal5 on the cells' own grid, which the kit's pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

save_stage 2_1_floorplan
