# ============================================================================
# hold_func_slow.tcl : hold repair of functional paths at the slow corner
# ============================================================================
# A session loads one corner, because with two the divided clocks take the
# slow corner's latency at the fast one too. Skew between trees grows with
# cell delay, so some hold misses are largest at the slow corner.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

if {[info exists settings(skip_slow_hold)]} {
    read_db $build_dir/6_hold.odb
    write_stage 6_hold_slow
} else {
    repair_hold_stage 6_hold.odb func 6_hold_slow SS
}
