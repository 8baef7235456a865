# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set ::clock_tree_built 1
load_stage_mode 7_hold.odb SS func

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)

set iterations [expr {[info exists settings(route_iterations)] ? $settings(route_iterations) : 64}]
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -droute_end_iter $iterations -verbose 1

write_stage 8_route
