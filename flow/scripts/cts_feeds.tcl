# ============================================================================
# cts_feeds.tcl : clock gates and feed buffers far from their drivers
# ============================================================================
# Runs in a session of its own after cts.tcl, on its database. Two kinds of
# clock net reached over 200 um of wire on the top, each read well at the
# placement estimate's double-width M7 and slowly on global routes:
#
# - The tree builder clones a clock gate whose registers lie apart, and the
#   copy keeps the gate's clock net. Four copies stood 217 um from their
#   feed buffer, saw 390 ps of slew there on global routes, and clocked
#   their registers at 422 ps against 297 ps estimated (run top-grt-8).
#   Each gate far from its feed takes a feed of its own beside it, on the
#   chain of the nearest feed of its clock.
# - A clock with a single root buffer (host_clk) hangs all its feeds on one
#   net of its delay chain, which reached feeds 221 um away with 340 ps of
#   slew on global routes. Feeds far from their chain net's driver are
#   grouped by region, and each group takes a buffer of its own, driven
#   from the point of the chain that brings the group's feeds to the
#   arrival they had.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
source [file join [file dirname [info script]] clock_taps.tcl]

set ::clock_tree_built 1
load_stage_mode 6_cts.odb SS func
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_reach [ord::microns_to_dbu $settings(gate_feed_reach)]
set reach [ord::microns_to_dbu $settings(feed_reach)]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_arrival {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        arrival_max_rise]
}

proc distance {a b} {
    lassign [$a getAvgXY] ok ax ay
    lassign [$b getAvgXY] ok bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The chain above a net: the net and each net before it through delay
# buffers, up to the root buffer's own output net
proc chain_above {net} {
    set chain [list $net]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} { break }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend chain $net
    }
    return $chain
}

# The whole delay chain that a net belongs to, from the root buffer's own
# output net down through every delay buffer
proc chain_of {net} {
    set net [lindex [chain_above $net] end]
    set chain [list $net]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            if {[string match delaybuf_* [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} { break }
        lappend chain $next
        set net $next
    }
    return $chain
}

# Connects a buffer's input to the net of a chain that brings a measured
# arrival nearest the wanted one. The offset from the chain net's driver
# to the measured point is taken once, on the first net given.
proc connect_on_chain {input chain first measure wanted} {
    $input connect $first
    estimate_parasitics -placement
    set offset [expr {[uplevel 1 $measure] - [net_arrival $first]}]
    set best $first
    foreach net $chain {
        if {abs([net_arrival $net] + $offset - $wanted) < abs([net_arrival $best] + $offset - $wanted)} {
            set best $net
        }
    }
    if {$best ne $first} {
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
    }
    return $best
}

# Mean arrival at the registers behind a gate's output
proc gate_arrival {inst} {
    return [lindex [sink_arrival [[$inst findITerm GCLK] getNet]] 0]
}

# ----------------------------------------------------------------------------
# Gates far from their feed
# ----------------------------------------------------------------------------
set feeds_by_clock {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_feed_(.+)_[0-9]+$} [$inst getName] -> clock]} {
        dict lappend feeds_by_clock $clock $inst
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set clk [$inst findITerm CLK]
    set net [$clk getNet]
    if {$net eq "NULL"} { continue }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^clkbuf_feed_(.+)_[0-9]+$} [[$driver getInst] getName] -> clock]} {
        continue
    }
    if {[distance $clk $driver] <= $gate_reach} { continue }
    set best ""
    set best_distance 1e30
    foreach feed [dict get $feeds_by_clock $clock] {
        set d [distance $clk [$feed findITerm Y]]
        if {$d < $best_distance} {
            set best_distance $d
            set best $feed
        }
    }
    if {$best eq [$driver getInst]} { continue }
    set before [gate_arrival $inst]
    set from [[$driver getInst] getName]
    set far [ord::dbu_to_microns [distance $clk $driver]]
    # A feed of the gate's own beside it, on the point of the nearest
    # feed's chain that lands its registers where they were
    set buffer [odb::dbInst_create $block [$db findMaster $settings(gate_feed_buffer)] clkbuf_feed_gate_$moved]
    set out [odb::dbNet_create $block feed_gate_$moved]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $clk disconnect
    $clk connect $out
    set first [[$best findITerm A] getNet]
    set choice [connect_on_chain [$buffer findITerm A] [chain_of $first] $first \
        {gate_arrival $inst} $before]
    puts [format "gate %s from %s (%.1f um) to a feed of its own on %s: registers at %.1f ps, then %.1f ps" \
        [$inst getName] $from $far [$choice getName] $before [gate_arrival $inst]]
    incr moved
}
puts "clock gates given a feed of their own: $moved"

# ----------------------------------------------------------------------------
# Feeds far from their chain net's driver
# ----------------------------------------------------------------------------
# Mean arrival at the input of a group's feeds
proc feeds_arrival {members} {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [pin_arrival [lindex $member 0]]}]
    }
    return [expr {$sum / [llength $members]}]
}

set groups 0
set pitch [ord::microns_to_dbu $settings(feed_group_pitch)]
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq ""} { continue }
    set name [[$driver getInst] getName]
    if {![string match delaybuf_* $name] && ![string match clkbuf_* $name]} { continue }
    if {[string match clkbuf_feed_* $name]} { continue }
    set bins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match clkbuf_feed_* [$inst getName]]} { continue }
        if {[distance $iterm $driver] <= $reach} { continue }
        lassign [$iterm getAvgXY] ok x y
        dict lappend bins "[expr {$x / $pitch}] [expr {$y / $pitch}]" [list $iterm $x $y [pin_arrival $iterm]]
    }
    if {![dict size $bins]} { continue }
    set chain [chain_of $net]
    dict for {bin members} $bins {
        set sum_x 0
        set sum_y 0
        set wanted 0.0
        foreach member $members {
            lassign $member iterm x y arrival
            incr sum_x $x
            incr sum_y $y
            set wanted [expr {$wanted + $arrival}]
        }
        set count [llength $members]
        set wanted [expr {$wanted / $count}]
        set buffer [odb::dbInst_create $block [$db findMaster $settings(gate_feed_buffer)] \
            clkbuf_feed_group_$groups]
        set out [odb::dbNet_create $block feed_group_$groups]
        $out setSigType CLOCK
        [$buffer findITerm Y] connect $out
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $out
        }
        # The net of the chain that brings the group's feeds nearest their
        # old arrival
        set best [connect_on_chain [$buffer findITerm A] $chain $net {feeds_arrival $members} $wanted]
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [pin_arrival [lindex $member 0]]}]
        }
        puts [format "feed group %d: %d feeds from %s on %s, at %.1f ps for %.1f ps" $groups $count \
            [$net getName] [$best getName] [expr {$sum / $count}] $wanted]
        incr groups
    }
}
puts "feed groups given a buffer of their own: $groups"

# ----------------------------------------------------------------------------
# Leaf buffers far from their registers
# ----------------------------------------------------------------------------
# The tree builder left ten leaf buffers 21 to 79 um from every one of
# their registers, stacked in columns beside the macros where legalization
# had pushed them, and their registers' clock pins saw up to 193 ps of
# slew on extracted wires against a limit of 60 ps (run top-signoff-2).
# A leaf net drives clock pins alone, of registers, gates or macros. Its
# buffer moves to its pins' centroid when it stands farther than
# settings(leaf_reach) from it; the trunk and fixed cells stay. Feed
# buffers count as leaves of their gates: in the first run of this step,
# one stood 46 um from the centroid of its four gates.
proc is_sink {iterm} {
    return [expr {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]}]
}

# Leaf nets with their buffer, its distance from the centroid of its pins
# in um, and the centroid
proc leaf_nets {block} {
    set leaves {}
    foreach net [$block getNets] {
        set driver [driver_of $net]
        if {$driver eq ""} { continue }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
        if {[$net getSigType] ne "CLOCK" && ![string match clkbuf_* [$inst getName]]} { continue }
        set sx 0.0
        set sy 0.0
        set sinks 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            if {![is_sink $iterm]} { set leaf 0; break }
            lassign [$iterm getAvgXY] ok x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr sinks
        }
        if {!$leaf || $sinks == 0} { continue }
        set cx [expr {round($sx / $sinks)}]
        set cy [expr {round($sy / $sinks)}]
        lassign [$driver getAvgXY] ok dx dy
        lappend leaves [list $inst [ord::dbu_to_microns [expr {abs($dx - $cx) + abs($dy - $cy)}]] \
            $cx $cy $sinks]
    }
    return $leaves
}

set leaf_moves 0
foreach leaf [leaf_nets $block] {
    lassign $leaf inst distance cx cy sinks
    set name [$inst getName]
    if {$distance <= $settings(leaf_reach) || [$inst getPlacementStatus] ne "PLACED"
            || [string match trunk_* $name]} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    puts [format "leaf buffer %s (%s): moved %.1f um to its %d clock pins" \
        $name [$master getName] $distance $sinks]
    incr leaf_moves
}
puts "leaf buffers moved to their clock pins: $leaf_moves"

global_connect
detailed_placement
check_placement -verbose

# Every leaf buffer's distance after legalization, the farthest first. A
# movable leaf left beyond settings(leaf_limit) stops the stage.
set leaves [lsort -real -decreasing -index 1 [leaf_nets $block]]
set report [open $build_dir/reports/6_cts_leaves.rpt w]
puts $report "# Leaf clock buffers by distance from the centroid of their clock pins (um)"
set over 0
foreach leaf $leaves {
    lassign $leaf inst distance cx cy sinks
    set movable [expr {[$inst getPlacementStatus] eq "PLACED"}]
    if {$movable && $distance > $settings(leaf_limit)} { incr over }
    puts $report [format "%8.1f %4d %-6s %-22s %s" $distance $sinks \
        [expr {$movable ? "placed" : "fixed"}] [[$inst getMaster] getName] [$inst getName]]
}
close $report
puts [format "leaf buffers: %d, farthest %.1f um, movable ones over %.1f um: %d" \
    [llength $leaves] [lindex $leaves 0 1] $settings(leaf_limit) $over]
if {$over} {
    error "$over movable leaf buffers stand over $settings(leaf_limit) um from their clock pins"
}
# ----------------------------------------------------------------------------
# Long clock nets that drive no register
# ----------------------------------------------------------------------------
# The tree is balanced on clock wires estimated at the trunk's double width,
# and global routing takes the rule off every clock net but the trunk's. A
# long net that drives only buffers and gates then lies far off its
# estimate: host_clk's root net, 355.9 um across, reached its far feed
# buffer 280.4 ps after its driver on global routes against 28 ps
# estimated (run top-grt-20); with the trunk's rule on it and on the
# delay net beside it, 83.9 ps (run ndr-probe-1). Such nets keep the
# trunk's rule.
if {[info exists settings(clock_rule_reach)]} {
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        error "no clock_trunk rule for the long clock nets"
    }
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set old [$net getNonDefaultRule]
        if {$old ne "NULL" && [$old getName] eq "clock_trunk"} { continue }
        set plain 1
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[$master isBlock] || (![$iterm isOutputSignal] && ![string match BUF* $name]
                    && ![string match ICG* $name] && ![string match INV* $name])} {
                set plain 0
                break
            }
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        if {!$plain || [llength $xs] < 2} { continue }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$span < $settings(clock_rule_reach)} { continue }
        $net setNonDefaultRule $rule
        puts [format "clock net %s keeps the trunk's rule: %d pins over %.1f um" \
            [$net getName] [llength $xs] $span]
        incr kept
    }
    puts "long clock nets on the trunk's rule: $kept"
}

estimate_parasitics -placement
report_clock_taps $build_dir/reports/6_cts_taps.rpt
report_stage 6_cts
tee -file $build_dir/reports/6_cts.rpt -append -quiet {report_clock_skew}
write_stage 6_cts
