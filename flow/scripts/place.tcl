# ============================================================================
# place.tcl : global placement, scan stitching and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan.odb
set block [ord::get_db_block]

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock M4-$settings(max_routing_layer)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Timing-driven placement aborts in its rebuffering pass on this netlist
# (an assertion in the required-time search), so placement is driven by
# routability alone and timing is repaired after it.
#
# A level may pad the cells of a crowded unit, so that legalization spreads
# them (global placement takes no padding of single cells): each entry of
# settings(place_padding) gives a pattern of register names, the number of
# logic levels before those registers' data pins whose cells are padded
# too, and the padding in sites on each side.
proc fanin_cells {inst levels found_name} {
    upvar 1 $found_name found
    if {$levels <= 0} { return }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} { continue }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [[$cell getMaster] isBlock]} { continue }
            if {[dict exists $found [$cell getName]]} { continue }
            dict set found [$cell getName] 1
            fanin_cells $cell [expr {$levels - 1}] found
        }
    }
}
if {[info exists settings(place_padding)]} {
    foreach {pattern levels sites} $settings(place_padding) {
        set found {}
        set registers 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                dict set found [$inst getName] 1
                incr registers
                fanin_cells $inst $levels found
            }
        }
        set padded {}
        foreach name [dict keys $found] {
            lappend padded [sta::find_instance $name]
        }
        puts "Padding $registers registers of $pattern and [expr {[llength $padded] - $registers}] cells\
              within $levels levels before them by $sites sites a side"
        set_placement_padding -instances $padded -left $sites -right $sites
    }
}
global_placement -density $settings(place_density) -routability_driven \
    -force_center_initial_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Loads reached from a net through buffers and inverters
proc loads_through_buffers {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set inst [$load getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend found $load
        }
    }
    return $found
}

# A synchronizer's first stage is kept with the flop after it, so no chain
# ends on it and the stage feeds nothing but its own second stage.
proc scan_units {flops} {
    global settings
    set units {}
    set taken {}
    foreach inst $flops {
        if {![string match $settings(sync_first_stage) [$inst getName]]} { continue }
        set next ""
        foreach load [loads_through_buffers [[$inst findITerm QN] getNet]] {
            set other [$load getInst]
            if {[string match SDFH* [[$other getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                set next $other
            }
        }
        if {$next eq ""} { error "no second stage after [$inst getName]" }
        lappend units [list $inst $next]
        dict set taken [$next getName] 1
        dict set taken [$inst getName] 1
    }
    foreach inst $flops {
        if {![dict exists $taken [$inst getName]]} { lappend units [list $inst] }
    }
    return $units
}

# The clock root of a flop: the port or clock mux behind its clock gates and
# buffers, remembered for each clock net
proc clock_root {inst} {
    global clock_roots
    set net [[$inst findITerm CLK] getNet]
    set start [$net getName]
    if {[info exists clock_roots($start)]} { return $clock_roots($start) }
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} {
            set root [$net getName]
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set root [$driver getName]
            break
        }
    }
    set clock_roots($start) $root
    return $root
}

# Serpentine order in bands of rows, east and west in turn
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# Units split into parts of the given flop counts, in order. A part is
# closed once it holds its count, so a synchronizer pair may overshoot it
# by one flop.
proc split_units {units sizes} {
    set parts {}
    set part {}
    set index 0
    set bound [lindex $sizes 0]
    set filled 0
    foreach unit $units {
        while {$filled >= $bound && $index < [llength $sizes] - 1} {
            lappend parts $part
            set part {}
            incr index
            incr bound [lindex $sizes $index]
        }
        lappend part $unit
        incr filled [llength $unit]
    }
    lappend parts $part
    while {[llength $parts] < [llength $sizes]} { lappend parts {} }
    return $parts
}

# Counts that differ by one flop at most
proc shares {count parts} {
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend result [expr {$count / $parts + ($part < $count % $parts)}]
    }
    return $result
}

proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength $unit] }
    return $count
}

# Flops by clock tree, each tree in serpentine order
set trees {}
foreach {root clock} $settings(scan_trees) { dict set trees $root {} }
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set root [clock_root $inst]
    if {![dict exists $trees $root]} { error "[$inst getName] is clocked from $root, which no scan tree names" }
    dict lappend trees $root $inst
    set tree_of([$inst getName]) $root
}
set tree_units {}
dict for {root flops} $trees {
    puts "scan tree $root: [llength $flops] flops"
    dict set tree_units $root [serpentine [scan_units $flops] 4.0]
}

set chain_count $settings(scan_chains)
set core_root [lindex $settings(scan_trees) 0]
set flop_total 0
dict for {root units} $tree_units { incr flop_total [flop_count $units] }
set targets [shares $flop_total $chain_count]

# Every other tree is shared out evenly over the chains and placed in the
# middle of each chain. The core_clk tree fills each chain to its length,
# half at its start and half at its end, from neighbouring regions.
set middles {}
set middle_flops [lrepeat $chain_count 0]
foreach {root clock} [lrange $settings(scan_trees) 2 end] {
    set units [dict get $tree_units $root]
    set parts [split_units $units [shares [flop_count $units] $chain_count]]
    for {set index 0} {$index < $chain_count} {incr index} {
        set part [lindex $parts $index]
        dict lappend middles $index {*}$part
        lset middle_flops $index [expr {[lindex $middle_flops $index] + [flop_count $part]}]
    }
}

set core_sizes {}
for {set index 0} {$index < $chain_count} {incr index} {
    set core [expr {[lindex $targets $index] - [lindex $middle_flops $index]}]
    if {$core < 4} { error "chain $index has room for $core core_clk flops" }
    lappend core_sizes [expr {$core / 2}] [expr {$core - $core / 2}]
}
set core_parts [split_units [dict get $tree_units $core_root] $core_sizes]

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain {}
    set middle [expr {[dict exists $middles $index] ? [dict get $middles $index] : {}}]
    foreach unit [concat [lindex $core_parts [expr {2 * $index}]] $middle \
            [lindex $core_parts [expr {2 * $index + 1}]]] {
        lappend chain {*}$unit
    }
    if {$tree_of([[lindex $chain 0] getName]) ne $core_root ||
        $tree_of([[lindex $chain end] getName]) ne $core_root} {
        error "chain $index does not start and end on $core_root"
    }
    lappend chains $chain
}

# ----------------------------------------------------------------------------
# Stitching and lockup latches
# ----------------------------------------------------------------------------
# Where a chain passes to another tree, a negative-level latch beside the
# launching flop, on that flop's clock net, holds its bit through the high
# phase. The next tree then captures the value of the same edge whatever
# the skew between the trees, and the latch adds no shift cycle.
set db [ord::get_db]
set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
set latch_total 0
set index 0
foreach chain $chains {
    set port_index [expr {$settings(scan_port_first) + $index}]
    set previous [port_net $settings(scan_in_port)\[$port_index\]]
    set previous_inst ""
    set latches {}
    foreach inst $chain {
        set root $tree_of([$inst getName])
        if {$previous_inst ne "" && $tree_of([$previous_inst getName]) ne $root} {
            set launch_root $tree_of([$previous_inst getName])
            set launch_clock [dict get $settings(scan_trees) $launch_root]
            regexp {_ASAP7_75t_(\w+)$} [[$previous_inst getMaster] getName] -> vt
            set master [$db findMaster DLLx1_ASAP7_75t_$vt]
            set name scan_lockup_${launch_clock}_$index
            set latch [odb::dbInst_create $block $master $name]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            set clock_net [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm CLK] connect $clock_net
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
            lappend latches [list $name $master $launch_clock [dict get $settings(scan_trees) $root] \
                [$previous_inst getName] [$clock_net getName]]
        }
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
    }

    # The RTL ties each scan output low until its chain is stitched. A tie
    # left with no load goes with it.
    set out_port [$block findBTerm $settings(scan_out_port)\[$port_index\]]
    set out_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    set loads [llength [$out_net getBTerms]]
    foreach pin [$out_net getITerms] {
        if {[$pin isInputSignal]} { incr loads }
    }
    if {!$loads} {
        foreach pin [$out_net getITerms] {
            odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $out_net
    }

    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts $report [format "chain %2d  %s\[%d\] to %s\[%d\]  %5d flops  %d lockup latches" \
        $index $settings(scan_in_port) $port_index $settings(scan_out_port) $port_index \
        [llength $chain] [llength $latches]]
    puts $report [format "    first  %-10s %s" [dict get $settings(scan_trees) $tree_of([$first getName])] [$first getName]]
    puts $report [format "    last   %-10s %s" [dict get $settings(scan_trees) $tree_of([$last getName])] [$last getName]]
    foreach latch $latches {
        lassign $latch name master from to after clock_net
        puts $report [format "    lockup %-26s %s, %s to %s, after %s, clock net %s" \
            $name [$master getName] $from $to $after $clock_net]
    }
    lappend lengths [llength $chain]
    incr latch_total [llength $latches]
    incr index
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "%d flops in %d chains, lengths %d to %d (spread %.2f%%), %d lockup latches" \
    $flop_total $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] \
    $latch_total]
close $report
puts "scan chains: lengths $lengths, $latch_total lockup latches"

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# Inputs under case analysis are skipped by buffer_ports. The names are
# given, because insert_buffer crashes while making its own.
foreach name $settings(case_inputs) {
    insert_buffer -net [[port_net $name] getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name ${name}_input_buffer -net_name ${name}_buffered
}

# A port wired straight to a partition pin keeps no buffer of its own. The
# partition buffers it inside, a few microns away, and a top buffer could
# only sit in a channel beside the partition.
set through {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        set other [expr {[$pin isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
        set blocks 0
        set cells 0
        foreach far [[$other getNet] getITerms] {
            if {$far eq $other} { continue }
            if {[[[$far getInst] getMaster] isBlock]} { incr blocks } else { incr cells }
        }
        if {$blocks && !$cells} { lappend through [$inst getName] }
    }
}
puts "port buffers removed beside partition pins: [llength $through]"
if {[llength $through]} {
    remove_buffers {*}$through
}

repair_design

# Port and repair buffers come with their supply pins unconnected.
global_connect

# The top's last misses after the RTL fixes are scattered paths that move
# with each placement, so they are repaired here. Scan enable is held low
# for it, because shift paths are false at the functional period.
if {$settings(place_repair_timing)} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -skip_pin_swap -skip_gate_cloning
    unset_case_analysis [get_ports scan_en]
    global_connect
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# A level whose repair buffers can land between macros gives the legalizer
# a longer reach.
set legal_reach {}
if {[info exists settings(legal_reach)]} {
    set legal_reach [list -max_displacement $settings(legal_reach)]
}
detailed_placement {*}$legal_reach
estimate_parasitics -placement

# Legalization moves cells off their repaired spots, so the top repairs
# once more on legal positions and legalizes the few cells it touched.
if {$settings(place_repair_timing)} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -skip_pin_swap -skip_gate_cloning
    unset_case_analysis [get_ports scan_en]
    global_connect
    detailed_placement {*}$legal_reach
    estimate_parasitics -placement
}

report_stage 5_place
write_stage 5_place

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells and pins without the supply straps, about 2,400 pixels wide
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 2400.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/5_place.png
