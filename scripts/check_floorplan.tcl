# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

# Run from the project root: STAGE=3_3_place_gp openroad -exit check_floorplan.tcl
# Optional: DB=FILE checks another database with the same rules.

source flow/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place_gp"}]
set file  [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/$stage.odb"}]
read_db $file

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set failures {}
set results {}

proc fail {text} {
    lappend ::failures $text
}

proc result {name value} {
    lappend ::results [format "%-28s %s" $name $value]
}

proc um {units} {
    return [expr {double($units) / $::scale}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# True where two boxes {x1 y1 x2 y2} share some area.
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

proc masters_like {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set core     [$block getCoreArea]
set die      [$block getDieArea]
set macros   [masters_like RM_IHPSG13_*]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Placed, before the clock tree and hold repair, which with the other repairs
# add up to the final 52%. Accepted: 46% to 54%.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100.0 * $used / $core_area}]
result utilization_pct [format %.1f $percent]
if {$percent < 46.0 || $percent > 54.0} {
    fail [format "utilization %.1f%% is outside 46%% to 54%%" $percent]
}

# ----------------------------------------------------------------------------
# Macros: orientation, channels, keep-outs
# ----------------------------------------------------------------------------

if {[llength $macros] != 12} {
    fail "[llength $macros] SRAMs, not 12"
}

# The pin edge is the bottom at R0 and the top at MX. Nothing but the facing
# SRAM may come within a channel's width of it, less the row rounding.
set channel_min [expr {min($fifo_channel, $bank_channel) - $row_height}]
foreach inst $macros {
    set name [$inst getName]
    set box  [box_of $inst]
    lassign $box x1 y1 x2 y2
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        fail "$name is at $orient, not R0 or MX"
        continue
    }
    if {$x1 < [$core xMin] || $x2 > [$core xMax] || $y1 < [$core yMin] || $y2 > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set depth [expr {round($channel_min * $scale)}]
    if {$orient eq "R0"} {
        set front [list $x1 [expr {$y1 - $depth}] $x2 $y1]
        set facing_edge [expr {$y1 - $depth < [$core yMin]}]
    } else {
        set front [list $x1 $y2 $x2 [expr {$y2 + $depth}]]
        set facing_edge [expr {$y2 + $depth > [$core yMax]}]
    }
    if {$facing_edge} {
        fail "$name faces its pins to the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        if {[overlap $front [box_of $other]]} {
            fail "$name has [$other getName] within [format %.0f $channel_min] um of its pin edge"
        }
        if {[overlap $box [box_of $other]]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
result macros_checked [llength $macros]

# Rows stop a halo short of every SRAM, which keeps cells out. Cells are
# held to it too once they sit legally in rows.
set halo [expr {round($macro_halo * $scale) - 1}]
foreach macro $macros {
    lassign [box_of $macro] x1 y1 x2 y2
    set keepout($macro) [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
set rows_in_halos 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach macro $macros {
        if {[overlap $row_box $keepout($macro)]} {
            incr rows_in_halos
            if {$rows_in_halos <= 5} {
                fail "row [$row getName] runs into the halo of [$macro getName]"
            }
        }
    }
}
result rows_in_halos $rows_in_halos

set row_step [expr {round($row_height * $scale)}]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ([lindex [box_of $inst] 1] - [$core yMin]) % $row_step} {
        set legal 0
        break
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [box_of $inst]
    foreach macro $macros {
        if {[overlap $box $keepout($macro)]} {
            incr intruders
            if {$legal && $intruders <= 5} {
                fail "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
result placement_legal $legal
result cells_in_halos $intruders

# ----------------------------------------------------------------------------
# Pads by side
# ----------------------------------------------------------------------------

set expected_side {
    {^link[01]_}              west
    {^link[23]_}              east
    {^(rdo_|irq$|scan_in\[[5-7]\]$)} north
    {.}                       south
}
set expected_supplies(west)  {1 1 1 1}
set expected_supplies(east)  {1 1 1 1}
set expected_supplies(north) {2 2 3 3}
set expected_supplies(south) {4 4 1 1}

proc side_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$::core xMin]} { return west }
    if {$x > [$::core xMax]} { return east }
    if {$y > [$::core yMax]} { return north }
    if {$y < [$::core yMin]} { return south }
    return core
}

set pads_checked 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        fail "port $port has no pad"
        continue
    }
    foreach {pattern side} $expected_side {
        if {[regexp $pattern $port]} {
            break
        }
    }
    if {[side_of $pad] ne $side} {
        fail "port $port is on the [side_of $pad] side, not $side"
    }
    incr pads_checked
}
result signal_pads $pads_checked

foreach side {west east north south} {
    set counts {}
    foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
        set count 0
        foreach inst [masters_like $master] {
            if {[side_of $inst] eq $side} {
                incr count
            }
        }
        lappend counts $count
    }
    if {$counts ne $expected_supplies($side)} {
        fail "$side side has VDD/VSS/IOVDD/IOVSS pads $counts, not $expected_supplies($side)"
    }
}

# No two pads abut: a filler sits in every gap.
foreach side {west east north south} {
    set spans {}
    foreach inst [masters_like sg13g2_IOPad*] {
        if {[side_of $inst] eq $side} {
            set box [$inst getBBox]
            if {$side in {west east}} {
                lappend spans [list [$box yMin] [$box yMax] [$inst getName]]
            } else {
                lappend spans [list [$box xMin] [$box xMax] [$inst getName]]
            }
        }
    }
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
        if {[lindex $spans $index 0] <= [lindex $spans [expr {$index - 1}] 1]} {
            fail "[lindex $spans $index 2] abuts [lindex $spans [expr {$index - 1}] 2]"
        }
    }
}

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

# Every pad must sit where the committed pad list of the integration notes
# puts it, with the same cell and net, and the list must hold no other pad.
# PAD_LIST=FILE checks another copy of the list.
set pad_list  [expr {[info exists ::env(PAD_LIST)] ? $::env(PAD_LIST) : "doc/integration.rst"}]
set tolerance 1.0
array set bonded_pin {
    sg13g2_IOPadVdd   vdd
    sg13g2_IOPadVss   vss
    sg13g2_IOPadIOVdd iovdd
    sg13g2_IOPadIOVss iovss
}

set rows {}
if {![file readable $pad_list]} {
    fail "pad list $pad_list cannot be read"
} else {
    set channel [open $pad_list]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set first [lsearch -glob $lines ".. pad list: *"]
    set last  [lsearch -exact $lines ".. end of pad list"]
    if {$first < 0 || $last < $first} {
        fail "$pad_list has no pad list markers"
        set lines {}
    } else {
        set lines [lrange $lines [expr {$first + 1}] [expr {$last - 1}]]
    }

    # Columns are the spans of the first rule line, as in RST.
    set rules [lsearch -all -regexp $lines {^=+( +=+)*$}]
    if {[llength $lines] && [llength $rules] != 3} {
        fail "pad list table has [llength $rules] rule lines, not 3"
    } elseif {[llength $lines]} {
        set spans [regexp -all -inline -indices {=+} [lindex $lines [lindex $rules 0]]]
        set header [lrange $lines [expr {[lindex $rules 0] + 1}] [expr {[lindex $rules 1] - 1}]]
        set expected_header {Side No. {X (um)} {Y (um)} Cell Net}
        set names {}
        foreach span $spans {
            lappend names [string trim [string range [lindex $header 0] {*}$span]]
        }
        if {[llength $header] != 1 || [lrange $names 0 5] ne $expected_header} {
            fail "pad list header reads '$names', not starting with '$expected_header'"
        }
        for {set index [expr {[lindex $rules 1] + 1}]} {$index < [lindex $rules 2]} {incr index} {
            set line [lindex $lines $index]
            set fields {}
            set covered [string repeat " " [string length $line]]
            foreach span $spans {
                lappend fields [string trim [string range $line {*}$span]]
                lassign $span from to
                set covered [string replace $covered $from $to [string range $line $from $to]]
            }
            lassign $fields side number x y cell net
            if {$covered ne $line || $side ni {west east north south} || ![string is integer -strict $number]
                    || ![string is double -strict $x] || ![string is double -strict $y] || $cell eq "" || $net eq ""} {
                fail "pad list line cannot be read: '$line'"
                continue
            }
            lappend rows [list $side $x $y $cell $net]
        }
    }
}
result pad_list_rows [llength $rows]
if {[llength $rows] != 4 * $pads_per_side} {
    fail "pad list holds [llength $rows] pads, not [expr {4 * $pads_per_side}]"
}

set placed_pads {}
foreach inst [masters_like sg13g2_IOPad*] {
    set master [[$inst getMaster] getName]
    set pin [expr {[info exists bonded_pin($master)] ? $bonded_pin($master) : "pad"}]
    set iterm [$inst findITerm $pin]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set box [$inst getBBox]
    set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]}]
    set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]}]
    lappend placed_pads [list [side_of $inst] $x $y $master $net [$inst getName]]
}

set pad_faults 0
foreach row $rows {
    lassign $row side x y cell net
    set found ""
    foreach placed $placed_pads {
        if {abs([lindex $placed 1] - $x) <= $tolerance && abs([lindex $placed 2] - $y) <= $tolerance} {
            set found $placed
        }
    }
    if {$found eq ""} {
        incr pad_faults
        fail "pad list puts $net ($cell) at ($x, $y) on the $side side, where no pad is placed"
        continue
    }
    set matched([lindex $found 5]) 1
    if {[lrange $found 3 4] ne [list $cell $net] || [lindex $found 0] ne $side} {
        incr pad_faults
        fail "pad at ($x, $y) is [lindex $found 4] ([lindex $found 3], [lindex $found 0]), the pad list says $net ($cell, $side)"
    }
}
foreach placed $placed_pads {
    if {[llength $rows] && ![info exists matched([lindex $placed 5])]} {
        incr pad_faults
        fail "pad [lindex $placed 5] ([lindex $placed 4]) at ([format %.1f [lindex $placed 1]], [format %.1f [lindex $placed 2]]) is not in the pad list"
    }
}
result pad_list_faults $pad_faults

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc scan_enable_net {} {
    foreach iterm [[[$::block findBTerm scan_en] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    return "NULL"
}

proc pad_net {port pin} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    return "NULL"
}

# Clock port behind a clock pin, through buffers, gates and the functional
# input of the clock muxes.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_IOPadIn { set iterm [$driver findITerm pad] }
            sg13g2_buf_*   { set iterm [$driver findITerm A] }
            sg13g2_slgcp_* { set iterm [$driver findITerm CLK] }
            sg13g2_mux2_*  { set iterm [$driver findITerm A0] }
            default        { return "" }
        }
    }
    return ""
}

# A synchronizer first stage takes D from another clock domain or a pad,
# or its reset straight from the reset pad. The stage1 registers of the
# synchronizer cells count by name as well, since a buffer or a reset gate
# can stand in front of them.
proc first_stage {inst} {
    if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
        return 1
    }
    set domain [clock_port [$inst findITerm CLK]]
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_IOPad* $master]} {
                return 1
            }
            if {[string match sg13g2_sdf* $master] && [clock_port [$driver findITerm CLK]] ne $domain} {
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

set scan_flops [masters_like sg13g2_sdf*]
set scan_enable [scan_enable_net]
foreach inst $scan_flops {
    set seen($inst) 0
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
        fail "[$inst getName] has its SCE off scan_en"
    }
}
foreach inst [masters_like sg13g2_dfrbp*] {
    fail "[$inst getName] is not a scan flip-flop"
}
foreach inst [masters_like sg13g2_slgcp_*] {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne $scan_enable && ![string match *.u_cell [$inst getName]]} {
        fail "inferred clock gate [$inst getName] has its SCE off scan_en"
    }
}

# Loads of a net, seen through the buffers that repair inserted
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set node [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$node getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

set lockup_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [pad_net "scan_in\[$chain\]" p2c]
    set length 0
    set lockups 0
    set previous ""
    set pending_lockup 0
    while {1} {
        set next ""
        set loads [loads_through_buffers $net]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) \
                    || ($pin eq "D" && $master eq $lockup_cell)} {
                if {$next ne ""} {
                    fail "chain $chain forks at net [$net getName]"
                }
                set next $inst
            }
        }
        if {$next eq ""} {
            break
        }
        if {[[$next getMaster] getName] eq $lockup_cell} {
            if {$previous ne "" && [first_stage $previous]} {
                fail "chain $chain feeds lockup latch [$next getName] from the synchronizer first stage [$previous getName]"
            }
            incr lockups
            set pending_lockup 1
            set net [[$next findITerm Q] getNet]
            continue
        }
        if {$seen($next)} {
            fail "chain $chain passes [$next getName] twice"
            break
        }
        set seen($next) 1
        set domain [clock_port [$next findITerm CLK]]
        if {$previous ne "" && $domain ne $previous_domain && !$pending_lockup} {
            fail "chain $chain changes from $previous_domain to $domain with no lockup latch"
        }
        set previous $next
        set previous_domain $domain
        set pending_lockup 0
        incr length
        set net [[$next findITerm Q] getNet]
    }

    # The tail must feed the rdo_data multiplexer within three gates.
    set target [[pad_net "rdo_data\[$chain\]" c2p] getName]
    set frontier [list $net]
    set reached 0
    for {set level 0} {$level < 3 && !$reached} {incr level} {
        set following {}
        foreach node $frontier {
            foreach iterm [loads_through_buffers $node] {
                set inst [$iterm getInst]
                if {[string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
                    if {[[$iterm getNet] getName] eq $target} {
                        set reached 1
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend following [$output getNet]
                    }
                }
            }
        }
        set frontier $following
    }
    if {!$reached} {
        fail "chain $chain does not end at the rdo_data\[$chain\] multiplexer"
    }
    if {$previous ne "" && [first_stage $previous]} {
        fail "chain $chain ends on the synchronizer first stage [$previous getName]"
    }
    if {$length == 0} {
        fail "chain $chain holds no flip-flop"
    }
    set chain_length($chain) $length
    incr lockup_total $lockups
}

set unchained 0
foreach inst $scan_flops {
    if {!$seen($inst)} {
        incr unchained
    }
}
if {$unchained} {
    fail "$unchained scan flip-flops are in no chain"
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths $chain_length($chain)
}
result chain_lengths $lengths
result lockup_latches $lockup_total
if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths] + 2} {
    fail "chains are unbalanced: $lengths"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on Metal1 to TopMetal1, TopMetal2 for power only
lassign [split $signal_layers -] low_layer high_layer
if {$high_layer ne "TopMetal1"} {
    fail "the flow routes signals up to $high_layer, not TopMetal1"
}
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] eq $top_metal2} {
                fail "signal net [$net getName] has wire on TopMetal2"
                break
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_metal2 && min([$box getDX], [$box getDY]) > round(5.0 * $scale)} {
                lappend wide_tm2 [list $net $box]
            }
        }
    }
}

# TM2.bR: TopMetal2 lines wider than 5 um keep 5 um apart where they run
# side by side for over 50 um.
set spacing_faults 0
if {[info exists wide_tm2]} {
    set count [llength $wide_tm2]
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $wide_tm2 $i 1]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [lindex $wide_tm2 $j 1]
            set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
            set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
            set run_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set run_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            set limit [expr {round(5.0 * $scale)}]
            set run   [expr {round(50.0 * $scale)}]
            if {($gap_y > 0 && $gap_y < $limit && $run_x > $run) || ($gap_x > 0 && $gap_x < $limit && $run_y > $run)} {
                incr spacing_faults
            }
        }
    }
}
result tm2_wide_spacing_faults $spacing_faults
if {$spacing_faults} {
    fail "$spacing_faults pairs of wide TopMetal2 lines closer than 5 um over 50 um"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $file"
foreach line $results {
    puts "check_floorplan: $line"
}
foreach failure $failures {
    puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: FAILED with [llength $failures] faults"
    exit 1
}
puts "check_floorplan: PASSED"
