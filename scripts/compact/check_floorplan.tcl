# Holds a placed database and the flow's settings to the floorplan and scan targets.
# CHECK_DB names the placed database, FLOW_BUILD the folder with the floorplan database.
# BREAK_FLOORPLAN=1 turns one SRAM the wrong way first, to show that the check catches it.
set placed_db $::env(CHECK_DB)
set floorplan_db $::env(FLOW_BUILD)/floorplan.odb
read_db $placed_db
set block [ord::get_db_block]
set failures 0

proc check {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

if {[info exists ::env(BREAK_FLOORPLAN)] && $::env(BREAK_FLOORPLAN)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            puts "BROKEN COPY: [plain [$inst getName]] turned from [$inst getOrient] to MX"
            set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
            $inst setPlacementStatus PLACED
            $inst setOrient MX
            $inst setLocation {*}$corner
            break
        }
    }
}

# A spare flip-flop cut from its clock, which the spare check must find
if {[info exists ::env(BREAK_SPARES)] && $::env(BREAK_SPARES)} {
    set spare [$block findInst spare_bank0_flop_0]
    puts "BROKEN COPY: [$spare getName] cut from its clock"
    [$spare findITerm CLK] disconnect
}

# Targets, the starting utilization from release 2.0's outline
source flow/compact/outline.tcl
set target_utilization $utilization_limit
set utilization_tolerance 0.015
set keep_out 2.0
set top_routing_layer M7
set core_chain_range {1000 1500}

# Utilization at the floorplan: synthesized cells and macros over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isCoreAutoPlaceable] || [$master isBlock]} {
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
}
set core_box [$floorplan_block getCoreArea]
set utilization [expr {$used / ([$core_box dx] * double([$core_box dy]))}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set width [microns [$core_box dx]]
set height [microns [$core_box dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
check aspect [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "core %.2f x %.2f um, aspect %.3f" $width $height $aspect]

# Macros by bank, from the number in their instance path
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    regexp {bank[^.]*?([0-9]+)} [$inst getName] -> bank
    dict set bank_macro $bank [[$inst getMaster] getName] $inst
}
set bank_count [dict size $bank_macro]
set north_count [expr {($bank_count + 1) / 2}]
check macros [expr {[llength $macros] == 3 * $bank_count}] "[llength $macros] SRAMs in $bank_count banks"

# Each SRAM flush with a core edge or at least 14 um from it, so that no short row lacks taps
set flush [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set clearance [expr {round(14.0 * [$block getDbUnitsPerMicron])}]
set crowded {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > $flush && $gap < $clearance} {
            lappend crowded "[plain [$inst getName]] [format %.2f [microns $gap]] um from an edge"
        }
    }
}
check core_edges [expr {[llength $crowded] == 0}] "[llength $crowded] SRAMs between flush and 14 um [lrange $crowded 0 4]"

# Keep-outs: no row within the keep-out of a macro, and once the cells are legal, no cell
set margin [expr {round($keep_out * [$block getDbUnitsPerMicron]) - 2}]
set intruders {}
proc near {box other margin} {
    return [expr {[$box xMin] < [$other xMax] + $margin && [$box xMax] > [$other xMin] - $margin
        && [$box yMin] < [$other yMax] + $margin && [$box yMax] > [$other yMin] - $margin}]
}
foreach inst $macros {
    foreach row [$block getRows] {
        if {[near [$row getBBox] [$inst getBBox] $margin]} {
            lappend intruders "row [$row getName] by [plain [$inst getName]]"
        }
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && ([[$cell getBBox] yMin] - [$core yMin]) % $row_height} {
        set legal 0
        break
    }
}
if {$legal} {
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        foreach inst $macros {
            if {[near [$cell getBBox] [$inst getBBox] $margin]} {
                lappend intruders "cell [plain [$cell getName]] by [plain [$inst getName]]"
            }
        }
    }
}
check keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or cells within $keep_out um of an SRAM[expr {$legal ? "" : " (rows only: cells not yet legal)"}] [lrange $intruders 0 4]"

# Orientation. The SRAMs' pins lie on their west edge (R0), address pins at the top. Each
# bitmap must face east and its mask and state west, across their own channel, with
# every address end toward the spine and the mask above the state.
proc pin_side {orient} {
    return [expr {$orient in {R0 MX} ? "west" : "east"}]
}
proc address_side {orient} {
    return [expr {$orient in {R0 MY} ? "north" : "south"}]
}
set wrong {}
dict for {bank parts} $bank_macro {
    set bitmap [dict get $parts fakeram_256x128]
    set mask [dict get $parts fakeram_256x64]
    set state [dict get $parts fakeram7_256x32]
    set toward_spine [expr {[[$bitmap getBBox] yMin] > $core_middle ? "south" : "north"}]
    if {[pin_side [$bitmap getOrient]] ne "east"} {
        lappend wrong "bank $bank bitmap pins face [pin_side [$bitmap getOrient]]"
    }
    foreach inst [list $mask $state] {
        if {[pin_side [$inst getOrient]] ne "west"} {
            lappend wrong "bank $bank [[$inst getMaster] getName] pins face [pin_side [$inst getOrient]]"
        }
        if {[[$inst getBBox] xMin] <= [[$bitmap getBBox] xMax]} {
            lappend wrong "bank $bank [[$inst getMaster] getName] is not east of its bitmap"
        }
    }
    foreach inst [list $bitmap $mask $state] {
        if {[address_side [$inst getOrient]] ne $toward_spine} {
            lappend wrong "bank $bank [[$inst getMaster] getName] address end faces [address_side [$inst getOrient]]"
        }
    }
    if {[[$mask getBBox] yMin] < [[$state getBBox] yMax]} {
        lappend wrong "bank $bank mask is not above its state word"
    }
    set row_expected [expr {$bank < $north_count ? "south" : "north"}]
    if {$toward_spine ne $row_expected} {
        lappend wrong "bank $bank is in the wrong row"
    }
}
for {set bank 1} {$bank < $bank_count} {incr bank} {
    if {$bank == $north_count} continue
    set previous [dict get $bank_macro [expr {$bank - 1}] fakeram_256x128]
    if {[[[dict get $bank_macro $bank fakeram_256x128] getBBox] xMin] <= [[$previous getBBox] xMin]} {
        lappend wrong "bank $bank is not east of bank [expr {$bank - 1}]"
    }
}
check orientation [expr {[llength $wrong] == 0}] "[llength $wrong] faults [lrange $wrong 0 4]"

# Pin sides, and the west edge in lane order from the north end
set die [$block getDieArea]
set misplaced {}
set west_order {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set side [expr {[$pin xMin] == [$die xMin] ? "west" : [$pin xMax] == [$die xMax] ? "east"
        : [$pin yMin] == [$die yMin] ? "south" : [$pin yMax] == [$die yMax] ? "north" : "inside"}]
    switch -glob $name {
        arr_* - rsp_* { set expected west }
        rel_* { set expected east }
        h* - scan_* { set expected south }
        core_clk - core_rst_n { set expected north }
        default { set expected "" }
    }
    if {$side ne $expected} {
        lappend misplaced "$name on $side, not $expected"
    }
    if {$expected eq "north" && abs($x - ([$die xMin] + [$die xMax]) / 2.0) > 0.25 * [$die dx]} {
        lappend misplaced "$name away from the centre"
    }
    if {$expected eq "west"} {
        regexp {\[([0-9]+)\]} $name -> bit
        set lane [expr {[string match arr_flit* $name] ? $bit / 64 : [string match rsp_status* $name] ? $bit / 16 : $bit}]
        set group [expr {[string match arr_* $name] ? 0 : 1}]
        lappend west_order [list [expr {-$y}] [expr {2 * $lane + $group}] $name]
    }
}
set previous_rank 0
foreach pin [lsort -real -index 0 $west_order] {
    if {[lindex $pin 1] < $previous_rank} {
        lappend misplaced "[lindex $pin 2] out of lane order"
    }
    set previous_rank [lindex $pin 1]
}
check pins [expr {[llength $misplaced] == 0}] "$signal_ports ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# South pins clear of the M7 straps, which would otherwise close their way north on M7
if {[info exists ::env(BREAK_PINS)] && $::env(BREAK_PINS)} {
    set pin_bterm [$block findBTerm hsel]
    set strap ""
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                set strap $box
                break
            }
        }
        if {$strap ne ""} break
    }
    set pin_box [lindex [[lindex [$pin_bterm getBPins] 0] getBoxes] 0]
    set shift [expr {([$strap xMin] + [$strap xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    odb::dbBox_create [lindex [$pin_bterm getBPins] 0] [$pin_box getTechLayer] [expr {[$pin_box xMin] + $shift}] [$pin_box yMin] \
        [expr {[$pin_box xMax] + $shift}] [$pin_box yMax]
    puts "BROKEN COPY: hsel given a pin shape under an M7 strap"
}
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set blocked {}
set south_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin]} continue
            incr south_count
            foreach strap $straps {
                if {[$box xMax] > [lindex $strap 0] && [$box xMin] < [lindex $strap 1]} {
                    lappend blocked "[$bterm getName] under the strap at [format %.3f [microns [lindex $strap 0]]] um"
                    break
                }
            }
        }
    }
}
check south_pins [expr {[llength $straps] > 0 && [llength $blocked] == 0}] \
    "$south_count south pin shapes, [llength $straps] M7 strap shapes, [llength $blocked] pins under a strap [lrange $blocked 0 4]"

# Scan chains, traced from each scan_in through SI and QN to its scan_out
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The next scan input or scan output reached from a net, through buffers
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# Spare flip-flops (spare_*) stay off the chains and are checked with the other spares below
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set chained 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set next [next_in_chain [$bterm getNet]]
    set length 0
    set clocks {}
    set tail ""
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
        set tail [lindex $next 0]
        dict set clocks [clock_port [$tail findITerm CLK]] 1
        incr length
        set next [next_in_chain [[$tail findITerm QN] getNet]]
    }
    lappend lengths $length
    incr chained $length
    if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain does not end on scan_out\[$chain\] ($next)"
    }
    set expected_clock [expr {$chain < 8 ? "core_clk" : "hclk"}]
    if {[dict keys $clocks] ne $expected_clock} {
        lappend chain_faults "chain $chain is clocked by [dict keys $clocks]"
    }
    if {$chain < 8 && ($length < [lindex $core_chain_range 0] || $length > [lindex $core_chain_range 1])} {
        lappend chain_faults "chain $chain has $length flops"
    }
    if {$tail ne "" && [string match *_sync.meta_reg [plain [$tail getName]]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [plain [$tail getName]]"
    }
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops are on a chain"
}
check scan_chains [expr {[llength $chain_faults] == 0}] "lengths $lengths, [llength $chain_faults] faults [lrange $chain_faults 0 4]"

# Spare cells: about 1% of the logic cells, in every cluster, each input on a tie-low net and
# each output open, and every spare flip-flop clocked from core_clk and off the chains
set spares {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        if {![string match spare_*_tie_* [$inst getName]]} {
            lappend spares $inst
        }
    } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match port_buffer_* [$inst getName]]} {
        incr logic_cells
    }
}
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
set spare_faults {}
set clusters {}
set spare_flops 0
foreach inst $spares {
    regexp {^spare_([a-z]+[0-9])_} [$inst getName] -> cluster
    dict incr clusters $cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
            incr spare_flops
            if {[clock_port $iterm] ne "core_clk"} {
                lappend spare_faults "[plain [$inst getName]] is not clocked from core_clk"
            }
        } elseif {[$iterm isInputSignal] && ![tied_low $iterm]} {
            lappend spare_faults "[plain [$inst getName]]/$pin is not tied low"
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            lappend spare_faults "[plain [$inst getName]]/$pin drives a load"
        }
    }
}
set share [expr {$logic_cells ? 100.0 * [llength $spares] / $logic_cells : 0}]
if {[dict size $clusters] != 16 || $share < 0.9} {
    lappend spare_faults [format "%d spares in %d clusters, %.2f%% of %d logic cells" [llength $spares] [dict size $clusters] $share $logic_cells]
}
check spare_cells [expr {[llength $spare_faults] == 0}] [format "%d spare cells (%d flip-flops) in %d clusters, %.2f%% of %d logic cells, %d faults %s" \
    [llength $spares] $spare_flops [dict size $clusters] $share $logic_cells [llength $spare_faults] [lrange $spare_faults 0 4]]

# Routing layers kept in the database by the flow's set_routing_layers
set tech [$block getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
check routing_layers [expr {$max_layer == $top_level && $min_layer >= 1}] \
    "signals on routing levels $min_layer to $max_layer, top allowed $top_routing_layer (level $top_level)"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $placed_db"
    exit 1
}
puts "check_floorplan: all checks passed on $placed_db"
