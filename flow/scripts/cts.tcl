# ============================================================================
# cts.tcl : clock trees and setup repair after them
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
source [file join [file dirname [info script]] clock_taps.tcl]

load_stage_mode 5_place.odb SS func
set block [ord::get_db_block]

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)

# ----------------------------------------------------------------------------
# Sinks hung on the tree later
# ----------------------------------------------------------------------------
# The tree builder balances macros on a tree of their own and ignores the
# partitions' inner latency, so SRAM and partition clock pins are left out
# and joined at the taps that their offsets ask for.
set held [detach_clock_pins $settings(tap_offsets)]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
    -sink_clustering_size $settings(cts_cluster_size) \
    -sink_clustering_max_diameter $settings(cts_cluster_diameter)

# Where a gate drives a clock's macro and register sinks, the tree builder
# clones the gate for the macro side. A generated clock defined on the gate
# does not reach the clone, so its sinks move back to the gate's own net.
foreach clone [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.*)$} [$clone getName] -> name]} { continue }
    set original [$block findInst $name]
    if {$original eq "NULL"} { continue }
    set output ""
    foreach iterm [$clone getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set clone_net [$output getNet]
    set net [[$original findITerm [[$output getMTerm] getName]] getNet]
    foreach sink [$clone_net getITerms] {
        if {[$sink getInst] eq $clone} { continue }
        $sink disconnect
        $sink connect $net
    }
    puts "clock driver clone [$clone getName] merged into $name"
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------
# Dividers run from the first level of core_clk's tree, so their clock to
# output and the bypass mux come ahead of the divided tree.
move_to_early_tap core_clk $settings(early_tap_cells)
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
tee -file $build_dir/reports/6_cts.rpt -append -quiet {report_clock_skew}
write_stage 6_cts
