# Clock leaf nets of a routed database with its parasitics, at one corner a session: sinks,
# spread, wire capacitance and worst sink slew of every leaf net in LEAVES_TSV. The TT session
# joins the SS table (LEAVES_JOIN) and lists the worst nets by slew at TT in LEAVES_REPORT.
suppress_message STA 1212
suppress_message STA 1111
suppress_message ODB 128
set corner $::env(LEAVES_CORNER)
set libs [glob -nocomplain $::env(LEAVES_LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]
if {[llength $libs] != 15} {
    utl::error FLW 90 "[llength $libs] $corner libraries in $::env(LEAVES_LIB_DIR), not 15"
}
foreach lib $libs {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(LEAVES_DB)
read_spef $::env(LEAVES_SPEF)
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Leaf nets: nets that reach a register's clock pin. The SRAMs' clock pins are not held to
# the register limit and are left out.
proc sink_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [[$iterm getMTerm] getName]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && $name eq "CLK"}]
}

set rows {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [sink_pin $iterm]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set reach 0.0
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($units))}]
    }
    set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    set slew 0.0
    foreach iterm $sinks {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set report [sta::redirect_string_begin; report_net -digits 2 [$net getName]; sta::redirect_string_end]
    if {![regexp -line {Wire capacitance:\s*([0-9.]+)} $report -> wire]} {
        utl::error FLW 91 "no wire capacitance for [$net getName]"
    }
    lappend rows [list [string map {\\ {}} [$net getName]] [[[$driver getInst] getMaster] getName] [llength $sinks] $box $reach $wire $slew]
}
if {[llength $rows] == 0} {
    utl::error FLW 92 "no clock leaf nets found"
}
set channel [open $::env(LEAVES_TSV) w]
foreach row $rows {
    puts $channel [join $row "\t"]
}
close $channel
set rows [lsort -real -decreasing -index 6 $rows]
utl::info FLW 93 [format "%s: %d leaf nets, worst sink slew %.1f ps on %s" $corner [llength $rows] [lindex $rows 0 6] [lindex $rows 0 0]]
if {![info exists ::env(LEAVES_JOIN)]} {
    exit
}

# Joined with the SS session's table, worst first by slew at TT
set join [open $::env(LEAVES_JOIN)]
array set slow {}
foreach line [split [string trim [read $join]] "\n"] {
    set slow([lindex [split $line "\t"] 0]) [lindex [split $line "\t"] 6]
}
close $join
set count [expr {[info exists ::env(LEAVES_COUNT)] ? $::env(LEAVES_COUNT) : 10}]
set channel [open $::env(LEAVES_REPORT) w]
puts $channel [format "%-46s %-20s %5s %7s %8s %8s %7s %7s" net driver sinks box_um reach_um wire_fF ss_ps tt_ps]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row name driver sinks box reach wire slew
    if {![info exists slow($name)]} {
        utl::error FLW 94 "$name missing from the SS table"
    }
    puts $channel [format "%-46s %-20s %5d %7.1f %8.1f %8.2f %7.1f %7.1f" $name $driver $sinks $box $reach $wire $slow($name) $slew]
}
puts $channel [format "leaf nets %d, worst sink slew at TT %.1f ps" [llength $rows] [lindex $rows 0 6]]
close $channel
