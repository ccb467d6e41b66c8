# Early and late Liberty views of the routed block at one corner (HANDOFF_CORNER), from the
# derated delays that flow/handoff_delays.tcl wrote
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_BUILD)/work/$corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1010

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $work/func_bare.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The derated delays replace the derates. The kit's cells have an arc for each state of their
# other inputs, with a when condition and no sdf_cond, so a COND delay would land on an arc of
# another state. Each is taken for all arcs of its pins instead, the least of them for min and
# the greatest for max, as the timer chooses among the arcs. read_sdf refuses -cond_use min_max
# through a slip in its argument check, so its reader is called directly. A cell's plain
# IOPATH that has no unconditional arc is reported unmatched (STA-0191).
suppress_message STA 191
array set no_keys {}
set scene [sta::parse_scene no_keys]
foreach file {derated ports outputs drivers} {
    sta::read_sdf_file $work/$file.sdf "" $scene 0 0 min_max
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach cell [get_lib_cells */fakeram*] {
    set_timing_derate -cell_delay -early 1.0 $cell
    set_timing_derate -cell_delay -late 1.0 $cell
}

# Every arc annotated, and of the nets from inputs those that carry timing (not scan_en under
# its case analysis)
set annotation [sta::redirect_string_begin; report_annotated_delay; sta::redirect_string_end]
set port_file [open $work/ports.sdf]
set port_nets [regexp -all -line {^\s*\(INTERCONNECT } [read $port_file]]
close $port_file
set missing {}
foreach {kind expected} [list {cell arcs} 0 {internal net arcs} 0 {net arcs to primary outputs} 0 {net arcs from primary inputs} -1] {
    if {![regexp -line "^$kind\\s+(\\d+)\\s+(\\d+)\\s+(\\d+)\\s*\$" $annotation -> total annotated bare]
        || ($expected == 0 && $bare != 0) || ($expected < 0 && $annotated != $port_nets)} {
        lappend missing $kind
    }
}
if {[llength $missing]} {
    puts $annotation
    utl::error FLW 41 "delays not annotated: [join $missing {, }]"
}

# Leakage of every cell, macros included, at this corner
set power [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    puts $power
    utl::error FLW 42 "no total in report_power"
}

write_timing_model -library_name einbeck_brs_$corner -cell_name einbeck_brs $work/model.lib

# Earliest and latest change at every output after each clock edge. write_timing_model keeps
# the latest only, so the early view takes its tables shifted by the difference.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set clock_of_port {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clock_to_output {}
foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] end]
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) (\S+) } [$path tag] -> clock clock_edge] || $clock ni $clock_names} continue
                set clock_edge [string map {^ rising v falling} $clock_edge]
                set time [expr {[$path arrival] - ($clock_edge eq "rising" ? 0.0 : [get_property [get_clocks $clock] period] * 0.5e-12)}]
                set key [list [get_full_name $port] $clock $clock_edge $edge $side]
                if {![dict exists $clock_to_output $key]
                    || ($side eq "max" ? $time > [dict get $clock_to_output $key] : $time < [dict get $clock_to_output $key])} {
                    dict set clock_to_output $key $time
                }
            }
            $paths finish
        }
    }
}

# Transition and load at each port from the flat block's timing
set port_slews {}
set slew_file [open $work/port_slews.tsv]
foreach line [split [string trim [read $slew_file]] \n] {
    lassign [split $line \t] port edge side slew load
    dict set port_slews $port $edge $side $slew
    dict set port_loads $port $load
}
close $slew_file

# Table values that give the wanted transition at the port's load. The table's own
# transition is the driver's at its output pin, and the block's wire adds to it, so a
# constant is added to every value in quadrature.
proc table_at {index values load} {
    set last [expr {[llength $index] - 1}]
    if {$load < [lindex $index 0] || $load > [lindex $index $last]} {
        utl::error FLW 47 "load $load fF outside the table's index $index"
    }
    for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set weight [expr {($load - [lindex $index $i]) / ([lindex $index [expr {$i + 1}]] - [lindex $index $i])}]
    return [expr {(1 - $weight) * [lindex $values $i] + $weight * [lindex $values [expr {$i + 1}]]}]
}

proc fitted_transitions {index values load slew} {
    set floor [tcl::mathfunc::min {*}[lmap value $values { expr {$value * $value} }]]
    set low [expr {-0.999 * $floor}]
    set high [expr {$slew * $slew}]
    set fit {apply {{values added} { lmap value $values { expr {sqrt($value * $value + $added)} } }}}
    if {[table_at $index [{*}$fit $values $low] $load] > $slew} {
        utl::error FLW 48 "port transition $slew ps below what the driver's table gives at $load fF"
    }
    for {set step 0} {$step < 100} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[table_at $index [{*}$fit $values $middle] $load] < $slew} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return [{*}$fit $values [expr {($low + $high) / 2}]]
}

# One view from the model: clock-to-output shifted to the earliest (early) or kept (late),
# and the port's transition of the same side
proc view_text {text view} {
    set side [dict get {early min late max} $view]
    set result {}
    set pin ""
    set direction ""
    foreach line [split $text \n] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^    bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^      direction : (\w+);$} $line -> direction]} {
        } elseif {[regexp {^      capacitance : ([0-9.]+);$} $line -> capacitance]} {
        } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
            if {$type ni {setup_rising hold_rising min_clock_tree_path max_clock_tree_path rising_edge falling_edge}} {
                utl::error FLW 49 "$pin has a $type arc, which the views do not handle"
            }
        } elseif {[regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {[regexp {^          index_1\("([^"]+)"\);$} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {$direction eq "output" && $pin ne "" && [regexp {^(          values\(")([^"]+)("\);)$} $line -> head values tail]} {
            set values [split $values ,]
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            if {[string match cell_* $table]} {
                set key [list $pin [dict get $::clock_of_port $related] [regsub {_edge$} $type ""] $edge]
                set late [dict get $::clock_to_output [list {*}$key max]]
                set shift [expr {$view eq "late" ? 0.0 : 1e12 * ($late - [dict get $::clock_to_output [list {*}$key min]])}]
                set values [lmap value $values { expr {$value - $shift} }]
            } else {
                set load [expr {$capacitance + [dict get $::port_loads $pin]}]
                set values [fitted_transitions $index $values $load [dict get $::port_slews $pin $edge $side]]
            }
            set line $head[join [lmap value $values { format %.5f $value }] ,]$tail
        }
        lappend result $line
    }
    return [join $result \n]
}

# The views as handed off: the outline's area in place of the cells' sum, the leakage, the
# supplies as power pins, and no path or date
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
set model [open $work/model.lib]
set text [read $model]
close $model
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    utl::error FLW 43 "no nominal voltage in the model"
}
regexp {leakage_power_unit\s*:\s*1(\w+);} $text -> leakage_unit
set scale [dict get {pW 1e12 nW 1e9 uW 1e6} $leakage_unit]
set replacements [list "  nom_voltage " "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n  nom_voltage "]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    if {[string first $pin $text] < 0} {
        utl::error FLW 44 "no $supply pin in the model"
    }
    lappend replacements $pin "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}\n"
}
set text [string map $replacements $text]
if {![regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f;\n    cell_leakage_power : %.1f;\n" $area [expr {$leakage * $scale}]] text]} {
    utl::error FLW 45 "no area in the model"
}

set titles {
    early "earliest clock-to-output and transition, for hold (read_liberty -min)"
    late "latest clock-to-output and transition, for setup (read_liberty -max)"
}
foreach view {early late} {
    set view_file [open $::env(HANDOFF_BUILD)/einbeck_brs_${corner}_$view.lib w]
    puts $view_file "/* einbeck_brs at $corner, [dict get $titles $view], generated by flow/handoff_model.tcl from the routed database and the sign-off parasitics */"
    puts -nonewline $view_file [string map [list "library (einbeck_brs_$corner)" "library (einbeck_brs_${corner}_$view)"] [view_text $text $view]]
    close $view_file
}
set spreads [lmap {key time} $clock_to_output {
    if {[lindex $key end] ne "max"} continue
    expr {1e12 * ($time - [dict get $clock_to_output [list {*}[lrange $key 0 end-1] min]])}
}]
utl::info FLW 46 [format "model at %s: leakage %.3f uW, outline %.1f um2, earliest clock-to-output %.1f to %.1f ps before the latest" \
    $corner [expr {$leakage * 1e6}] $area [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]
