# ============================================================================
# scan_shift.tcl : stitched netlist and chain lengths from the database
# ============================================================================

# Run from the project root: DB=FILE OUT=DIR openroad -exit scan_shift.tcl

set file $::env(DB)
set out  $::env(OUT)
read_db $file
set block [ord::get_db_block]

# Pad fillers and corners have no function and no model.
set spacers {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[string match *SPACER [$master getType]] || [string match ENDCAP* [$master getType]]} {
        lappend spacers [$master getName]
    }
}
write_verilog -remove_cells $spacers $out/netlist.v

# ----------------------------------------------------------------------------
# Trace each chain from its scan_in pad
# ----------------------------------------------------------------------------

# Follow the scan data pins from net to net, through the buffers and
# inverters that repair put on the way. A lockup latch passes the bit on
# within the same cycle, so only flip-flops count towards the length.
proc next_stages {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend found [list lockup $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set found [concat $found [next_stages [[$inst findITerm X] getNet] $inverted]]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set found [concat $found [next_stages [[$inst findITerm Y] getNet] [expr {!$inverted}]]]
        }
    }
    return $found
}

set channel [open $out/chains.txt w]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }

    # The pad between the port and the core
    set pad ""
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        error "no pad on scan_in\[$chain\]"
    }
    set net [[$pad findITerm p2c] getNet]

    set flops 0
    set lockups 0
    set inverted 0
    set visited [dict create]
    while 1 {
        set stages [next_stages $net $inverted]
        if {[llength $stages] == 0} {
            break
        }
        if {[llength $stages] > 1} {
            error "chain $chain forks at net [$net getName]"
        }
        lassign [lindex $stages 0] kind inst inverted
        if {[dict exists $visited [$inst getName]]} {
            error "chain $chain loops at [$inst getName]"
        }
        dict set visited [$inst getName] 1
        if {$kind eq "flop"} {
            incr flops
        } else {
            incr lockups
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "chain $chain ends unconnected at [$inst getName]"
        }
    }
    puts $channel "chain $chain flops $flops lockups $lockups inverted $inverted tail [$inst getName]"
    incr stitched $flops
}

# Flip-flops that no chain reaches
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr plain_flops
    }
}
puts $channel "flops scan $scan_flops stitched $stitched plain $plain_flops"
close $channel
puts "scan_shift: wrote $out/netlist.v and $out/chains.txt"
