# Global placement, scan stitching by location, and the checks that CI holds the flow to
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports
read_db $build/scan.odb
tee -file $build/reports/sdc_read.log {read_sdc constraints/func.sdc}
source $::env(PLATFORM_DIR)/setRC.tcl

# Signals on M2 to M7 (M1 only for pin access), clocks from M4 up; M8 and M9 carry power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

source flow/port_cells.tcl

# Port buffers to their pins
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[string match port_buffer_* [[$iterm getInst] getName]]} {
            place_beside_pin [$iterm getInst] $bterm
            incr port_buffers
        }
    }
}
utl::info FLW 33 "$port_buffers port buffers placed at their pins"

# Input port nets keep only the cell at the pin. With the AHB slave beside its pins in the
# narrow west zone, the placer's buffering of scan_en left nine of its flip-flops on the
# port's own net, up to 13 um from the pin (run 16), so every other load moves behind the
# net's one buffer.
set moved_loads 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk hclk}} continue
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[llength $buffers] != 1 || [llength $others] == 0} continue
    set inner_net [[[[lindex $buffers 0] getInst] getFirstOutput] getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $inner_net
        incr moved_loads
    }
}
utl::info FLW 39 "$moved_loads loads of input port nets moved behind the cell at the pin"

# Spare clusters: each bank's channel between its bitmap and its stack, four points along
# the spine under the bank columns, and two in each side zone level with the bank rows
set core [$block getCoreArea]
array set bitmap_box {}
array set stack_box {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {bank[^.]*?([0-9]+)} [$inst getName] -> bank
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set bitmap_box($bank) [$inst getBBox]
    } elseif {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set stack_box($bank) [$inst getBBox]
    }
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
source flow/compact/outline.tcl
set zone [expr {round($zone * [$block getDbUnitsPerMicron])}]
foreach bank [array names bitmap_box] {
    set bitmap $bitmap_box($bank)
    set cluster_point(bank$bank) [list [expr {([$bitmap xMax] + [$stack_box($bank) xMin]) / 2}] \
        [expr {([$bitmap yMin] + [$bitmap yMax]) / 2}]]
    if {$bank < 4} {
        set cluster_point(spine$bank) [list [expr {([$bitmap xMin] + [$stack_box($bank) xMax]) / 2}] $middle_y]
    }
}
set north_y [expr {([$bitmap_box(0) yMin] + [$bitmap_box(0) yMax]) / 2}]
set south_y [expr {([$bitmap_box(4) yMin] + [$bitmap_box(4) yMax]) / 2}]
set cluster_point(west0) [list [expr {[$core xMin] + $zone / 2}] $north_y]
set cluster_point(west1) [list [expr {[$core xMin] + $zone / 2}] $south_y]
set cluster_point(east0) [list [expr {[$core xMax] - $zone / 2}] $north_y]
set cluster_point(east1) [list [expr {[$core xMax] - $zone / 2}] $south_y]

# Each cluster's cells in a small block round its point, legalized with the rest
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_count 0
array set cluster_index {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9])_} [$inst getName] -> cluster]} continue
    if {![info exists cluster_point($cluster)]} {
        utl::error FLW 34 "no place for the spare cluster $cluster"
    }
    set index [incr cluster_index($cluster)]
    lassign $cluster_point($cluster) x y
    set x [expr {$x + (($index % 3) - 1) * 2 * [[$inst getMaster] getWidth]}]
    set y [expr {$y + (($index / 3) - 4) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr spare_count
}
utl::info FLW 35 "$spare_count spare cells in [array size cluster_index] clusters"
estimate_parasitics -placement

# Scan chains: eight on core_clk flops and one on hclk flops, each stitched along a
# serpentine through the die so that neighbours in a chain are neighbours in the layout.
# The spare flip-flops stay off the chains, with their inputs tied.

# The port that clocks a pin, found through clock gates and buffers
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

set domain_flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $clock]} {
        utl::error FLW 30 "[$inst getName] is clocked from '$clock'"
    }
    dict lappend domain_flops $clock $inst
}

# Order along horizontal strips, west to east and back
proc serpentine {insts} {
    set strip 10.0
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $strip)}]
        set along [expr {$row % 2 ? -[microns $x] : [microns $x]}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

# A flop whose D cone reaches a flop of another domain is a synchronizer's first stage
proc receives_crossing {inst domain_of} {
    set own [dict get $domain_of $inst]
    set frontier [list [$inst findITerm D]]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[dict exists $domain_of $source]} {
                if {[dict get $domain_of $source] ne $own} {
                    return 1
                }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return 0
}
set domain_of [dict create]
dict for {clock insts} $domain_flops {
    foreach inst $insts {
        dict set domain_of $inst $clock
    }
}

# core_clk flops in runs of one clock gate each, the runs in serpentine order of their
# centres, so that most links of a chain join two flops of one gated branch of the tree. A
# link between branches sees their skew and the variation on both, and needs hold repair.
proc clock_gate_of {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return free
}
set gate_flops [dict create]
foreach inst [dict get $domain_flops core_clk] {
    dict lappend gate_flops [clock_gate_of $inst] $inst
}
set runs {}
dict for {gate insts} $gate_flops {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    set row [expr {int([microns [expr {$sum_y / $count}]] / 40.0)}]
    set along [expr {$row % 2 ? -[microns [expr {$sum_x / $count}]] : [microns [expr {$sum_x / $count}]]}]
    lappend runs [list $row $along [serpentine $insts]]
}
set core_flops {}
foreach run [lsort -index 0 -integer [lsort -index 1 -real $runs]] {
    lappend core_flops {*}[lindex $run 2]
}

set chains {}
set chain_length [expr {int(ceil([llength $core_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
}
lappend chains [serpentine [dict get $domain_flops hclk]]

# No chain may end on a synchronizer's first stage: swap the tail with the nearest flop
# before it that is not one
set ordered {}
foreach members $chains {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0 && [receives_crossing [lindex $members $index] $domain_of]} {incr index -1} {}
    if {$index < 0} {
        utl::error FLW 31 "a scan chain holds nothing but synchronizer first stages"
    }
    set tail [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $tail
    lappend ordered $members
}
set chains $ordered

# Stitch: scan_in to the head, each QN to the next SI, the tail's QN through a buffer to
# scan_out. The RTL ties scan_out low, so its driver is removed first.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set report [open $build/reports/scan_chains.txt w]
set chain 0
foreach members $chains {
    # A buffer at the scan input's pin drives the wire to the head
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [odb::dbInst_create $block $buffer_master "port_buffer_scan_in_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    [$in_buffer findITerm Y] connect $previous
    place_beside_pin $in_buffer $in_bterm
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set stale [$out_net getFirstOutput]
    while {$stale ne "NULL"} {
        set stale_inst [$stale getInst]
        set upstream_net "NULL"
        foreach iterm [$stale_inst getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream_net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $stale_inst
        if {$upstream_net eq "NULL" || [$upstream_net getITermCount] > 1 || [$upstream_net getBTermCount] > 0} break
        set stale [$upstream_net getFirstOutput]
        odb::dbNet_destroy $upstream_net
    }
    set tail [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_beside_pin $buffer [$block findBTerm "scan_out\[$chain\]"]

    set clock [dict get $domain_of [lindex $members 0]]
    set head [string map {\\ {}} [[lindex $members 0] getName]]
    puts $report "chain $chain clock $clock length [llength $members] head $head tail [string map {\\ {}} [$tail getName]]"
    incr chain
}
set chain 0
foreach members $chains {
    puts $report "\nchain $chain"
    foreach inst $members {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    incr chain
}
close $report
global_connect

# Spare logic cells and their ties are left alone by repair from here on. The spare
# flip-flops are not, since the tree builder stops on a sink it may not touch, and neither
# are the port buffers, since repair must buffer the nets into them. This comes after
# global_connect, which skips such cells.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_flop_* $name]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# CI checks. Every constraint matches an object, every endpoint is constrained, every
# macro is legal and every supply pin is on the grid.
set failures {}
set sdc_log [open $build/reports/sdc_read.log]
foreach line [split [read $sdc_log] "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}
close $sdc_log

tee -variable setup_check {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_check "\n"] {
    if {[regexp {^Warning} $line]} {
        lappend failures "check_setup: $line"
    }
}

set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro [$inst getName] off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

foreach failure $failures {
    puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
    write_db $build/global_place_failed.odb
    utl::error FLW 32 "[llength $failures] checks failed"
}
puts "CHECK PASS: constraints, endpoints, macros and supplies"
write_db $build/global_place.odb
