# Cell area by floorplan region and routing demand across the spine, to derive a smaller outline
foreach name {DERIVATION_DB DERIVATION_OUT DERIVATION_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 160 "$name is not set"
    }
}
set database $::env(DERIVATION_DB)
set output $::env(DERIVATION_OUT)
set work $::env(DERIVATION_WORK)
if {![file isfile $database]} {
    utl::error FLW 161 "no database at $database"
}
file mkdir $work [file dirname $output]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::units}]
}

# Bank units from the macros' boxes, by the bank index in their names
array set unit {}
array set macro_area {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {bank\\?\[?([0-9]+)} [$inst getName] -> bank]} {
        utl::error FLW 162 "macro [$inst getName] has no bank index in its name"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists unit($bank)]} {
        lassign $unit($bank) x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        set macro_area($bank) 0.0
    }
    set unit($bank) $corners
    set macro_area($bank) [expr {$macro_area($bank) + [$box getDX] * double([$box getDY])}]
    lappend bank_macros($bank) $inst
}
set banks [lsort -integer [array names unit]]
if {[llength $banks] == 0} {
    utl::error FLW 163 "no bank macros in $database"
}

# Bank rows: the spine lies between the north row's lowest macro and the south row's highest
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set spine_y0 $core_y0
set spine_y1 $core_y1
set north_banks {}
set south_banks {}
foreach bank $banks {
    lassign $unit($bank) x0 y0 x1 y1
    if {$y0 + $y1 > $core_y0 + $core_y1} {
        lappend north_banks $bank
        set spine_y1 [expr {min($spine_y1, $y0)}]
    } else {
        lappend south_banks $bank
        set spine_y0 [expr {max($spine_y0, $y1)}]
    }
}
if {[llength $north_banks] == 0 || [llength $south_banks] == 0 || $spine_y1 <= $spine_y0} {
    utl::error FLW 164 "the macros do not form a north and a south bank row"
}
set spine_height [expr {$spine_y1 - $spine_y0}]
set core_width [expr {$core_x1 - $core_x0}]

# Columns of each row: the west zone, one per bank from its west edge, and the east zone.
# A gap between two units goes with the western one.
proc west_edge_order {a b} {
    return [expr {[lindex $::unit($a) 0] - [lindex $::unit($b) 0]}]
}
array set region_area {}
set region_area(spine) [expr {double($core_width) * $spine_height}]
foreach row {north south} row_banks [list $north_banks $south_banks] \
    row_y0 [list $spine_y1 $core_y0] row_y1 [list $core_y1 $spine_y0] {
    set row_banks [lsort -command west_edge_order $row_banks]
    set edges [list $core_x0]
    set names {west}
    foreach bank $row_banks {
        lappend edges [lindex $unit($bank) 0]
        lappend names "bank $bank"
    }
    lappend edges [lindex $unit([lindex $row_banks end]) 2] $core_x1
    lappend names east
    set row_edges($row) $edges
    set row_names($row) $names
    foreach name $names x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        if {$x1 < $x0} {
            utl::error FLW 165 "$row row: $name runs from [microns $x0] to [microns $x1] um"
        }
        set area [expr {double($x1 - $x0) * ($row_y1 - $row_y0)}]
        if {[regexp {^bank ([0-9]+)$} $name -> bank]} {
            set area [expr {$area - $macro_area($bank)}]
        }
        if {![info exists region_area($name)]} {
            set region_area($name) 0.0
        }
        set region_area($name) [expr {$region_area($name) + $area}]
        lappend region_boxes $name [list $x0 $row_y0 $x1 $row_y1]
    }
}
lappend region_boxes spine [list $core_x0 $spine_y0 $core_x1 $spine_y1]

proc region_at {x y} {
    if {$y >= $::spine_y0 && $y < $::spine_y1} {
        return spine
    }
    set row [expr {$y >= $::spine_y1 ? "north" : "south"}]
    set index [lsearch -sorted -integer -bisect $::row_edges($row) $x]
    set index [expr {max(0, min($index, [llength $::row_names($row)] - 1))}]
    return [lindex $::row_names($row) $index]
}
set regions [list west]
foreach bank $banks {
    lappend regions "bank $bank"
}
lappend regions east spine

# Row area by region
array set row_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {name corners} $region_boxes {
        lassign $corners x0 y0 x1 y1
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area($name) [expr {[info exists row_area($name)] ? $row_area($name) + $dx * double($dy) : $dx * double($dy)}]
        }
    }
}

# Cell classes by instance name. Clock-pin buffers carry the port prefix but drive a clock
# root net, so they are moved to the clock tree below.
set classes {logic clock hold repair port spare taps}
set class_patterns {
    taps {^TAP_TAPCELL_ROW_ ^PHY_EDGE_ROW_}
    filler {^FILLER_}
    port {^port_buffer_}
    spare {^spare_}
    clock {^clkbuf_ ^clkload[0-9]+$ ^delaybuf_[0-9]+_ ^clock_delay_[0-9]+$}
    hold {^hold[0-9]+$}
    repair {^place[0-9]+$ ^wire[0-9]+$ ^load_slew[0-9]+$ ^rebuffer[0-9]+$ ^split[0-9]+$ ^max_length[0-9]+$ ^gate_clone[0-9]+$}
    logic {^_[0-9]+_$ {^[gu]_[A-Za-z0-9_]+(\\\[[0-9]+\\\])?\.}}
}
proc class_of {inst} {
    set name [$inst getName]
    foreach {class patterns} $::class_patterns {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                if {$class eq "port" && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
                    return clock
                }
                return $class
            }
        }
    }
    return ""
}

# RTL unit of a logic cell by its top-level instance path. Queues and engines are summed.
proc rtl_unit_of {name} {
    if {[regexp {^_[0-9]+_$} $name]} {
        return unassigned
    }
    if {[regexp {^g_(lane|bank)\\?\[([0-9]+)\\?\]\.} $name -> kind index]} {
        return "$kind $index"
    }
    if {[regexp {^g_(queue|engine)\\?\[[0-9]+\\?\]\.} $name -> kind]} {
        return ${kind}s
    }
    if {[regexp {^u_([A-Za-z0-9_]+)\.} $name -> unit_name]} {
        return $unit_name
    }
    return other
}

# Placed cells by region and class, each where its centre lies
array set cell_area {}
set rtl_named 0
set rtl_registers 0
array set cell_count {}
array set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} {
        utl::error FLW 166 "[$inst getName] is not placed"
    }
    set class [class_of $inst]
    if {$class eq ""} {
        regsub {[0-9].*$} [$inst getName] {} prefix
        incr unknown($prefix)
        set unknown_area($prefix) [expr {[info exists unknown_area($prefix)] ? $unknown_area($prefix) : 0.0}]
        set unknown_area($prefix) [expr {$unknown_area($prefix) + [$master getWidth] * double([$master getHeight])}]
        continue
    }
    set box [$inst getBBox]
    set region [region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set key $region,$class
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set cell_area($key) [expr {[info exists cell_area($key)] ? $cell_area($key) + $area : $area}]
    incr cell_count($key)
    if {$class eq "logic"} {
        set rtl_unit [rtl_unit_of [$inst getName]]
        set key $rtl_unit,$region
        set rtl_area($key) [expr {[info exists rtl_area($key)] ? $rtl_area($key) + $area : $area}]
        incr rtl_cells($rtl_unit)
        if {$rtl_unit ne "unassigned"} {
            incr rtl_named
            incr rtl_registers [$master isSequential]
        }
    }
}

# Routed wires on the horizontal layers inside the spine, kept for the cross-check at the
# global route's worst cut
set horizontal_layers {}
set vertical_layers {}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] < $min_layer || [$layer getRoutingLevel] > $max_layer} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal_layers [$layer getName]
    } else {
        lappend vertical_layers [$layer getName]
    }
}
set routed_shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$path_shape cget -layer] getName]
            if {$layer ni $horizontal_layers} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$y >= $spine_y0 && $y < $spine_y1} {
                lappend routed_shapes [$net getName] $layer [$shape xMin] [$shape xMax]
            }
        }
    }
}

# Global route of the final netlist, as for the congestion map: the signal wires are
# removed in memory only and the routing stage's layers and adjustments apply. The
# router has no command that reads an adjustment back, so each is recorded as it is set.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
array set adjustment {}
rename set_global_routing_layer_adjustment set_global_routing_layer_adjustment_unrecorded
proc set_global_routing_layer_adjustment {layers value} {
    set_global_routing_layer_adjustment_unrecorded $layers $value
    if {$layers eq "*"} {
        set first 1
        set last [$::tech getRoutingLayerCount]
    } elseif {[regexp {^([^-]+)-(.+)$} $layers -> low high]} {
        set first [[$::tech findLayer $low] getRoutingLevel]
        set last [[$::tech findLayer $high] getRoutingLevel]
    } else {
        set first [[$::tech findLayer $layers] getRoutingLevel]
        set last $first
    }
    foreach layer [$::tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $first && $level <= $last} {
            set ::adjustment([$layer getName]) $value
        }
    }
}
source flow/route_layers.tcl
global_route -congestion_iterations 50 -allow_congestion -verbose
set guide_file $work/spine.guide
write_guides $guide_file

# Gcell edges inside the core are the cut lines
set grid [$block getGCellGrid]
set cuts_x {}
foreach x [$grid getGridX] {
    if {$x > $core_x0 && $x < $core_x1} {
        lappend cuts_x $x
    }
}
# The spine faces are read at the nearest gcell edge
proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}
set face(south) [nearest [$grid getGridY] $spine_y0]
set face(north) [nearest [$grid getGridY] $spine_y1]

# Openings of each bank on the spine: its stretches not covered by a macro that stands in
# the half of the row next to the spine (the channel and the room beside the state SRAM)
foreach bank $banks {
    lassign $unit($bank) x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set covered {}
    foreach inst $bank_macros($bank) {
        set box [$inst getBBox]
        if {$bank in $north_banks ? [$box yMin] < $middle : [$box yMax] > $middle} {
            lappend covered [list [$box xMin] [$box xMax]]
        }
    }
    set opening($bank) {}
    set x $x0
    foreach span [lsort -integer -index 0 $covered] {
        if {[lindex $span 0] > $x} {
            lappend opening($bank) $x [lindex $span 0]
        }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $x1} {
        lappend opening($bank) $x $x1
    }
}
proc opening_of {x side} {
    foreach bank [set ::${side}_banks] {
        foreach {x0 x1} $::opening($bank) {
            if {$x >= $x0 && $x < $x1} {
                return $bank
            }
        }
    }
    return ""
}

# Guides: nets crossing each cut line inside the spine on the horizontal layers, and each
# spine face inside a bank opening on the vertical layers, every net once per layer and line
array set demand {}
array set face_demand {}
set guides [open $guide_file]
set line_number 0
set state name
while {[gets $guides line] >= 0} {
    incr line_number
    if {$state eq "name" && [regexp {^\S+$} $line]} {
        set state open
    } elseif {$state eq "open" && $line eq "("} {
        array unset seen
        set state boxes
    } elseif {$state eq "boxes" && $line eq ")"} {
        set state name
    } elseif {$state eq "boxes" && [regexp {^(-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
        if {$layer in $horizontal_layers} {
            set y [expr {($y0 + $y1) / 2}]
            if {$y < $spine_y0 || $y >= $spine_y1} continue
            set first [expr {[lsearch -sorted -integer -bisect $cuts_x $x0] + 1}]
            set last [lsearch -sorted -integer -bisect $cuts_x [expr {$x1 - 1}]]
            for {set index $first} {$index <= $last} {incr index} {
                if {![info exists seen($layer,$index)]} {
                    set seen($layer,$index) 1
                    incr demand($layer,$index)
                }
            }
        } elseif {$layer in $vertical_layers} {
            foreach side {north south} {
                if {$y0 >= $face($side) || $y1 <= $face($side)} continue
                set bank [opening_of [expr {($x0 + $x1) / 2}] $side]
                if {$bank ne "" && ![info exists seen($layer,$bank)]} {
                    set seen($layer,$bank) 1
                    incr face_demand($layer,$bank)
                }
            }
        }
    } else {
        utl::error FLW 167 "$guide_file line $line_number not understood: $line"
    }
}
close $guides
if {$state ne "name" || $line_number == 0} {
    utl::error FLW 168 "$guide_file ends inside a net or is empty"
}

# Power wires by layer
array set power_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend power_boxes([[$box getTechLayer] getName]) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Tracks across a cut at x (or y) = position: every track of a layer from one coordinate
# to another along the cut, and those of them clear of the power wires at the cut
proc track_count {layer_name axis position from to} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set blocked {}
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    if {[info exists ::power_boxes($layer_name)]} {
        foreach {x0 y0 x1 y1} $::power_boxes($layer_name) {
            if {$axis eq "x" && $x0 <= $position && $x1 >= $position} {
                lappend blocked [expr {$y0 - $reach}] [expr {$y1 + $reach}]
            } elseif {$axis eq "y" && $y0 <= $position && $y1 >= $position} {
                lappend blocked [expr {$x0 - $reach}] [expr {$x1 + $reach}]
            }
        }
    }
    set all 0
    set free 0
    foreach track $tracks {
        if {$track < $from || $track >= $to} continue
        incr all
        set clear 1
        foreach {low high} $blocked {
            if {$track > $low && $track < $high} {
                set clear 0
                break
            }
        }
        incr free $clear
    }
    return [list $all $free]
}

# Worst cut per layer and for the layers together
set cut_count [llength $cuts_x]
foreach layer [concat $horizontal_layers all upper] {
    set worst($layer) [list 0 -1]
}
for {set index 0} {$index < $cut_count} {incr index} {
    set total 0
    set upper 0
    foreach layer $horizontal_layers {
        set value [expr {[info exists demand($layer,$index)] ? $demand($layer,$index) : 0}]
        if {$value > [lindex $worst($layer) 0]} {
            set worst($layer) [list $value $index]
        }
        incr total $value
        if {$layer ne [lindex $horizontal_layers 0]} {
            incr upper $value
        }
    }
    if {$total > [lindex $worst(all) 0]} {
        set worst(all) [list $total $index]
    }
    if {$upper > [lindex $worst(upper) 0]} {
        set worst(upper) [list $upper $index]
    }
}
foreach layer $horizontal_layers {
    if {[lindex $worst($layer) 1] < 0} {
        utl::error FLW 169 "no guide of $layer crosses the spine"
    }
}

# Routed nets across each layer's worst cut
array set routed {}
foreach {net layer x0 x1} $routed_shapes {
    set x [lindex $cuts_x [lindex $worst($layer) 1]]
    if {$x0 < $x && $x1 > $x && ![info exists routed_seen($net,$layer)]} {
        set routed_seen($net,$layer) 1
        incr routed($layer)
    }
}

# Where a cut lies: in a zone or over a bank's macros or opening in the north row
proc place_of {x} {
    set name [region_at $x $::spine_y1]
    if {[regexp {^bank ([0-9]+)$} $name -> bank]} {
        set name [expr {[opening_of $x north] eq "" ? "bank $bank macros" : "bank $bank opening"}]
    }
    return $name
}

# Unit edges and their nearest cuts
set unit_edges {}
foreach bank [lsort -command west_edge_order $north_banks] {
    lappend unit_edges [lindex $unit($bank) 0]
}
lappend unit_edges [lindex $unit([lindex [lsort -command west_edge_order $north_banks] end]) 2]
set edge_cuts {}
foreach x $unit_edges {
    lappend edge_cuts [lsearch $cuts_x [nearest $cuts_x $x]]
}

# Heights. A layer is taken to route on 75% of its tracks clear of power, the flat 0.25
# derating that global placement works with, since the router's own figure keeps no margin
# for pin access and the detailed router's spacing rules.
set row_um [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set usable 0.75
set target_density 0.60
proc whole_rows {height} {
    return [expr {int(ceil($height / $::row_um - 1e-9)) * $::row_um}]
}

# Table
set table [open $output w]
puts $table "Generated by scripts/outline_derivation.tcl from $database"
puts $table ""
puts $table [format "Core %.3f x %.3f um. Spine %.3f um between the bank rows' macros (y %.3f to %.3f), %d banks." \
    [microns $core_width] [microns [expr {$core_y1 - $core_y0}]] [microns $spine_height] \
    [microns $spine_y0] [microns $spine_y1] [llength $banks]]
puts $table "A bank region is its unit less its SRAMs (the channel, the room beside the state SRAM and the"
puts $table "strips inside the keep-outs). The zones add the north and south rows. Areas in um2, cells by centre."
puts $table ""
set header [format "%-8s %8s %8s" region area rows]
foreach class $classes {
    append header [format " %7s" $class]
}
append header [format " %8s %7s %7s" cells filler density]
puts $table $header
set region_area(total) 0.0
set row_area(total) 0.0
foreach region $regions {
    set region_area(total) [expr {$region_area(total) + $region_area($region)}]
    if {[info exists row_area($region)]} {
        set row_area(total) [expr {$row_area(total) + $row_area($region)}]
    }
    foreach class [concat $classes filler] {
        if {[info exists cell_area($region,$class)]} {
            set cell_area(total,$class) [expr {([info exists cell_area(total,$class)] ? $cell_area(total,$class) : 0.0) + $cell_area($region,$class)}]
            incr cell_count(total,$class) $cell_count($region,$class)
        }
    }
}
foreach region [concat $regions total] {
    set rows [expr {[info exists row_area($region)] ? $row_area($region) : 0.0}]
    set line [format "%-8s %8.0f %8.0f" $region [expr {$region_area($region) / $units / $units}] [expr {$rows / $units / $units}]]
    set cells 0.0
    foreach class $classes {
        set area [expr {[info exists cell_area($region,$class)] ? $cell_area($region,$class) : 0.0}]
        append line [format " %7.1f" [expr {$area / $units / $units}]]
        set cells [expr {$cells + $area}]
    }
    set filler [expr {[info exists cell_area($region,filler)] ? $cell_area($region,filler) : 0.0}]
    set density [expr {$rows > 0 ? $cells / $rows : 0.0}]
    append line [format " %8.1f %7.1f %6.1f%%" [expr {$cells / $units / $units}] [expr {$filler / $units / $units}] [expr {100 * $density}]]
    puts $table $line
    set region_cells($region) $cells
}
puts $table ""
set header [format "%-8s" count]
foreach class $classes {
    append header [format " %7s" $class]
}
puts $table $header
foreach region [concat $regions total] {
    set line [format "%-8s" $region]
    foreach class $classes {
        append line [format " %7d" [expr {[info exists cell_count($region,$class)] ? $cell_count($region,$class) : 0}]]
    }
    puts $table $line
}
puts $table ""
puts $table "Classes by name: logic _N_ and the RTL paths (g_*, u_*), clock clkbuf_*, clkload*, delaybuf_*,"
puts $table "clock_delay_* and the clock-pin port buffers, hold hold*, repair place*, wire*, load_slew*,"
puts $table "rebuffer*, split*, max_length*, gate_clone*, port port_buffer_*, spare spare_*, taps TAP_* and"
puts $table "PHY_EDGE_* (TAPCELL). Fillers are counted apart and left out of the density."
foreach prefix [lsort [array names unknown]] {
    puts $table [format "Unclassified: %s* %d cells, %.1f um2" $prefix $unknown($prefix) [expr {$unknown_area($prefix) / $units / $units}]]
}

# Logic by RTL unit
foreach rtl_unit {other unassigned} {
    if {![info exists rtl_cells($rtl_unit)]} {
        set rtl_cells($rtl_unit) 0
    }
}
set rtl_units [concat [lsort -dictionary [array names rtl_cells "lane *"]] \
    [lsort -dictionary [array names rtl_cells "bank *"]]]
foreach rtl_unit {queues engines} {
    if {[info exists rtl_cells($rtl_unit)]} {
        lappend rtl_units $rtl_unit
    }
}
foreach rtl_unit [lsort [array names rtl_cells]] {
    if {$rtl_unit ni $rtl_units && $rtl_unit ni {other unassigned}} {
        lappend rtl_units $rtl_unit
    }
}
lappend rtl_units other unassigned
set rtl_cells(total) 0
foreach rtl_unit $rtl_units {
    incr rtl_cells(total) $rtl_cells($rtl_unit)
    foreach region $regions {
        if {[info exists rtl_area($rtl_unit,$region)]} {
            set rtl_area(total,$region) [expr {([info exists rtl_area(total,$region)] ? $rtl_area(total,$region) : 0.0) + $rtl_area($rtl_unit,$region)}]
        }
    }
}
puts $table ""
puts $table "Logic by RTL unit, from each cell's top-level instance path (g_lane\[N\], g_bank\[N\], g_queue\[N\],"
puts $table "g_engine\[N\], u_*), with the share of the unit's area in each region. Queues and engines are summed."
puts $table "Own is a bank unit's share in its own bank region. Cells named by a synthesis number (_N_) carry"
puts $table "no unit path in the flat netlist and are counted as unassigned. Other is logic on any other path."
puts $table [format "Of the %d cells on a unit path, %d are flops or clock gates, so the unit lines place the units'" \
    $rtl_named $rtl_registers]
puts $table "registers and their combinational logic is counted as unassigned."
puts $table ""
puts $table [format "%-14s %6s %8s %6s %6s %6s %6s %6s" unit cells area west banks spine east own]
foreach rtl_unit [concat $rtl_units total] {
    array set share {west 0.0 banks 0.0 spine 0.0 east 0.0}
    foreach region $regions {
        set group [expr {[string match "bank *" $region] ? "banks" : $region}]
        if {[info exists rtl_area($rtl_unit,$region)]} {
            set share($group) [expr {$share($group) + $rtl_area($rtl_unit,$region)}]
        }
    }
    set area [expr {$share(west) + $share(banks) + $share(spine) + $share(east)}]
    set line [format "%-14s %6d %8.1f" $rtl_unit $rtl_cells($rtl_unit) [expr {$area / $units / $units}]]
    foreach group {west banks spine east} {
        append line [expr {$area > 0 ? [format " %5.1f%%" [expr {100 * $share($group) / $area}]] : [format " %6s" -]}]
    }
    if {[string match "bank *" $rtl_unit] && $area > 0} {
        set own [expr {[info exists rtl_area($rtl_unit,$rtl_unit)] ? $rtl_area($rtl_unit,$rtl_unit) : 0.0}]
        append line [format " %5.1f%%" [expr {100 * $own / $area}]]
    } else {
        append line [format " %6s" -]
    }
    puts $table $line
}

# Spine demand
set adjusted {}
foreach layer [lsort [array names adjustment]] {
    if {$adjustment($layer) != 0} {
        lappend adjusted [format "%s %.2f" $layer $adjustment($layer)]
    }
}
if {[llength $adjusted] == 0} {
    set adjusted "none"
}
set spine_um [microns $spine_height]
set gcell_um [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
puts $table ""
puts $table [format "Global route across the spine: %d cuts at the gcell edges (%.2f um) from x %.3f to %.3f um." \
    $cut_count $gcell_um [microns [lindex $cuts_x 0]] [microns [lindex $cuts_x end]]]
puts $table "Demand is the nets whose guides cross a cut inside the spine, once per layer, at the worst cut."
puts $table "Tracks lie inside the spine height, clear ones away from the power wires at that cut, and"
puts $table "router ones are the clear tracks less the routing stage's layer adjustments ($adjusted)."
puts $table "Routed is the detailed route's nets across the same cut, read before the wires were removed."
puts $table ""
puts $table [format "%-9s %6s %6s %6s %6s %6s %9s  %-16s %6s" layer tracks clear router demand usage "x um" over routed]
set cut_groups [list [join $horizontal_layers +] all [join [lrange $horizontal_layers 1 end] +] upper]
foreach layer $horizontal_layers {
    lassign $worst($layer) value index
    set x [lindex $cuts_x $index]
    lassign [track_count $layer x $x $spine_y0 $spine_y1] all free
    set factor [expr {[info exists adjustment($layer)] ? 1.0 - $adjustment($layer) : 1.0}]
    set router($layer) [expr {$factor * $free}]
    set clear($layer) $free
    puts $table [format "%-9s %6d %6d %6.0f %6d %5.1f%% %9.3f  %-16s %6d" $layer $all $free $router($layer) $value \
        [expr {100.0 * $value / $router($layer)}] [microns $x] [place_of $x] [expr {[info exists routed($layer)] ? $routed($layer) : 0}]]
}
foreach {name group} $cut_groups {
    lassign $worst($group) value index
    set x [lindex $cuts_x $index]
    puts $table [format "%-9s %6s %6s %6s %6d %6s %9.3f  %-16s" $name "" "" "" $value "" [microns $x] [place_of $x]]
}
puts $table ""
set line [format "%-9s" "unit edge"]
foreach index $edge_cuts {
    append line [format " %8.3f" [microns [lindex $cuts_x $index]]]
}
puts $table $line
foreach layer $horizontal_layers {
    set line [format "%-9s" $layer]
    foreach index $edge_cuts {
        append line [format " %8d" [expr {[info exists demand($layer,$index)] ? $demand($layer,$index) : 0}]]
    }
    puts $table $line
}

# Across the spine faces
puts $table ""
puts $table [format "Nets crossing the spine faces (gcell edges at y %.3f and %.3f um) inside each bank's opening" \
    [microns $face(south)] [microns $face(north)]]
puts $table "(channel, and in the north row the room beside the state SRAM), with the opening's clear tracks."
puts $table ""
set line [format "%-6s %8s" bank "width um"]
foreach layer $vertical_layers {
    append line [format " %6s %6s" $layer tracks]
}
puts $table $line
foreach bank $banks {
    set side [expr {$bank in $north_banks ? "north" : "south"}]
    set width 0
    foreach {x0 x1} $opening($bank) {
        incr width [expr {$x1 - $x0}]
    }
    set line [format "%-6s %8.3f" $bank [microns $width]]
    foreach layer $vertical_layers {
        set free 0
        foreach {x0 x1} $opening($bank) {
            incr free [lindex [track_count $layer y $face($side) $x0 $x1] 1]
        }
        append line [format " %6d %6d" [expr {[info exists face_demand($layer,$bank)] ? $face_demand($layer,$bank) : 0}] $free]
    }
    puts $table $line
}

# Heights
set width_um [microns $core_width]
set spine_rows [expr {[info exists row_area(spine)] ? $row_area(spine) / $units / $units : 0.0}]
set lost [expr {$spine_um - $spine_rows / $width_um}]
set spine_cells [expr {$region_cells(spine) / $units / $units}]
puts $table ""
puts $table [format "Minimum spine height between the macros, in whole rows of %.3f um (now %.3f um):" $row_um $spine_um]
puts $table [format "  cells: %.1f um2 at %.0f%% over %.3f um, plus the %.3f um that the keep-outs take from the rows now: %.3f um" \
    $spine_cells [expr {100 * $target_density}] $width_um $lost \
    [whole_rows [expr {$spine_cells / ($target_density * $width_um) + $lost}]]]
puts $table [format "  routing, on the router's tracks and on %.0f%% of the clear tracks:" [expr {100 * $usable}]]
puts $table [format "    %-9s %6s %10s %10s %10s %10s" layer demand "router/um" "usable/um" "router um" "usable um"]
foreach layer $horizontal_layers {
    set per_um($layer) [list [expr {$router($layer) / $spine_um}] [expr {$usable * $clear($layer) / $spine_um}]]
    lappend rows_of_heights $layer [lindex $worst($layer) 0] {*}$per_um($layer)
}
foreach {name group} $cut_groups {
    set layers [expr {$group eq "all" ? $horizontal_layers : [lrange $horizontal_layers 1 end]}]
    set router_sum 0.0
    set usable_sum 0.0
    foreach layer $layers {
        set router_sum [expr {$router_sum + [lindex $per_um($layer) 0]}]
        set usable_sum [expr {$usable_sum + [lindex $per_um($layer) 1]}]
    }
    lappend rows_of_heights $name [lindex $worst($group) 0] $router_sum $usable_sum
}
foreach {name value router_density usable_density} $rows_of_heights {
    puts $table [format "    %-9s %6d %10.2f %10.2f %10.3f %10.3f" $name $value $router_density $usable_density \
        [whole_rows [expr {$value / $router_density}]] [whole_rows [expr {$value / $usable_density}]]]
}
puts $table "  The usable share is 75% because the router's own figure keeps nothing back for pin access"
puts $table "  and spacing rules. [lindex $horizontal_layers 0] carries mostly the cells' own short connections,"
puts $table "  so the sums without it are the firmer figures."
close $table

# Every cell in a class
if {[array size unknown] > 0} {
    utl::error FLW 170 "cells in no class, by name prefix: [lsort [array names unknown]]"
}
utl::info FLW 171 "table written to $output"
