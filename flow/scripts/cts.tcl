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
# The tree builder's first call can leave a gate's output bare: behind
# u_egress.u_out_gate it built nothing, and 513 registers arrived 2.9 to
# 3.1 ns late at the slow corner. Every gate output that still drives more
# registers than one cluster gets its own tree here. Without
# -dont_use_dummy_load this call crashes while placing dummy loads.
set bare {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    set sinks 0
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        incr sinks
        if {[string match clkbuf_* [[$iterm getInst] getName]]} { set buffered 1 }
    }
    if {!$buffered && $sinks > $settings(cts_cluster_size)} {
        puts "bare gated clock net [$net getName]: $sinks sinks"
        lappend bare [$net getName]
    }
}
if {[llength $bare]} {
    clock_tree_synthesis -clk_nets $bare -sink_clustering_enable -dont_use_dummy_load \
        -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
        -sink_clustering_size $settings(cts_cluster_size) \
        -sink_clustering_max_diameter $settings(cts_cluster_diameter)
}

# Pins that the tree stage took off the tree
set held [held_clock_pins $settings(tap_offsets)]
set sources [held_instance_pins $settings(clock_source_pins)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------
# Dividers and the bypass muxes' test inputs run from the first level of
# core_clk's tree, so their clock to output and the mux come ahead of the
# divided tree.
attach_to_early_tap core_clk $sources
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
