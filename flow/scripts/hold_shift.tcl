# ============================================================================
# hold_shift.tcl : hold repair of scan shift paths
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

if {[info exists settings(skip_shift_hold)]} {
    read_db $build_dir/6_hold_slow.odb
    write_stage 6_shift
} else {
    repair_hold_stage 6_hold_slow.odb shift 6_shift
}
