# ============================================================================
# check_constraints.tcl : mode SDC against the placed netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)

read_db $build_dir/5_place.odb
read_corner_libs SS
read_sdc_strict $flow_root/[dict get $settings(mode_sdc) $mode]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated register would read as unconstrained. For this check
# alone scan_en is freed and timed as a core_clk input. Sign-off times the
# gated registers with it held.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set report $build_dir/reports/5_place_unconstrained_$mode.rpt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report

# A forwarded clock leaves on a port that carries its own generated clock,
# and OpenSTA lists that port as an unconstrained output. It is no data
# endpoint, so it is set aside.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set unconstrained {}
foreach line [split [read [open $report]] \n] {
    if {[regexp {^  (\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained]} {
    puts "FAIL  [llength $unconstrained] unconstrained endpoints in mode $mode:"
    foreach endpoint [lrange $unconstrained 0 19] { puts "  $endpoint" }
    error "mode $mode has unconstrained endpoints, listed in $report"
}
puts "mode $mode: no unconstrained endpoint (clock ports set aside: $clock_ports)"
