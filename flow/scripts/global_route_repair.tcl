# ============================================================================
# global_route_repair.tcl : a last round of repair with the incremental router
# ============================================================================
# Runs in a session of its own after global_route.tcl, on its database.
# Each round of repair there routes the whole level again, which moves
# other nets and brings new slews and setup misses: after two rounds the
# top read -100.5 ps (TNS -1.36 ns) on its new routes (run top-grt-9). A
# last round with the incremental router reroutes only the nets that
# repair touched, and on the same database ended at +10.2 ps with no
# setup miss (run top-grt-9i). The incremental router had stopped with an
# edge usage of 65535 (GRT-0228) on the first routes of run top-grt-6.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set ::clock_tree_built 1
load_stage_mode 7_grt.odb SS func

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
puts "before the incremental round:"
report_worst_slack -max
report_tns

# The incremental router stopped again with GRT-0228 in the first move of
# setup repair on the top of run top-grt-17, from routes loaded from the
# database, and in run top-grt-20 after repair_design in the same round.
# With repair_design in an incremental round of its own, ended and the
# parasitics estimated again before setup repair starts a second one, the
# same database ran without the error and ended at -236.8 ps (TNS -13.5 ns)
# from -262.3 ps (TNS -88.6 ns) after repair_design (run grt-probe-1).
# Where a round stops, the repairs made so far are legalized and the level
# is routed again in full, as after the rounds before.
proc incremental_round {name body} {
    global settings build_dir
    if {[catch {
        global_route -start_incremental
        uplevel 1 $body
        global_connect
        detailed_placement
        global_route -end_incremental -allow_congestion \
            -congestion_report_file $build_dir/reports/7_grt_incremental_$name.rpt
    } message]} {
        puts "the incremental round $name stopped ($message); the level is routed again in full"
        global_connect
        detailed_placement
        global_route -congestion_iterations $settings(route_congestion_passes) -allow_congestion \
            -congestion_report_file $build_dir/reports/7_grt_incremental_$name.rpt
    }
    estimate_parasitics -global_routing
    puts "after the incremental round $name:"
    report_worst_slack -max
    report_tns
}

incremental_round design {
    repair_design
}
incremental_round setup {
    repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap -skip_gate_cloning \
        -repair_tns 100 -max_passes 3
}
estimate_parasitics -global_routing

report_stage 7_grt
write_stage 7_grt
