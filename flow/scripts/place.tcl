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

# Flops grouped by clock root, so a chain changes domain once or twice at
# most
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    dict lappend domains [clock_root $inst] $inst
}
set chain_order {}
foreach domain [lsort [dict keys $domains]] {
    set flops [dict get $domains $domain]
    puts "scan domain $domain: [llength $flops] flops"
    lappend chain_order {*}[serpentine [scan_units $flops] 4.0]
}

set flop_count 0
foreach unit $chain_order { incr flop_count [llength $unit] }
set chain_length [expr {int(ceil(double($flop_count) / $settings(scan_chains)))}]

# Chains of equal length, never split between a synchronizer's stages
set chains {}
set chain {}
foreach unit $chain_order {
    if {[llength $chain] >= $chain_length} {
        lappend chains $chain
        set chain {}
    }
    lappend chain {*}$unit
}
lappend chains $chain

set report [open $build_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set port_index [expr {$settings(scan_port_first) + $index}]
    set previous [port_net $settings(scan_in_port)\[$port_index\]]
    foreach inst $chain {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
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

    puts $report [format "chain %2d  %s\[%d\] to %s\[%d\]  %5d flops  first %s  last %s" \
        $index $settings(scan_in_port) $port_index $settings(scan_out_port) $port_index \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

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
