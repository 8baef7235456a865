# ============================================================================
# eco_speed.tcl : faster Vt for cells on setup misses of the routed database
# ============================================================================
# Runs on the routed database at the slow corner in func, before the hold
# ECO. A cell on a path that misses setup on extracted wires takes a faster
# Vt of the same cell, whose footprint and pins are the same, so no wire
# changes (repair_timing with Vt swaps alone). Extraction drops the
# router's patch wires, so the session that extracts writes only the list
# of swaps, and a second session (CHECK=apply), which extracts nothing,
# applies it and writes the database.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set swaps_path $build_dir/reports/8_speed_swaps.txt

set ::clock_tree_built 1
load_stage_mode $::env(INPUT).odb SS func
set block [ord::get_db_block]
set db [ord::get_db]

if {$::env(CHECK) eq "apply"} {
    set file [open $swaps_path]
    set swaps [split [string trim [read $file]] \n]
    set swaps [lsearch -all -inline -not -exact $swaps ""]
    close $file
    foreach entry $swaps {
        if {$entry eq ""} { continue }
        lassign $entry name original changed
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $original} {
            error "swap list does not match the database at $name"
        }
        $inst swapMaster [$db findMaster $changed]
    }
    puts "cells on a faster Vt: [llength $swaps]"
    write_db $build_dir/$::env(OUTPUT).odb
    exit
}

source $flow_root/flow/scripts/extract.tcl
extract_wires $build_dir/8_speed.spef

# Each round takes the cells of the worst path into each endpoint that
# misses setup by the margin or more, and gives every one that is not yet
# on SLVT the next faster Vt (RVT to LVT, LVT to SLVT), hold repair's
# delay cells excepted. On the routed partition with a margin of 150 ps
# as a trial, three rounds took 413 cells and the worst slack from +22.5
# to +126.7 ps on timing without wire parasitics (run speed-probe-1, before
# the SPEF was read back). Cells are swapped
# through the database; repair_timing's Vt move crashed in the global
# router's callback on a database without global routes.
set faster {R L L SL}
set first {}
for {set round 1} {$round <= 3} {incr round} {
    # Any report between finding the paths and reading them frees them.
    report_worst_slack -max
    set paths [find_timing_paths -path_delay max -slack_max $settings(setup_margin) \
        -group_path_count 20000 -endpoint_path_count 1]
    puts "round $round: [llength $paths] endpoints within $settings(setup_margin) ps of setup"
    # Paths are read in full before the first swap, since a swap frees them.
    set names {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} { continue }
            dict set names [[[sta::sta_to_db_pin $pin] getInst] getName] 1
        }
    }
    set count 0
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "FIRM"} { continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} { continue }
        # Hold repair's delay cells keep their Vt.
        if {[string match HB* $master]} { continue }
        set next [$db findMaster $base[dict get $faster $vt]]
        if {$next eq "NULL"} { continue }
        if {![dict exists $first $name]} { dict set first $name $master }
        $inst swapMaster $next
        incr count
    }
    puts "round $round: cells swapped to a faster Vt: $count"
    if {$count == 0} { break }
}
puts "after the swaps, on the extracted wires:"
report_worst_slack -max
report_tns

# A cell swapped twice keeps its first master as the original.
set file [open $swaps_path w]
dict for {name original} $first {
    puts $file [list $name $original [[[$block findInst $name] getMaster] getName]]
}
close $file
puts "cells on a faster Vt: [dict size $first]"
