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

# The dividers' count flops and the bypass muxes' test inputs would be
# balanced as sinks of core_clk, with up to 13 delay buffers ahead of a mux,
# and the divided trees then landed 380 ps after core_clk's. They join the
# first buffer of the tree in the next stage.
set divider_cells [strengthen_divider $settings(divider_flops) $settings(divider_flop_master) \
    $settings(divider_inverter_master) $settings(divider_buffer_master) $settings(divider_anchor) \
    $settings(divider_mux_master)]
global_connect
detailed_placement

# The divider's cells stay where they were put. The tree builder moved the
# mux 14 um towards its sinks, away from the flop and inverter.
set fixed_names {}
foreach inst $divider_cells {
    $inst setPlacementStatus FIRM
    lappend fixed_names [$inst getName]
}
set fixed_report $build_dir/reports/6_fixed_cells.rpt
file delete $fixed_report
report_fixed_cells $fixed_report $fixed_names
detach_instance_pins $settings(clock_source_pins)

# Clock gates join the tree in the next stage, once their own trees are
# built, at the arrival that lands their registers with the ungated ones.
# Left on the tree, they were balanced on a tree of their own, and four
# delay buffers then held back every ungated register by 105 ps.
detach_gate_clocks $settings(clock_vt)

# A forwarded clock's port buffer would form a sink group of its own on the
# divided clock, and the registers' tree would then start one level lower.
# The buffer leaves the net for the tree builder and comes back after it.
set forwarded {}
foreach port $settings(forwarded_clock_ports) {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set buffer [$iterm getInst]
        set input [$buffer findITerm A]
        lappend forwarded [list $input [$input getNet]]
        $input disconnect
        puts "port buffer [$buffer getName] of $port off the tree"
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
    -sink_clustering_size $settings(cts_cluster_size) \
    -sink_clustering_max_diameter $settings(cts_cluster_diameter)

# Root buffers beside their drivers, fixed with the divider's cells
set anchored [anchor_root_buffers $settings(root_buffer_master)]
global_connect
detailed_placement
foreach inst $anchored {
    $inst setPlacementStatus FIRM
}

# Each port buffer joins the nearest buffer of its clock's tree.
foreach entry $forwarded {
    lassign $entry input net
    lassign [[$input getInst] getLocation] x y
    set best $net
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} { continue }
        if {[[[$inst findITerm A] getNet] getName] ne [$net getName]} { continue }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$inst findITerm Y] getNet]
        }
    }
    $input connect $best
    puts "port buffer [[$input getInst] getName] on [$best getName]"
}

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
