# ============================================================================
# idle_power.tcl : power groups of one activity file
# ============================================================================

# Run from the project root: NETLIST=FILE SPEF=FILE SAIF=FILE SCOPE=PATH REPORT=FILE sta -exit idle_power.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}

read_verilog $::env(NETLIST)
link_design leine_hsu

# ----------------------------------------------------------------------------
# Propagated clocks and parasitics
# ----------------------------------------------------------------------------

# The SDC propagates the clocks only once the tree is built, and ideal
# clocks would leave the tree's wires out of the clock power.
set ::clock_tree_built 1
read_sdc flow/leine_hsu.func.sdc
foreach clock [get_clocks *] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

read_spef $::env(SPEF)
set annotation $::env(REPORT).spef
report_parasitic_annotation > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no parasitic annotation report in $annotation"
}
puts "spef_nets [llength [get_nets *]]"
puts "spef_unannotated $unannotated"

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

# ----------------------------------------------------------------------------
# Report groups
# ----------------------------------------------------------------------------

report_power -digits 4 > $::env(REPORT)
set channel [open $::env(REPORT)]
set report [read $channel]
close $channel
puts $report

set names {Sequential Combinational Clock Macro Pad Total}
array set power {}
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]
        && $group in $names} {
        if {[info exists power($group)] || ![string is double -strict $total]} {
            error "report_power group $group repeated or unreadable: $line"
        }
        set power($group) $total
    }
}
foreach group $names {
    if {![info exists power($group)]} {
        error "report_power gave no $group group"
    }
}

# The printed groups must add up to the total, else a line was misread.
set sum 0.0
foreach group [lrange $names 0 end-1] {
    set sum [expr {$sum + $power($group)}]
}
if {abs($sum - $power(Total)) > 1e-3 * $power(Total) + 1e-9} {
    error "report_power groups add up to $sum W against a total of $power(Total) W"
}

foreach group $names {
    puts "GROUP $group $power($group)"
}
