# ============================================================================
# abstract.tcl : partition LEF and Liberty view of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(CORNER)
set suffix [string tolower $corner]

read_db $build_dir/5_place.odb
read_corner_libs $corner
set ::abstract_view 1
read_sdc $flow_root/$settings(flow_sdc)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$suffix -cell_name $level $build_dir/$level.$suffix.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
