# Derated delays of the routed block at one corner (HANDOFF_CORNER), for its timing model
set work $::env(HANDOFF_BUILD)/work/$::env(HANDOFF_CORNER)
file mkdir $work
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1010

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Copies of the functional constraints. This session keeps the port drivers, so that the
# first stage behind every input is timed at the driver's slew, and drops the output loads,
# which the model's tables add. The model's session drops the drivers too, because
# write_timing_model counts a clock port's driving cell into every arc.
set source [open constraints/func.sdc]
set constraint_lines [split [read $source] \n]
close $source
proc copy_constraints {file skipped} {
    set copy [open $file w]
    foreach line $::constraint_lines {
        if {[regexp "^\\s*([join $skipped |])\\s" $line -> command]} {
            dict incr found $command
            continue
        }
        puts $copy $line
    }
    close $copy
    foreach command $skipped {
        if {![info exists found] || ![dict exists $found $command]} {
            utl::error FLW 30 "no $command in constraints/func.sdc"
        }
    }
}
copy_constraints $work/func_driven.sdc {set_load}
copy_constraints $work/func_bare.sdc {set_load set_driving_cell}

set ::clock_tree_built 1
source $work/func_driven.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derates as the constraints set them: a global pair and a pair for some library cells
write_sdc -no_timestamp -digits 6 $work/effective.sdc
array set derate {early 1.0 late 1.0}
set cell_derate {}
set constraints [open $work/effective.sdc]
foreach line [split [read $constraints] \n] {
    if {![regexp {^set_timing_derate (.*)$} $line -> arguments]} continue
    if {[regexp {^-(early|late) ([0-9.]+)$} $arguments -> side factor]} {
        set derate($side) $factor
    } elseif {[regexp {^-cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{[^/]+/([^\}]+)\}\]$} $arguments -> side factor cell]} {
        dict set cell_derate $cell $side $factor
    } else {
        utl::error FLW 31 "derate not handled: $line"
    }
}
close $constraints
utl::info FLW 32 "derates early $derate(early) late $derate(late), by cell: $cell_derate"

# Every cell and net delay scaled by its derate, min by the early and max by the late one.
# Timing checks are left out, so that they keep their library values as under the derates,
# and so are the nets from input ports, which follow below.
proc scale_triples {line early late} {
    set result ""
    while {[regexp -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line all min max]} {
        append result [string range $line 0 [expr {[lindex $all 0] - 1}]]
        append result [format "(%.6f::%.6f)" [expr {[string range $line {*}$min] * $early}] \
            [expr {[string range $line {*}$max] * $late}]]
        set line [string range $line [expr {[lindex $all 1] + 1}] end]
    }
    return $result$line
}

proc derate_sdf {from to} {
    set nominal [open $from]
    set derated [open $to w]
    set scaled 0
    set check_depth 0
    while {[gets $nominal line] >= 0} {
        if {$check_depth == 0 && [regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
            set check_depth 1
            continue
        }
        if {$check_depth > 0} {
            incr check_depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
            continue
        }
        if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
            foreach side {early late} {
                set factor($side) [expr {[dict exists $::cell_derate $cell_type $side] \
                    ? [dict get $::cell_derate $cell_type $side] : $::derate($side)}]
            }
        }
        if {[regexp {^\s*\(IOPATH } $line]} {
            set line [scale_triples $line $factor(early) $factor(late)]
            incr scaled
        } elseif {[regexp {^\s*\(INTERCONNECT (\S+) } $line -> driver]} {
            if {[string first / $driver] < 0} continue
            set line [scale_triples $line $::derate(early) $::derate(late)]
            incr scaled
        } elseif {[regexp {\([-0-9.]+:[-0-9.]*:[-0-9.]+\)} $line] && ![regexp {^\s*\((VOLTAGE|PROCESS|TEMPERATURE) } $line]} {
            utl::error FLW 33 "delay not scaled: $line"
        }
        puts $derated $line
    }
    close $nominal
    close $derated
    file delete $from
    return $scaled
}

write_sdf -digits 6 -no_timestamp -no_version $work/nominal.sdf
utl::info FLW 34 "[derate_sdf $work/nominal.sdf $work/derated.sdf] delays derated"

# Nets from input ports. The top times its own driver into the model pin's capacitance, so
# each net carries what the sign-off timing has from the port to the load beyond that: the
# delay through driver and wire less the driver's delay into the net's whole capacitance.
proc worst_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] end]
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set time [$path arrival]
                if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock] || $clock ni $::clock_names || abs($time) > 1e-6} continue
                set key [list $edge $side]
                if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
    }
    return $found
}

# A delay file of nets at the top level
proc write_top_sdf {file lines} {
    set design [[ord::get_db_block] getName]
    set sdf [open $file w]
    puts $sdf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$design\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
    puts $sdf " (CELL\n  (CELLTYPE \"$design\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE"
    puts $sdf [join $lines \n]
    puts $sdf "   )\n  )\n )\n)"
    close $sdf
}

# An instance name as write_sdf gives it, with brackets and dots escaped
proc sdf_instance {name} {
    return [string map {\[ \\\[ \] \\\] . \\.} $name]
}

proc sdf_name {pin} {
    set slash [string last / $pin]
    return [sdf_instance [string range $pin 0 [expr {$slash - 1}]]][string range $pin $slash end]
}

proc port_net_delays {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set delays {}
    foreach port [all_inputs] {
        set port_pin [sta::get_port_pin $port]
        set start [worst_arrivals $port_pin]
        set edges [[lindex [$port_pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            set pin [[$edges next] to_pin]
            set load [sdf_name [get_full_name $pin]]
            dict for {key time} [worst_arrivals $pin] {
                if {[dict exists $start $key]} {
                    dict set delays [list [get_full_name $port] $load] $key [expr {$time - [dict get $start $key]}]
                }
            }
        }
        $edges finish
    }
    return $delays
}

# Output drivers. The model's table for an output adds to the delay at the net's own
# capacitance the driver's delay into the extra load, taken as lumped. Behind a long wire the
# driver sees less of it, so each driver's delay is annotated at the constraints' load less
# that lumped part, and the net into the port at that load.
proc driver_edges {} {
    set edges {}
    foreach port [all_outputs] {
        set wires [[lindex [[sta::get_port_pin $port] vertices] 0] in_edge_iterator]
        while {[$wires has_next]} {
            set driver [[$wires next] from_pin]
            set cell [[$driver instance] liberty_cell]
            if {![$cell is_buffer] && ![$cell is_inverter]} {
                utl::error FLW 37 "[get_full_name $port] is driven by [get_full_name $driver] ([get_name $cell]), not a buffer"
            }
            set arcs [[lindex [$driver vertices] 0] in_edge_iterator]
            while {[$arcs has_next]} {
                lappend edges [$arcs next]
            }
            $arcs finish
        }
        $wires finish
    }
    return $edges
}

# {instance cell from to edge} {min max} in seconds, without derates
proc driver_delays {edges} {
    sta::worst_slack_cmd max
    set delays {}
    foreach edge $edges {
        foreach arc [$edge timing_arcs] {
            set instance [[$edge to_pin] instance]
            set key [list [get_full_name $instance] [get_name [$instance liberty_cell]] [get_name [[$edge from_pin] port]] \
                [get_name [[$edge to_pin] port]] [string map {^ rise v fall} [$arc to_edge_name]]]
            dict set delays $key [$edge arc_delays $arc]
        }
    }
    return $delays
}

# Both kinds of delay, through the sign-off's delay calculator and as lumped capacitance,
# without and with the output loads. The loads need the parasitics read again.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set drivers [driver_edges]
set through_driver [port_net_delays]
set_delay_calculator lumped_cap
set driver_only [port_net_delays]
set lumped_bare [driver_delays $drivers]
foreach line $constraint_lines {
    if {[regexp {^\s*set_load\s} $line]} {
        eval $line
    }
}
read_spef $::env(HANDOFF_SPEF)
set lumped_loaded [driver_delays $drivers]
set_delay_calculator dmp_ceff_elmore
read_spef $::env(HANDOFF_SPEF)
set loaded [driver_delays $drivers]

# Transition at each output port behind the block's wire, with the constraints' load, for
# the model's transition tables (ps and fF)
set port_slews [open $work/port_slews.tsv w]
foreach port [all_outputs] {
    set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    foreach edge {rise fall} {
        foreach side {min max} {
            puts $port_slews [join [list [get_full_name $port] $edge $side [get_property $port slew_${side}_$edge] $load] \t]
        }
    }
}
close $port_slews

# The top's driver has one delay into the pin, derated early and late; the lumped late one
# is taken and the early one follows from the derates.
set port_lines {}
set timed {}
dict for {key times} $through_driver {
    set values {}
    foreach edge {rise fall} {
        set late_key [list $edge max]
        if {![dict exists $driver_only $key $late_key]} break
        set driver [dict get $driver_only $key $late_key]
        foreach side {min max} {
            if {![dict exists $times [list $edge $side]]} break
            set driver_side [expr {$side eq "max" ? $driver : $driver * $derate(early) / $derate(late)}]
            lappend values [format %.6f [expr {1e12 * ([dict get $times [list $edge $side]] - $driver_side)}]]
        }
    }
    if {[llength $values] != 4} continue
    lassign $values rise_min rise_max fall_min fall_max
    lappend port_lines "    (INTERCONNECT [lindex $key 0] [lindex $key 1] (${rise_min}::${rise_max}) (${fall_min}::${fall_max}))"
    dict set timed [lindex $key 0] 1
}
write_top_sdf $work/ports.sdf $port_lines
set untimed [lmap port [all_inputs] {
    if {[dict exists $timed [get_full_name $port]]} continue
    get_full_name $port
}]
utl::info FLW 35 "[llength $port_lines] loads of input ports; inputs without timing: $untimed"

# Nets into output ports and their drivers
write_sdf -digits 6 -no_timestamp -no_version $work/nominal_loaded.sdf
set loaded_sdf [open $work/nominal_loaded.sdf]
set output_lines {}
while {[gets $loaded_sdf line] >= 0} {
    if {[regexp {^\s*\(INTERCONNECT \S+ (\S+) } $line -> sink] && [string first / $sink] < 0} {
        lappend output_lines [scale_triples $line $derate(early) $derate(late)]
    }
}
close $loaded_sdf
file delete $work/nominal_loaded.sdf
write_top_sdf $work/outputs.sdf $output_lines

set driver_sdf [open $work/drivers.sdf w]
puts $driver_sdf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"[[ord::get_db_block] getName]\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
set arcs {}
dict for {key delays} $loaded {
    lassign $key instance cell from to edge
    foreach side {0 1} name {early late} {
        set factor [expr {[dict exists $cell_derate $cell $name] ? [dict get $cell_derate $cell $name] : $derate($name)}]
        set lumped [expr {[lindex [dict get $lumped_loaded $key] $side] - [lindex [dict get $lumped_bare $key] $side]}]
        dict set arcs [list $instance $cell $from $to] $edge $side [format %.6f [expr {1e12 * ($factor * [lindex $delays $side] - $lumped)}]]
    }
}
dict for {arc values} $arcs {
    lassign $arc instance cell from to
    set rise "([dict get $values rise 0]::[dict get $values rise 1])"
    set fall "([dict get $values fall 0]::[dict get $values fall 1])"
    puts $driver_sdf " (CELL\n  (CELLTYPE \"$cell\")\n  (INSTANCE [sdf_instance $instance])"
    puts $driver_sdf "  (DELAY\n   (ABSOLUTE\n    (IOPATH $from $to $rise $fall)\n   )\n  )\n )"
}
puts $driver_sdf ")"
close $driver_sdf
utl::info FLW 36 "[llength $output_lines] output nets and [dict size $arcs] output drivers at their loads"
