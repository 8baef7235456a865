# ============================================================================
# view_arcs_top.tcl : host and forwarded-clock arcs of the top's model
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# write_timing_model gives no arc to the host ports, which host_clk times
# inside the top, and gives each forwarded transmit clock arcs from itself.
# host_clk rises on core_clk edges, so each host port is measured against
# its own host_clk edge here and written as a core_clk arc: outputs as
# rising-edge arcs, inputs as setup and hold checks. Uncertainty is set to
# zero first, since the chip adds its own.
set corner $::env(CORNER)
set suffix [string tolower $corner]
set name $::env(VIEW)
set side [expr {$corner eq "FF" ? "min" : "max"}]

read_db $build_dir/9_final.odb
read_corner_libs $corner
set ::abstract_view 1
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $flow_root/$settings(flow_sdc)
source $platform_dir/setRC.tcl
source $flow_root/flow/scripts/extract.tcl
extract_wires $build_dir/$name.${suffix}_arcs.spef
set_clock_uncertainty 0 [all_clocks]

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# The capture clock's path holds no cycle offset, so the capturing edge is
# taken as the last edge of its clock before the required time. A quarter
# period is added first, in case a setup time exceeds the clock's latency.
proc capture_edge {end} {
    set period [[$end target_clk] period]
    return [expr {$period * floor(([$end data_required_time] + $period / 4) / $period)}]
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set arcs {}
foreach port [get_ports {host_in_ready host_out_valid host_out_data* host_credit_* host_phase}] {
    set end [find_timing_paths -to $port -path_delay $side]
    if {$end eq ""} { error "no path to [get_full_name $port]" }
    dict set arcs [get_full_name $port] [list rising_edge [ps [$end data_arrival_time]]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Setup is the port-to-register delay less the capture's own margin after
# its edge, and hold the margin less the shortest delay. Header bits that
# the FIA writes itself are not read and get no check.
set unread 0
foreach port [get_ports {host_in_valid host_in_data* host_out_ready}] {
    set checks {}
    foreach {check path_side} {setup_rising max hold_rising min} {
        set end [find_timing_paths -from $port -path_delay $path_side]
        if {$end eq ""} { continue }
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set margin [expr {[$end data_required_time] - [capture_edge $end]}]
        set value [expr {$check eq "setup_rising" ? $delay - $margin : $margin - $delay}]
        lappend checks $check [ps $value]
    }
    if {![llength $checks]} {
        incr unread
        continue
    }
    if {[llength $checks] != 4} { error "[get_full_name $port] has a setup or a hold path only" }
    dict set arcs [get_full_name $port] $checks
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------
foreach plane {0 1 2 3} {
    set end [find_timing_paths -to [get_ports serdes${plane}_tx_data*] -path_delay $side]
    if {$end eq ""} { error "no path to serdes${plane}_tx_data" }
    dict set arcs serdes${plane}_tx_clk [list rising_edge [ps [$end target_clk_delay]]]
}
puts [format "%d ports measured, %d host inputs unread" [dict size $arcs] $unread]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
proc arc_text {type value} {
    set value [format %.3f $value]
    if {$type eq "rising_edge"} {
        set tables {cell_rise cell_fall}
    } else {
        set tables {rise_constraint fall_constraint}
    }
    set text "      timing() \{\n        related_pin : \"core_clk\";\n        timing_type : $type;\n"
    foreach table $tables {
        append text "        $table\(scalar\) \{\n          values(\"$value\");\n        \}\n"
    }
    if {$type eq "rising_edge"} {
        foreach table {rise_transition fall_transition} {
            append text "        $table\(scalar\) \{\n          values(\"20.000\");\n        \}\n"
        }
    }
    return "$text      \}\n"
}

set path $build_dir/$name.$suffix.lib
set file [open $path]
set text [read $file]
close $file

# Each pin keeps its attributes and loses any arc that the model wrote, and
# the measured arcs follow them.
set patched 0
dict for {port checks} $arcs {
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} { error "no pin $port in $path" }
    set depth 0
    set index [string first "\{" $text $start]
    while {1} {
        set char [string index $text $index]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}"} {
            incr depth -1
            if {!$depth} { break }
        }
        incr index
    }
    set group [string range $text $start [expr {$index - 1}]]
    set first_arc [string first "      timing() \{" $group]
    if {$first_arc >= 0} { set group [string range $group 0 [expr {$first_arc - 1}]] }
    set group "[string trimright $group]\n"
    foreach {type value} $checks {
        append group [arc_text $type $value]
    }
    append group "    \}"
    set text [string replace $text $start $index $group]
    incr patched
}

set file [open $path w]
puts -nonewline $file $text
close $file
puts "arcs added to $path: $patched"
