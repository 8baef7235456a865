# ============================================================================
# clock_taps.tcl : sinks joined to the clock tree at chosen arrivals
# ============================================================================

# Clock pins of the masters named in offsets ({master pin offset_ps} each),
# taken off their nets. Each entry keeps instance, pin, net and offset.
proc detach_clock_pins {offsets} {
    set block [ord::get_db_block]
    set held {}
    foreach entry $offsets {
        lassign $entry master pin offset
        foreach inst [$block getInsts] {
            if {![string match $master [[$inst getMaster] getName]]} { continue }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            lappend held [list [$inst getName] $pin [$net getName] $offset]
            $iterm disconnect
        }
    }
    puts "clock pins held off the tree: [llength $held]"
    return $held
}

# Clock pins of the masters named in offsets that have no net, as
# detach_clock_pins left them in an earlier session. Each entry keeps
# instance, pin, an empty net and offset.
proc held_clock_pins {offsets} {
    set block [ord::get_db_block]
    set held {}
    foreach entry $offsets {
        lassign $entry master pin offset
        foreach inst [$block getInsts] {
            if {![string match $master [[$inst getMaster] getName]]} { continue }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { continue }
            lappend held [list [$inst getName] $pin {} $offset]
        }
    }
    if {[llength $offsets] && ![llength $held]} { error "no clock pin is held off the tree" }
    puts "clock pins held off the tree: [llength $held]"
    return $held
}

# The net that a clock starts on: its port's net, or the net of the pin
# that a generated clock is defined on
proc clock_root_net {clock} {
    set block [ord::get_db_block]
    set source [get_full_name [get_property [get_clocks $clock] sources]]
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} { return [$bterm getNet] }
    return [[$block findITerm $source] getNet]
}

# The net that a clock continues on past a cell input: a tree buffer's
# output, or a bypass mux's output when entered on its functional side
proc clock_continues {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return [[$inst findITerm Y] getNet] }
    if {[string match AO22* $master] && [string match *u_mux [$inst getName]] \
            && [string match A* [[$iterm getMTerm] getName]]} {
        return [[$inst findITerm Y] getNet]
    }
    return ""
}

# Tree buffers reached from a clock's root net through buffers and the
# functional side of bypass muxes, which carry the clock ungated
proc tree_taps {clock} {
    set taps {}
    set nets [list [clock_root_net $clock]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set next [clock_continues $iterm]
            if {$next eq "" || $next eq "NULL"} { continue }
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
                lappend taps $inst
            }
            lappend nets $next
        }
    }
    return $taps
}

# Mean arrival of the clock at the registers it reaches through the tree
proc register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match *DF* [[$inst getMaster] getName]]} { continue }
        set clocks [get_property $pin clocks]
        if {$clocks eq ""} { continue }
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} { continue }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} { error "no register is clocked by $clock" }
    return [expr {$sum / $count}]
}

# Pins named by {instance_pattern pin} entries, taken off their nets. Each
# entry keeps instance and pin.
proc detach_instance_pins {entries} {
    set block [ord::get_db_block]
    set held {}
    foreach entry $entries {
        lassign $entry pattern pin
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} { continue }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
            $iterm disconnect
            lappend held [list [$inst getName] $pin]
            incr found
        }
        if {!$found} { error "no connected pin $pin on $pattern" }
    }
    puts "clock source pins held off the tree: [llength $held]"
    return $held
}

# The same pins without a net, as detach_instance_pins left them in an
# earlier session
proc held_instance_pins {entries} {
    set block [ord::get_db_block]
    set held {}
    foreach entry $entries {
        lassign $entry pattern pin
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} { continue }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} { continue }
            lappend held [list [$inst getName] $pin]
            incr found
        }
        if {!$found} { error "no held pin $pin on $pattern" }
    }
    return $held
}

# A divider's count flop drives its bypass mux through an inverter, since
# scan flops have only QN. The flop and the inverter take the drive given
# in the settings, their other loads move behind a buffer, and both move
# with the mux to the middle of the registers that the mux clocks. The
# divided clock's source path is then short and drives nothing else. Hold
# repair would buffer that path for the count's other loads, so its nets
# are left untouched. With an anchor port, the cells stand just inside
# that port instead, so that the flop is clocked at the pin.
proc strengthen_divider {flop_pattern flop_master inverter_master buffer_master {anchor ""} {mux_master ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set moved 0
    set cluster {}
    foreach flop [$block getInsts] {
        if {![string match $flop_pattern [$flop getName]]} { continue }
        if {![string match SDF* [[$flop getMaster] getName]]} { continue }
        set output ""
        set inverter ""
        set mux ""
        foreach iterm [$flop getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            foreach sink [[$iterm getNet] getITerms] {
                set inst [$sink getInst]
                if {![string match INV* [[$inst getMaster] getName]]} { continue }
                foreach next [[[$inst findITerm Y] getNet] getITerms] {
                    if {[string match AO22* [[[$next getInst] getMaster] getName]]} {
                        set output $iterm
                        set inverter $inst
                        set mux [$next getInst]
                    }
                }
            }
        }
        if {$mux eq ""} { continue }
        $flop swapMaster [$db findMaster $flop_master]
        $inverter swapMaster [$db findMaster $inverter_master]
        if {$mux_master ne ""} { $mux swapMaster [$db findMaster $mux_master] }

        # Other loads behind a buffer each, beside the path, so that the
        # path's own nets stay short
        set buffers {}
        foreach {net keep} [list [$output getNet] $inverter [[$inverter findITerm Y] getNet] $mux] {
            set others {}
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal] || [$sink getInst] eq $keep} { continue }
                lappend others $sink
            }
            if {[llength $others]} {
                set index [llength $buffers]
                set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] \
                    divider_load_buffer_${moved}_$index]
                set loads [odb::dbNet_create $block divider_loads_${moved}_$index]
                foreach sink $others {
                    $sink disconnect
                    $sink connect $loads
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $loads
                lappend buffers $buffer
            }
            $net setDoNotTouch 1
        }

        set sum_x 0
        set sum_y 0
        set count 0
        foreach sink [[[$mux findITerm Y] getNet] getITerms] {
            if {[$sink isOutputSignal]} { continue }
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        if {$anchor ne ""} {
            set box [[lindex [[$block findBTerm $anchor] getBPins] 0] getBBox]
            set core [$block getCoreArea]
            set margin [ord::microns_to_dbu 2.0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
            set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
        }
        foreach inst [list $flop $inverter $mux {*}$buffers] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend cluster $inst
        }
        puts [format "%s, its inverter and %s moved to (%.1f, %.1f) um" [$flop getName] \
            [$mux getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr moved
    }
    if {!$moved} { error "no divider flop drives a bypass mux: $flop_pattern" }
    return $cluster
}

# Held pins join the clock's root net itself, ahead of its first buffer.
proc attach_to_root {clock held} {
    set net [clock_root_net $clock]
    foreach entry $held {
        lassign $entry name pin
        [[[ord::get_db_block] findInst $name] findITerm $pin] connect $net
    }
    puts "pins on the root net [$net getName]: [llength $held]"
}

# Location and status of the instances that the tree must not move
proc report_fixed_cells {path names} {
    set report [open $path a]
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        lassign [$inst getLocation] x y
        puts $report [format "%-44s (%.3f, %.3f) um  %s" $name [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [$inst getPlacementStatus]]
    }
    close $report
}

# Held pins join the net behind the first buffer of the clock's tree.
proc attach_to_early_tap {clock held} {
    if {![llength $held]} { return }
    set block [ord::get_db_block]
    set source [get_full_name [get_property [get_clocks $clock] sources]]
    set root_net [[$block findBTerm $source] getNet]
    set first ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set first [$iterm getInst]
        }
    }
    if {$first eq ""} { error "no tree buffer on [$root_net getName]" }
    set tap [[$first findITerm Y] getNet]
    foreach entry $held {
        lassign $entry name pin
        [[$block findInst $name] findITerm $pin] connect $tap
    }
    puts "pins on the early tap [$tap getName]: [llength $held]"
    estimate_parasitics -placement
}

# Each held pin joins the tap whose arrival is nearest to the registers'
# mean plus its offset, with 1 ps charged for every 2 um of distance.
proc attach_clock_pins {clock held {target_base ""}} {
    if {![llength $held]} { return }
    set block [ord::get_db_block]
    if {$target_base eq ""} { set target_base [register_arrival $clock] }
    set taps {}
    foreach inst [tree_taps $clock] {
        set arrival [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
        lappend taps [list $inst $arrival {*}[$inst getLocation]]
    }
    puts [format "register arrival of %s: %.1f ps over %d taps" $clock $target_base [llength $taps]]
    foreach entry $held {
        lassign $entry name pin net offset
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set target [expr {$target_base + $offset}]
        set best ""
        set best_cost 1e30
        foreach tap $taps {
            lassign $tap tap_inst arrival tx ty
            set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
            set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        set tap_net [[[lindex $best 0] findITerm Y] getNet]
        [$inst findITerm $pin] connect $tap_net
        puts [format "%s/%s on %s: tap %.1f ps, target %.1f ps" $name $pin \
            [$tap_net getName] [lindex $best 1] $target]
    }
    estimate_parasitics -placement
}

proc report_clock_taps {path} {
    set report [open $path w]
    foreach clock [get_clocks *] {
        set name [get_full_name $clock]
        if {[catch {register_arrival $name} arrival]} { continue }
        puts $report [format "%-16s mean register arrival %.1f ps" $name $arrival]
    }
    close $report
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Clock pins of every clock gate, taken off their nets before the tree
# builder runs, so that it builds no tree of gates to balance against the
# registers. Each gate keeps the name of its clock net as a property.
proc detach_gate_clocks {{vt ""}} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} { continue }
        if {$vt ne ""} {
            regsub {_[A-Z]+$} [[$inst getMaster] getName] _$vt master
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        odb::dbStringProperty_create $inst clock_net [$net getName]
        $iterm disconnect
        incr count
    }
    puts "clock gates held off the tree: $count"
}

# The gates that detach_gate_clocks left, as {instance clock_net} pairs
proc held_gate_clocks {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} { continue }
        if {[[$inst findITerm CLK] getNet] ne "NULL"} { continue }
        set property [odb::dbStringProperty_find $inst clock_net]
        if {$property eq "NULL" || $property eq ""} { error "clock gate [$inst getName] has no clock net" }
        lappend held [list $inst [$property getValue]]
    }
    return $held
}

# Registers reached from a clock net through buffers and bypass muxes
proc buffered_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set next [clock_continues $iterm]
        if {$next ne "" && $next ne "NULL"} {
            lappend sinks {*}[buffered_sinks $next]
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match *DF* $master] || [string match DLL* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
        }
    }
    return $sinks
}

# Mean arrival at the registers behind a clock net, and their count
proc sink_arrival {net} {
    set sum 0.0
    set count 0
    foreach iterm [buffered_sinks $net] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} { return {0 0} }
    return [list [expr {$sum / $count}] $count]
}

# Mean arrival of a clock at the registers that no gate drives
proc ungated_arrival {clock} {
    lassign [sink_arrival [clock_root_net $clock]] arrival count
    if {!$count} { error "no ungated register on $clock" }
    return $arrival
}

# The tree builder's root buffers of a clock: the first tree buffers
# reached from its root net through bypass muxes and any buffers of a
# scripted trunk
proc clock_roots {clock} {
    set roots {}
    set nets [list [clock_root_net $clock]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                lappend roots $inst
                continue
            }
            set next [clock_continues $iterm]
            if {$next ne "" && $next ne "NULL"} { lappend nets $next }
        }
    }
    if {![llength $roots]} { error "no root buffer on $clock" }
    return $roots
}

# Gates join feed buffers behind the nearest root buffer of their clock,
# one for the gates within each square of the given pitch, placed at their
# middle. A gate then sees a clean edge however many gates share the clock.
proc feed_gates {clock gates pitch master} {
    set block [ord::get_db_block]
    set roots [clock_roots $clock]
    set step [ord::microns_to_dbu $pitch]
    set bins {}
    foreach inst $gates {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best 1e30
        foreach root $roots {
            lassign [$root getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $root
            }
        }
        dict lappend bins "[$nearest getName] [expr {$x / $step}] [expr {$y / $step}]" [list $inst $x $y]
    }
    set index 0
    dict for {bin members} $bins {
        set root [[ord::get_db_block] findInst [lindex $bin 0]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_feed_${clock}_$index]
        set net [odb::dbNet_create $block ${clock}_feed_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$root findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        foreach member $members {
            [[lindex $member 0] findITerm CLK] connect $net
        }
        incr index
    }
    puts "$clock: [llength $gates] clock gates on $index feed buffers under [llength $roots] root buffers"
}

# The driver pin's late arrival on a net
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                arrival_max_rise]
        }
    }
    error "no driver on [$net getName]"
}

# Registers behind every gate land with the ungated ones, under every root
# buffer of the clock alike. The latest of them sets the target, and clocks
# in align pull it up to their own registers' arrival (a number in align,
# to that many ps). Delay buffers after
# each root buffer hold back its ungated tree until it reaches the target,
# and each feed buffer takes its input from the point of that chain that
# lands its gates' registers there.
proc balance_gates {clock master align} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    estimate_parasitics -placement
    set roots [clock_roots $clock]
    set target 0.0
    set regions {}
    foreach root $roots {
        set root_net [[$root findITerm Y] getNet]
        lassign [sink_arrival $root_net] ungated count
        if {$count} { set target [expr {max($target, $ungated)}] }

        set feeds {}
        foreach iterm [$root_net getITerms] {
            set inst [$iterm getInst]
            if {![string match clkbuf_feed_* [$inst getName]]} { continue }
            set input [net_arrival $root_net]
            set sum 0.0
            set gates 0
            foreach gate [[[$inst findITerm Y] getNet] getITerms] {
                if {[$gate isOutputSignal]} { continue }
                lassign [sink_arrival [[[$gate getInst] findITerm GCLK] getNet]] arrival registers
                if {!$registers} { continue }
                set sum [expr {$sum + $arrival}]
                incr gates
                set target [expr {max($target, $arrival)}]
            }
            if {$gates} { lappend feeds [list $inst [expr {$sum / $gates - $input}]] }
        }
        lappend regions [list $root $feeds]
    }
    foreach other $align {
        if {[string is double -strict $other]} {
            set target [expr {max($target, $other)}]
        } else {
            set target [expr {max($target, [ungated_arrival $other])}]
        }
    }
    puts [format "%s: %d root buffers, target %.1f ps" $clock [llength $roots] $target]

    foreach region $regions {
        lassign $region root feeds
        set chain [list [[$root findITerm Y] getNet]]

        # Delay ahead of the ungated tree
        set index 0
        while {[lindex [sink_arrival [lindex $chain 0]] 1] && [lindex [sink_arrival [lindex $chain 0]] 0] < $target - 10.0 && $index < 8} {
            set driver [lindex $chain end]
            set buffer [odb::dbInst_create $block [$db findMaster $master] delaybuf_[$root getName]_$index]
            set net [odb::dbNet_create $block [$root getName]_delayed_$index]
            $net setSigType CLOCK
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                set name [[$iterm getInst] getName]
                if {[string match clkbuf_feed_* $name]} { continue }
                if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} { continue }
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $driver
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$root getLocation]
            $buffer setPlacementStatus PLACED
            lappend chain $net
            incr index
            estimate_parasitics -placement
        }

        # Feeds along the chain, moved again until their gates' registers
        # land within 10 ps of the target, since each feed loads the chain
        foreach feed $feeds {
            lassign $feed inst latency
            set wanted [expr {$target - $latency}]
            set best [lindex $chain 0]
            foreach net $chain {
                if {abs([net_arrival $net] - $wanted) < abs([net_arrival $best] - $wanted)} { set best $net }
            }
            set input [$inst findITerm A]
            $input disconnect
            $input connect $best
        }
        estimate_parasitics -placement
        for {set pass 0} {$pass < 3} {incr pass} {
            set moved 0
            foreach feed $feeds {
                set inst [lindex $feed 0]
                set input [$inst findITerm A]
                set sum 0.0
                set gates 0
                foreach gate [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$gate isOutputSignal]} { continue }
                    lassign [sink_arrival [[[$gate getInst] findITerm GCLK] getNet]] arrival registers
                    if {!$registers} { continue }
                    set sum [expr {$sum + $arrival}]
                    incr gates
                }
                set error [expr {$target - $sum / $gates}]
                if {abs($error) < 10.0} { continue }
                set wanted [expr {[net_arrival [$input getNet]] + $error}]
                set best [$input getNet]
                foreach net $chain {
                    if {abs([net_arrival $net] - $wanted) < abs([net_arrival $best] - $wanted)} { set best $net }
                }
                if {$best eq [$input getNet]} { continue }
                $input disconnect
                $input connect $best
                incr moved
            }
            estimate_parasitics -placement
            if {!$moved} { break }
        }

        # The feeds load the chain, so a delay buffer that now overshoots
        # the target goes again, with its loads on the net before it.
        while {[llength $chain] > 1 && [lindex [sink_arrival [lindex $chain 0]] 0] > $target + 8.0} {
            set net [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            set buffer ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                $iterm disconnect
                $iterm connect [lindex $chain end]
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
        }
        foreach feed $feeds {
            set inst [lindex $feed 0]
            set net [[$inst findITerm A] getNet]
            puts [format "%s on %s at %.1f ps" [$inst getName] [$net getName] [net_arrival $net]]
        }
        puts [format "%s: %d delay buffers after %s, ungated registers at %.1f ps" $clock \
            [expr {[llength $chain] - 1}] [$root getName] [lindex [sink_arrival [lindex $chain 0]] 0]]
    }
}

# The clock carried by a net: the clock of its port, or of its driver pin
proc net_clock {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach clock [all_clocks] {
            if {[get_full_name [get_property $clock sources]] eq [$bterm getName]} {
                return [get_full_name $clock]
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set clocks [get_property $pin clocks]
        if {$clocks ne ""} { return [get_full_name [lindex $clocks 0]] }
    }
    error "no clock on $net_name"
}

# Each clock's root buffer moves beside the port or mux that drives it and
# takes the given master, so that the root net is short and the long wire
# to the first level has a strong driver. It is fixed there.
proc anchor_root_buffers {master} {
    set block [ord::get_db_block]
    set moved {}
    foreach clock [all_clocks] {
        if {[catch {clock_roots [get_full_name $clock]} roots] || [llength $roots] != 1} { continue }
        set root [lindex $roots 0]
        set net [[$root findITerm A] getNet]
        set x ""
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set core [$block getCoreArea]
            set margin [ord::microns_to_dbu 2.0]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
        }
        if {$x eq ""} { continue }
        $root swapMaster [[ord::get_db] findMaster $master]
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        lappend moved $root
        puts [format "root buffer %s of %s beside its driver at (%.1f, %.1f) um" [$root getName] \
            [get_full_name $clock] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $moved
}

# The root buffer of each gate's own tree moves beside the gate and takes
# the given master, so the gate drives a short net.
proc anchor_gated_roots {master} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} { continue }
        set net [[$inst findITerm GCLK] getNet]
        set root ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            incr loads
            if {[string match clkbuf_* [[$iterm getInst] getName]]} { set root [$iterm getInst] }
        }
        if {$root eq "" || $loads != 1} { continue }
        $root swapMaster [[ord::get_db] findMaster $master]
        $root setLocation {*}[$inst getLocation]
        $root setPlacementStatus PLACED
        incr count
    }
    puts "gated root buffers beside their gates: $count"
}

# Sinks split in two along the wider side of their spread, again and again,
# until no part holds more than the limit
proc bisect_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm $x $y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
    return [concat [bisect_sinks $low $limit] [bisect_sinks $high $limit]]
}

# A gate with more registers than the limit is cloned, one copy for each
# part of its registers, each copy on the same enables beside its part.
# Each copy's tree is then shallower, and the gate's registers land with
# the others without delaying every ungated register.
proc split_gates {held limit} {
    set block [ord::get_db_block]
    set result {}
    set clones 0
    foreach entry $held {
        lassign $entry inst net_name
        lappend result $entry
        set gated [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal]} { lappend sinks $iterm }
        }
        set parts [bisect_sinks $sinks $limit]
        if {[llength $parts] < 2} { continue }
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set name [$inst getName]_part$index
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {ENA SE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_clk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach iterm $part {
                lassign [$iterm getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            $clone setPlacementStatus PLACED
            odb::dbStringProperty_create $clone clock_net $net_name
            lappend result [list $clone $net_name]
            incr clones
        }
    }
    puts "clock gates cloned: $clones more, for gates of over $limit registers"
    return $result
}
