# ============================================================================
# eco_route.tcl : routes of the nets that the repair on extracted wires changed
# ============================================================================
# Global routing gives every net a new guide. The detailed router keeps the
# wires that a net still has where they break no rule, routes the nets that
# lost theirs, and works again where violations are left. On the routed top
# of run top-route-5 with nothing changed, its first pass kept the routes
# and ended with 145 violations after 26 minutes on 11 threads, where the
# full route's first pass had ended with 56,251.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
source $flow_root/flow/$level/eco.tcl

set ::clock_tree_built 1
load_stage_mode $::env(INPUT).odb SS func

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)
set_global_routing_layer_adjustment $settings(min_routing_layer)-$settings(max_routing_layer) \
    $settings(route_adjustment)
if {[info exists settings(route_layer_adjustment)]} {
    dict for {layer value} $settings(route_layer_adjustment) {
        set_global_routing_layer_adjustment $layer $value
    }
}
global_route -congestion_iterations $settings(route_congestion_passes) -allow_congestion \
    -congestion_report_file $build_dir/reports/$::env(OUTPUT)_congestion.rpt

detailed_route -output_drc $build_dir/reports/$::env(OUTPUT)_drc.rpt \
    -droute_end_iter $settings(eco_route_iterations) -verbose 1
write_stage $::env(OUTPUT)
