# ============================================================================
# physical.tcl : utilization, partition channels and SLVT share
# ============================================================================

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The partition lands at 62% within half a point, the specification's
# target for a routed partition.
set utilization_target 62.0
set utilization_band   0.5
set channel_limit     10.0
set slvt_limit        32.0

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set odb_path $::env(PHYSICAL_ODB)
set out_path $::env(PHYSICAL_OUT)
if {![file readable $odb_path]} { error "missing database $odb_path" }
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$odb_path holds no block" }
set level $::env(PHYSICAL_LEVEL)
if {[$block getName] ne $level} { error "$odb_path holds [$block getName], not $level" }

set out [open $out_path w]
proc figure {name scope value limit verdict} {
    puts $::out [format "%-9s %-9s %-22s %-18s %9s %6s  %s" \
        physical $::level $name $scope $value $limit $verdict]
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------
# Fill and decap are CORE SPACER in the ASAP7 LEF. Taps count toward
# utilization but not toward the Vt share.
set cell_area   0.0
set cells       0
set slvt_cells  0
set partitions  {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        lappend macro_boxes [$inst getBBox] [$inst getHalo]
        if {[$master getName] eq "fia_plane"} { lappend partitions $inst }
        continue
    }
    if {$type eq "CORE_SPACER"} { continue }
    if {![string match CORE* $type]} {
        error "[$inst getName] ([$master getName]) is of class $type"
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$type eq "CORE_WELLTAP"} { continue }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        error "no Vt suffix on [$master getName]"
    }
    incr cells
    if {$vt eq "SL"} { incr slvt_cells }
}
if {!$cells} { error "$odb_path holds no standard cells" }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
if {$level eq "fia_plane"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    foreach {box halo} $macro_boxes {
        set width [expr {[um [$box dx]] + ($halo eq "NULL" ? 0 : [um [$halo xMin]] + [um [$halo xMax]])}]
        set height [expr {[um [$box dy]] + ($halo eq "NULL" ? 0 : [um [$halo yMin]] + [um [$halo yMax]])}]
        set core_area [expr {$core_area - $width * $height}]
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    figure utilization_pct [format "%.1f/%.1f um2" $cell_area $core_area] \
        [format %.1f $utilization] [format "%.1f+-%.1f" $utilization_target $utilization_band] \
        [expr {abs($utilization - $utilization_target) <= $utilization_band ? "PASS" : "FAIL"}]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# Partitions stand in one row, so each channel is the gap from one copy's
# east edge to the next copy's west edge. Overlapping copies fail as well.
if {$level eq "fia"} {
    if {[llength $partitions] != 4} {
        error "[llength $partitions] fia_plane instances in $odb_path, 4 expected"
    }
    set row {}
    foreach inst $partitions {
        set box [$inst getBBox]
        lappend row [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$inst getName]]
    }
    set row [lsort -real -index 0 $row]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lassign $west -> west_edge west_y west_name
        lassign $east east_edge -> east_y east_name
        if {$west_y != $east_y} { error "$west_name and $east_name are not in one row" }
        set gap [expr {$east_edge - $west_edge}]
        figure channel_um "$west_name/$east_name" [format %.3f $gap] $channel_limit \
            [expr {$gap >= 0 && $gap <= $channel_limit ? "PASS" : "FAIL"}]
    }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
set share [expr {100.0 * $slvt_cells / $cells}]
figure slvt_pct "$slvt_cells/$cells cells" [format %.1f $share] $slvt_limit \
    [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]

puts $out end
close $out
