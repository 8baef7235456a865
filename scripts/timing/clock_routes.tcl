# ============================================================================
# clock_routes.tcl : clock arrivals on placement estimates and on global routes
# ============================================================================
# Reads a stage's database of a level (STAGE, under build/LEVEL/), reads
# every clock net's driver and every register clock pin at the slow corner
# on the flow's placement estimates, routes the level globally with the
# flow's settings and no repair, and reads them again on the routes. The
# tables go to OUT as CSV, for clock_routes.py.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source $flow_root/flow/$level/closure.tcl

set out $::env(OUT)
file mkdir $out
set ::clock_tree_built 1
load_stage_mode $::env(STAGE) SS func
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Clock nets and the nets on register clock pins: driver, its clock input
# net, arrival and slew at the driver, sinks, pin span and rule. Then each
# register clock pin: its net, arrival and slew.
proc dump {tag} {
    global block out
    set register_nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *DF* $master] && ![string match DLL* $master]} { continue }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        dict set register_nets [[$iterm getNet] getName] 1
    }
    set f [open $out/nets_$tag.csv w]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![dict exists $register_nets [$net getName]]} { continue }
        set driver ""
        set input ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr sinks }
        }
        if {$driver eq ""} { continue }
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input [[$iterm getNet] getName]
            }
        }
        set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
        set box [$net getTermBBox]
        set rule [$net getNonDefaultRule]
        puts $f [join [list [$net getName] [$inst getName] [[$inst getMaster] getName] $input \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $sinks \
            [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] \
            [expr {$rule eq "NULL" ? "-" : [$rule getName]}]] ,]
    }
    close $f
    set f [open $out/regs_$tag.csv w]
    foreach pin [all_registers -clock_pins] {
        puts $f [join [list [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]] ,]
    }
    close $f
}

estimate_parasitics -placement
dump est

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) \
    -clock $settings(clock_layers)
set_global_routing_layer_adjustment $settings(min_routing_layer)-$settings(max_routing_layer) \
    $settings(route_adjustment)
if {[info exists settings(route_layer_adjustment)]} {
    dict for {layer value} $settings(route_layer_adjustment) {
        set_global_routing_layer_adjustment $layer $value
    }
}
if {[info exists settings(clock_rule_off)]} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] eq "clock_trunk"} { continue }
        $net setNonDefaultRule NULL
    }
}
set passes [expr {[info exists settings(route_congestion_passes)] ? $settings(route_congestion_passes) : 50}]
global_route -congestion_iterations $passes -allow_congestion \
    -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
dump routes
report_worst_slack -max
report_tns
