# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set ::clock_tree_built 1
load_stage_mode 6_shift_slow.odb SS func
set block [ord::get_db_block]

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)
set_global_routing_layer_adjustment $settings(min_routing_layer)-$settings(max_routing_layer) \
    $settings(route_adjustment)
# A level may give single layers an adjustment of their own.
if {[info exists settings(route_layer_adjustment)]} {
    dict for {layer value} $settings(route_layer_adjustment) {
        set_global_routing_layer_adjustment $layer $value
    }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The tree's double-spaced rule costs tracks that a crowded level lacks.
# The router would drop it net by net, rerouting the whole level each
# time, so such a level drops it before routing.
# A scripted trunk keeps its own rule, since its pin arrivals were computed
# with it.
if {[info exists settings(clock_rule_off)]} {
    set plain 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] eq "clock_trunk"} { continue }
        $net setNonDefaultRule NULL
        incr plain
    }
    puts "nets without their non-default rule: $plain"
}

# Pin access ahead of global routing took 6 minutes on a partition, and the
# detailed router repeats it, so a level can leave it out.
if {![info exists settings(skip_pin_access)]} {
    pin_access
}
# A level may keep its overflow for the detailed router, so that the
# congestion report and the picture show where it lies.
set congestion {}
if {[info exists settings(route_allow_congestion)]} {
    set congestion -allow_congestion
}
set passes [expr {[info exists settings(route_congestion_passes)] ? $settings(route_congestion_passes) : 50}]
global_route -congestion_iterations $passes -verbose {*}$congestion \
    -congestion_report_file $build_dir/reports/7_grt_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
# Each repeater that repair adds reroutes its nets at once. On the top,
# whose routing keeps some overflow, repair_design spent over 20 minutes in
# its first iteration, so a level can leave repair to the routed database.
# A level may route again in full after repair instead: on the top, the
# incremental router stopped with an edge usage of 65535 (GRT-0228).
# Routing again in full moves other nets too, so a level may repair and
# route again for more than one round.
if {![info exists settings(skip_route_repair)]} {
    set incremental [expr {![info exists settings(route_repair_reroute)]}]
    set rounds [expr {[info exists settings(route_repair_rounds)] ? $settings(route_repair_rounds) : 1}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set suffix [expr {$round == 1 ? "" : "_$round"}]
        if {$incremental} { global_route -start_incremental }
        repair_design
        repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap -skip_gate_cloning \
            -repair_tns 100
        global_connect
        detailed_placement
        if {$incremental} {
            global_route -end_incremental \
                -congestion_report_file $build_dir/reports/7_grt_incremental$suffix.rpt
        } else {
            global_route -congestion_iterations $passes -verbose {*}$congestion \
                -congestion_report_file $build_dir/reports/7_grt_repaired$suffix.rpt
        }
        estimate_parasitics -global_routing
        if {$rounds > 1} {
            puts "repair round $round of $rounds on global routes:"
            report_worst_slack -max
            report_tns
            report_check_types -max_slew -max_capacitance -violators
        }
    }
}

report_stage 7_grt
write_stage 7_grt
