# ============================================================================
# pad_list.tcl : pad list with board timing, as an RST table
# ============================================================================

# Run from the project root: openroad -exit -no_init scripts/pad_list.tcl
# Optional: DB=FILE (default build/leine_hsu/6_final.odb), OUT=FILE for the
# table, DOC=FILE to replace the table between the pad list markers there.

source flow/setup.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set out  [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/pad_list.rst"}]
read_db $file

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set scale [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# A supply pad has no signal pin, so its net is the one on the supply pin
# that the pad cell bonds out.
array set bonded_pin {
    sg13g2_IOPadVdd   vdd
    sg13g2_IOPadVss   vss
    sg13g2_IOPadIOVdd iovdd
    sg13g2_IOPadIOVss iovss
}
array set domain {
    VDD   {VDD 1.2 V}
    VSS   {VDD 1.2 V}
    IOVDD {IOVDD 3.3 V}
    IOVSS {IOVDD 3.3 V}
}

proc side_of {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$::core xMin]} { return west }
    if {$x > [$::core xMax]} { return east }
    if {$y > [$::core yMax]} { return north }
    if {$y < [$::core yMin]} { return south }
    error "pad at ($x, $y) lies inside the core"
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has nothing on its $pin pin"
    }
    return [[$iterm getNet] getName]
}

set pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set box  [$inst getBBox]
    set x    [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $scale}]
    set y    [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $scale}]
    set side [side_of $box]
    if {[info exists bonded_pin($master)]} {
        set net  [net_of $inst $bonded_pin($master)]
        set type [string tolower [[[$inst getMaster] findMTerm $bonded_pin($master)] getSigType]]
        set supply $domain($net)
    } else {
        set net [net_of $inst pad]
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "pad [$inst getName] is not on a top port"
        }
        set type [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        set supply $domain([net_of $inst iovdd])
    }
    lappend pads [list $side $x $y $master $net $type $supply]
}
if {[llength $pads] != 4 * $pads_per_side} {
    error "[llength $pads] pads found, not [expr {4 * $pads_per_side}]"
}

# ----------------------------------------------------------------------------
# Board timing from the SDC of each mode
# ----------------------------------------------------------------------------

# Each SDC runs in a safe interpreter in which only the commands below
# exist, so a command that the list does not know stops the script rather
# than dropping a budget. Objects are {kind name} pairs.
proc port_names {} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Brackets in a pattern are bus indices, as in SDC, not a glob class.
proc get_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched 0
        foreach name [port_names] {
            if {[string match $glob $name]} {
                lappend found [list port $name]
                set matched 1
            }
        }
        if {!$matched} {
            error "get_ports $pattern matches no port"
        }
    }
    return $found
}

proc ports_of_direction {direction} {
    set found {}
    foreach name [port_names] {
        if {[[$::block findBTerm $name] getIoType] eq $direction} {
            lappend found [list port $name]
        }
    }
    return $found
}

proc get_clocks {name} {
    if {![info exists ::clock_source($::mode,$name)]} {
        error "get_clocks $name matches no clock"
    }
    return [list [list clock $name]]
}

proc all_clocks {} {
    set found {}
    foreach key [array names ::clock_source $::mode,*] {
        lappend found [list clock [lindex [split $key ,] 1]]
    }
    return $found
}

# Options with a value, the flags, and the objects left over
proc parse_options {command arguments valued flags} {
    set options [dict create objects {}]
    while {[llength $arguments]} {
        set word [lindex $arguments 0]
        set arguments [lrange $arguments 1 end]
        if {$word in $valued} {
            dict set options $word [lindex $arguments 0]
            set arguments [lrange $arguments 1 end]
        } elseif {$word in $flags} {
            dict set options $word 1
        } elseif {[string index $word 0] eq "-" && ![string is double $word]} {
            error "$command: option $word is not known to the pad list"
        } else {
            dict lappend options objects {*}$word
        }
    }
    return $options
}

proc ports_in {objects} {
    set names {}
    foreach object $objects {
        if {[lindex $object 0] eq "port"} {
            lappend names [lindex $object 1]
        }
    }
    return $names
}

proc sdc_create_clock {args} {
    set options [parse_options create_clock $args {-name -period -waveform} {}]
    set name [dict get $options -name]
    set ::clock_source($::mode,$name) [ports_in [dict get $options objects]]
    foreach port [ports_in [dict get $options objects]] {
        set ::budget($::mode,$port) [format "clock %.1f ns" [dict get $options -period]]
    }
}

proc sdc_create_generated_clock {args} {
    set options [parse_options create_generated_clock $args {-name -source -divide_by -multiply_by} {}]
    set name [dict get $options -name]
    set ::clock_source($::mode,$name) [ports_in [dict get $options objects]]
    set source [ports_in [dict get $options -source]]
    foreach port [ports_in [dict get $options objects]] {
        set ::budget($::mode,$port) "$source forwarded"
    }
}

proc sdc_port_delay {command arguments} {
    set options [parse_options $command $arguments {-clock} {-max -min -add_delay}]
    set value [lindex [dict get $options objects] 0]
    set ports [ports_in [lrange [dict get $options objects] 1 end]]
    set clock [dict get $options -clock]
    if {[lindex $clock 0 0] eq "clock"} {
        set clock [lindex $clock 0 1]
    }
    set bounds {}
    if {![dict exists $options -min]} {
        lappend bounds max
    }
    if {![dict exists $options -max]} {
        lappend bounds min
    }
    foreach port $ports {
        foreach bound $bounds {
            set ::delay($::mode,$port,clock) $clock
            set ::delay($::mode,$port,$bound) $value
        }
    }
}

proc sdc_set_input_delay {args} {
    sdc_port_delay set_input_delay $args
}

proc sdc_set_output_delay {args} {
    sdc_port_delay set_output_delay $args
}

# A port bounded only by set_max_delay has no clock at the board.
proc sdc_set_max_delay {args} {
    set options [parse_options set_max_delay $args {-from -to} {-ignore_clock_latency}]
    foreach key {-from -to} {
        if {[dict exists $options $key]} {
            foreach port [ports_in [dict get $options $key]] {
                set ::unclocked($::mode,$port) 1
            }
        }
    }
}

# A hold-only false path leaves the budget as it is. A full one removes it.
proc sdc_set_false_path {args} {
    set options [parse_options set_false_path $args {-from -to -through} {-hold -setup}]
    if {[dict exists $options -hold] && ![dict exists $options -setup]} {
        return
    }
    foreach key {-from -to -through} {
        if {[dict exists $options $key]} {
            foreach port [ports_in [dict get $options $key]] {
                set ::budget($::mode,$port) "false path"
            }
        }
    }
}

proc sdc_set_case_analysis {value objects} {
    foreach port [ports_in $objects] {
        set ::budget($::mode,$port) "static $value"
    }
}

proc sdc_ignored {args} {}

set sdc_commands {
    create_clock create_generated_clock set_input_delay set_output_delay
    set_max_delay set_false_path set_case_analysis
}
set ignored_commands {
    set_clock_uncertainty set_propagated_clock set_driving_cell set_load
    set_max_capacitance set_max_transition set_timing_derate
}

foreach mode {func shift} {
    set sdc flow/$design.$mode.sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel

    set sandbox [interp create -safe]
    foreach command $sdc_commands {
        interp alias $sandbox $command {} sdc_$command
    }
    foreach command $ignored_commands {
        interp alias $sandbox $command {} sdc_ignored
    }
    interp alias $sandbox get_ports {} get_ports
    interp alias $sandbox get_clocks {} get_clocks
    interp alias $sandbox all_clocks {} all_clocks
    interp alias $sandbox all_inputs {} ports_of_direction INPUT
    interp alias $sandbox all_outputs {} ports_of_direction OUTPUT
    if {[catch {$sandbox eval $text} message]} {
        error "$sdc: $message"
    }
    interp delete $sandbox
}

# Timing text of one port in one mode: the clock and the min/max delay at
# the pin in ns, or the kind of port where it has no clocked budget.
proc timing_of {mode port} {
    if {[info exists ::budget($mode,$port)]} {
        return $::budget($mode,$port)
    }
    if {[info exists ::delay($mode,$port,clock)]} {
        foreach bound {min max} {
            if {![info exists ::delay($mode,$port,$bound)]} {
                error "$port has no $bound delay in $mode"
            }
        }
        return [format "%s %.1f/%.1f" $::delay($mode,$port,clock) $::delay($mode,$port,min) $::delay($mode,$port,max)]
    }
    if {[info exists ::unclocked($mode,$port)]} {
        return async
    }
    error "$port has no budget in the $mode SDC"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

array set side_rank {west 0 east 1 north 2 south 3}
proc pad_order {a b} {
    set rank [expr {$::side_rank([lindex $a 0]) - $::side_rank([lindex $b 0])}]
    if {$rank} {
        return $rank
    }
    set along [expr {[lindex $a 0] in {west east} ? 2 : 1}]
    return [expr {[lindex $a $along] < [lindex $b $along] ? -1 : 1}]
}

set header {Side No. {X (um)} {Y (um)} Cell Net Dir Supply Function Shift}
set rows {}
set number 0
set previous ""
foreach pad [lsort -command pad_order $pads] {
    lassign $pad side x y master net type supply
    set number [expr {$side eq $previous ? $number + 1 : 1}]
    set previous $side
    if {$type in {in out}} {
        set function [timing_of func $net]
        set shift    [timing_of shift $net]
    } else {
        set function ""
        set shift    ""
    }
    lappend rows [list $side $number [format %.1f $x] [format %.1f $y] $master $net $type $supply $function $shift]
}

set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}

proc table_line {widths values} {
    set cells {}
    foreach width $widths value $values {
        lappend cells [format "%-*s" $width $value]
    }
    return [string trimright [join $cells "  "]]
}

set rule {}
foreach width $widths {
    lappend rule [string repeat = $width]
}
set lines [list \
    ".. pad list: generated by scripts/pad_list.tcl from $file" \
    "" \
    [join $rule "  "] \
    [table_line $widths $header] \
    [join $rule "  "]]
foreach row $rows {
    lappend lines [table_line $widths $row]
}
lappend lines [join $rule "  "] "" ".. end of pad list"

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "pad_list: [llength $rows] pads from $file written to $out"

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

if {[info exists ::env(DOC)]} {
    set doc $::env(DOC)
    set channel [open $doc]
    set text [split [read -nonewline $channel] \n]
    close $channel
    set first [lsearch -glob $text ".. pad list: *"]
    set last  [lsearch -exact $text ".. end of pad list"]
    if {$first < 0 || $last < $first} {
        error "$doc has no pad list markers"
    }
    set text [lreplace $text $first $last {*}$lines]
    set channel [open $doc w]
    puts $channel [join $text \n]
    close $channel
    puts "pad_list: table replaced in $doc"
}
