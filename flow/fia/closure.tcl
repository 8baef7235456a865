# ============================================================================
# closure.tcl : clock tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A scripted trunk of BUFx16f on M6 and M7 (cts_trunk.tcl) feeds the four
# partition pins and sixteen leaves over the band, and the tree builder
# only builds the local trees below the leaves. The clock path takes SLVT
# cells. Each SRAM clock pin has a BUFx8 beside it on the nearest leaf's
# net, about 100 ps ahead of the registers at the slow corner and 65 ps at
# the fast one, where the SRAMs' 50 ps of hold binds.
# The router takes the layer range for clock nets that drive no register.
# With M4 to M7 it laid the trunk on M4 and M5, and the partition pins came
# at 237 ps on global routes against 181 ps with M6 and M7 (run top-trunk-9).
set settings(clock_layers)         M6-M7
set settings(clock_vt)             SL
set settings(trunk_buffer)         BUFx16f_ASAP7_75t_SL
set settings(trunk_strong_buffer)  BUFx24_ASAP7_75t_SL
set settings(divider_clock_buffer) BUFx4_ASAP7_75t_SL
set settings(host_test_buffer)     BUFx4_ASAP7_75t_SL
set settings(trunk_rule)           {M6 0.064 M7 0.064}
set settings(trunk_partition_master) fia_plane
set settings(trunk_source_pins)    {{u_clocking.host_divider_q* CLK}
                                    {u_clocking.u_host_mux.u_mux B1}}
set settings(host_mux)             u_clocking.u_host_mux.u_mux
set settings(cts_root_buffer)      BUFx16f_ASAP7_75t_SL
set settings(cts_buffers)          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set settings(cts_cluster_size)     30
set settings(cts_cluster_diameter) 50
set settings(tap_offsets)          {}
set settings(sram_taps)            {{fakeram* clk 0}}
set settings(sram_tap_buffer)      BUFx8_ASAP7_75t_SL
set settings(divider_flops)           u_clocking.host_divider_q*
set settings(divider_flop_master)     SDFHx4_ASAP7_75t_SL
set settings(divider_inverter_master) INVx4_ASAP7_75t_SL
set settings(divider_mux_master)      AO22x2_ASAP7_75t_SL
set settings(divider_buffer_master)   BUFx4_ASAP7_75t_L
set settings(clock_source_pins)    {}
set settings(forwarded_clock_ports) {}
set settings(root_clock_pins)      {}
set settings(divider_anchor)       core_clk
set settings(root_buffer_master)   BUFx16f_ASAP7_75t_SL

# Clock gates hang on feed buffers under the nearest local tree, and delay
# buffers hold back each local tree until its registers land with the
# latest gated ones, at 315 ps or later: the routed partition's registers
# sit about 160 ps below the partition pins, which the trunk reaches at
# 165 ps, and the top's registers spread up to 45 ps above their mean
# against a limit of 350 ps. core_clk and host_clk each take the other's
# arrival as a floor.
set settings(gate_max_sinks)       64
set settings(gate_tree_min_sinks)  8
set settings(gate_feed_pitch)      15
set settings(gate_feed_buffer)     BUFx16f_ASAP7_75t_SL
# BUFx12 delay buffers, loaded by the host feeds' long wires, stepped 50
# ps at a time and left host_clk's registers 121 ps apart (run top-trunk-8).
set settings(delay_buffer)         BUFx16f_ASAP7_75t_SL
set settings(gate_balance)         {core_clk {315 host_clk} host_clk {315 core_clk}}
# A gate over 40 um from its feed moves to the nearest feed of its clock,
# and feeds over 80 um from their chain net's driver take a buffer for
# each 60 um square of them (cts_feeds.tcl).
set settings(gate_feed_reach)      40
set settings(feed_reach)           80
set settings(feed_group_pitch)     60
# A leaf buffer farther than this from its clock pins' centroid moves to
# it (cts_feeds.tcl), and a movable one left beyond the limit after
# legalization stops the stage.
set settings(leaf_reach)           10
set settings(leaf_limit)           20
# Clock nets that drive no register and span this many um or more (half
# perimeter of their pins) keep the trunk's double-width rule through
# routing (cts_feeds.tcl).
set settings(clock_rule_reach)     150

# ----------------------------------------------------------------------------
# Repair after the tree and at global routing
# ----------------------------------------------------------------------------
set settings(setup_margin)        10
set settings(hold_margin)         3
set settings(hold_buffer_percent) 40
set settings(routed_hold_margin)  5

# The shift sessions leave scan enable free (the top's shift SDC), so that
# the 8,000 registers behind clock gates are timed in shift too.
set ::flow_shift_free 1

# Hold repair may take the kit's delay cells, as in the partition.
set settings(hold_cells)          {*/HB*xp67_ASAP7_75t_*}

# The first pass took 10,846 hold buffers, and 249 of them found no site
# within the placer's default reach of 27 um.
set settings(hold_displacement)   {2000 400}

# Global routing keeps any overflow it cannot clear in 15 passes, so that
# the congestion report and the picture show where it lies; the detailed
# router is started only with none left. At 0.25 an overflow of 32 was
# left, mostly on M4 (run top-trunk-8).
set settings(route_adjustment)    0.22
# After one round of repair, the full routing left an overflow of 188, 102
# on M6 and 78 on M7 and at most 6 in one place, where the clock nets
# without registers and the trunk's double-width rule run (run top-grt-7).
# The two thick layers keep less in reserve for the detailed router.
set settings(route_layer_adjustment) {M6 0.10 M7 0.10}
set settings(route_allow_congestion) 1
set settings(route_congestion_passes) 15

# The first pass's global routing dropped the rule of one clock net after
# another, each time with a full set of overflow passes, for over an hour.
# The local trees route without their rule; the trunk keeps its own.
set settings(clock_rule_off)      1
set settings(skip_pin_access)     1

# A round of repair followed by a full routing does not converge on the
# top: the routing moves other nets, and the rounds swing (-184.8, -301.7
# and -200.2 ps in run top-grt-18; -79.5 ps after the first repair of run
# top-grt-19 read -195.9 ps once routed again, with slews up to 1,279 ps),
# while each round takes about 100 minutes. The stage therefore routes
# once without repair, and its one repair is the round on the incremental
# router (global_route_repair.tcl), which keeps the other nets' routes and
# ended at +10.2 ps in run top-grt-9i; where that router stops, the round
# routes the level again in full.
set settings(skip_route_repair) 1
# The hold passes on global routes keep the incremental router, since the
# stage before ends on it: the first pass so added 1,127 cells and met
# hold at the fast corner with +5.0 ps, without the router's fault
# (run top-hold-1). Each full routing had moved the nets that repair
# had set (run top-grt-9).
set settings(routed_hold_incremental) 1

# The routed database takes slower Vt on flops that launch a path within
# 5 ps of hold on extracted wires (eco_hold.tcl): flat timing reads hold
# inside a block a few ps worse than the block alone.
set settings(eco_hold_margin)     5

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The detailed router runs to its default limit of 64 passes.

