# ============================================================================
# settings.tcl : physical settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------
set settings(vt_list)       {LVT RVT SLVT}
set settings(sram_masters)  {fakeram7_64x256 fakeram_256x128}
set settings(block_masters) {fia_plane}
set settings(dont_use)      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set settings(flow_sdc)      constraints/fia.func.sdc
set settings(mode_sdc)      {func constraints/fia.func.sdc shift constraints/fia.shift.sdc}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partitions' row sets the width. The band above them holds the SRAMs
# and a 43.2 um strip over them for the top's logic, which its first
# global routing showed to be needed. The specification derives both.
set settings(die_area)        {0 0 441.288 259.470}
set settings(core_area)       {4.320 4.320 436.968 255.150}
set settings(site)            asap7sc7p5t
set settings(tap_cell)        TAPCELL_ASAP7_75t_L
set settings(tap_distance)    25
# A partition pitch of 110.16 um (255 times 0.432) keeps every copy on
# the site grid and on the M5 tracks of its pins.
set settings(partition_gap)   7.992
# Rows below the partitions for the SerDes port buffers, the partitions'
# 2 um halo included
set settings(port_strip)      4.32
set settings(band_gap)        8.0
set settings(macro_halo)      2.0
set settings(queue_channel)   14.0
set settings(bank_channel)    12.0
set settings(bank_pair_gap)   6.0
# The two SRAMs of a pair hold the same quarter of both banks (quarter) or
# two quarters of one bank (bank).
set settings(bank_pairing)    quarter

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set settings(pin_layer) M5
set settings(pin_sides) {
    north {host_in_valid host_in_data host_in_ready host_out_ready host_credit_valid
           host_credit_dest host_credit_count core_clk rst_n sync_in time_in test_mode scan_en
           scan_in scan_out host_phase host_out_valid host_out_data}
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
set settings(port_buffer_input)  BUFx2_ASAP7_75t_R
set settings(port_buffer_output) BUFx4_ASAP7_75t_R
set settings(port_buffer_reach)  {400 20}
# The tree stage roots core_clk's tree on the port's own net.
set settings(port_buffer_skip)   {core_clk}

# ----------------------------------------------------------------------------
# Power grid and IR drop estimate
# ----------------------------------------------------------------------------
set settings(supply_pin_layer) M9
set settings(bump_pitch)       43.2
set settings(bump_cross_layer) M8
set settings(bump_pad)         10.8
set settings(supply_volts)     0.7
# Workload power at the top in the last sign-off run, SRAMs and partitions
# included, and the figures that it holds for each macro
set settings(workload_power_mw) 157.6
set settings(macro_power_mw)    {fakeram7_64x256 3.0 fakeram_256x128 4.0 fia_plane 6.63}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set settings(scan_chains)      8
set settings(scan_in_port)     scan_in
set settings(scan_out_port)    scan_out
set settings(scan_port_first)  16
set settings(sync_first_stage) {*_sync.stage1*}

# Clock trees by their root, core_clk first, each with its SDC clock. A
# chain runs through them in this order and returns to core_clk.
set settings(scan_trees) {
    core_clk                      core_clk
    u_clocking.u_host_mux.u_mux   host_clk
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set settings(place_density)     0.50
# The detailed router's hot spot (x 196 to 232 um, y over 215 um) is the
# read logic of u_reseq.u_window: the nets of its markers reach 942 of that
# unit's registers within six levels, and global routing had left five
# overflowed cells there (run top-eco-2). Legalization spreads the window's
# registers and the three levels of logic before them by two sites a side.
set settings(place_padding)     {u_reseq.u_window.* 3 2}
set settings(legal_reach)       {2000 400}
set settings(case_inputs)       {test_mode}
# Clock wires are estimated as the trunk's M7 at double width (half the
# resistance of a plain M7 wire). The local trees on M4 and M5 come out a
# few ps fast a level in the estimate.
set settings(clock_rc)          {-resistance 6.27e-03 -capacitance 1.47e-01}
# Signal wires are estimated with the platform's capacitance a layer times
# 1.21. On the routed top of run fit-rc-2 sign-off's extraction gave 0.91
# of an estimate at 1.33 times the platform on nets of 20 fF and more, which
# set the timing there, and less on short nets, whose estimate lies high.
# The partition's routed wires match the platform's figures (run fit-rc-1:
# extracted over estimated capacitance 0.97 in total), and a probe wire on
# M2 to M7 has the same capacitance over a partition as beside it, so the
# factor stands for the top's longer routes and denser neighbours, not for a
# layer's figure. Resistance keeps the platform's figures, which lie above
# fit-rc-2's on every layer.
set settings(layer_rc) {
    M2     {4.62311e-02 2.23296e-01}
    M3     {3.63251e-02 1.86285e-01}
    M4     {2.03083e-02 2.29215e-01}
    M5     {1.93005e-02 2.07628e-01}
    M6     {1.18619e-02 2.13136e-01}
    M7     {1.25311e-02 1.77906e-01}
    signal {3.23151e-02 2.09721e-01}
}
set settings(min_routing_layer) M2
set settings(max_routing_layer) M7

# ----------------------------------------------------------------------------
# Timing repair at placement
# ----------------------------------------------------------------------------
set settings(place_repair_timing) 1

