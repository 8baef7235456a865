# ============================================================================
# fia.func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]

# host_clk is the divide-by-2 flop after its bypass mux, defined on the mux
# output because a generated clock on the divider flop stops the tree
# builder.
create_generated_clock -name host_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clocking.u_host_mux.u_mux/Y]

# Each partition forwards its own divide-by-4 link clock, and transmit data
# is timed against it at the die pin.
foreach plane {0 1 2 3} {
    create_generated_clock -name serdes${plane}_tx_clk -source [get_ports core_clk] \
        -divide_by 4 [get_ports serdes${plane}_tx_clk]
}

# 250 MHz plus 100 ppm from each plane's SerDes, asynchronous to core_clk
foreach plane {0 1 2 3} {
    create_clock -name rx_clk$plane -period 3999.6 [get_ports serdes${plane}_rx_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode selects the divided clocks at every bypass mux.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that its repair also sees the shift paths.
if {![info exists ::flow_scan_free]} {
    # Functional mode holds scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set host_inputs  [get_ports {host_in_valid host_in_data* host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data* host_credit_* host_phase}]
set core_inputs  [get_ports {time_in* sync_in}]
set scan_inputs  [get_ports {scan_en scan_in*}]

# Abstract views are written without drivers, because the timing model
# would count the clock port's driver into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Host links, host_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival host_clk]
set_input_delay  {*}$outside -max 800 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 800 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# ----------------------------------------------------------------------------
# Time bus and sync, core_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $core_inputs
set_input_delay {*}$outside -min 0   $core_inputs

# ----------------------------------------------------------------------------
# Scan ports, core_clk
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 400 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# SerDes, serdesN_tx_clk and rx_clkN
# ----------------------------------------------------------------------------
# Each partition launches its transmit data on link_clk, whose rising edge
# falls on every fourth core_clk edge, while the partition's view gives the
# data and the forwarded clock as arcs from core_clk. Setup therefore spans
# four core_clk periods and hold keeps the launching edge, as the partition
# times these ports against link_clk in its own sign-off.
foreach plane {0 1 2 3} {
    set_multicycle_path -setup -start 4 -from [get_clocks core_clk] -to [get_clocks serdes${plane}_tx_clk]
    set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks serdes${plane}_tx_clk]
}

foreach plane {0 1 2 3} {
    set outside [at_mean_arrival serdes${plane}_tx_clk]
    set_output_delay {*}$outside -max 2000 [get_ports serdes${plane}_tx_data*]
    set_output_delay {*}$outside -min 0    [get_ports serdes${plane}_tx_data*]

    set outside [at_mean_arrival rx_clk$plane]
    set_input_delay {*}$outside -max 2000 [get_ports serdes${plane}_rx_data*]
    set_input_delay {*}$outside -min 0    [get_ports serdes${plane}_rx_data*]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and serdesN_rx_rst_n are asynchronous and released through a
# synchronizer in each domain. Their paths are bounded to one core_clk
# period, and removal is cut.
set_max_delay 1000 -from [get_ports {rst_n serdes*_rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n serdes*_rx_rst_n}]
