# ============================================================================
# closure.tcl : clock tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set settings(clock_layers)         M4-M5
# The clock path takes SLVT cells, about a fifth faster than LVT a level,
# to bring core_clk's registers near 230 ps below the partition's pin.
set settings(clock_vt)             SL
set settings(cts_root_buffer)      BUFx12_ASAP7_75t_SL
set settings(cts_buffers)          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set settings(cts_cluster_size)     30
set settings(cts_cluster_diameter) 50
set settings(tap_offsets)          {}
# Only the count bits move, since the divider's other flops feed core_clk
# logic and took 80 ps hold misses on the early tap.
set settings(divider_flops)           u_link_divider.phase*
set settings(divider_flop_master)     SDFHx4_ASAP7_75t_SL
set settings(divider_inverter_master) INVx4_ASAP7_75t_SL
set settings(divider_mux_master)      AO22x2_ASAP7_75t_SL
set settings(divider_buffer_master)   BUFx4_ASAP7_75t_L
set settings(clock_source_pins)    {{u_link_divider.phase* CLK}
                                    {u_link_divider.u_clock_mux.u_mux B1}
                                    {u_rx_clock_mux.u_mux B1}}
set settings(forwarded_clock_ports) {serdes_tx_clk}

# The link divider's count flops run from the root buffer beside the
# clock pin. On the pin's own net they were registers with no tree between,
# which sign-off's clock check fails.
set settings(root_clock_pins)      {}
set settings(divider_anchor)       core_clk

# Clock gates hang on feed buffers, one for the gates in each 20 um
# square, and BUFx12 delay buffers hold back the ungated tree until it
# lands with the gated registers and, for core_clk, with link_clk's.
set settings(root_buffer_master)   BUFx16f_ASAP7_75t_SL
set settings(gate_max_sinks)       128
set settings(gate_tree_min_sinks)  8
set settings(gate_feed_pitch)      20
set settings(gate_feed_buffer)     BUFx12_ASAP7_75t_SL
set settings(delay_buffer)         BUFx12_ASAP7_75t_SL
set settings(gate_balance)         {core_clk link_clk rx_clk {}}

# ----------------------------------------------------------------------------
# Repair after the tree and at global routing
# ----------------------------------------------------------------------------
# Hold uncertainty is 8 ps already. A margin of 8 ps put hold buffers on
# 3,342 scan paths that met hold by 0 to 10 ps, 11% of the partition's area.
set settings(setup_margin)        10
set settings(hold_margin)         3
set settings(hold_buffer_percent) 40
set settings(routed_hold_margin)  5
set settings(port_hold_margin)    12
set settings(port_hold_ports)     scan_in*
set settings(hold_cells)          {*/HB*xp67_ASAP7_75t_*}
set settings(route_adjustment)    0.25

# The routed database takes slower Vt on flops that launch a path within
# 10 ps of hold on extracted wires (eco_hold.tcl). The flow's extraction
# and sign-off's differ by a few ps on single paths.
set settings(eco_hold_margin)     10
