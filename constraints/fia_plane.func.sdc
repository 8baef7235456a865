# ============================================================================
# fia_plane.func.sdc : plane partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]

# link_clk is the divide-by-4 count bit after its bypass mux. It is defined on
# the mux output, because a generated clock on the divider flop itself stops
# the tree builder.
create_generated_clock -name link_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins u_link_divider.u_clock_mux.u_mux/Y]

# The transmit clock leaves as link_clk itself, and transmit data is timed
# against it at the port.
create_generated_clock -name serdes_tx_clk -source [get_pins u_link_divider.u_clock_mux.u_mux/Y] \
    -divide_by 1 [get_ports serdes_tx_clk]

# 250 MHz plus 100 ppm, asynchronous to core_clk
create_clock -name rx_clk -period 3999.6 [get_ports serdes_rx_clk]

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
# Functional mode selects the divided and received clocks at every bypass mux.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that its repair also sees the shift paths.
if {![info exists ::flow_scan_free]} {
    # Functional mode holds scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {plane_rst sync_in time_in* tx_data* tx_valid tx_start cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}]
set core_outputs [get_ports {tx_pull rx_data* rx_valid rx_start rx_end hb_valid hb_latency* cfg_rvalid cfg_rdata* scan_out*}]

# Abstract views are written without drivers, because the timing model
# would count the clock port's driver into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Top-facing ports, core_clk
# ----------------------------------------------------------------------------
# The top takes 60% of a core_clk period on each side of the boundary.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 600 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# SerDes transmit, serdes_tx_clk
# ----------------------------------------------------------------------------
# 2.0 ns at the die pin, plus 100 ps for the top's wiring
set outside [at_mean_arrival serdes_tx_clk]
set_output_delay {*}$outside -max 2100 [get_ports serdes_tx_data*]
set_output_delay {*}$outside -min 0    [get_ports serdes_tx_data*]

# ----------------------------------------------------------------------------
# SerDes receive, rx_clk
# ----------------------------------------------------------------------------
# The top brings serdes_rx_clk and the data straight from its die pins, the
# data as early as the clock's edge there. Both delays therefore count from
# the clock pin rather than from the registers' mean arrival, and the
# receive registers' hold is met inside the partition.
set_input_delay -clock rx_clk -max 2100 [get_ports serdes_rx_data*]
set_input_delay -clock rx_clk -min 0    [get_ports serdes_rx_data*]

# ----------------------------------------------------------------------------
# Receive FIFO crossings
# ----------------------------------------------------------------------------
# The write pointer is Gray coded and enters core_clk through a two-flop
# synchronizer. One core_clk period bounds the skew between its bits, and
# hold is cut because the capture is asynchronous.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells u_rx_fifo.write_gray*] -to [get_cells u_rx_fifo.u_write_pointer_sync.stage1*]
set_false_path -hold \
    -from [get_cells u_rx_fifo.write_gray*] -to [get_cells u_rx_fifo.u_write_pointer_sync.stage1*]

# The read pointer returns to rx_clk the same way, bounded by one rx_clk
# period.
set_max_delay 3999.6 -ignore_clock_latency \
    -from [get_cells u_rx_fifo.read_gray*] -to [get_cells u_rx_fifo.u_read_pointer_sync.stage1*]
set_false_path -hold \
    -from [get_cells u_rx_fifo.read_gray*] -to [get_cells u_rx_fifo.u_read_pointer_sync.stage1*]

# A FIFO entry is written two core_clk cycles or more before its pointer
# leaves the synchronizer, so no core_clk register samples it changing. One
# core_clk period bounds the entry's paths, and hold is cut.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells u_rx_fifo.g_row*] -to [get_clocks core_clk]
set_false_path -hold \
    -from [get_cells u_rx_fifo.g_row*] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and serdes_rx_rst_n are asynchronous and released through a
# synchronizer in each domain. Their paths are bounded to 40% of a core_clk
# period, leaving the rest to the top, and removal is cut.
set_max_delay 400 -from [get_ports {rst_n serdes_rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n serdes_rx_rst_n}]

# ----------------------------------------------------------------------------
# Scan inputs after the receive tree
# ----------------------------------------------------------------------------
# A chain leaves the receive tree through a lockup latch on rx_clk that
# drives the scan input of a core_clk flop. The ASAP7 scan flop checks SI
# whatever SE holds, but functional mode holds scan_en low, so SI never
# captures and these paths are not timed against the clocks. Hold is cut,
# and one core_clk period bounds the wire, since sign-off wants every
# crossing bounded. The latches exist from placement on, so the stages
# before it have no such path.
set receive_scan_inputs {}
foreach latch [get_cells -quiet scan_lockup_rx_clk_*] {
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $latch]/Q]]]
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        if {[get_property $pin direction] ne "input"} { continue }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            lappend receive_scan_inputs $pin
        }
    }
}
if {[llength $receive_scan_inputs]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to $receive_scan_inputs
    set_false_path -hold -from [get_clocks rx_clk] -to $receive_scan_inputs
}
