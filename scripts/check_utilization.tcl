# ============================================================================
# check_utilization.tcl : final core utilization against its 52% target
# ============================================================================

# Run from the project root: openroad -exit scripts/check_utilization.tcl
# Optional: DB=FILE checks another database.

source flow/setup.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
read_db $file

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Utilization counts standard cells and SRAMs over the core, as sign-off
# does, with fill cells left out. The figure is held to 52% as rounded to
# whole percent.
set low  51.5
set high 52.5

set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "check_utilization: $file"
puts [format "check_utilization: cell_area_um2    %12.0f" $cell_area]
puts [format "check_utilization: macro_area_um2   %12.0f" $macro_area]
puts [format "check_utilization: fill_area_um2    %12.0f" $fill_area]
puts [format "check_utilization: core_area_um2    %12.0f" $core_area]
puts [format "check_utilization: utilization_pct  %12.2f" $percent]

if {$percent < $low || $percent >= $high} {
    puts [format "check_utilization: FAIL utilization %.2f%% is outside %.1f%% to %.1f%%" $percent $low $high]
    puts "check_utilization: FAILED"
    exit 1
}
puts "check_utilization: PASSED"
