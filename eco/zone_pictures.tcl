# Pictures of the ECO zones: the taken spare cells and the changed nets over a dimmed layout
read_db $::env(PICTURES_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set folder $::env(PICTURES_DIR)
set width 1200
file mkdir $folder

# Names are looked up as given and then with the database's escaped brackets
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "zone_pictures: no [dict get {Inst instance Net net} $kind] $name in $::env(PICTURES_DB)"
}

# Zones, taken cells and nets
set zones $::env(ZONES)
if {[llength $zones] == 0 || [llength $zones] % 5 != 0} {
    error "zone_pictures: ZONES must hold name x1 y1 x2 y2 for each zone"
}
foreach {name x1 y1 x2 y2} $zones {
    if {![regexp {^[A-Za-z0-9_-]+$} $name]} {
        error "zone_pictures: zone name $name is not a plain word"
    }
    foreach value [list $x1 $y1 $x2 $y2] {
        if {![string is double -strict $value]} {
            error "zone_pictures: zone $name has a corner that is not a number ($value)"
        }
    }
    if {$x1 >= $x2 || $y1 >= $y2} {
        error "zone_pictures: zone $name must be given as lower left then upper right"
    }
}
if {[llength $::env(TAKEN)] == 0 || [llength $::env(CHANGED_NETS)] == 0} {
    error "zone_pictures: TAKEN and CHANGED_NETS must name at least one cell and one net"
}
set cells {}
foreach name $::env(TAKEN) {
    set inst [find_object Inst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set half [expr {([$box xMax] - [$box xMin]) / 2.0 / $units}]
    set master [regsub {_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName] ""]
    lappend cells [list [$inst getName] $master $x $y $half]
}
set nets {}
foreach name $::env(CHANGED_NETS) {
    set net [find_object Net $name]
    set box [$net getTermBBox]
    lappend nets [list [$net getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Every taken cell must appear in some zone
foreach cell $cells {
    lassign $cell name master x y half
    set inside 0
    foreach {zone x1 y1 x2 y2} $zones {
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set inside 1
        }
    }
    if {!$inside} {
        error "zone_pictures: taken cell $name at ([format %.2f $x], [format %.2f $y]) is in no zone"
    }
}

gui::show {
    # Cell outlines, and every layer in one dark grey without the power grid, so that only the
    # marks stand out
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/*" color "#2c2c2c"
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # Highlight group 1 is yellow and group 3 magenta
    foreach cell $cells {
        gui::highlight_inst [lindex $cell 0] 1
    }
    foreach net $nets {
        gui::highlight_net [lindex $net 0] 3
    }

    foreach {zone x1 y1 x2 y2} $zones {
        gui::clear_labels
        set pixel [expr {double($x2 - $x1) / $width}]
        gui::add_label [expr {$x1 + 12 * $pixel}] [expr {$y2 - 12 * $pixel}] \
            "zone $zone: taken spare cells (yellow rings), changed nets (magenta)" "top left" white 15

        # A cell is a few pixels wide at this scale, so a ring is drawn round it. The names of a
        # cluster's taken cells are listed one a line beside the cluster, on the left in the right
        # part of the zone.
        set taken {}
        array unset cluster_cells
        foreach cell $cells {
            lassign $cell name master x y half
            if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
            set name [string map {\\\[ \[ \\\] \]} $name]
            gui::add_label $x $y "\u25CB" center yellow 30
            regexp {^spare_([a-z]+[0-9]+)_} $name -> cluster
            lappend cluster_cells($cluster) [list $name $master $x $y $half]
            lappend taken $name
        }
        foreach cluster [lsort [array names cluster_cells]] {
            set members [lsort -index 0 $cluster_cells($cluster)]
            set x_sum 0.0
            set y_sum 0.0
            foreach member $members {
                set x_sum [expr {$x_sum + [lindex $member 2]}]
                set y_sum [expr {$y_sum + [lindex $member 3]}]
            }
            set x [expr {$x_sum / [llength $members]}]
            set y [expr {$y_sum / [llength $members]}]
            set gap [expr {24 * $pixel}]
            set line [expr {17 * $pixel}]
            set top [expr {$y + ([llength $members] - 1) * $line / 2.0}]
            set left_side [expr {$x > $x1 + 0.6 * ($x2 - $x1)}]
            foreach member $members index [lsearch -all $members *] {
                lassign $member name master
                set label_y [expr {$top - $index * $line}]
                if {$left_side} {
                    gui::add_label [expr {$x - $gap}] $label_y "$name $master" "right center" yellow 13
                } else {
                    gui::add_label [expr {$x + $gap}] $label_y "$name $master" "left center" yellow 13
                }
            }
        }
        set pinned {}
        foreach net $nets {
            lassign $net name left bottom right top
            if {$right >= $x1 && $left <= $x2 && $top >= $y1 && $bottom <= $y2} {
                lappend pinned [string map {\\\[ \[ \\\] \]} $name]
            }
        }
        puts "zone $zone: [llength $taken] taken cells ([join $taken {, }]), [llength $pinned] changed nets\
            with pins in or around it ([join $pinned {, }])"
        save_image -area [list $x1 $y1 $x2 $y2] -width $width $folder/zone_$zone.png
    }
} false

# Small copies with a palette for the run records
set palette [file join [file dirname [file normalize [info script]]] .. scripts png_palette.py]
foreach {zone x1 y1 x2 y2} $zones {
    set picture $folder/zone_$zone.png
    if {![file exists $picture]} {
        error "zone_pictures: $picture was not written"
    }
    puts [exec python3 $palette $picture $folder/zone_${zone}_small.png]
}
