# ============================================================================
# fia.flat_shift.sdc : partition constraints for flat timing in shift
# ============================================================================

# Every bypass mux selects core_clk in shift mode, so the partitions add no
# clock to the top's shift constraints.

# ----------------------------------------------------------------------------
# SerDes receive
# ----------------------------------------------------------------------------
# The partition's exception, once for each placement. The tester holds
# serdesN_rx_data still through shift, and scan enable keeps the receive
# registers' D pins from capturing, so the ports are not timed into them.
foreach plane {0 1 2 3} {
    set receive_data_pins {}
    foreach port [get_ports serdes${plane}_rx_data*] {
        set pins [get_pins -of_objects [get_nets [get_full_name $port]]]
        while {[llength $pins]} {
            set pins [lassign $pins pin]
            if {[get_property $pin direction] ne "input"} { continue }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_hierarchical]} {
                lappend pins {*}[get_pins -of_objects [get_nets [get_full_name $pin]]]
            } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                lappend pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
            } elseif {[get_property $pin lib_pin_name] eq "D"} {
                lappend receive_data_pins $pin
            }
        }
    }
    set_false_path -from [get_ports serdes${plane}_rx_data*] -to $receive_data_pins
}
