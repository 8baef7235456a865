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
    if {![llength $held]} { error "no clock pin is held off the tree" }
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

# Registers matching the patterns move to the net behind the first buffer
# of the clock's tree.
proc move_to_early_tap {clock patterns} {
    if {![llength $patterns]} { return }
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
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} { continue }
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL"} { continue }
        $clk disconnect
        $clk connect $tap
        incr moved
    }
    if {!$moved} { error "no register matches $patterns" }
    puts "registers on the early tap [$tap getName]: $moved"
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
