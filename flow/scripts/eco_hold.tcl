# ============================================================================
# eco_hold.tcl : slower Vt for flops that launch the last hold misses
# ============================================================================
# Runs on the routed database, one check, mode and corner a session. A flop
# that launches a path still short of hold on extracted wires takes the
# next slower Vt of the same cell, whose footprint and pins are the same,
# so no wire changes. A slow-corner session drops every swap whose flop
# then launches a setup miss, and the last session applies the swaps.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set swaps_path $build_dir/reports/8_eco_swaps.txt

set ::clock_tree_built 1
load_stage_mode $::env(INPUT).odb $corner $mode
set block [ord::get_db_block]
set db [ord::get_db]

# Every session starts from the routed database with the swaps so far.
# Extraction drops the router's patch wires, so only the last session,
# which extracts nothing, writes a database.
set swaps {}
if {[file exists $swaps_path]} {
    set file [open $swaps_path]
    set swaps [split [string trim [read $file]] \n]
    close $file
}
foreach entry $swaps {
    lassign $entry name original changed
    [$block findInst $name] swapMaster [$db findMaster $changed]
}
if {$::env(CHECK) eq "apply"} {
    puts "flops on a slower Vt: [llength $swaps]"
    write_db $build_dir/$::env(OUTPUT).odb
    exit
}

source $flow_root/flow/scripts/extract.tcl
extract_wires $build_dir/$::env(OUTPUT)_${::env(CHECK)}_${mode}_$corner.spef

set slower {SL L L R}

# ----------------------------------------------------------------------------
# Hold at a fast corner
# ----------------------------------------------------------------------------
if {$::env(CHECK) eq "hold"} {
    set swapped {}
    foreach path [find_timing_paths -path_delay min -slack_max $settings(eco_hold_margin) \
            -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} { continue }
        set inst [[sta::sta_to_db_pin $start] getInst]
        # Fixed cells are the dividers' clock sources.
        if {[$inst getPlacementStatus] eq "FIRM"} { continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} { continue }
        set next [$db findMaster $base[dict get $slower $vt]]
        if {$next eq "NULL"} { continue }
        $inst swapMaster $next
        lappend swapped [list [$inst getName] $master [$next getName]]
        puts [format "%s: %s to %s, hold %.1f ps to %s" [$inst getName] $master [$next getName] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set file [open $swaps_path a]
    foreach entry $swapped { puts $file $entry }
    close $file
    puts "flops swapped to a slower Vt ($mode, $corner): [llength $swapped]"
}

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
if {$::env(CHECK) eq "setup"} {
    set kept {}
    set dropped 0
    foreach entry $swaps {
        lassign $entry name original
        if {[llength [find_timing_paths -path_delay max -from [get_cells $name] -slack_max 0.0]]} {
            incr dropped
            puts "$name: stays $original, it would launch a setup miss"
            continue
        }
        lappend kept $entry
    }
    set file [open $swaps_path w]
    foreach entry $kept { puts $file $entry }
    close $file
    puts "swaps dropped for setup: $dropped"
}
