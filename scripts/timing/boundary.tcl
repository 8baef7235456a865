# ============================================================================
# boundary.tcl : worst slack through each partition's pins
# ============================================================================

set slack_limit 0

# Flat timing passes through the partition pins. Where each partition is a
# timing model, its input pins end the paths, so the caller sets -to there.
if {![info exists boundary_input_option]} { set boundary_input_option -through }
set boundary_clock_pins {core_clk serdes_rx_clk serdes_tx_clk}

foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $plane/*] {
            set name [lindex [split [get_full_name $pin] /] end]
            if {$name in $boundary_clock_pins} { continue }
            if {[get_property $pin direction] eq $direction} { lappend pins $pin }
        }
        set option [expr {$direction eq "input" ? $boundary_input_option : "-through"}]
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {![llength $pins]} {
                figure $file boundary "$check $direction" $plane missing $slack_limit FAIL
                continue
            }
            set ends [find_timing_paths $option $pins -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                figure $file boundary "$check $direction" $plane missing $slack_limit FAIL
                continue
            }
            set slack [ps [[lindex $ends 0] slack]]
            figure $file boundary "$check $direction" $plane [format %.1f $slack] $slack_limit \
                [expr {$slack >= $slack_limit ? "PASS" : "FAIL"}]
        }
    }
}
