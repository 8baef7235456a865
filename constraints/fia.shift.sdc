# ============================================================================
# fia.shift.sdc : top level, scan shift at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Every bypass mux selects core_clk, so core_clk clocks every flop.
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Each transmit clock port carries core_clk through its link clock bypass.
foreach plane {0 1 2 3} {
    create_generated_clock -name serdes${plane}_tx_clk -source [get_ports core_clk] \
        -divide_by 1 [get_ports serdes${plane}_tx_clk]
}

# The partitions' views are written in functional mode, where
# serdes_rx_clk clocks the receive register, so the receive clocks stay
# defined here at the shift period.
foreach plane {0 1 2 3} {
    create_clock -name rx_clk$plane -period 10000 [get_ports serdes${plane}_rx_clk]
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
# Test mode selects core_clk at every bypass mux and drives the resets
# straight from the port.
set_case_analysis 1 [get_ports test_mode]

# The flow's repair leaves scan enable free, since with the gates' scan
# enable held high OpenSTA passes no clock edge to the registers behind
# them, and their shift paths would get no hold repair.
if {![info exists ::flow_shift_free]} {
    # Shift holds scan enable high.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set data_inputs  [get_ports {host_in_valid host_in_data* host_out_ready time_in* sync_in scan_in*}]
set data_outputs [get_ports {host_in_ready host_out_valid host_out_data* host_credit_* host_phase scan_out*}]

# Abstract views are written without drivers, because the timing model
# would count the clock port's driver into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports, core_clk
# ----------------------------------------------------------------------------
# The tester takes 40% of the shift period on each side.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs

# ----------------------------------------------------------------------------
# SerDes, serdesN_tx_clk and rx_clkN
# ----------------------------------------------------------------------------
foreach plane {0 1 2 3} {
    set outside [at_mean_arrival serdes${plane}_tx_clk]
    set_output_delay {*}$outside -max 4000 [get_ports serdes${plane}_tx_data*]
    set_output_delay {*}$outside -min 0    [get_ports serdes${plane}_tx_data*]

    set outside [at_mean_arrival rx_clk$plane]
    set_input_delay {*}$outside -max 4000 [get_ports serdes${plane}_rx_data*]
    set_input_delay {*}$outside -min 0    [get_ports serdes${plane}_rx_data*]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The tester holds rst_n and serdesN_rx_rst_n steady through shift, and test
# mode takes them past the synchronizers to every reset pin and, through the
# host reset, to the host outputs. Their paths are bounded to 60% of the
# shift period, which leaves the output paths inside the tester's window, and
# removal is cut.
set_max_delay 6000 -from [get_ports {rst_n serdes*_rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n serdes*_rx_rst_n}]
