# ============================================================================
# cts.tcl : trees behind clock gates, taps and setup repair
# ============================================================================
# Starts from the tree stage's database (cts_tree.tcl).

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
source [file join [file dirname [info script]] clock_taps.tcl]

load_stage_mode 6_tree.odb SS func
set block [ord::get_db_block]

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)

# ----------------------------------------------------------------------------
# Trees behind clock gates
# ----------------------------------------------------------------------------
# Gates of many registers are cloned by place, and the gates join feed
# buffers behind their clock's root buffers, so that their trees can be
# built and measured. A gated net of more than a few registers gets a tree,
# since a gate alone drove 17 registers spread over the band in 110 ps.
# Without -dont_use_dummy_load the tree builder crashes while placing dummy
# loads.
set gates_by_clock {}
foreach entry [split_gates [held_gate_clocks] $settings(gate_max_sinks)] {
    lassign $entry inst net_name
    dict lappend gates_by_clock $net_name $inst
}
set gated_nets {}
dict for {net_name gates} $gates_by_clock {
    set clock [net_clock $net_name]
    feed_gates $clock $gates $settings(gate_feed_pitch) $settings(gate_feed_buffer)
    foreach inst $gates {
        set gated [[$inst findITerm GCLK] getNet]
        if {[llength [$gated getITerms]] - 1 > $settings(gate_tree_min_sinks)} {
            lappend gated_nets [$gated getName]
        }
    }
}
global_connect
detailed_placement
puts "gated nets given a tree [llength $gated_nets]"
if {[llength $gated_nets]} {
    # The names go as one plain string: a Tcl list would escape their brackets.
    clock_tree_synthesis -clk_nets [join $gated_nets " "] -sink_clustering_enable -dont_use_dummy_load \
        -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
        -sink_clustering_size $settings(cts_cluster_size) \
        -sink_clustering_max_diameter $settings(cts_cluster_diameter)
}

anchor_gated_roots $settings(root_buffer_master)
global_connect
detailed_placement

# Pins that the tree stage took off the tree
set held [held_clock_pins $settings(tap_offsets)]
set sources [held_instance_pins $settings(clock_source_pins)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------
# The link divider's count flop runs from the partition's clock pin, and
# the bypass muxes' test inputs from the first level of core_clk's tree,
# so the divided clock's source path comes ahead of the divided tree.
set root_pins {}
set early_pins {}
foreach entry $sources {
    set on_root 0
    foreach pattern $settings(root_clock_pins) {
        if {[string match [lindex $pattern 0] [lindex $entry 0]] && [lindex $pattern 1] eq [lindex $entry 1]} {
            set on_root 1
        }
    }
    if {$on_root} { lappend root_pins $entry } else { lappend early_pins $entry }
}
attach_to_root core_clk $root_pins
attach_to_early_tap core_clk $early_pins

# ----------------------------------------------------------------------------
# Gated and ungated registers together
# ----------------------------------------------------------------------------
foreach {clock align} $settings(gate_balance) {
    balance_gates $clock $settings(delay_buffer) $align
}
attach_clock_pins core_clk $held
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_taps $build_dir/reports/6_cts_taps.rpt

# ----------------------------------------------------------------------------
# Setup repair with the built tree
# ----------------------------------------------------------------------------
# The SDC is read again so that port budgets count from the propagated
# clock arrivals. Hold is repaired at the fast corner in the next stages.
set ::clock_tree_built 1
read_sdc_strict $::flow_root/[dict get $settings(mode_sdc) func]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap -skip_gate_cloning \
    -repair_tns 100
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 6_cts
set fixed_names {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} { lappend fixed_names [$inst getName] }
}
report_fixed_cells $build_dir/reports/6_fixed_cells.rpt $fixed_names
tee -file $build_dir/reports/6_cts.rpt -append -quiet {report_clock_skew}
write_stage 6_cts
