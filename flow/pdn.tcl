# ============================================================================
# pdn.tcl : core ring, straps, rails and SRAM stripes
# ============================================================================

source flow/lib.tcl

load_stage 2_3_macro

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# The ring takes the VDD and VSS pads' feeds. On TopMetal2 its two lines are
# wider than 5 um, so they keep 5 um apart (TM2.bR), as the straps do.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset [expr {$tm1_pitch / 2}] -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset [expr {$tm2_pitch / 2}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Horizontal Metal5 stripes
# cross them and join the TopMetal1 straps above. The pitch is shorter than
# the 47 um band of VDD! pins at the pin edge, so a VDD stripe crosses that
# band in either orientation, and it leaves Metal5 tracks for the buses.
define_pdn_grid -name sram -macro -cells $sram_names -halo $macro_halo -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -spacing $sram_stripe_gap \
    -pitch $sram_stripe_pitch -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

pdngen

save_stage 2_4_pdn
