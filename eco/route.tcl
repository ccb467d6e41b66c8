# Routing of the changed nets alone, in a scratch session from the changed DEF. The detailed
# router also moves neighbours and clock trunks, whatever their wire type or dont_touch, so
# every other net is made special here, its wires turned into special wires, which the
# router takes as fixed metal. Only the changed nets' wiring leaves this session, spliced
# into the changed DEF by eco/splice.py.
set build $::env(FLOW_BUILD)
set reports $build/reports
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
}
read_def $build/edit.def
set block [ord::get_db_block]

set changed [dict create]
foreach name [split [string trim [read [open $build/changed_nets.txt]]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 120 "changed net $name is not in the DEF"
    }
    dict set changed $name 1
}

# Held nets: each wire shape becomes a special box on the same layer or via
set held 0
set boxes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set xy [$shape getViaXY]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via {*}$xy NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr boxes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}

# The wire iterator leaves out the patches (RECT), which are taken from the DEF's text, each
# an offset box at the point before it
set definition [open $build/edit.def]
set in_nets 0
set name ""
set patches 0
set unread 0
while {[gets $definition line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
    } elseif {$in_nets && [string first RECT $line] >= 0} {
        if {![regexp {(?:\+ ROUTED|NEW) (\S+) (?:TAPER |TAPERRULE \S+ )?(?:MASK \d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                $line -> layer x y dx1 dy1 dx2 dy2]} {
            incr unread
            utl::warn FLW 122 "unread patch of $name: $line"
            continue
        }
        if {[dict exists $changed $name]} continue
        set net [$block findNet $name]
        set special [lindex [$net getSWires] 0]
        odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] \
            [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        incr patches
    }
}
close $definition
if {$unread} {
    utl::error FLW 123 "$unread patches of the DEF could not be read"
}
utl::info FLW 121 "$held nets held as special wiring ($boxes boxes, $patches patches), [dict size $changed] to route"

# The changed nets of release 1.1 lie on M1 to M4, and the new wires stay there too, so
# that M5 and above and their vias are untouched
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route -verbose
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 12 -verbose 1

write_def $build/route_scratch.def
