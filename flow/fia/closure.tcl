# ============================================================================
# closure.tcl : clock tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SRAM clock pins join the tree 60 ps ahead of the registers, and each
# partition's pin ahead by the partition's own register latency (265 ps
# at the slow corner in the routed partition, run plane-signoff-7).
set settings(clock_layers)         M4-M7
set settings(cts_root_buffer)      BUFx16f_ASAP7_75t_L
set settings(cts_buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set settings(cts_cluster_size)     20
set settings(cts_cluster_diameter) 40
set settings(tap_offsets)          {{fakeram* clk -60} {fia_plane core_clk -265}}
set settings(divider_flops)           u_clocking.host_divider_q*
set settings(divider_flop_master)     SDFHx4_ASAP7_75t_L
set settings(divider_inverter_master) INVx4_ASAP7_75t_L
set settings(divider_buffer_master)   BUFx4_ASAP7_75t_L
set settings(clock_source_pins)    {{u_clocking.host_divider_q* CLK}
                                    {u_clocking.u_host_mux.u_mux B1}}
set settings(forwarded_clock_ports) {}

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

# The SerDes receive data runs from the die pin straight up into the
# partition pin above it, 4.32 um away, and the partition's clock reaches
# its receive registers after its own tree. Hold buffers for that tree
# found no rows under the partitions, landed in the channels and filled
# the strip below the partitions, which global routing could not clear.
# The receive registers' hold belongs inside the partition, whose SDC still
# counts that input from the registers' mean arrival; until it does, the
# top leaves these nets alone and the miss stands in the pending list.
set settings(hold_untouched_ports) {serdes*_rx_data*}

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

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The partition's first two passes took 50 minutes to reach 2,010 markers
# from 10,536, and the top has 13 times its wire length at global routing.
# The top stops after two passes, and what remains is listed.
set settings(route_iterations)    2

