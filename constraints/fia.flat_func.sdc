# ============================================================================
# fia.flat_func.sdc : partition clocks and exceptions for flat timing
# ============================================================================

# ----------------------------------------------------------------------------
# Link clocks
# ----------------------------------------------------------------------------
# Each partition's divide-by-4 link clock, on its bypass mux output as in
# the partition's own SDC. The top's views hide it.
foreach plane {0 1 2 3} {
    create_generated_clock -name link_clk$plane -source [get_ports core_clk] -divide_by 4 \
        [get_pins u_plane$plane/u_link_divider.u_clock_mux.u_mux/Y]
}
set link_clocks [get_clocks {link_clk0 link_clk1 link_clk2 link_clk3}]
set_clock_uncertainty -setup 30 $link_clocks
set_clock_uncertainty -hold 8 $link_clocks
set_propagated_clock $link_clocks

# ----------------------------------------------------------------------------
# Receive FIFO crossings
# ----------------------------------------------------------------------------
# The partition's bounds, once for each placement
foreach plane {0 1 2 3} {
    set fifo u_plane$plane/u_rx_fifo
    set_max_delay 1000 -ignore_clock_latency \
        -from [get_cells $fifo.write_gray*] -to [get_cells $fifo.u_write_pointer_sync.stage1*]
    set_false_path -hold \
        -from [get_cells $fifo.write_gray*] -to [get_cells $fifo.u_write_pointer_sync.stage1*]
    set_max_delay 3999.6 -ignore_clock_latency \
        -from [get_cells $fifo.read_gray*] -to [get_cells $fifo.u_read_pointer_sync.stage1*]
    set_false_path -hold \
        -from [get_cells $fifo.read_gray*] -to [get_cells $fifo.u_read_pointer_sync.stage1*]
    set_max_delay 1000 -ignore_clock_latency \
        -from [get_cells $fifo.g_row*] -to [get_clocks core_clk]
    set_false_path -hold \
        -from [get_cells $fifo.g_row*] -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Scan inputs after the receive trees
# ----------------------------------------------------------------------------
# The partition's exception, once for each placement. A receive tree's
# lockup latch drives the scan input of a core_clk flop, which functional
# mode never lets capture, because scan_en is held low. Hold is cut and one
# core_clk period bounds the wire.
foreach plane {0 1 2 3} {
    set receive_scan_inputs {}
    foreach latch [get_cells -quiet u_plane$plane/scan_lockup_rx_clk_*] {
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
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$plane] -to $receive_scan_inputs
    set_false_path -hold -from [get_clocks rx_clk$plane] -to $receive_scan_inputs
}
