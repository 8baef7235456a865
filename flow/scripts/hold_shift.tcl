# ============================================================================
# hold_shift.tcl : hold repair of scan shift paths
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
repair_hold_stage 6_hold.odb shift 6_shift
