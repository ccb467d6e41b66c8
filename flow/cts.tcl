# Clock tree, constraints against the built tree, setup and hold repair at both corners
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
read_db $build/place.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Each SRAM's clock gate drives the macro's clock pin and its wire, which left ICGx1 over
# its slew limit at the slow corner, so the SRAMs' gates are one size up
set strong_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[regexp {\.u_(bitmap|mask|state)\.u_clock_gate\.u_icg$} [$inst getName]]} {
        $inst swapMaster $strong_gate
    }
}
# Each SRAM's clock gate next to the SRAM's clock pin, outside its keep-out. The placer left
# some gates far from their SRAM, and the gate's output wire then made that SRAM's clock up
# to 8 ps later than the registers' mean (run 10), where the skew budget wants it ahead.
set keep_out [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 73 "[$inst getName] is not clocked by its own clock gate"
    }
    set gate [$driver getInst]
    set pin [$clock_pin getBBox]
    set macro [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {[$macro xMin] - $keep_out - $width}]
    } else {
        set x [expr {[$macro xMax] + $keep_out}]
    }
    $gate setLocation $x $y
}
detailed_placement

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7 and
# mostly on M5, which has 19, so the tree is built and timed with M5's resistance.
set_wire_rc -clock -layer M5

# Clock tree, LVT buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

global_connect

# Leaf buffers among their registers. The builder leaves a leaf buffer at its branch point of
# the tree, which stood up to 40 um from its registers and broke the clock slew limit on the
# queues' entries. Each buffer that drives only register clock pins and the builder's dummy
# loads (clkload cells, whose outputs are open) is moved to the centre of the registers'
# bounding box with its dummy loads, and its input wire takes up the distance.
set leaves_moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[string match clkload* [$sink getName]]} {
            lappend dummies $sink
            continue
        }
        if {![$master isSequential] || [string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            set leaf 0
            break
        }
        lassign [$sink getLocation] x y
        lappend xs [expr {$x + [$master getWidth] / 2}]
        lappend ys [expr {$y + [$master getHeight] / 2}]
    }
    if {!$leaf || [llength $xs] == 0} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach cell [list $inst {*}$dummies] {
        set master [$cell getMaster]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    incr leaves_moved
}
utl::info FLW 72 "$leaves_moved leaf buffers moved to the centre of their registers"

# An input buffer at each clock pin, so that the tree's root wire is driven from inside the
# block and the top sees one known cell at the pin
source flow/port_cells.tcl
set clock_pin_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach clock_name {core_clk hclk} {
    set bterm [$block findBTerm $clock_name]
    set pin_net [$bterm getNet]
    set root_net [odb::dbNet_create $block ${clock_name}_root]
    $root_net setSigType CLOCK
    foreach iterm [$pin_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set buffer [odb::dbInst_create $block $clock_pin_buffer port_buffer_$clock_name]
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $root_net
    place_beside_pin $buffer $bterm
}
global_connect
foreach clock_name {core_clk hclk} {
    [$block findInst port_buffer_$clock_name] setDoNotTouch 1
}
set_propagated_clock [all_clocks]
detailed_placement

# Gated and free branches brought to one arrival by delay buffers
source flow/clock_balance.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_tree.txt
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
tee -file $reports/cts_before_repair.txt {report_worst_slack -max -digits 1}
tee -file $reports/cts_before_repair.txt -append {report_tns -max -digits 1}
tee -file $reports/cts_before_repair.txt -append {report_worst_slack -min -digits 1}
tee -file $reports/cts_before_repair.txt -append {report_tns -min -digits 1}

# Setup, then hold with a few ps in hand at both corners
repair_timing -setup -repair_tns 100 -verbose

# The kit's hold cells are barred with the other *xp* cells. Freed for hold repair, they
# halve the buffers that the scan chains need.
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose
set_dont_use {HB*_ASAP7_75t_*}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Tree and slack figures at each corner
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt

# Sink arrival at the slow corner by clock gate, and over all core_clk sinks
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pin_name [expr {[$master isBlock] ? "clk" : "CLK"}]
    if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} continue
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne "core_clk"} continue
    set gate free
    set net [[$inst findITerm $pin_name] getNet]
    for {set level 0} {$level < 24} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gate [$driver getName]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups $gate $arrival
    dict lappend groups "all core_clk sinks" $arrival
}
set channel [open $reports/cts_groups.txt w]
dict for {gate values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-60s %5d sinks  %6.1f %6.1f %6.1f ps" $gate [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
set summary $reports/cts_summary.txt
file delete $summary
foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_design_area}
    {report_cell_usage}
} {
    tee -file $summary -append $command
}

write_db $build/cts.odb
