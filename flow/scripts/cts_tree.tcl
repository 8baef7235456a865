# ============================================================================
# cts_tree.tcl : the clock trees that the tree builder makes in one call
# ============================================================================
# A second clock_tree_synthesis call in the same session stops with
# CTS-0065, so trees behind clock gates that this call leaves bare are
# built in the next stage (cts.tcl), which starts from this database.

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
# and joined in the next stage at the taps that their offsets ask for.
detach_clock_pins $settings(tap_offsets)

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

write_stage 6_tree
