# ============================================================================
# ports_top.tcl : top port buffers, beside their pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Strip below the partitions
# ----------------------------------------------------------------------------
# The floorplan's hard blockage kept placement out of the strip. It goes
# now, so that the port buffers and later hold cells can use the rows.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    if {[$box yMin] == [$core yMin] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        puts [format "strip %.3f um high opened" [ord::dbu_to_microns [$box getDY]]]
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# core_clk is left to the tree stage, which roots its tree on the port's
# net and puts the tree's root buffer at the port.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
    return $inst
}

set masters [dict create \
    INPUT  [[ord::get_db] findMaster $settings(port_buffer_input)] \
    OUTPUT [[ord::get_db] findMaster $settings(port_buffer_output)]]
set inserted {}
set present {}
set skipped 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[$bterm getName] in $settings(port_buffer_skip)} { incr skipped; continue }
    if {![llength [$net getITerms]]} { incr skipped; continue }
    set buffer [port_buffer $bterm]
    if {$buffer ne ""} {
        lappend present [list $bterm $buffer]
        continue
    }

    set direction [$bterm getIoType]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [dict get $masters $direction] port_buffer_$name]
    set inner [odb::dbNet_create $block port_buffer_${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$direction eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lappend inserted [list $bterm $buffer]
}
global_connect
puts "port buffers inserted: [llength $inserted], present: [llength $present], ports without: $skipped"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new buffer starts on the core's edge straight in from its pin, and
# the legalizer spreads the SerDes buffers over the strip's rows.
foreach entry $inserted {
    lassign $entry bterm buffer
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {[$pin yMin] <= [$die yMin] ? [$core yMin] : [$core yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
detailed_placement -max_displacement $settings(port_buffer_reach)

# Repair may resize a port buffer later, so the buffers stay movable: fixed,
# a resized one overlapped its neighbours and stopped legalization, and
# untouchable, it stopped repair from buffering its net.
set worst 0
set worst_name ""
foreach entry [concat $inserted $present] {
    lassign $entry bterm buffer
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$buffer getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2) \
        + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}]
    if {$distance > $worst} {
        set worst $distance
        set worst_name [$bterm getName]
    }
}
puts [format "port buffers: %d, farthest %.2f um from its pin (%s)" \
    [llength [concat $inserted $present]] [ord::dbu_to_microns $worst] $worst_name]

# No buffer may stand under a partition
set under 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set outline [$inst getBBox]
    foreach entry $inserted {
        set cell [[lindex $entry 1] getBBox]
        if {[$cell xMax] > [$outline xMin] && [$cell xMin] < [$outline xMax] &&
            [$cell yMax] > [$outline yMin] && [$cell yMin] < [$outline yMax]} {
            incr under
        }
    }
}
if {$under} { error "$under port buffers stand under a macro" }

check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
write_stage 5_place

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------
# Each serdesN_tx_clk must still trace from core_clk through its partition
# and its port buffer. Propagated clocks show the source path.
tee -variable unconnected {check_setup -generated_clocks}
if {[string length [string trim $unconnected]]} { error "generated clocks lost their source:\n$unconnected" }
set_propagated_clock [all_clocks]
foreach plane {0 1 2 3} {
    report_checks -to [get_ports serdes${plane}_tx_data[0]] -format full_clock_expanded
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set width [ord::dbu_to_microns [$die dx]]
save_image -resolution [expr {$width / 2400.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/5_place.png
