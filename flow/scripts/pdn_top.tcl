# ============================================================================
# pdn_top.tcl : top mesh and macro grids
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps for the cells, M7 straps to lift the
# supply, and the M8 and M9 mesh that carries it across the die.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
# At an offset of 2.0 an M5 strap lands on the ends of the short rows
# between bank pairs, loses its vias there and leaves those rows floating.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4  -offset 2.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
# M8 and M9 straps of 1 um or wider need 1 um to their neighbours.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 7.2  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 7.2  -offset 2.0

# The default via arrays break the cut spacing rules between M6 and M7 and
# between M8 and M9, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The partitions' M6 pins meet the M7 straps above them.
define_pdn_grid -name partitions -macro -cells $settings(block_masters) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Each SRAM has M5 straps of its own, 1 um inside its outline, so that none
# lies on the signal pins along its pin edge. The grid's halo is half the
# placement halo, so the core's M5 straps still reach the rows beside it.
define_pdn_grid -name srams -macro -cells $settings(sram_masters) -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$settings(macro_halo) / 2}]]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bump pins
# ----------------------------------------------------------------------------
# The package feeds the mesh from a regular array of bumps over the whole
# die. Each bump is a supply pin on an M9 strap of its own net, so the
# grid's sources lie where the bumps do.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set pin_layer [$tech findLayer $settings(supply_pin_layer)]
set cross_layer [$tech findLayer $settings(bump_cross_layer)]

# Strap centres of each supply, upright ones on the pin layer and level
# ones on the layer below it
foreach name {VDD VSS} {
    set columns {}
    set rows {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            if {[$box getTechLayer] eq $pin_layer && [$box getDY] > [$box getDX]} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
                set strap_width($name) [$box getDX]
            } elseif {[$box getTechLayer] eq $cross_layer && [$box getDX] > [$box getDY]} {
                lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set straps($name,x) [lsort -integer -unique $columns]
    set straps($name,y) [lsort -integer -unique $rows]
}

# Every few straps in each direction, the chosen ones centred on the die
proc centred_picks {centres step low high} {
    set best ""
    for {set first 0} {$first < $step} {incr first} {
        set picks {}
        for {set index $first} {$index < [llength $centres]} {incr index $step} { lappend picks $index }
        set middle [expr {([lindex $centres [lindex $picks 0]] + [lindex $centres [lindex $picks end]]) / 2.0}]
        set offset [expr {abs($middle - ($low + $high) / 2.0)}]
        if {$best eq "" || $offset < $best} {
            set best $offset
            set chosen $picks
        }
    }
    return $chosen
}

set strap_pitch [expr {[lindex $straps(VDD,x) 1] - [lindex $straps(VDD,x) 0]}]
set step [expr {max(1, round([ord::microns_to_dbu $settings(bump_pitch)] / double($strap_pitch)))}]
set bump_columns [centred_picks $straps(VDD,x) $step [$die xMin] [$die xMax]]
set bump_rows [centred_picks $straps(VDD,y) $step [$die yMin] [$die yMax]]

# A bump stands on the crossing of its own net's straps, and VDD and VSS
# alternate along rows and columns.
set pad [ord::microns_to_dbu $settings(bump_pad)]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create [$block findNet $name] $name] }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set terms($name) $bterm
    set bumps($name) 0
}
set row 0
foreach row_index $bump_rows {
    set column 0
    foreach column_index $bump_columns {
        set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [lindex $straps($name,x) $column_index]
        set y [lindex $straps($name,y) $row_index]
        set half [expr {$strap_width($name) / 2}]
        set bpin [odb::dbBPin_create $terms($name)]
        odb::dbBox_create $bpin $pin_layer [expr {$x - $half}] [expr {$y - $pad / 2}] \
            [expr {$x + $half}] [expr {$y + $pad / 2}]
        $bpin setPlacementStatus FIRM
        incr bumps($name)
        incr column
    }
    incr row
}
puts [format "bump pins: %d VDD and %d VSS, %d columns by %d rows at %.1f um" $bumps(VDD) $bumps(VSS) \
    [llength $bump_columns] [llength $bump_rows] [ord::dbu_to_microns [expr {$step * $strap_pitch}]]]

# ----------------------------------------------------------------------------
# Macro signal pins
# ----------------------------------------------------------------------------
# A supply wire on a macro's signal pin, or on the layer just above it,
# takes the pin's access from the router.
set supply_boxes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 3} { continue }
            lappend supply_boxes [list [[$box getTechLayer] getRoutingLevel] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set pins_checked 0
set pins_covered {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set outline [$inst getBBox]
    set nearby {}
    foreach box $supply_boxes {
        lassign $box level x0 y0 x1 y1
        if {$x1 >= [$outline xMin] && $x0 <= [$outline xMax] &&
            $y1 >= [$outline yMin] && $y0 <= [$outline yMax]} {
            lappend nearby $box
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set pin [$iterm getBBox]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set pin_level [[$shape getTechLayer] getRoutingLevel]
        incr pins_checked
        foreach box $nearby {
            lassign $box level x0 y0 x1 y1
            if {$level != $pin_level && $level != $pin_level + 1} { continue }
            if {$x1 > [$pin xMin] && $x0 < [$pin xMax] && $y1 > [$pin yMin] && $y0 < [$pin yMax]} {
                lappend pins_covered "[$inst getName]/[[$iterm getMTerm] getName]"
                break
            }
        }
    }
}
if {[llength $pins_covered]} {
    error "[llength $pins_covered] macro signal pins under supply wires: [lrange [lsort -unique $pins_covered] 0 9]"
}
puts "macro signal pins clear of the supply wires: $pins_checked"

# Cells are not on their rows yet, so only the grid itself is checked here.
# Placement checks the cells' connections.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
