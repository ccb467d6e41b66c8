# Port timing figures of one corner, from the flat block or from its early and late views as a black box
set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1010

# Flat: the routed database with the sign-off parasitics and the functional constraints, read
# as sign-off reads them
if {$session eq "flat"} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    source constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
    if {[info exists ::env(CHECK_CONSTRAINTS)]} {
        write_sdc -no_timestamp -digits 4 $::env(CHECK_CONSTRAINTS)
    }
} else {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_liberty -min $::env(CHECK_EARLY)
    read_liberty -max $::env(CHECK_LATE)
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
    read_verilog $::env(CHECK_WRAPPER)
    link_design einbeck_brs_wrapper
    source $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
}

# Sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Figures in ps from the worst path through each port pin: an input's setup as the period less
# its required arrival, its hold as its earliest allowed change, an output's latest and earliest
# change and its transition at either. Every time counts from the clock edge at the clock port,
# with the clock's driver in.
proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc names {objects} {
    return [lsort [lmap object $objects { get_full_name $object }]]
}

# {{clock edge side} path}: the worst path at the pin for each clock, transition and side
proc worst_paths {pin} {
    set found {}
    set vertex [lindex [$pin vertices] end]
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock] || $clock ni $::clock_names} continue
                # A path that reaches no check has no required time, which reads as zero
                if {[$path required] == 0.0 || abs([$path slack]) > 1e-6} continue
                set key [list $clock $edge $side]
                if {![dict exists $found $key] || [$path slack] < [[dict get $found $key] slack]} {
                    dict set found $key $path
                }
            }
            $paths finish
        }
    }
    return $found
}

sta::find_requireds
set figures {}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set clock_ports [names [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]]]
foreach port [names [all_inputs]] {
    if {$port in $clock_ports} continue
    dict for {key path} [worst_paths [sta::get_port_pin [get_ports $port]]] {
        lassign $key clock edge side
        if {$side eq "max"} {
            dict set figures [list $port $edge setup $clock] [expr {[get_property [get_clocks $clock] period] * 1e-12 - [$path required]}]
        } else {
            dict set figures [list $port $edge hold $clock] [$path required]
        }
    }
}
foreach port [names [all_outputs]] {
    dict for {key path} [worst_paths [sta::get_port_pin [get_ports $port]]] {
        lassign $key clock edge side
        dict set figures [list $port $edge [expr {$side eq "max" ? "late" : "early"}] $clock] [$path arrival]
    }
    foreach edge {rise fall} {
        foreach side {min max} view {early late} {
            dict set figures [list $port $edge ${view}_transition -] [expr {[get_property [get_ports $port] slew_${side}_$edge] * 1e-12}]
        }
    }
}

set table [open $::env(CHECK_FIGURES) w]
dict for {key value} $figures {
    puts $table [join [concat $key [ps $value]] \t]
}
close $table
puts "$session $corner: [dict size $figures] figures"
