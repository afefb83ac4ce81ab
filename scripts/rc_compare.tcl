# ============================================================================
# rc_compare.tcl : wire RC per layer fitted to the extraction
# ============================================================================

source flow/lib.tcl

set database  [expr {[info exists ::env(RC_DATABASE)] ? $::env(RC_DATABASE) : "$build/5_2_route.odb"}]
set spef_file [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "$build/5_2_route.spef"}]
set output    [expr {[info exists ::env(RC_OUTPUT)] ? $::env(RC_OUTPUT) : $reports}]
foreach file [list $database $spef_file] {
    if {![file readable $file]} {
        error "rc_compare: cannot read $file"
    }
}
file mkdir $output

# Sign-off scales the nominal extraction's capacitance by corner
set slow_scale 1.12
set fast_scale 0.88

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------

# With RC_CHECK set to current, fitted or spef, the global-route database is
# timed instead, on the flow's wire values, on the fitted ones, or on the
# extraction scaled as sign-off scales it. Endpoint slacks go to a file per
# source, and the spef session compares the others with its own.
if {[info exists ::env(RC_CHECK)]} {
    set source $::env(RC_CHECK)
    set grt_database [expr {[info exists ::env(RC_GRT_DATABASE)] ? $::env(RC_GRT_DATABASE) : "$build/5_1_grt.odb"}]
    if {[lsearch {current fitted spef} $source] < 0} {
        error "rc_compare: RC_CHECK must be current, fitted or spef, not $source"
    }
    if {![file readable $grt_database]} {
        error "rc_compare: cannot read $grt_database"
    }

    read_db $grt_database
    read_kit_libs
    set ::clock_tree_built 1
    read_constraints
    hide_forwarded_outputs

    switch $source {
        current {
            set_global_routing
            estimate_parasitics -global_routing
        }
        fitted {
            if {![file readable $output/rc_fit.tcl]} {
                error "rc_compare: no $output/rc_fit.tcl, run the fit first"
            }
            set_global_routing
            source $output/rc_fit.tcl
            estimate_parasitics -global_routing
        }
        spef {
            # Capacitance is scaled through the C_UNIT line, as at sign-off.
            set channel [open $spef_file]
            set text [read $channel]
            close $channel
            foreach corner {slow fast} scale [list $slow_scale $fast_scale] {
                set scaled $output/[file rootname [file tail $spef_file]].$corner.spef
                set channel [open $scaled w]
                if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]} {
                    error "rc_compare: $spef_file has no *C_UNIT 1 PF line"
                }
                puts -nonewline $channel $corner_text
                close $channel
                read_spef -corner $corner $scaled
            }
            unset text corner_text
        }
    }

    set report [open $output/rc_check_$source.rpt w]
    puts $report [format "%s setup_wns %.3f setup_tns %.1f hold_wns %.3f hold_tns %.3f" $source \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $output/rc_check_$source.paths.rpt

    set channel [open $output/rc_check_$source.endpoints w]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e6} {
            puts $channel "[get_full_name $pin] $slack"
        }
    }
    close $channel

    # Long two-pin nets by their terminals' half perimeter
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
            continue
        }
        set box [$net getTermBBox]
        lappend candidates [list [expr {[$box dx] + [$box dy]}] [$net getName]]
    }
    puts $report ""
    foreach candidate [lrange [lsort -integer -decreasing -index 0 $candidates] 0 5] {
        set net [[ord::get_db_block] findNet [lindex $candidate 1]]
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver $name
            } else {
                set load $name
            }
        }
        sta::redirect_string_begin
        report_net -scene slow -digits 4 [$net getName]
        regexp {Wire capacitance: ([0-9.]+)} [sta::redirect_string_end] -> wire_cap
        set edge [get_timing_edges -from [get_pins $driver] -to [get_pins $load]]
        puts $report [format "net %-10s %5.0f um  wire %.4f pF  delay %.4f ns  %s -> %s" [$net getName] \
            [microns [lindex $candidate 0]] $wire_cap [get_property $edge delay_max_rise] $driver $load]
    }
    close $report

    if {$source eq "spef"} {
        foreach line [split [string trim [read [open $output/rc_check_spef.endpoints]]] "\n"] {
            set reference([lindex $line 0]) [lindex $line 1]
        }
        set summary [open $output/rc_check.rpt w]
        puts $summary [format "%-8s %8s %10s %10s %10s" estimate endpoints mean_ns rms_ns worst_ns]
        foreach other {current fitted} {
            if {![file readable $output/rc_check_$other.endpoints]} {
                continue
            }
            set sum 0.0
            set squares 0.0
            set worst 0.0
            set matched 0
            foreach line [split [string trim [read [open $output/rc_check_$other.endpoints]]] "\n"] {
                lassign $line pin slack
                if {![info exists reference($pin)]} {
                    continue
                }
                set difference [expr {$slack - $reference($pin)}]
                set sum [expr {$sum + $difference}]
                set squares [expr {$squares + $difference ** 2}]
                if {abs($difference) > abs($worst)} {
                    set worst $difference
                }
                incr matched
            }
            puts $summary [format "%-8s %8d %10.3f %10.3f %10.3f" $other $matched \
                [expr {$sum / $matched}] [expr {sqrt($squares / $matched)}] $worst]
        }
        close $summary
    }
    puts "rc_compare: wrote $output/rc_check_$source.rpt"
    exit
}

set layers    {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts      {Via1 Via2 Via3 Via4 TopVia1}
set flow_rc   {Metal2 {0.52 0.17} Metal3 {0.52 0.17} Metal4 {0.52 0.17} Metal5 {0.52 0.17}}

# ----------------------------------------------------------------------------
# Technology LEF values
# ----------------------------------------------------------------------------

# The flow's set_layer_rc rewrites the layers in every database it saves,
# so the kit's figures are read from the LEF text, not from the database.
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne ""} {
        if {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
            set lef($layer,width) $value
        } elseif {[regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
            set lef($layer,rsq) $value
        } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            set lef($layer,via) $value
        } elseif {[regexp {CPERSQDIST\s+([0-9.eE+-]+)} $line -> value]} {
            set lef($layer,carea) $value
        } elseif {[regexp {EDGECAPACITANCE\s+([0-9.eE+-]+)} $line -> value]} {
            set lef($layer,cedge) $value
        }
    }
}
close $channel

foreach layer $layers {
    set lef($layer,r) [expr {$lef($layer,rsq) / $lef($layer,width)}]
    set lef($layer,c) [expr {1000.0 * ($lef($layer,carea) * $lef($layer,width) + 2.0 * $lef($layer,cedge))}]
}

# ----------------------------------------------------------------------------
# Extracted R and C per net
# ----------------------------------------------------------------------------

# The SPEF escapes every special character of a name, the database only
# the brackets, so the other escapes are removed before matching.
# Total R is the sum of the net's resistors, which holds for the trees
# that the extractor writes. Total C includes coupling, grounded as sta
# reads it by default.
set channel [open $spef_file]
set section ""
set net ""
set spef_nets 0
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
        regexp {^(\S+)\s*(\S*)\s*(\S*)} $line -> keyword first second
        switch -- $keyword {
            *NAME_MAP { set section map }
            *PORTS    { set section ports }
            *D_NET {
                set net [expr {[info exists spef_name($first)] ? $spef_name($first) : $first}]
                set net_cap($net) $second
                set net_res($net) 0.0
                set section net
                incr spef_nets
            }
            *RES { set section res }
            *CAP - *CONN { set section net }
            *END { set section "" }
            default {
                if {$section eq "map"} {
                    regsub -all {\\([^][])} $first {\1} spef_name($keyword)
                }
            }
        }
    } elseif {$section eq "res" && [regexp {^\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set net_res($net) [expr {$net_res($net) + $value}]
    }
}
close $channel
array unset spef_name
if {$spef_nets == 0} {
    error "rc_compare: no *D_NET in $spef_file"
}
puts "rc_compare: $spef_nets nets in $spef_file"

# ----------------------------------------------------------------------------
# Routed length per layer and vias per cut
# ----------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
foreach layer $layers {
    set level([$tech findLayer $layer]) [lsearch $layers $layer]
}
set variables [concat $layers $cuts]
set count [llength $variables]

set decoder [odb::dbWireDecoder]
set samples {}
set missing 0
foreach layer $layers {
    set total_length($layer) 0.0
    set clock_length($layer) 0.0
}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![info exists net_cap($name)]} {
        incr missing
        continue
    }

    set row [lrepeat $count 0.0]
    $decoder begin $wire
    set have_point 0
    set index -1
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set index $level([$decoder getLayer])
            set have_point 0
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$have_point} {
                lset row $index [expr {[lindex $row $index] + (abs($x - $last_x) + abs($y - $last_y)) / $unit}]
            }
            set last_x $x
            set last_y $y
            set have_point 1
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set next $level([$decoder getLayer])
            set cut [expr {[llength $layers] + min($index, $next)}]
            lset row $cut [expr {[lindex $row $cut] + 1}]
            set index $next
        }
    }
    lappend samples [list $name [expr {$type eq "CLOCK"}] $row $net_res($name) [expr {1000.0 * $net_cap($name)}]]
    foreach layer $layers value [lrange $row 0 [llength $layers]-1] {
        set total_length($layer) [expr {$total_length($layer) + $value}]
        if {$type eq "CLOCK"} {
            set clock_length($layer) [expr {$clock_length($layer) + $value}]
        }
    }
}
$decoder -delete
puts "rc_compare: [llength $samples] routed nets matched, $missing routed nets not in the SPEF"
if {[llength $samples] < 0.9 * $spef_nets} {
    error "rc_compare: only [llength $samples] of $spef_nets extracted nets matched the database"
}

# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

# Solves the normal equations of y = sum(a_i x_i) over the given samples,
# for the listed columns of x, by Gauss-Jordan elimination.
proc least_squares {samples columns target} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} {
            set matrix($i,$j) 0.0
        }
    }
    foreach sample $samples {
        set row [lindex $sample 2]
        set y [lindex $sample $target]
        set x {}
        foreach column $columns {
            lappend x [lindex $row $column]
        }
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0.0} {
                continue
            }
            for {set j 0} {$j < $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) + $xi * [lindex $x $j]}]
            }
            set matrix($i,$size) [expr {$matrix($i,$size) + $xi * $y}]
        }
    }
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
                set pivot $i
            }
        }
        if {abs($matrix($pivot,$k)) < 1e-12} {
            error "rc_compare: no data for column [lindex $columns $k]"
        }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $matrix($k,$j)
            set matrix($k,$j) $matrix($pivot,$j)
            set matrix($pivot,$j) $swap
        }
        for {set i 0} {$i < $size} {incr i} {
            if {$i == $k} {
                continue
            }
            set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
            for {set j $k} {$j <= $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
            }
        }
    }
    set result {}
    for {set k 0} {$k < $size} {incr k} {
        lappend result [expr {$matrix($k,$size) / $matrix($k,$k)}]
    }
    return $result
}

# Resistance takes every layer and cut. Capacitance takes the layers only,
# since the extractor gives a via no capacitance of its own.
set layer_columns {}
for {set i 0} {$i < [llength $layers]} {incr i} {
    lappend layer_columns $i
}
set all_columns {}
for {set i 0} {$i < $count} {incr i} {
    lappend all_columns $i
}
# RC_FIT_MIN_LENGTH leaves short nets out of the capacitance fit. Long
# nets see fewer neighbours than the dense short ones, so their
# capacitance per um is lower.
set fit_min_length [expr {[info exists ::env(RC_FIT_MIN_LENGTH)] ? $::env(RC_FIT_MIN_LENGTH) : 0.0}]
set long_samples {}
foreach sample $samples {
    if {[tcl::mathop::+ {*}[lrange [lindex $sample 2] 0 [llength $layers]-1]] >= $fit_min_length} {
        lappend long_samples $sample
    }
}
set resistance_fit  [least_squares $samples $all_columns 3]
set capacitance_fit [least_squares $long_samples $layer_columns 4]

# ----------------------------------------------------------------------------
# Cross-check on nets that run mostly on one layer
# ----------------------------------------------------------------------------

# Nets over 50 um with at least 80% of their length on one layer. The
# other layers' share is taken off at the fitted values, and the vias at
# the fitted via resistance, before the ratio is formed.
foreach layer $layers {
    set single($layer,length) 0.0
    set single($layer,res) 0.0
    set single($layer,cap) 0.0
    set single($layer,nets) 0
}
foreach sample $samples {
    lassign $sample name clock row res cap
    set lengths [lrange $row 0 [llength $layers]-1]
    set length [tcl::mathop::+ {*}$lengths]
    if {$length < 50.0} {
        continue
    }
    set index -1
    foreach value $lengths i $layer_columns {
        if {$value >= 0.8 * $length} {
            set index $i
        }
    }
    if {$index < 0} {
        continue
    }
    set other_res 0.0
    set other_cap 0.0
    for {set i 0} {$i < $count} {incr i} {
        if {$i == $index} {
            continue
        }
        set other_res [expr {$other_res + [lindex $row $i] * [lindex $resistance_fit $i]}]
        if {$i < [llength $layers]} {
            set other_cap [expr {$other_cap + [lindex $row $i] * [lindex $capacitance_fit $i]}]
        }
    }
    set layer [lindex $layers $index]
    set single($layer,length) [expr {$single($layer,length) + [lindex $row $index]}]
    set single($layer,res) [expr {$single($layer,res) + $res - $other_res}]
    set single($layer,cap) [expr {$single($layer,cap) + $cap - $other_cap}]
    incr single($layer,nets)
}

# ----------------------------------------------------------------------------
# Fit error on long nets
# ----------------------------------------------------------------------------

set long_nets 0
set res_error 0.0
set cap_error 0.0
set flow_cap_error 0.0
foreach sample $samples {
    lassign $sample name clock row res cap
    set length [tcl::mathop::+ {*}[lrange $row 0 [llength $layers]-1]]
    if {$length < 200.0 || $res <= 0.0 || $cap <= 0.0} {
        continue
    }
    set res_model 0.0
    set cap_model 0.0
    set flow_cap 0.0
    for {set i 0} {$i < $count} {incr i} {
        set res_model [expr {$res_model + [lindex $row $i] * [lindex $resistance_fit $i]}]
        if {$i < [llength $layers]} {
            set layer [lindex $layers $i]
            set cap_model [expr {$cap_model + [lindex $row $i] * [lindex $capacitance_fit $i]}]
            set per_um [expr {[dict exists $flow_rc $layer] ? [lindex [dict get $flow_rc $layer] 1] : $lef($layer,c)}]
            set flow_cap [expr {$flow_cap + [lindex $row $i] * $per_um}]
        }
    }
    set res_error [expr {$res_error + ($res_model / $res - 1.0) ** 2}]
    set cap_error [expr {$cap_error + ($cap_model / $cap - 1.0) ** 2}]
    set flow_cap_error [expr {$flow_cap_error + ($flow_cap / $cap - 1.0) ** 2}]
    incr long_nets
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set all_length 0.0
set all_clock 0.0
foreach layer $layers {
    set all_length [expr {$all_length + $total_length($layer)}]
    set all_clock [expr {$all_clock + $clock_length($layer)}]
}

set report [open $output/rc_compare.rpt w]
puts $report "database $database"
puts $report "spef     $spef_file"
puts $report "nets     [llength $samples] fitted for R, [llength $long_samples] of at least $fit_min_length um for C, $long_nets over 200 um"
puts $report ""
puts $report [format "%-10s %7s %7s %9s %9s %9s %9s %9s %9s %9s %9s %6s" \
    layer share clock r_fit c_fit r_single c_single r_flow c_flow r_lef c_lef nets]
puts $report [format "%-10s %7s %7s %9s %9s %9s %9s %9s %9s %9s %9s %6s" \
    "" % % ohm/um fF/um ohm/um fF/um ohm/um fF/um ohm/um fF/um ""]
foreach layer $layers i $layer_columns {
    if {[dict exists $flow_rc $layer]} {
        lassign [dict get $flow_rc $layer] flow_r flow_c
    } else {
        set flow_r $lef($layer,r)
        set flow_c $lef($layer,c)
    }
    if {$single($layer,length) > 0.0} {
        set single_r [format %.4f [expr {$single($layer,res) / $single($layer,length)}]]
        set single_c [format %.4f [expr {$single($layer,cap) / $single($layer,length)}]]
    } else {
        set single_r -
        set single_c -
    }
    puts $report [format "%-10s %7.2f %7.2f %9.4f %9.4f %9s %9s %9.4f %9.4f %9.4f %9.4f %6d" \
        $layer [expr {100.0 * $total_length($layer) / $all_length}] \
        [expr {100.0 * $clock_length($layer) / max($all_clock, 1.0)}] \
        [lindex $resistance_fit $i] [lindex $capacitance_fit $i] $single_r $single_c \
        $flow_r $flow_c $lef($layer,r) $lef($layer,c) $single($layer,nets)]
}
puts $report ""
puts $report [format "%-10s %9s %9s" cut r_fit r_lef]
foreach cut $cuts i [lrange $all_columns [llength $layers] end] {
    puts $report [format "%-10s %9.2f %9.2f" $cut [lindex $resistance_fit $i] $lef($cut,via)]
}
puts $report ""
puts $report [format "rms error over %d nets over 200 um: R fit %.1f%%, C fit %.1f%%, C at the flow's values %.1f%%" \
    $long_nets [expr {100.0 * sqrt($res_error / $long_nets)}] [expr {100.0 * sqrt($cap_error / $long_nets)}] \
    [expr {100.0 * sqrt($flow_cap_error / $long_nets)}]]

# Averages weighted by routed length, for set_wire_rc
foreach group {signal clock} {
    set weight 0.0
    set r_sum 0.0
    set c_sum 0.0
    foreach layer [lrange $layers 1 end] i [lrange $layer_columns 1 end] {
        set length [expr {$group eq "clock" ? $clock_length($layer) : $total_length($layer) - $clock_length($layer)}]
        set weight [expr {$weight + $length}]
        set r_sum [expr {$r_sum + $length * [lindex $resistance_fit $i]}]
        set c_sum [expr {$c_sum + $length * [lindex $capacitance_fit $i]}]
    }
    set average($group) [list [expr {$r_sum / $weight}] [expr {$c_sum / $weight}]]
    puts $report [format "%s nets, Metal2 to TopMetal1 weighted by length: %.4f ohm/um %.4f fF/um" \
        $group {*}$average($group)]
}
close $report

# ----------------------------------------------------------------------------
# Settings per corner
# ----------------------------------------------------------------------------

# Resistance is not scaled by corner at sign-off, so only the capacitance
# differs here.
set settings [open $output/rc_fit.tcl w]
foreach corner {slow fast} scale [list $slow_scale $fast_scale] {
    foreach layer [lrange $layers 1 end] i [lrange $layer_columns 1 end] {
        puts $settings [format "set_layer_rc -corner %-4s -layer %-9s -resistance %.3e -capacitance %.3e" \
            $corner $layer [expr {1e-3 * [lindex $resistance_fit $i]}] [expr {1e-3 * $scale * [lindex $capacitance_fit $i]}]]
    }
    foreach group {signal clock} {
        lassign $average($group) r c
        puts $settings [format "set_wire_rc -corner %-4s -%-6s -resistance %.3e -capacitance %.3e" \
            $corner $group [expr {1e-3 * $r}] [expr {1e-3 * $scale * $c}]]
    }
}
close $settings

puts [read [open $output/rc_compare.rpt]]
puts "rc_compare: wrote $output/rc_compare.rpt and $output/rc_fit.tcl"
