# ============================================================================
# settings.tcl : physical settings of the plane partition
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------
set settings(vt_list)       {LVT RVT SLVT}
set settings(sram_masters)  {}
set settings(block_masters) {}
set settings(dont_use)      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set settings(flow_sdc)      constraints/fia_plane.func.sdc
set settings(mode_sdc)      {func constraints/fia_plane.func.sdc shift constraints/fia_plane.shift.sdc}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 1,852 sites by 273 rows inside a 1.08 um margin. The specification
# derives the size from the routed partition of the first full pass.
set settings(die_area)          {0 0 102.168 75.870}
set settings(core_area)         {1.080 1.080 101.088 74.790}
set settings(site)              asap7sc7p5t
set settings(tap_cell)          TAPCELL_ASAP7_75t_L
set settings(tap_distance)      25
set settings(target_utilization) 0.62
set settings(utilization_band)  {0.54 0.62}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Edge, layer and the ports on it, west to east
set settings(pin_layer)  M5
set settings(pin_sides) {
    south {serdes_tx_data serdes_tx_clk serdes_rx_clk serdes_rx_rst_n serdes_rx_data}
    north {tx_data tx_valid tx_start tx_pull cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid
           cfg_rdata time_in sync_in core_clk rst_n plane_rst test_mode scan_en scan_in scan_out
           hb_valid hb_latency rx_valid rx_start rx_end rx_data}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set settings(supply_pin_layer) M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set settings(scan_chains)      4
set settings(scan_in_port)     scan_in
set settings(scan_out_port)    scan_out
set settings(scan_port_first)  0
set settings(sync_first_stage) {*_sync.stage1*}

# Clock trees by their root, core_clk first, each with its SDC clock. A
# chain runs through them in this order and returns to core_clk.
set settings(scan_trees) {
    core_clk                          core_clk
    u_link_divider.u_clock_mux.u_mux  link_clk
    u_rx_clock_mux.u_mux              rx_clk
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set settings(place_density)     0.66
set settings(case_inputs)       {test_mode}
# Clock wires are estimated as M5, where the partition routes its tree.
set settings(clock_rc)          {-layer M5}
set settings(min_routing_layer) M2
set settings(max_routing_layer) M5

# ----------------------------------------------------------------------------
# Timing repair at placement
# ----------------------------------------------------------------------------
set settings(place_repair_timing) 0

