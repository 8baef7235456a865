# ============================================================================
# view_arcs.tcl : transmit arcs the partition's timing model leaves out
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# write_timing_model gives no arc to ports launched by a clock generated
# inside the partition, so the top would leave the transmit ports
# unconstrained. Their arrivals from core_clk are measured here and added
# to the view as rising-edge arcs: the data's latest arrival at the slow and
# typical corners and its earliest at the fast one, and the forwarded
# clock's own arrival.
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

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set arcs {}
set clock_arrival ""
foreach port [get_ports serdes_tx_data*] {
    set end [find_timing_paths -to $port -path_delay $side]
    if {$end eq ""} { error "no path to [get_full_name $port]" }
    dict set arcs [get_full_name $port] [$end data_arrival_time]
    set clock_arrival [$end target_clk_delay]
}
if {$clock_arrival eq ""} { error "no forwarded clock arrival" }
dict set arcs serdes_tx_clk $clock_arrival
puts [format "forwarded clock %.1f ps, %d data ports" [expr {$clock_arrival * 1e12}] [expr {[dict size $arcs] - 1}]]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
proc arc_text {delay} {
    set value [format %.3f [expr {$delay * 1e12}]]
    return [string map [list @ $value] {      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("@");
        }
        cell_fall(scalar) {
          values("@");
        }
        rise_transition(scalar) {
          values("20.000");
        }
        fall_transition(scalar) {
          values("20.000");
        }
      }
}]
}

set path $build_dir/$name.$suffix.lib
set file [open $path]
set text [read $file]
close $file

# Each pin's group is replaced up to its closing brace, so an arc that the
# model wrote against the forwarded clock itself goes too.
set patched 0
dict for {port delay} $arcs {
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
    set group "pin(\"$port\") \{\n      direction : output;\n      capacitance : 0.0000;\n[arc_text $delay]    \}"
    set text [string replace $text $start $index $group]
    incr patched
}

set file [open $path w]
puts -nonewline $file $text
close $file
puts "arcs added to $path: $patched"
