# ============================================================================
# abstract.tcl : partition LEF and Liberty view of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(CORNER)
set suffix [string tolower $corner]
set stage $::env(STAGE)
set name $::env(VIEW)

read_db $build_dir/$stage.odb
read_corner_libs $corner
set ::abstract_view 1
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $flow_root/$settings(flow_sdc)
source $platform_dir/setRC.tcl

# The top is built against views written after global routing, and signed
# off against views of the routed partition.
if {$stage eq "9_final"} {
    source $flow_root/flow/scripts/extract.tcl
    extract_wires $build_dir/$name.$suffix.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
}

write_timing_model -library_name ${level}_$suffix -cell_name $level $build_dir/$name.$suffix.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$name.lef
}
