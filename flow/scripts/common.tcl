# ============================================================================
# common.tcl : libraries, design loading and reports
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $flow_root/build/$level

source $flow_root/flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Liberty of one corner (SS, TT or FF) for every Vt in use, the SRAMs'
# typical views and, at the top, the partition's view of that corner.
proc read_corner_libs {corner {scene ""}} {
    global platform_dir settings build_dir
    source $platform_dir/liberty_suppressions.tcl
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt $settings(vt_list) {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
            # A second, later release of the fast RVT logic cells has arcs
            # that the slow view lacks.
            if {[string match *_250407.* $lib]} { continue }
            read_liberty {*}$option $lib
        }
    }
    foreach macro $settings(sram_masters) {
        read_liberty {*}$option $platform_dir/lib/NLDM/$macro.lib
    }
    foreach block $settings(block_masters) {
        read_liberty {*}$option $::flow_root/build/$block/[block_view $block].[string tolower $corner].lib
    }
}

# The view of a hardened block that the flow reads
proc block_view {block} {
    global settings
    if {[info exists settings(block_views)] && [dict exists $settings(block_views) $block]} {
        return [dict get $settings(block_views) $block]
    }
    return $block
}

proc read_physical_libs {} {
    global platform_dir settings
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $settings(vt_list) {
        set tag [string map {LVT L RVT R SLVT SL} $vt]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $settings(sram_masters) {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach block $settings(block_masters) {
        read_lef $::flow_root/build/$block/[block_view $block].lef
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a name in the SDC matches nothing, and then drops
# the constraint. Such warnings are raised as an error here, so no stage
# runs on a constraint that silently vanished.
proc read_sdc_strict {path} {
    tee -variable messages [list read_sdc $path]
    set unmatched [regexp -all -line -inline \
        {^\[WARNING STA-[0-9]+\] .*(?:not found|no valid objects).*$} $messages]
    if {[llength $unmatched]} {
        error "[llength $unmatched] SDC object(s) in $path matched nothing:\n[join $unmatched \n]"
    }
}

# ----------------------------------------------------------------------------
# Stage loading
# ----------------------------------------------------------------------------
# A level may replace the platform's wire figures with its own, fitted to
# its extraction: settings(layer_rc) pairs a routing layer, or "signal" for
# the placement estimate's single figure, with its resistance and
# capacitance in the platform's units. A level without it keeps the
# platform's figures.
proc apply_layer_rc {} {
    global settings
    if {![info exists settings(layer_rc)]} {
        return
    }
    foreach {layer rc} $settings(layer_rc) {
        lassign $rc resistance capacitance
        if {$layer eq "signal"} {
            set_wire_rc -signal -resistance $resistance -capacitance $capacitance
        } else {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }
}

# The flow SDC is the functional one with scan_en and test_mode left free,
# so that repair also sees the shift paths.
proc load_stage {odb} {
    global build_dir platform_dir settings
    read_db $build_dir/$odb
    read_corner_libs SS
    set ::flow_scan_free 1
    read_sdc_strict $::flow_root/$settings(flow_sdc)
    source $platform_dir/setRC.tcl
    apply_layer_rc
    set_dont_use $settings(dont_use)
}

# One corner and one mode's own SDC, for the stages after the clock tree.
# With two corners in a session, a divided clock took the slow corner's
# latency up to its divider at the fast corner too, and hold repair chased
# misses of up to 240 ps that a single corner does not have. With scan
# enable free, scan paths into the receive domain were timed against rx_clk
# at the functional period.
proc load_stage_mode {odb corner mode} {
    global build_dir platform_dir settings
    read_db $build_dir/$odb
    read_corner_libs $corner
    read_sdc_strict $::flow_root/[dict get $settings(mode_sdc) $mode]
    source $platform_dir/setRC.tcl
    apply_layer_rc
    set_wire_rc -clock {*}$settings(clock_rc)
    set_dont_use $settings(dont_use)
}

# Hold repair of one mode at one corner
proc repair_hold_stage {input mode name {corner FF}} {
    global settings
    set ::clock_tree_built 1
    load_stage_mode $input $corner $mode
    # A level may let hold repair use the kit's delay cells, which the
    # platform's list of unused cells bars.
    if {[info exists settings(hold_cells)]} {
        unset_dont_use [get_lib_cells $settings(hold_cells)]
    }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $settings(hold_margin) \
        -max_buffer_percent $settings(hold_buffer_percent)
    global_connect
    if {[info exists settings(hold_displacement)]} {
        detailed_placement -max_displacement $settings(hold_displacement)
    } else {
        detailed_placement
    }
    check_placement -verbose
    estimate_parasitics -placement
    report_stage $name
    write_stage $name
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {name} {
    global build_dir
    set path $build_dir/reports/$name.rpt
    file mkdir [file dirname $path]
    file delete -force $path
    foreach command {
        report_design_area
        report_tns
        report_wns
        {report_worst_slack -max}
        {report_worst_slack -min}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
        {report_checks -path_delay min -group_path_count 3}
    } {
        tee -file $path -append -quiet $command
    }
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} { continue }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Block terminals of the named ports in order, each bus from bit 0 up
proc ordered_bterms {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            regsub {\[[0-9]+\]$} [$bterm getName] "" base
            if {$base eq $name} { lappend bits [$bterm getName] }
        }
        if {![llength $bits]} { error "no port named $name" }
        lappend found {*}[lsort -dictionary $bits]
    }
    return $found
}

# Spreads ports evenly along the north or south edge, over the core's width,
# on the tracks of a vertical layer
proc place_edge_pins {edge names layer {from ""} {to ""}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {$from eq ""} { set from [ord::dbu_to_microns [$core xMin]] }
    if {$to eq ""}   { set to   [ord::dbu_to_microns [$core xMax]] }
    set y [expr {$edge eq "south" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]
    set grid [[ord::get_db_tech] findLayer $layer]
    set pitch [ord::dbu_to_microns [$grid getPitch]]
    set offset [ord::dbu_to_microns [$grid getOffset]]
    set pins [ordered_bterms $names]
    set step [expr {($to - $from) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
        incr index
    }
    return [llength $pins]
}
