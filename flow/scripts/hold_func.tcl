# ============================================================================
# hold_func.tcl : hold repair of functional paths
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl
repair_hold_stage 6_cts.odb func 6_hold
