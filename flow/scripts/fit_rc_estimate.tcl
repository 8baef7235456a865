# ============================================================================
# fit_rc_estimate.tcl : global-routing estimate of a level's routed netlist
# ============================================================================
# Routes the database that went into detailed routing (7_hold) again with
# the level's global-routing settings and writes the estimate's parasitics
# as SPEF, for fit_rc.py to hold against sign-off's extraction of the
# routed database. Writes no database. LEVEL and OUT come from the
# environment.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set ::clock_tree_built 1
load_stage_mode 7_hold.odb SS func
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)
set_global_routing_layer_adjustment $settings(min_routing_layer)-$settings(max_routing_layer) \
    $settings(route_adjustment)
if {[info exists settings(route_layer_adjustment)]} {
    dict for {layer value} $settings(route_layer_adjustment) {
        set_global_routing_layer_adjustment $layer $value
    }
}
set passes [expr {[info exists settings(route_congestion_passes)] ? $settings(route_congestion_passes) : 50}]
global_route -congestion_iterations $passes -allow_congestion
file mkdir $::env(OUT)
estimate_parasitics -global_routing -spef_file $::env(OUT)/7_hold_estimate.spef
