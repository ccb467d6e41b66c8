# The routed database's outline, ports and bank channels, for the check of the hand-off views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
    return [format %.4f [expr {double($value) / $::units}]]
}
proc box {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

set table [open $::env(CHECK_DATABASE) w]
puts $table [join [concat die [box [$block getDieArea]]] \t]
puts $table [join [list instances [llength [$block getInsts]]] \t]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $table [join [concat pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
                [[$shape getTechLayer] getName] [box $shape]] \t]
        }
    }
}

# Each bank channel runs from a bitmap macro's east edge to the next macro east of it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getMaster] getName] {*}[box [$inst getBBox]]]
    }
}
foreach bitmap [lsearch -all -inline -index 0 $macros fakeram_256x128] {
    lassign $bitmap - x0 y0 x1 y1
    set next ""
    foreach macro $macros {
        lassign $macro - mx0 my0 mx1 my1
        if {$mx0 >= $x1 && $my0 < $y1 && $my1 > $y0 && ($next eq "" || $mx0 < $next)} {
            set next $mx0
        }
    }
    puts $table [join [list channel $x1 $next $y0 $y1] \t]
}
foreach macro $macros {
    puts $table [join [concat macro $macro] \t]
}
close $table
