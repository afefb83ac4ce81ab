# ============================================================================
# scan_stitch.tcl : eight chains stitched by location
# ============================================================================

# Sourced by place.tcl after global placement. Chain i runs from the pad of
# scan_in[i] to the test_mode multiplexer of rdo_data[i], which synthesis
# left on the scan_in[i] net.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Flip-flops, their domains and the synchronizer first stages
# ----------------------------------------------------------------------------

# Domain: the top clock port behind the flip-flop's clock pin, in function.
set flops {}
foreach inst [instances_of sg13g2_sdf*] {
    set domain($inst) [source_port [$inst findITerm CLK]]
    if {$domain($inst) eq ""} {
        error "no clock port behind [$inst getName]"
    }
    lappend flops $inst
}

# A first stage takes its D from a flip-flop of another domain or straight
# from a pad, or its reset straight from the reset pad. A domain's part of a
# chain must not end on one, since its Q would then feed the chain's output
# multiplexer or a lockup latch, and the crossing check sees a second path
# out of the synchronizer. The stage1 registers of the synchronizer cells
# (hsu_sync_cell, hsu_reset_sync) count by name as well, because a
# placement buffer or the gate that joins rst_n and a link clear can stand
# between them and the other domain (disable_mend: link 1's arm and reset
# synchronizers ahead of lockup latches).
proc first_stage {inst} {
    global domain
    if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
        return 1
    }
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[info exists domain($driver)] && $domain($driver) ne $domain($inst)} {
                return 1
            }
            if {[string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
                return 1
            }
        }
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL"} {
        foreach iterm [$reset getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Eight vertical stripes of equal flip-flop count, one chain each. Within a
# stripe the domains follow one another, each as a snake over 50 um bands
# from south to north, so a chain changes domain at most four times.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set band [dbu 50.0]
set by_x {}
foreach inst $flops {
    lassign [centre $inst] x y
    lappend by_x [list $x $y $inst]
}
set by_x [lsort -integer -index 0 $by_x]

set total [llength $by_x]
set domain_order {link0_clk link1_clk link2_clk link3_clk ring_clk core_clk}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set ordered {}
    foreach clock $domain_order {
        set members {}
        foreach entry [lrange $by_x $first $last] {
            lassign $entry x y inst
            if {$domain($inst) ne $clock} {
                continue
            }
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend members [list $row $key $inst]
        }
        set segment [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $members]] {lindex $entry 2}]

        # Move first stages away from the end of the domain's part.
        set tail [expr {[llength $segment] - 1}]
        while {$tail > 0 && [first_stage [lindex $segment $tail]]} {
            incr tail -1
        }
        if {$tail < [llength $segment] - 1} {
            set keep [lindex $segment $tail]
            set segment [concat [lreplace $segment $tail $tail] [list $keep]]
        }
        lappend ordered {*}$segment
    }
    if {[llength $ordered] != $last - $first + 1} {
        error "chain $chain holds flip-flops of a clock outside $domain_order"
    }
    set chain_flops($chain) $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockup_master [$db findMaster $lockup_cell]
set tie_master    [$db findMaster [lindex $tie_high 0]]

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A negative-level latch on the launching clock holds the bit through the
# high phase, so the next domain's clock may arrive up to half a period late.
proc add_lockup {inst chain index} {
    global block lockup_master tie_master tie_high
    set name "scan_lockup_${chain}_${index}"
    set latch [odb::dbInst_create $block $lockup_master $name]
    set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
    set high  [odb::dbNet_create $block "${name}_high"]
    set out   [odb::dbNet_create $block "${name}_q"]
    [$tie findITerm [lindex $tie_high 1]] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [output_net $inst]
    [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    lassign [centre $inst] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    return $out
}

set lockups 0
set channel [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_net [[[pad_of "scan_in\[$chain\]"] findITerm p2c] getNet]

    # The test_mode multiplexer inputs that synthesis put on scan_in[i]
    set mux_inputs {}
    foreach iterm [$scan_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend mux_inputs $iterm
        }
    }

    set previous_net $scan_net
    set previous_inst ""
    set index 0
    set chain_lockups 0
    foreach inst $chain_flops($chain) {
        if {$previous_inst ne "" && $domain($previous_inst) ne $domain($inst)} {
            set previous_net [add_lockup $previous_inst $chain $index]
            incr chain_lockups
        }
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous_net
        set previous_net [output_net $inst]
        set previous_inst $inst
        incr index
    }

    foreach iterm $mux_inputs {
        $iterm disconnect
        $iterm connect $previous_net
    }

    incr lockups $chain_lockups
    puts $channel [format "chain %d  flops %5d  lockups %d  head %s  tail %s" $chain \
        [llength $chain_flops($chain)] $chain_lockups \
        [[lindex $chain_flops($chain) 0] getName] [[lindex $chain_flops($chain) end] getName]]
}
close $channel
puts "flow: [llength $flops] scan flip-flops in $scan_chains chains, $lockups lockup latches"
