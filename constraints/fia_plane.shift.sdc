# ============================================================================
# fia_plane.shift.sdc : plane partition, scan shift at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Every bypass mux selects core_clk, so core_clk clocks every flop.
create_clock -name core_clk -period 10000 [get_ports core_clk]

# The transmit clock port carries core_clk through the link clock's bypass.
create_generated_clock -name serdes_tx_clk -source [get_ports core_clk] \
    -divide_by 1 [get_ports serdes_tx_clk]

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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode selects core_clk at every bypass mux and drives the resets
# straight from the port.
set_case_analysis 1 [get_ports test_mode]

# Shift holds scan enable high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {plane_rst sync_in time_in* tx_data* tx_valid tx_start cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in* serdes_rx_data*}]
set core_outputs [get_ports {tx_pull rx_data* rx_valid rx_start rx_end hb_valid hb_latency* cfg_rvalid cfg_rdata* scan_out*}]

# Abstract views are written without drivers, because the timing model
# would count the clock port's driver into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports, core_clk
# ----------------------------------------------------------------------------
# The top takes 60% of the shift period on each side of the boundary.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 6000 $core_inputs
set_input_delay  {*}$outside -min 0    $core_inputs
set_output_delay {*}$outside -max 6000 $core_outputs
set_output_delay {*}$outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# SerDes transmit, serdes_tx_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival serdes_tx_clk]
set_output_delay {*}$outside -max 6000 [get_ports serdes_tx_data*]
set_output_delay {*}$outside -min 0    [get_ports serdes_tx_data*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The tester holds rst_n high through shift. Test mode takes it past the
# synchronizers to every reset pin and to the gate that holds the transmit
# data low in reset, so it is held at 1 here.
set_case_analysis 1 [get_ports rst_n]

# serdes_rx_rst_n is held steady too, and test mode takes it past the
# receive synchronizer to the receive reset pins. Its paths are bounded to
# 40% of the shift period, and removal is cut.
set_max_delay 4000 -from [get_ports serdes_rx_rst_n]
set_false_path -hold -from [get_ports serdes_rx_rst_n]

# ----------------------------------------------------------------------------
# SerDes receive
# ----------------------------------------------------------------------------
# The tester holds serdes_rx_data still through shift, and scan enable keeps
# the receive registers' D pins from capturing, so the ports are not timed
# into those pins. The scan flop's D hold check does not depend on SE, and
# would ask for a hold buffer on each of the 256 bits.
set receive_data_pins {}
foreach port [get_ports serdes_rx_data*] {
    set pins [get_pins -of_objects [get_nets [get_full_name $port]]]
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        if {[get_property $pin direction] ne "input"} { continue }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
        } elseif {[get_property $pin lib_pin_name] eq "D"} {
            lappend receive_data_pins $pin
        }
    }
}
set_false_path -from [get_ports serdes_rx_data*] -to $receive_data_pins
