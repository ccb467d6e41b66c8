# Targets that signoff does not measure, on the final database: SLVT share of cells, the
# core_clk skew budget, and clock insertion delay at the registers, the SRAM clock pins and
# the port registers, at the slow corner with the flow's parasitics
source flow/libraries.tcl
# Sign-off's functional mode: scan enable held low
set ::scan_en_free 0
set database $::env(TARGETS_DB)
set spef $::env(TARGETS_SPEF)
set report $::env(TARGETS_REPORT)
set failures 0
set lines {}

proc result {name ok text} {
    upvar failures failures lines lines
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

read_db $database
set block [ord::get_db_block]

# Broken copy, in memory only: every LVT logic cell turned SLVT, and one register's clock
# delayed by a chain of buffers. Both checks below must then fail.
if {[info exists ::env(TARGETS_BREAK)]} {
    set db [ord::get_db]
    set victim ""
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match *_ASAP7_75t_L $name] && ![$inst isDoNotTouch]} {
            set faster [$db findMaster [string range $name 0 end-1]SL]
            if {$faster ne "NULL"} {
                $inst swapMaster $faster
            }
        }
        if {$victim eq "" && [string match SDFH* $name]} {
            set victim $inst
        }
    }
    set pin [$victim findITerm CLK]
    set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
    for {set stage 0} {$stage < 8} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master broken_clock_delay_$stage]
        set net [odb::dbNet_create $block broken_clock_net_$stage]
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        $buffer setLocation {*}[$victim getLocation]
        $buffer setPlacementStatus PLACED
    }
    set moved [$block findInst port_buffer_rel_msg_0]
    lassign [$moved getLocation] x y
    $moved setLocation [expr {$x - 50000}] $y
    puts "BROKEN all LVT cells made SLVT, clock of [$victim getName] delayed by 8 buffers, port_buffer_rel_msg_0 moved 50 um from its pin"
}
if {![file exists $spef]} {
    utl::error FLW 70 "no parasitics at $spef"
}
read_spef -corner slow $spef
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Vt mix over logic cells (no taps, fill or SRAMs)
set counts [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } elseif {[string match *_ASAP7_75t_R $name]} {
        dict incr counts RVT
    } else {
        result flavour 0 "$name has no flavour suffix"
        continue
    }
    incr total
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
set slvt_limit 28.0
result slvt_share [expr {$slvt_share <= $slvt_limit}] [format "%.1f%% of %d logic cells (LVT %d, RVT %d, SLVT %d), limit %s%%" \
    $slvt_share $total [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_limit]

# Placed cells by class, from the names that each stage gives its cells
set classes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set class SRAM
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set class taps
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        set class fill
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|clock_delay)_} $name]} {
        set class "clock tree"
    } elseif {[string match hold* $name]} {
        set class "hold buffers"
    } elseif {[string match port_buffer_* $name]} {
        set class "port cells"
    } elseif {[string match spare_*_tie_* $name]} {
        set class "spare ties"
    } elseif {[string match spare_* $name]} {
        set class "spare cells"
    } elseif {[regexp {^(place|rebuffer|split|clone|input|output|wire|max_)[0-9_]} $name]} {
        set class "repair buffers"
    } else {
        set class logic
    }
    dict incr classes $class
}
set listed {}
foreach class {logic "clock tree" "hold buffers" "repair buffers" "port cells" "spare cells" "spare ties" taps fill SRAM} {
    set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    lappend listed "$class $count"
}
lappend lines [format "INFO %-22s %s" "placed cells" [join $listed ", "]]

# Block boundary (specification, Block boundary): every cell on a port's net stands beside the
# pin, within 5 um of it, so that the block's own wire lies behind a cell. On an input that is
# the port buffer or a hold buffer that repair put in front of it; on an output, the driver.
set units [$block getDbUnitsPerMicron]
set reach_limit 5.0
set far {}
set first_cells [dict create]
set worst_reach 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set reach [expr {(abs($x + [$master getWidth] / 2.0 - $pin_x) + abs($y + [$master getHeight] / 2.0 - $pin_y)) / $units}]
        set worst_reach [expr {max($worst_reach, $reach)}]
        dict incr first_cells [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
        if {$reach > $reach_limit} {
            lappend far [format "%s %s %.1f um" [$bterm getName] [$inst getName] $reach]
        }
    }
}
result port_cells [expr {[llength $far] == 0}] [format "every cell on a port's net within %.0f um of its pin, worst %.1f um, cells: %s%s" \
    $reach_limit $worst_reach [join [lmap {cell count} [lsort -stride 2 -index 1 -integer -decreasing $first_cells] {expr {"$count $cell"}}] ", "] \
    [expr {[llength $far] ? ", far: [lrange $far 0 4]" : ""}]]

# Utilization: cells, taps and SRAMs over the core, fill left out
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
# The specification sets only the starting figure of release 2.0's outline, which the floorplan
# stage enforces on the synthesized netlist and the floorplan check holds at placement. The
# routed figure is reported.
source flow/compact/outline.tcl
set utilization [expr {100.0 * $used / $core_area}]
lappend lines [format "INFO %-22s %.1f%% of the %.0f um2 core routed (%.0f%% at the floorplan)" utilization $utilization $core_area \
    [expr {100 * $utilization_limit}]]

# Clock arrival at every sink, by kind, at the slow corner
report_worst_slack -max
proc summary {name values} {
    upvar lines lines
    if {[llength $values] == 0} {
        return
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "INFO %-22s %5d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $name [llength $values] $low $high $mean [expr {$high - $low}]]
    return $mean
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_full_name $clocks]
}

array set register_arrival {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [get_pins [$inst getName]/clk]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin [get_pins [$inst getName]/CLK]
    } else {
        continue
    }
    set clock [clock_of $pin]
    if {$clock eq ""} continue
    set kind [expr {[$master isBlock] ? "srams" : "registers"}]
    lappend arrivals($clock,$kind) [get_property $pin arrival_max_rise]
    if {$kind eq "registers"} {
        set register_arrival([get_full_name [get_cells -of_objects $pin]]) [get_property $pin arrival_max_rise]
    }
}

# Registers on port paths: the first register behind each input, the last before each output
set port_registers {}
set functional_inputs [get_ports -quiet {arr_* rel_credit* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set functional_outputs [get_ports -quiet {arr_ready* rsp_* rel_valid* rel_msg* hreadyout hresp hrdata*}]
foreach path [find_timing_paths -from $functional_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $functional_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}

# Skew budget of the specification's clocking section, at the slow corner: core_clk registers
# within 60 ps of each other, and every SRAM clock pin 0 to 60 ps ahead of the registers' mean,
# since the SRAMs are clocked 40 ps early on purpose
set skew_limit 60.0
set registers [lindex [array get arrivals core_clk,registers] 1]
set srams [lindex [array get arrivals core_clk,srams] 1]
if {[llength $registers] == 0 || [llength $srams] == 0} {
    result core_clk_skew 0 "no core_clk register or SRAM clock pin found"
} else {
    set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    result core_clk_skew [expr {$skew <= $skew_limit}] [format "%.1f ps over %d registers, budget %s ps" \
        $skew [llength $registers] $skew_limit]
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set least [expr {$register_mean - [tcl::mathfunc::max {*}$srams]}]
    set most [expr {$register_mean - [tcl::mathfunc::min {*}$srams]}]
    result sram_clock_advance [expr {$least >= 0 && $most <= $skew_limit}] \
        [format "%d SRAM clock pins %.1f to %.1f ps ahead of the registers' mean, window 0 to %s ps" \
        [llength $srams] $least $most $skew_limit]
}

foreach clock_name {core_clk hclk} {
    set mean [summary "$clock_name registers" [lindex [array get arrivals $clock_name,registers] 1]]
    summary "$clock_name SRAM clock pins" [lindex [array get arrivals $clock_name,srams] 1]
    set values {}
    foreach name [lsort -unique $port_registers] {
        if {![info exists register_arrival($name)]} continue
        if {[clock_of [get_pins -of_objects [get_cells $name] -filter "name == CLK"]] ne $clock_name} continue
        lappend values $register_arrival($name)
    }
    if {[llength $values] > 0} {
        set worst [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$values] - $mean}] [expr {$mean - [tcl::mathfunc::min {*}$values]}]]
        summary "$clock_name port registers" $values
        lappend lines [format "INFO %-22s farthest %.1f ps from the mean of all its registers" "$clock_name port registers" $worst]
    }
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures > 0} {
    puts "design_targets: $failures checks failed"
    exit 1
}
puts "design_targets: all checks passed"
