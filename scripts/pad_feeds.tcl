# ============================================================================
# pad_feeds.tcl : supply feed points at the VDD and VSS pads
# ============================================================================

# Run from the project root: openroad -exit scripts/pad_feeds.tcl
# Prints the [power] sources of the sign-off configuration. Each core supply
# pad feeds the pad ring rail, which the core ring taps at a fixed pitch, so
# a pad's feed point is the outer end of the nearest tap on its own net. A
# pad with no tap within 250 um feeds the core only along the pad ring rail
# and is listed apart, with no feed point.

source flow/setup.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
read_db $file

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    # Taps: the net's top-layer wires that reach out past the core ring,
    # which lies within the ring margin of the core
    set reach [expr {round($ring_margin * $scale)}]
    set taps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} {
                continue
            }
            if {[$wire xMin] < [$core xMin] - $reach || [$wire xMax] > [$core xMax] + $reach \
                    || [$wire yMin] < [$core yMin] - $reach || [$wire yMax] > [$core yMax] + $reach} {
                lappend taps $wire
            }
        }
    }

    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        lassign [centre [$inst getBBox]] pad_x pad_y
        set best ""
        set best_distance 0
        foreach wire $taps {
            lassign [centre $wire] x y
            set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $wire
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance > round(250 * $scale)} {
            puts "pad_feeds: [$inst getName] has no tap of $net within 250 um ([expr {$best_distance / $scale}] um)"
            continue
        }

        # Outer end of the tap, on its centre line
        lassign [centre $best] x y
        if {[$best getDX] > [$best getDY]} {
            set x [expr {abs([$best xMin] - $pad_x) < abs([$best xMax] - $pad_x) ? [$best xMin] : [$best xMax]}]
            set x [expr {$x == [$best xMin] ? $x + round($scale) : $x - round($scale)}]
        } else {
            set y [expr {abs([$best yMin] - $pad_y) < abs([$best yMax] - $pad_y) ? [$best yMin] : [$best yMax]}]
            set y [expr {$y == [$best yMin] ? $y + round($scale) : $y - round($scale)}]
        }
        lappend points [format {["%s", %.2f, %.2f]} [[$best getTechLayer] getName] \
            [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
