# ============================================================================
# floorplan_plane.tcl : plane partition outline, pins and taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_libs
read_corner_libs SS
read_verilog $build_dir/1_synth.v
link_design fia_plane

set ::flow_scan_free 1
read_sdc_strict $flow_root/$settings(flow_sdc)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $settings(die_area) -core_area $settings(core_area) \
    -site $settings(site)
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# SerDes pins face the die's SerDes pins below, and every other port faces
# the top's logic above.
foreach {edge names} $settings(pin_sides) {
    set count [place_edge_pins $edge $names $settings(pin_layer)]
    puts "pins on the $edge edge: $count"
}

# ----------------------------------------------------------------------------
# Ties and taps
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole block.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

tapcell -distance $settings(tap_distance) \
    -tapcell_master $settings(tap_cell) -endcap_master $settings(tap_cell)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set core [[ord::get_db_block] getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "core %.1f um2, cells %.1f um2, utilization %.1f%%" \
    $core_um2 [cell_area] [expr {100.0 * [cell_area] / $core_um2}]]

write_stage 2_floorplan
