# ============================================================================
# check_place.tcl : placement, macro and supply gates after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must be fixed, lie inside the core, overlap no other macro and
# have each signal pin on a track of its layer. The last rule is what
# place_macro enforces when it snaps, and -exact skips it.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        if {[$other getName] <= $name} { continue }
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
            [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }

    set off_track {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        set shapes [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set layer [[lindex $shapes 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { continue }
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
            set tracks [$grid getGridX]
            set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            lappend off_track [[$iterm getMTerm] getName]
        }
    }
    if {[llength $off_track]} {
        lappend failures "macro $name has [llength $off_track] pins off the tracks of their layer\
            ([lrange $off_track 0 2])"
    }
}
puts "macros checked: [llength $macros]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance, partitions and taps included, must sit
# on the net of its kind.
set supply_net [dict create POWER VDD GROUND VSS]
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply_net $type]} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    lappend failures "[llength $unconnected] supply pins off VDD and VSS ([lrange $unconnected 0 4])"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    error "[llength $failures] placement gate(s) failed"
}
puts "placement, macros, supplies and power grid: all gates passed"
