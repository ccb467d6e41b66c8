# Floorplan: outline, bank rows, keep-outs, rows with taps, and pins
set build $::env(FLOW_BUILD)
file mkdir $build/reports
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
}
source flow/libraries.tcl
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)

suppress_message PPL 70
set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Port cells: a buffer on every input and output but the clocks, which get theirs after the
# tree is built. Global placement moves each to its pin, so that the block's own wire lies
# behind a cell of ours at every port.
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L" && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            $inst rename "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
        }
    }
}

# Spare cells for metal-only fixes, about 1% of the logic cells, in sixteen clusters: each bank
# channel, four along the spine and two in each side zone. Global placement puts each cluster
# in place. Every input is tied low; the flip-flops are clocked from core_clk and become sinks
# of the tree's nearest leaf, since a flip-flop with no clock leaves its pins unconstrained.
set spare_kinds {
    inv INVx2 3 buf BUFx2 3 nand2 NAND2x1 3 nor2 NOR2x1 3 aoi21 AOI21x1 2 oai21 OAI21x1 2
    ao22 AO22x1 2 aoi22 AOI22x1 1 oai22 OAI22x1 1 flop SDFHx1 2
}
set spare_clusters {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend spare_clusters bank$bank
}
lappend spare_clusters spine0 spine1 spine2 spine3 west0 west1 east0 east1
set core_clock_net [$block findNet core_clk]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
foreach cluster $spare_clusters {
    set cells {}
    foreach {kind cell count} $spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
            lappend cells [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
        }
    }
    # One tie cell for each half of the cluster
    set half [expr {([llength $cells] + 1) / 2}]
    foreach part {0 1} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$part]
        set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net_$part]
        [$tie findITerm L] connect $tie_net
        foreach inst [lrange $cells [expr {$part * $half}] [expr {($part + 1) * $half - 1}]] {
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $core_clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
        }
    }
}

# Macros by bank. Each bank's three SRAMs share the bank's instance path, and the
# number in that path is the bank index.
set role_of_master {fakeram_256x128 bitmap fakeram_256x64 mask fakeram7_256x32 state}
set cell_area 0.0
set macro_area 0.0
array set class_area {port 0.0 spare 0.0}
array set class_count {port 0 spare 0}
array set bank_macro {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        foreach class {port spare} pattern {port_buffer_* spare_*} {
            if {[string match $pattern [$inst getName]]} {
                set class_area($class) [expr {$class_area($class) + $area}]
                incr class_count($class)
            }
        }
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {![regexp {^(.*bank[^.]*?\[?([0-9]+)\]?[^.]*)\.} $name -> path bank]} {
        utl::error FLW 1 "$name: no bank index in its path"
    }
    set bank_macro($bank,[dict get $role_of_master [$master getName]]) $inst
    set bank_path($bank) $path
}
set banks [lsort -integer [array names bank_path]]
set bank_count [llength $banks]
utl::info FLW 2 [format "%d banks, cells %.0f um2 (%d port buffers %.1f um2, %d spare cells %.1f um2), macros %.0f um2" \
    $bank_count $cell_area $class_count(port) $class_area(port) $class_count(spare) $class_area(spare) $macro_area]

# Logic area of one bank, from the cells under its instance path
set bank_cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string first "$bank_path([lindex $banks 0])." [$inst getName]] == 0} {
        set master [$inst getMaster]
        set bank_cell_area [expr {$bank_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Release 2.0's outline: release 1.1's bank units and spine with narrower side zones. A
# netlist that no longer fits stops the flow here rather than moving the die.
set halo 2.0
set site_width 0.054
set row_height 0.27
source flow/compact/outline.tcl
set bitmap_master [$bank_macro(0,bitmap) getMaster]
set mask_master [$bank_macro(0,mask) getMaster]
set state_master [$bank_macro(0,state) getMaster]
set bank_row_height [microns [$bitmap_master getHeight]]
set channel [expr {$unit_pitch - [microns [$bitmap_master getWidth]] - [microns [$mask_master getWidth]]}]
set units_per_row [expr {($bank_count + 1) / 2}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 3 [format "core %.3f x %.2f um, spine %.2f um, bank pitch %.3f um, channel %.3f um, zones %.3f um, utilization %.2f%%" \
    $core_width $core_height $spine $unit_pitch $channel $zone [expr {100 * $utilization}]]
# The starting utilization is read to the whole percent that the specification gives
if {round(100 * $utilization) > round(100 * $utilization_limit)} {
    utl::error FLW 4 [format "the netlist fills %.2f%% of the frozen core, over the starting %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# Each channel must hold its bank's logic at the placement density between the keep-outs
set channel_logic [expr {$bank_cell_area / ($bank_row_height * 0.6)}]
if {$channel_logic + 2 * $halo > $channel} {
    utl::error FLW 7 [format "bank logic needs a %.2f um channel, the frozen one is %.3f um" \
        [expr {$channel_logic + 2 * $halo}] $channel]
}
if {abs($spine - ($core_height - 2 * $bank_row_height)) > 0.001 || \
    abs($zone - ($core_width - $units_per_row * $unit_pitch) / 2) > 0.001} {
    utl::error FLW 8 "spine or zones disagree with the frozen core and bank rows"
}

# A margin of four rows round the core keeps the outer rails and their vias inside the die
set margin [expr {4 * $row_height}]
initialize_floorplan -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# place_macro puts the pins on their tracks, which can shift a macro by part of a track.
# Any macro pushed over the core's edge, or onto the macro of its stack, is then moved
# away by whole M4 pitches, which keeps its pins on track.
proc shift_macro {inst pitches} {
    set pitch [[[[ord::get_db_block] getTech] findLayer M4] getPitch]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + $pitches * $pitch}]
}

proc place_bank_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
    set core [[ord::get_db_block] getCoreArea]
    set pitch [[[[ord::get_db_block] getTech] findLayer M4] getPitch]
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
        shift_macro $inst [expr {-int(ceil(double([$box yMax] - [$core yMax]) / $pitch))}]
    } elseif {[$box yMin] < [$core yMin]} {
        shift_macro $inst [expr {int(ceil(double([$core yMin] - [$box yMin]) / $pitch))}]
    }
}

proc clear_stack {lower upper move} {
    set overlap [expr {[[$lower getBBox] yMax] - [[$upper getBBox] yMin]}]
    if {$overlap > 0} {
        set pitches [expr {int(ceil(double($overlap) / [[[[ord::get_db_block] getTech] findLayer M4] getPitch]))}]
        if {$move eq "lower"} {
            shift_macro $lower [expr {-$pitches}]
        } else {
            shift_macro $upper $pitches
        }
    }
}

# Bank rows. North row banks 0 to 3 and south row the rest, west to east. Pins are on
# the SRAMs' west edge (R0) with the address at the top. The bitmap is turned so that
# its pins face east into the channel, the mask and state keep theirs facing west, and
# every address end faces the spine.
set north_y [expr {$margin + $core_height - $bank_row_height}]
set south_y $margin

# The pins nearest a stack's inner edge (rd_out[0], 0.048 um from it) need room for their
# access wire beside the other macro's M4 obstruction. Flush stacks left one spacing
# marker per bank that the router could not clear, so the macro nearer the spine moves
# ten M4 pitches into it.
set stack_gap [expr {10 * [microns [[[ord::get_db_tech] findLayer M4] getPitch]]}]
foreach bank $banks {
    set column [expr {$bank % $units_per_row}]
    set unit_x [expr {$margin + $zone + $column * $unit_pitch}]
    set stack_x [expr {$unit_x + [microns [$bitmap_master getWidth]] + $channel}]
    if {$bank < $units_per_row} {
        set bitmap_orient R180
        set stack_orient MX
        set row_y $north_y
        set mask_y [expr {$north_y + [microns [$state_master getHeight]]}]
        set state_y [expr {$north_y - $stack_gap}]
    } else {
        set bitmap_orient MY
        set stack_orient R0
        set row_y $south_y
        set mask_y [expr {$south_y + [microns [$state_master getHeight]] + $stack_gap}]
        set state_y $south_y
    }
    place_bank_macro $bank_macro($bank,bitmap) $unit_x $row_y $bitmap_orient
    place_bank_macro $bank_macro($bank,mask) $stack_x $mask_y $stack_orient
    place_bank_macro $bank_macro($bank,state) $stack_x $state_y $stack_orient
    clear_stack $bank_macro($bank,state) $bank_macro($bank,mask) [expr {$bank < $units_per_row ? "lower" : "upper"}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows, cut around the macros with the keep-out, and taps every 25 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Pins, spread evenly over a stretch of an edge on a whole number of tracks, in order
proc place_edge_pins {names edge from to layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer_object [[$block getTech] findLayer $layer]
    set track [$block findTrackGrid $layer_object]
    if {$edge in {west east}} {
        lassign [$track getGridPatternY 0] offset - pitch
    } else {
        lassign [$track getGridPatternX 0] offset - pitch
    }
    set offset [microns $offset]
    set pitch [microns $pitch]
    set count [llength $names]
    set tracks [expr {max(1, int(abs($to - $from) / $pitch / max(1, $count - 1)))}]
    set step [expr {($to > $from ? 1 : -1) * $tracks * $pitch}]
    set start [expr {($from + $to - ($count - 1) * $step) / 2}]
    set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 5 "no port $name"
        }
        set along [expr {$start + $index * $step}]
        incr index
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        set width [$layer_object getWidth]
        set size [expr {$edge in {west east} ? [list 0.192 [microns $width]] : [list [microns $width] 0.192]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# West edge: lanes from the north end, each lane's arrival pins and then its response pins
set west_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend west_pins "arr_valid\[$lane\]" "arr_ready\[$lane\]"
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend west_pins "arr_flit\[$bit\]"
    }
    lappend west_pins "rsp_valid\[$lane\]"
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend west_pins "rsp_status\[$bit\]"
    }
}
set pin_margin 2.0
place_edge_pins $west_pins west [expr {$margin + $core_height - $pin_margin}] [expr {$margin + $pin_margin}] M4

# East edge: release lanes from the north end
set east_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend east_pins "rel_valid\[$lane\]" "rel_credit\[$lane\]"
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        lappend east_pins "rel_msg\[$bit\]"
    }
}
place_edge_pins $east_pins east [expr {$margin + $core_height - $pin_margin}] [expr {$margin + $pin_margin}] M4

# South edge, under the west zone where the AHB slave sits: AHB-Lite, then scan. North and
# south pins are on M7, above the M5 straps, because pdngen cuts a strap at a pin on M5
# and leaves the rails of the outer row there without a via.
set south_pins {hclk hresetn hsel hwrite hready hreadyout hresp}
foreach {bus width} {htrans 2 hsize 3 haddr 15 hwdata 32 hrdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend south_pins "$bus\[$bit\]"
    }
}
lappend south_pins scan_en
for {set chain 0} {$chain < 9} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# The narrow west zone leaves about one M7 track a pin, and a pin under an M7 strap pair
# would have to leave on M6 below the strap. The pins therefore take only the tracks clear of
# the pairs, which the power grid places a quarter bank pitch apart from the middle of the
# first bitmap plus 4 um (flow/pdn.tcl). pdngen centres a pair's first strap on that offset,
# and a pair is 1.632 um wide.
set m7 [[$block getTech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_offset - track_pitch
set track_offset [microns $track_offset]
set track_pitch [microns $track_pitch]
set first_bitmap [microns [[$bank_macro([lindex $banks 0],bitmap) getBBox] xMin]]
set strap_pitch [expr {$unit_pitch / 4}]
set strap_start [expr {$margin + fmod($first_bitmap + [microns [$bitmap_master getWidth]] / 2 + 4.0 - $margin, $strap_pitch) - 0.544 / 2}]
set pair_width [expr {3 * 0.544}]
set span_low [expr {$margin + $pin_margin}]
set span_high [expr {$margin + $zone - $halo}]
set free_tracks {}
for {set x [expr {$track_offset + ceil(($span_low - $track_offset) / $track_pitch) * $track_pitch}]} {$x <= $span_high} \
        {set x [expr {$x + $track_pitch}]} {
    set from_pair [expr {fmod($x - $strap_start + 10 * $strap_pitch, $strap_pitch)}]
    if {$from_pair > -$strap_clearance && $from_pair < $pair_width + $strap_clearance} continue
    if {$strap_pitch - $from_pair < $strap_clearance} continue
    lappend free_tracks $x
}
set pin_count [llength $south_pins]
if {[llength $free_tracks] < $pin_count} {
    utl::error FLW 9 "[llength $free_tracks] M7 tracks clear of the straps under the west zone for $pin_count south pins"
}
set pin_width [microns [$m7 getWidth]]
set index 0
foreach name $south_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 5 "no port $name"
    }
    set track [expr {$pin_count > 1 ? int(round(double($index) * ([llength $free_tracks] - 1) / ($pin_count - 1))) : 0}]
    place_pin -pin_name $name -layer M7 -location [list [lindex $free_tracks $track] 0] \
        -pin_size [list $pin_width 0.192] -force_to_die_boundary
    incr index
}
utl::info FLW 11 [format "%d south pins on %d of %d free M7 tracks from %.3f to %.3f um" $pin_count $pin_count \
    [llength $free_tracks] [lindex $free_tracks 0] [lindex $free_tracks end]]

# North edge: clock and reset at the mouth of the bank channel nearest the centre, since
# the centre itself lies on two abutting SRAMs
set centre [expr {$margin + $core_width / 2}]
set best_channel ""
foreach bank $banks {
    if {$bank >= $units_per_row} continue
    set middle [expr {$margin + $zone + $bank * $unit_pitch + [microns [$bitmap_master getWidth]] + $channel / 2}]
    if {$best_channel eq "" || abs($middle - $centre) < abs($best_channel - $centre)} {
        set best_channel $middle
    }
}
place_edge_pins {core_clk core_rst_n} north [expr {$best_channel - 1.0}] [expr {$best_channel + 1.0}] M7

set numbers [open $build/reports/floorplan.txt w]
puts $numbers [format "cells %.0f um2, SRAMs %.0f um2, utilization %.2f%%" $cell_area $macro_area [expr {100 * $utilization}]]
puts $numbers [format "of the cells: %d port buffers %.1f um2, %d spare cells %.1f um2" \
    $class_count(port) $class_area(port) $class_count(spare) $class_area(spare)]
puts $numbers [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" [expr {$core_width + 2 * $margin}] \
    [expr {$core_height + 2 * $margin}] $core_width $core_height [expr {$core_width / $core_height}]]
puts $numbers [format "bank rows %.2f um, spine %.2f um, bank pitch %.3f um, channel %.3f um, zones %.2f um, keep-out %.1f um" \
    $bank_row_height $spine $unit_pitch $channel $zone $halo]
close $numbers

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 6 "port [$bterm getName] has no place on an edge"
    }
}

write_db $build/floorplan.odb
