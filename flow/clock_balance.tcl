# Latency balancing after the tree is built. The tree builder balances the gated branches only
# coarsely, so every register of a clock is brought up to the latest register's arrival at the
# slow corner by small buffers placed at the highest point of the tree that the delayed sinks
# share. Within one leaf only flip-flops far off their leaf's arrival get a buffer of their
# own. An SRAM's clock pin never does, since a small buffer driving it is slow.
#
# SRAMs are brought to 40 ps ahead of the latest register, and one that the tree delivers
# later than that is left where it is. Their inputs need 50 ps of hold against a register's
# clock-to-output of about 25 ps at the fast corner, while their address and write data keep
# over 140 ps of setup slack at the slow corner, so the advance takes hold buffers off the
# SRAM inputs at a setup cost that those paths can carry.
set clock_macro_advance 40.0

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        return register
    }
    return ""
}

proc clock_output {inst} {
    set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set output [$inst findITerm $name]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    return [$output getNet]
}

# Latest arrival at or below a pin of the clock network, an SRAM's counted with its advance;
# -1 where no sink lies below
proc latest_below {iterm} {
    global latest_arrival
    set key [$iterm getId]
    if {[info exists latest_arrival($key)]} {
        return $latest_arrival($key)
    }
    set inst [$iterm getInst]
    set value -1
    set kind [clock_sink_kind $iterm]
    if {$kind ne ""} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set value [expr {$kind eq "macro" ? $arrival + $::clock_macro_advance : $arrival}]
            if {$kind eq "register"} {
                set ::clock_register_latest [expr {max($::clock_register_latest, $arrival)}]
            }
        }
    } else {
        set net [clock_output $inst]
        if {$net ne ""} {
            foreach load [clock_loads $net] {
                set value [expr {max($value, [latest_below $load])}]
            }
        }
    }
    set latest_arrival($key) $value
    return $value
}

proc insert_clock_delay {iterm count} {
    global clock_delay_master clock_delay_count
    set block [ord::get_db_block]
    set location [[$iterm getInst] getLocation]
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $clock_delay_master clock_delay_$clock_delay_count]
        set net [odb::dbNet_create $block clock_delay_net_$clock_delay_count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        incr clock_delay_count
    }
}

# Top-down: the delay that every sink below a buffer or gate still needs goes in front of it
proc balance_below {iterm target applied} {
    global clock_delay_step clock_delay_added
    set latest [latest_below $iterm]
    if {$latest < 0} {
        return
    }
    set need [expr {$target - $latest - $applied}]
    set kind [clock_sink_kind $iterm]
    if {$kind eq "macro"} {
        return
    }
    set threshold [expr {$kind eq "register" ? 1.5 : 0.5}]
    if {$need >= $threshold * $clock_delay_step} {
        set count [expr {int(round($need / $clock_delay_step))}]
        insert_clock_delay $iterm $count
        incr clock_delay_added $count
        set applied [expr {$applied + $count * $clock_delay_step}]
    }
    if {$kind ne ""} {
        return
    }
    foreach load [clock_loads [clock_output [$iterm getInst]]] {
        balance_below $load $target $applied
    }
}

# Rounds: arrivals are all read before the first buffer goes in, because each netlist edit
# would otherwise retime the design at the next query. The target stays that of the first round.
set clock_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_delay_step 24.0
set clock_delay_count 0
set block [ord::get_db_block]
foreach clock_name {core_clk hclk} {
    set root [$block findNet $clock_name]
    set target ""
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        array unset latest_arrival
        set loads [clock_loads $root]
        set clock_register_latest -1
        foreach load $loads {
            latest_below $load
        }
        set latest $clock_register_latest
        if {$target eq ""} {
            set target $latest
        }
        set clock_delay_added 0
        foreach load $loads {
            balance_below $load $target 0.0
        }
        utl::info FLW 71 [format "%s balance round %d: latest register %.1f ps, target %.1f ps, %d delay buffers" \
            $clock_name $round $latest $target $clock_delay_added]
        if {$clock_delay_added == 0} break
        global_connect
        detailed_placement
    }
}
