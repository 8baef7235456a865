# ============================================================================
# eco_repair.tcl : repair on extracted wires of the routed database
# ============================================================================
# One check, mode and corner a session, each from the last one's database:
# clock slew at the typical corner, design rules and setup at the slow
# corner, then hold at the fast and typical corners in both modes. Each
# reads the wires as sign-off extracts them, from a session of its own.
# New, resized and moved cells are placed with every other cell locked,
# and the wires of each net whose pins changed or moved are removed, so
# that the routing session after the last repair routes them again.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
source $flow_root/flow/$level/eco.tcl

set check $::env(CHECK)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

set ::clock_tree_built 1
load_stage_mode $::env(INPUT).odb $corner $mode
set block [ord::get_db_block]
if {[info exists settings(hold_cells)]} {
    unset_dont_use [get_lib_cells $settings(hold_cells)]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The wires as sign-off extracts them, from the session before this one
# (eco_extract.tcl). A net whose wires an earlier session removed has none
# in the extraction, and is timed on its pins' load alone.
read_spef $build_dir/$::env(INPUT).spef

puts "before the repair ($check, $mode, $corner):"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_state {block} {
    set state {}
    foreach net [$block getNets] {
        dict set state [$net getName] [llength [$net getITerms]]
    }
    return $state
}
set cells_before [cell_state $block]
set nets_before [net_state $block]

# Register clock pins whose slew at the typical corner is over the target
# lie on leaf nets whose buffer sits far from its registers: run
# top-signoff-2 found BUFx12 and BUFx16f leaves 40 to 50 um from all of
# their 11 to 24 registers, at 110 to 193 ps. Such a buffer moves to its
# registers' centroid; a buffer already among its registers takes the next
# size up. Trunk buffers and fixed cells stay.
proc repair_clock_slew {block} {
    global settings
    set target [expr {[sta::time_sta_ui 1e-12] * $settings(eco_clock_slew_ps)}]
    set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $target} { continue }
        dict incr nets [get_full_name [get_nets -of_objects $pin]]
    }
    set moved 0
    set resized 0
    dict for {name count} $nets {
        set net [sta::sta_to_db_net [get_nets $name]]
        set driver NULL
        set sx 0.0; set sy 0.0; set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            lassign [$iterm getAvgXY] ok x y
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr sinks
        }
        if {$driver eq "NULL" || $sinks == 0} { continue }
        set master [[$driver getMaster] getName]
        set size [lsearch -exact $sizes $master]
        if {$size < 0 || [string match trunk_* [$driver getName]]
                || [$driver getPlacementStatus] ne "PLACED"} {
            puts "[$driver getName] ($master): $count clock pins over the target, left as it is"
            continue
        }
        set cx [expr {round($sx / $sinks)}]; set cy [expr {round($sy / $sinks)}]
        lassign [$driver getLocation] dx dy
        set width [[$driver getMaster] getWidth]; set height [[$driver getMaster] getHeight]
        set distance [ord::dbu_to_microns [expr {abs($dx + $width / 2 - $cx) + abs($dy + $height / 2 - $cy)}]]
        if {$distance > $settings(eco_clock_move_um)} {
            $driver setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
            incr moved
            puts [format "%s (%s): %d clock pins over the target, moved %.1f um to its %d registers" \
                [$driver getName] $master $count $distance $sinks]
        } elseif {$size < [llength $sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
            puts [format "%s (%s): %d clock pins over the target, %.1f um from its registers, to %s" \
                [$driver getName] $master $count $distance [lindex $sizes [expr {$size + 1}]]]
        }
    }
    puts "clock buffers moved: $moved, resized: $resized"
}

if {$check eq "clock"} {
    repair_clock_slew $block
} elseif {$check eq "setup"} {
    repair_design -slew_margin $settings(eco_slew_margin) -cap_margin $settings(eco_cap_margin)
    repair_timing -setup -setup_margin $settings(setup_margin) -skip_pin_swap -skip_gate_cloning \
        -repair_tns 100
} else {
    repair_timing -hold -hold_margin $settings(eco_hold_margin) \
        -max_buffer_percent $settings(hold_buffer_percent)
}

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $changed {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect
detailed_placement -max_displacement $settings(hold_displacement)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# A net loses its wires when it is new, when its pin count changed, or when
# one of its cells is new, resized or moved.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name]
                       || [dict get $nets_before $name] != [llength [$net getITerms]]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1; break }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "cells new, resized or moved ($check, $mode, $corner): [dict size $moved]"
puts "nets whose wires were removed: $destroyed"

puts "after the repair ($check, $mode, $corner), changed nets on their pins' load:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end
write_stage $output
