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

# Whether a buffer is reached from a port through buffers alone, and so
# carries the clock ungated
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set inst $driver
    }
}

# Output pins of the tree's buffers that carry the named clock ungated
proc tree_taps {clock} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} { continue }
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        if {![ungated $inst]} { continue }
        set pin [sta::find_pin [$inst getName]/Y]
        if {$pin eq "NULL" || $pin eq ""} { continue }
        set clocks [get_property $pin clocks]
        if {$clocks eq ""} { continue }
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} { continue }
        lappend taps $inst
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
# are left untouched.
proc strengthen_divider {flop_pattern flop_master inverter_master buffer_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set moved 0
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
        foreach inst [list $flop $inverter $mux {*}$buffers] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        puts [format "%s, its inverter and %s moved to (%.1f, %.1f) um" [$flop getName] \
            [$mux getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr moved
    }
    if {!$moved} { error "no divider flop drives a bypass mux: $flop_pattern" }
}

# Held pins join the net behind the first buffer of the clock's tree.
proc attach_to_early_tap {clock held} {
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
proc attach_clock_pins {clock held} {
    if {![llength $held]} { return }
    set block [ord::get_db_block]
    set target_base [register_arrival $clock]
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
