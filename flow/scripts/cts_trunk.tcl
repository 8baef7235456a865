# ============================================================================
# cts_trunk.tcl : scripted core_clk trunk and the local trees below it
# ============================================================================
# The gates' own trees, the SRAM taps and the balance of gated against
# ungated registers follow in the next stage (cts.tcl).

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
source [file join [file dirname [info script]] clock_taps.tcl]

load_stage_mode 5_place.odb SS func
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# Whether a point lies inside a macro or its 2 um margin
proc blocked {x y} {
    global block
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        if {$x > [microns [$box xMin]] - 2.0 && $x < [microns [$box xMax]] + 2.0
            && $y > [microns [$box yMin]] - 2.0 && $y < [microns [$box yMax]] + 2.0} {
            return 1
        }
    }
    return 0
}

# The point itself, or the nearest free point straight above, below or
# beside it, in steps of 0.5 um
proc free_point {x y} {
    if {![blocked $x $y]} { return [list $x $y] }
    for {set step 1} {$step <= 240} {incr step} {
        set d [expr {0.5 * $step}]
        foreach {dx dy} [list 0 $d 0 -$d $d 0 -$d 0] {
            if {![blocked [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    error "no free point near ($x, $y)"
}

# A trunk buffer at a point, driven by a net, with a new net on its output
proc trunk_buffer {name x y input {master ""}} {
    global block db settings
    if {$master eq ""} { set master $settings(trunk_buffer) }
    lassign [free_point $x $y] x y
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

# ----------------------------------------------------------------------------
# Sinks hung on the tree later
# ----------------------------------------------------------------------------
# SRAM clock pins get a buffer of their own on a band leaf below, once the
# trunk stands. Clock gates join feed buffers in the next stage, once their
# own trees are built.
set sram_pins [detach_clock_pins $settings(sram_taps)]
detach_gate_clocks $settings(clock_vt)

# Gates of many registers are split here rather than in the next stage, so
# that the repair of the static nets below reaches the copies' scan enable
# pins. Each gate then moves to the middle of the registers it drives.
# Placement had left some gates of the release buffers 240 ps of wire and
# tree away from their registers, next to their enables.
split_gates [held_gate_clocks] $settings(gate_max_sinks)
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { continue }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    incr moved_gates
}
puts "clock gates moved beside their registers: $moved_gates"

# ----------------------------------------------------------------------------
# Host divider
# ----------------------------------------------------------------------------
# Flop, inverter and mux stand beside the core_clk pin and stay there.
set divider_cells [strengthen_divider $settings(divider_flops) $settings(divider_flop_master) \
    $settings(divider_inverter_master) $settings(divider_buffer_master) core_clk \
    $settings(divider_mux_master)]
global_connect
detailed_placement
set fixed_names {}
foreach inst $divider_cells {
    $inst setPlacementStatus FIRM
    lappend fixed_names [$inst getName]
}
set fixed_report $build_dir/reports/6_fixed_cells.rpt
file delete $fixed_report
report_fixed_cells $fixed_report $fixed_names
set divider_pins [detach_instance_pins $settings(trunk_source_pins)]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Partition clock pins, west to east
set port_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $settings(trunk_partition_master)} { continue }
    lassign [$iterm getAvgXY] ok x y
    lappend partition_pins [list $iterm [microns $x] [microns $y]]
    $iterm disconnect
}
set partition_pins [lsort -real -index 1 $partition_pins]
if {[llength $partition_pins] != 4} { error "expected 4 partition clock pins, found [llength $partition_pins]" }

# The band above the partitions
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set band_y1 [microns [$core yMax]]
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $settings(trunk_partition_master)} { continue }
    set partition_top [expr {max($partition_top, [microns [[$inst getBBox] yMax]])}]
}
set band_y0 [expr {$partition_top + $settings(band_gap)}]

# Leaves of the band: four columns by four rows, each in the middle of its
# share of the band
set leaf_x {}
set leaf_y {}
for {set k 0} {$k < 4} {incr k} {
    lappend leaf_x [expr {$core_x0 + ($core_x1 - $core_x0) * ($k + 0.5) / 4}]
    lappend leaf_y [expr {$band_y0 + ($band_y1 - $band_y0) * ($k + 0.5) / 4}]
}
set centre_x [expr {([lindex $leaf_x 0] + [lindex $leaf_x 3]) / 2}]
set centre_y [expr {([lindex $leaf_y 0] + [lindex $leaf_y 3]) / 2}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The first buffer stands at the pin, clocks the host divider and drives
# two branches: the partitions' and the band's H-tree. Buffers that drive
# two long branches are the stronger master.
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set first [trunk_buffer trunk_first $port_x [expr {$band_y1 - 2.0}] $port_net $settings(trunk_strong_buffer)]
set centre [trunk_buffer trunk_centre $centre_x $centre_y $first $settings(trunk_strong_buffer)]
set trunk_nets [list $first $centre]

# Partition branch: down beside the centre buffer, to the middle of the
# pins, then one above each pair, whose net reaches both pins of its pair along the
# gap
set pins_x {}
foreach entry $partition_pins { lappend pins_x [lindex $entry 1] }
set branch_y [expr {$partition_top + $settings(band_gap) / 2}]
set pins_centre [expr {([lindex $pins_x 0] + [lindex $pins_x 3]) / 2}]
set descent [trunk_buffer trunk_partitions_descent $centre_x [expr {($band_y1 + $branch_y) / 2}] $first]
set branch [trunk_buffer trunk_partitions $pins_centre $branch_y $descent $settings(trunk_strong_buffer)]
lappend trunk_nets $descent $branch
# Each pin has a buffer of its own beside it. The estimator takes a net
# that reaches a generated clock's source, as the partition's clock pin
# does, for a signal net, so the long nets end on buffers.
foreach pair {{0 1} {2 3}} side {west east} {
    lassign $pair a b
    set x [expr {([lindex $pins_x $a] + [lindex $pins_x $b]) / 2}]
    set net [trunk_buffer trunk_partitions_$side $x $branch_y $branch]
    lappend trunk_nets $net
    foreach index $pair {
        lassign [lindex $partition_pins $index] iterm pin_x pin_y
        set pin_net [trunk_buffer trunk_pin_$index $pin_x [expr {$pin_y + 2.0}] $net]
        $iterm connect $pin_net
    }
}

# Band H-tree: halves, quarters, column pairs and leaves, four columns by
# four rows. The leaves are named as tree buffers, so that the next stage
# hangs each region's clock gates on its leaf and its delay chain behind
# it. With eight leaves, one level fewer, the regions' feeds reached
# their gates over nets twice as long, and gated registers landed 150 ps
# later.
set leaf_nets {}
foreach half {0 1} {
    set half_x [expr {([lindex $leaf_x [expr {2 * $half}]] + [lindex $leaf_x [expr {2 * $half + 1}]]) / 2}]
    set half_net [trunk_buffer trunk_band_${half} $half_x $centre_y $centre]
    lappend trunk_nets $half_net
    foreach quarter {0 1} {
        set quarter_y [expr {([lindex $leaf_y [expr {2 * $quarter}]] + [lindex $leaf_y [expr {2 * $quarter + 1}]]) / 2}]
        set quarter_net [trunk_buffer trunk_band_${half}_$quarter $half_x $quarter_y $half_net]
        lappend trunk_nets $quarter_net
        foreach column {0 1} {
            set x [lindex $leaf_x [expr {2 * $half + $column}]]
            set column_net [trunk_buffer trunk_band_${half}_${quarter}_$column $x $quarter_y $quarter_net]
            lappend trunk_nets $column_net
            foreach row {0 1} {
                set y [lindex $leaf_y [expr {2 * $quarter + $row}]]
                lappend leaf_nets [trunk_buffer clkbuf_trunk_leaf_${half}_${quarter}_${column}_$row $x $y $column_net]
            }
        }
    }
}
global_connect
detailed_placement

# Double width and spacing on the trunk's nets, kept through routing
create_ndr -name clock_trunk -spacing $settings(trunk_rule) -width $settings(trunk_rule)
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Sinks to the leaves
# ----------------------------------------------------------------------------
# Every register still on the port's net joins the nearest leaf.
set moved 0
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match trunk_* [$inst getName]]} { continue }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaf_nets {
        set driver ""
        foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        lassign [$driver getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
}
puts "core_clk sinks moved to the trunk's [llength $leaf_nets] leaves: $moved"

# The host divider runs from a small buffer on the first buffer's net, so
# that the trunk's net is estimated as a clock net. The host mux's test
# input joins the trunk once the local trees are built.
set test_pins {}
foreach entry $divider_pins {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {$pin eq "CLK"} {
        lassign [[$block findInst $name] getLocation] x y
        $iterm connect [trunk_buffer trunk_divider [microns $x] [microns $y] $first $settings(divider_clock_buffer)]
    } else {
        lappend test_pins $iterm
    }
}

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# Trees only below the leaves and on the host clock. The trunk is not
# buffered again.
set host_net [[[$block findInst $settings(host_mux)] findITerm Y] getNet]
set tree_nets [list [$host_net getName]]
foreach net $leaf_nets {
    if {[llength [$net getITerms]] > 1} { lappend tree_nets [$net getName] }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -dont_use_dummy_load \
    -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
    -sink_clustering_size $settings(cts_cluster_size) \
    -sink_clustering_max_diameter $settings(cts_cluster_diameter)

set anchored [anchor_root_buffers $settings(root_buffer_master)]
global_connect
detailed_placement
foreach inst $anchored {
    $inst setPlacementStatus FIRM
}
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
    }
}
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
    }
}

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------
# Each SRAM clock pin has a buffer beside it, driven from the nearest band
# leaf's own net, ahead of the leaf's delay chain and local tree. The pin
# then lands about 100 ps before the registers at the slow corner, and its
# 25 fF and its wire no longer load a delay chain net: hung on such nets
# in the next stage, the pins landed 275 to 363 ps and slowed the gated
# trees behind the same nets to 379 ps (run top-trunk-6). The balance
# of the next stage moves only tree buffers down the chain, so the taps
# stay on the leaf's net.
set sram_taps {}
foreach entry $sram_pins {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance 1e30
    foreach leaf $leaf_nets {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} { continue }
            lassign [[$driver getInst] getLocation] lx ly
            set distance [expr {abs($lx - $px) + abs($ly - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $leaf
            }
        }
    }
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set tap_net [trunk_buffer sram_tap_$tag [microns $px] [microns $py] $best $settings(sram_tap_buffer)]
    $iterm connect $tap_net
    lappend sram_taps [[$block findInst sram_tap_$tag] getName]
}
global_connect
detailed_placement
foreach name $sram_taps {
    [$block findInst $name] setPlacementStatus FIRM
}
puts "SRAM clock pins on taps of their own: [llength $sram_taps]"

# ----------------------------------------------------------------------------
# Host mux test input
# ----------------------------------------------------------------------------
# In shift the host tree runs from the mux's test input. It is fed from
# the first trunk buffer's net, beside the mux, through a chain of small
# buffers that brings the input's arrival to the divided clock's at the
# mux's other input, so that shift lands host_clk's registers where func
# does. Joined to the trunk net nearest in arrival to the mux output, it
# came 26 ps late and one mux delay more, and shift put the ungated host
# registers at 402 ps against core_clk's 318 ps (run top-trunk-7).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mux [$block findInst $settings(host_mux)]
set divided ""
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set arrival [get_property [sta::find_pin [$mux getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1000.0} { continue }
    if {$divided eq "" || $arrival > $divided} { set divided $arrival }
}
if {![string is double -strict $divided] || $divided > 1000.0} {
    error "no divided clock arrival at $settings(host_mux): $divided"
}
lassign [$mux getLocation] mux_x mux_y
foreach iterm $test_pins {
    set pin [sta::find_pin [$mux getName]/[[$iterm getMTerm] getName]]
    set net $first
    $iterm connect $net
    estimate_parasitics -placement
    set index 0
    set arrival [get_property $pin arrival_max_rise]
    while {$arrival < $divided && $index < 12} {
        set previous $net
        $iterm disconnect
        set net [trunk_buffer trunk_test_delay_$index [microns $mux_x] [microns $mux_y] $net \
            $settings(host_test_buffer)]
        $iterm connect $net
        estimate_parasitics -placement
        set early [expr {$divided - $arrival}]
        set arrival [get_property $pin arrival_max_rise]
        incr index

        # The last buffer goes again if it overshoots by more than the
        # input was early without it.
        if {$arrival - $divided > $early} {
            $iterm disconnect
            $iterm connect $previous
            odb::dbInst_destroy [$block findInst trunk_test_delay_[incr index -1]]
            odb::dbNet_destroy $net
            set net $previous
            estimate_parasitics -placement
            break
        }
    }
    puts [format "host mux test input at %.1f ps behind %d buffers, divided clock at %.1f ps" \
        [get_property $pin arrival_max_rise] $index $divided]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Static nets
# ----------------------------------------------------------------------------
# Test mode and scan enable are held by case analysis in every stage after
# placement, so no later repair buffers them. The test mode net had 1 ns of
# slew behind its port buffer, and the gates moved beside their registers
# left scan enable nets with 820 ps (run top-trunk-7). The gates' outputs,
# whose clock pins are still off the tree, read as data nets here, and are
# kept out of this repair.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    $net setDoNotTouch 1
    lappend gated_nets $net
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach net $gated_nets {
    $net setDoNotTouch 0
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $build_dir/reports/6_trunk.rpt w]
puts $report "Trunk arrivals at the slow corner, placement estimates"
foreach entry $partition_pins {
    set iterm [lindex $entry 0]
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts $report [format "%-28s %7.1f ps" [[$iterm getInst] getName]/core_clk \
        [get_property $pin arrival_max_rise]]
}
foreach net $leaf_nets {
    puts $report [format "%-28s %7.1f ps  %d sinks" [$net getName] [net_arrival $net] \
        [expr {[llength [$net getITerms]] - 1}]]
}
foreach name $sram_taps {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        puts $report [format "%-28s %7.1f ps  from %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [get_property $pin arrival_max_rise] $name]
    }
}
close $report

write_stage 6_tree
