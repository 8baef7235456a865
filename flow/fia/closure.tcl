# ============================================================================
# closure.tcl : clock tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A scripted trunk of BUFx16f on M6 and M7 (cts_trunk.tcl) feeds the four
# partition pins and sixteen leaves over the band, and the tree builder
# only builds the local trees below the leaves. The clock path takes SLVT
# cells. SRAM clock pins join the local trees 90 ps ahead of the registers
# at the slow corner, which is about 60 ps at the fast one, where the
# SRAMs' 50 ps of hold binds.
set settings(clock_layers)         M4-M7
set settings(clock_vt)             SL
set settings(trunk_buffer)         BUFx16f_ASAP7_75t_SL
set settings(trunk_strong_buffer)  BUFx24_ASAP7_75t_SL
set settings(divider_clock_buffer) BUFx4_ASAP7_75t_SL
set settings(trunk_rule)           {M6 0.064 M7 0.064}
set settings(trunk_partition_master) fia_plane
set settings(trunk_source_pins)    {{u_clocking.host_divider_q* CLK}
                                    {u_clocking.u_host_mux.u_mux B1}}
set settings(host_mux)             u_clocking.u_host_mux.u_mux
set settings(cts_root_buffer)      BUFx16f_ASAP7_75t_SL
set settings(cts_buffers)          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set settings(cts_cluster_size)     30
set settings(cts_cluster_diameter) 50
set settings(tap_offsets)          {{fakeram* clk -90}}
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
# latest gated ones, at 325 ps or later: the routed partition's registers
# sit about 160 ps below the partition pins, which the trunk reaches at
# 165 ps. core_clk and host_clk each take the other's arrival as a floor.
set settings(gate_max_sinks)       64
set settings(gate_tree_min_sinks)  8
set settings(gate_feed_pitch)      15
set settings(gate_feed_buffer)     BUFx16f_ASAP7_75t_SL
set settings(delay_buffer)         BUFx12_ASAP7_75t_SL
set settings(gate_balance)         {core_clk {325 host_clk} host_clk {325 core_clk}}

# ----------------------------------------------------------------------------
# Repair after the tree and at global routing
# ----------------------------------------------------------------------------
set settings(setup_margin)        10
set settings(hold_margin)         3
set settings(hold_buffer_percent) 40
set settings(routed_hold_margin)  5

# The top's global routing keeps an overflow, and its hold is repaired on
# placement estimates alone in this pass.
set settings(skip_routed_hold)    1

# The top took 10,846 hold buffers, and 249 of them found no site within
# the placer's default reach of 27 um.
set settings(hold_displacement)   {2000 400}


# Shift hold at the top is left to a later pass. Scan-in paths already get
# their hold buffers in the functional repair, since their hold check holds
# whatever scan enable is.
set settings(skip_shift_hold)     1

# Hold is repaired at the fast corner alone, until the top's trees are
# balanced well enough for a repair at the slow corner to stay small.
set settings(skip_slow_hold)      1
set settings(route_adjustment)    0.25
set settings(route_allow_congestion) 1
set settings(route_congestion_passes) 15
set settings(skip_route_repair)   1

# The first pass's global routing dropped the rule of one clock net after
# another, each time with a full set of overflow passes, for over an hour.
set settings(clock_rule_off)      1
set settings(skip_pin_access)     1

# The routed database takes slower Vt on flops that launch a path within
# 1 ps of hold on extracted wires (eco_hold.tcl).
set settings(eco_hold_margin)     1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The partition's first two passes took 50 minutes to reach 2,010 markers
# from 10,536, and the top has 13 times its wire length at global routing.
# The top stops after two passes, and what remains is listed.
set settings(route_iterations)    2

