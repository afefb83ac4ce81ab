# ============================================================================
# unit_sizes.tcl : synthesized cells and flip-flops per unit
# ============================================================================

# Run from the project root: RTL_FILES="..." yosys -c scripts/unit_sizes.tcl
# Optional: OUT=FILE for the report (default build/flow/reports/unit_sizes.txt).

source flow/setup.tcl

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$reports/unit_sizes.txt"}]
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [glob rtl/*.v]}]
set slow_cells [lindex $libs(slow) 0]

set units {
    hsu_link_rx hsu_anode_fifo hsu_sync_queue hsu_merge hsu_combiner hsu_binner
    hsu_event_bus hsu_bank hsu_readout hsu_ring hsu_status
}

# ----------------------------------------------------------------------------
# Read, keeping the units apart
# ----------------------------------------------------------------------------

foreach lib $libs(slow) {
    yosys read_liberty -lib $lib
}
yosys read_slang --keep-hierarchy --std 1364-2005 --top $design --libdir rtl {*}$rtl_files
yosys hierarchy -check -top $design

# Each instance is elaborated as a module of its own, named unit$path.
foreach unit $units {
    yosys setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# ----------------------------------------------------------------------------
# Synthesis steps of flow/synth.tcl
# ----------------------------------------------------------------------------

yosys synth -top $design -flatten -noabc
yosys clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min
yosys opt_clean -purge

set dont_use_flags {}
foreach cell $dont_use {
    lappend dont_use_flags -dont_use $cell
}
yosys dfflibmap -liberty $slow_cells {*}$dont_use_flags
yosys opt
yosys abc -D $clock_period_ps -liberty $slow_cells {*}$dont_use_flags
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys setundef -zero
yosys opt_clean -purge

# ----------------------------------------------------------------------------
# Count by unit
# ----------------------------------------------------------------------------

set liberty_flags {}
foreach lib $libs(slow) {
    lappend liberty_flags -liberty $lib
}
file mkdir [file dirname $out]
set stat $out.stat
yosys tee -q -o $stat stat {*}$liberty_flags t:* t:sg13g2_buf_* %d t:sg13g2_IOPad* %d t:sg13g2_tie* %d t:RM_IHPSG13_* %d

# Logic cells as in the flow's synth_stat_logic report: buffers, ties, pads
# and SRAMs aside. The top module holds what hsu_core keeps outside units.
set channel [open $stat]
set module ""
foreach line [split [read $channel] \n] {
    if {[regexp {^=== (\S+)} $line -> module]} {
        set unit top
        foreach name $units {
            if {[string match "$name\$*" $module]} {
                set unit $name
            }
        }
        continue
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        set cells($unit) [expr {[info exists cells($unit)] ? $cells($unit) + $count : $count}]
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+sg13g2_(dfrbp|sdfrbp|dl)\S*$} $line -> count]} {
        set flops($unit) [expr {[info exists flops($unit)] ? $flops($unit) + $count : $count}]
    }
}
close $channel

set report [open $out w]
set total_cells 0
set total_flops 0
puts $report [format "%-16s %8s %10s" unit cells flip-flops]
foreach unit [concat $units top] {
    if {![info exists cells($unit)]} {
        error "no cells counted for $unit"
    }
    set count [expr {[info exists flops($unit)] ? $flops($unit) : 0}]
    puts $report [format "%-16s %8d %10d" $unit $cells($unit) $count]
    incr total_cells $cells($unit)
    incr total_flops $count
}
puts $report [format "%-16s %8d %10d" total $total_cells $total_flops]
close $report
puts "unit_sizes: written to $out"
