# ============================================================================
# hold_routed.tcl : hold repair on global-routing parasitics, one mode and corner
# ============================================================================
# Hold repaired on placement estimates missed by up to 45 ps once the
# partition was routed, since routing moves clock arrivals. Each session
# here reads the global routes, buffers what misses hold, places only the
# new cells and routes their nets again.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
if {[info exists settings(skip_routed_hold)]} {
    read_db $build_dir/$::env(INPUT).odb
    write_stage $::env(OUTPUT)
    exit
}

set ::clock_tree_built 1
load_stage_mode $::env(INPUT).odb $corner $mode
set block [ord::get_db_block]
if {[info exists settings(hold_cells)]} {
    unset_dont_use [get_lib_cells $settings(hold_cells)]
}

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)
set_global_routing_layer_adjustment $settings(min_routing_layer)-$settings(max_routing_layer) \
    $settings(route_adjustment)
if {[info exists settings(route_layer_adjustment)]} {
    dict for {layer value} $settings(route_layer_adjustment) {
        set_global_routing_layer_adjustment $layer $value
    }
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}
# A level whose global-routing stage ends on the incremental router may
# keep it here, although its rounds route in full.
set incremental [expr {![info exists settings(route_repair_reroute)]
                       || [info exists settings(routed_hold_incremental)]}]
set setup_round [info exists settings(routed_hold_incremental)]
if {$incremental} { global_route -start_incremental }
# The incremental router can stop with GRT-0228 (an edge usage of 65535)
# when repair changes a net: on the top of run top-grt-17 it did so at the
# first move of setup repair in the slow functional pass, beside an SRAM's
# pins. The repairs made so far are then legalized and the level is routed
# again in full.
set stopped ""
if {[catch {
    repair_timing -hold -hold_margin $settings(routed_hold_margin) \
        -max_buffer_percent $settings(hold_buffer_percent)

    # The scan inputs keep a wider margin. A chain's first scan input lost 8 ps
    # of hold between global and detailed routing, so a second pass repairs
    # them with the wider margin once every other path is set aside. Other
    # inputs are left out: their paths carry the top's 600 ps of setup budget,
    # and delay on them missed setup by 21 ps.
    if {[info exists settings(port_hold_margin)]} {
        set others [list {*}[all_registers]]
        foreach port [all_inputs] {
            if {![string match $settings(port_hold_ports) [get_full_name $port]]} { lappend others $port }
        }
        set_false_path -hold -from $others
        repair_timing -hold -hold_margin $settings(port_hold_margin) \
            -max_buffer_percent $settings(hold_buffer_percent)
        unset_path_exceptions -hold -from $others
    }

    # Hold cells added at the fast corner cost setup at the slow one, which
    # those sessions cannot see: input paths with 600 ps of setup budget missed
    # by 21 ps behind two HB4 cells. The slow functional session repairs setup
    # after its hold repair.
    if {$corner eq "SS" && $mode eq "func" && !$setup_round} {
        repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap -skip_gate_cloning
    }
} message]} {
    set stopped $message
    puts "repair stopped ($message); the level will be routed again in full"
    if {[info exists settings(port_hold_margin)]} {
        catch {unset_path_exceptions -hold -from $others}
    }
}

# ----------------------------------------------------------------------------
# Placement and routes of the new cells
# ----------------------------------------------------------------------------
# Only the new and resized cells move.
proc place_changed {existing} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
            lappend added $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $added {
        $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return [llength $added]
}

proc route_changed {incremental stopped name} {
    global settings build_dir
    if {$incremental && $stopped eq ""} {
        global_route -end_incremental -allow_congestion \
            -congestion_report_file $build_dir/reports/${name}_congestion.rpt
    } else {
        global_route -congestion_iterations $settings(route_congestion_passes) -allow_congestion \
            -congestion_report_file $build_dir/reports/${name}_congestion.rpt
    }
    estimate_parasitics -global_routing
}

puts "cells added or resized on global routes ($mode, $corner): [place_changed $existing]"
route_changed $incremental $stopped $::env(OUTPUT)

# A level that sets routed_hold_incremental repairs setup in a round of its
# own. On the top the router stopped with GRT-0228 at the first move of
# setup repair, in the hold repair's round and in a round of its own alike,
# and the full routing that followed left -442.0 ps where the round had
# started at -267.3 ps (runs top-grt-21 and top-grt-21b). The hold round's
# database is therefore written first, and stands where the setup round
# stops.
report_stage $::env(OUTPUT)
write_stage $::env(OUTPUT)
if {$corner eq "SS" && $mode eq "func" && $setup_round} {
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {[catch {
        repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap -skip_gate_cloning
    } message]} {
        puts "setup repair stopped ($message); the hold round's database stands"
        exit
    }
    puts "cells added or resized for setup on global routes: [place_changed $existing]"
    route_changed 1 "" $::env(OUTPUT)_setup
    report_stage $::env(OUTPUT)
    write_stage $::env(OUTPUT)
}
