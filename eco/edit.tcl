# Release 1.2's netlist change on release 1.1's final database: the change list is applied
# pin by pin, and the nets it touches lose their wires, to be routed again by eco/route.tcl
set base $::env(BASE_BUILD)
set build $::env(FLOW_BUILD)
set reports $build/reports
read_db $base/final.odb
set block [ord::get_db_block]

# Names of the netlist, with brackets escaped as the database holds them
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 101 "change list: no instance $name"
    }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 102 "change list: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# An eco_* net is created on first use; any other net must exist
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [database_name $name]]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            utl::error FLW 103 "change list: no net $name"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        lappend ::created $name
    }
    return $net
}

proc changed {net} {
    dict set ::changed [$net getName] 1
}

# The spare and its tie nets are dont_touch, which the database enforces by refusing the
# change, so that is cleared on this cell and its ties alone
proc take {cell function} {
    set inst [find_instance $cell]
    if {![string match spare_* $cell] || [string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 104 "change list: $cell is not a spare logic cell"
    }
    if {[dict exists $::taken $cell]} {
        utl::error FLW 105 "change list: $cell is taken twice"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                utl::error FLW 106 "change list: output [$iterm getName] of $cell already drives [$net getName]"
            }
            continue
        }
        if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} {
            utl::error FLW 107 "change list: input [$iterm getName] of $cell is not on a tie net"
        }
        $net setDoNotTouch 0
        $iterm disconnect
        changed $net
        lappend ::untied "$cell/[[$iterm getMTerm] getName] [$net getName]"
    }
    dict set ::taken $cell $function
}

proc wire {cell pin net_name comment} {
    if {![dict exists $::taken $cell]} {
        utl::error FLW 108 "change list: $cell is wired before it is taken"
    }
    set iterm [find_pin [find_instance $cell] $pin]
    if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 109 "change list: $cell/$pin is wired twice"
    }
    set net [find_net $net_name]
    $iterm connect $net
    changed $net
    lappend ::connections [list $cell $pin $net_name $comment]
}

proc move {inst_name pin from to comment} {
    set iterm [find_pin [find_instance $inst_name] $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [database_name $from]} {
        utl::error FLW 110 "change list: $inst_name/$pin is not on $from"
    }
    set net [find_net $to]
    $iterm disconnect
    $iterm connect $net
    changed $old
    changed $net
    lappend ::connections [list $inst_name $pin "$from -> $to" $comment]
}

set ::changed [dict create]
set ::taken [dict create]
set ::created {}
set ::untied {}
set ::connections {}
source eco/change_list.tcl

# Every pin of a taken spare is used, so a taken cell keeps no tie
foreach cell [dict keys $::taken] {
    foreach iterm [[find_instance $cell] getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 111 "change list: $cell/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# The changed nets lose their wires
set routed 0
foreach name [dict keys $::changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        utl::warn FLW 112 "net $name is left with fewer than two pins"
    }
}

# Record of the change
set record [open $reports/change.txt w]
puts $record "taken spare cells ([dict size $::taken]), dont_touch cleared on each and on its tie nets:"
dict for {cell function} $::taken {
    puts $record [format "  %-24s %-22s %s" $cell [[[find_instance $cell] getMaster] getName] $function]
}
puts $record "pins taken off tie nets ([llength $::untied]):"
foreach line $::untied {
    puts $record "  $line"
}
puts $record "connections ([llength $::connections]):"
foreach connection $::connections {
    lassign $connection inst pin net comment
    puts $record [format "  %-44s %-3s %-40s %s" $inst $pin $net $comment]
}
puts $record "nets created ([llength $::created]): $::created"
puts $record "nets changed ([dict size $::changed], $routed of them routed in release 1.1):"
foreach name [lsort [dict keys $::changed]] {
    puts $record "  $name"
}
close $record
set list [open $build/changed_nets.txt w]
puts $list [join [lsort [dict keys $::changed]] "\n"]
close $list
utl::info FLW 113 "[dict size $::taken] spare cells taken, [llength $::connections] connections, [dict size $::changed] nets to route"

# The DEF writes the supply pins first, so the pins' order in the database is kept for the
# splice, which restores it
set order [open $build/pin_order.txt w]
foreach bterm [$block getBTerms] {
    puts $order [$bterm getName]
}
close $order

write_db $build/edit.odb
write_def $build/edit.def
