# ============================================================================
# final.tcl : fill cells, final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_root/flow/$level/closure.tcl

set ::clock_tree_built 1
load_stage_mode 8_eco.odb SS func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach vt $settings(vt_list) {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v

source $flow_root/flow/scripts/extract.tcl
extract_wires $build_dir/9_final_report.spef
report_stage 9_final
tee -file $build_dir/reports/9_final.rpt -append -quiet {report_clock_skew}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 2400.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/9_final.png
