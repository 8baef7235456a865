# ============================================================================
# hold_shift_slow.tcl : hold repair of scan shift paths at the slow corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

if {[info exists settings(skip_shift_hold)] || [info exists settings(skip_slow_hold)]} {
    read_db $build_dir/6_shift.odb
    write_stage 6_shift_slow
} else {
    repair_hold_stage 6_shift.odb shift 6_shift_slow SS
}
