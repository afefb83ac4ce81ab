# ============================================================================
# idle_power.tcl : standard-cell power of one activity file
# ============================================================================

# Run from the project root: NETLIST=FILE SAIF=FILE SCOPE=PATH sta -exit idle_power.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}

read_verilog $::env(NETLIST)
link_design leine_hsu
read_sdc flow/leine_hsu.func.sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

# ----------------------------------------------------------------------------
# Standard cells alone
# ----------------------------------------------------------------------------

# The report's Macro and Pad groups hold the SRAMs and the pads, so the
# standard cells are its other groups.
report_power > $::env(REPORT)
set channel [open $::env(REPORT)]
set report [read $channel]
close $channel
puts $report

set cells 0.0
set groups {}
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        lappend groups $group
        if {$group in {Sequential Combinational Clock}} {
            set cells [expr {$cells + $total}]
        }
    }
}
if {[llength $groups] != 6} {
    error "report_power gave the groups {$groups}"
}
puts [format "STDCELL_POWER %.6e W" $cells]
