# ============================================================================
# pdn_top.tcl : top mesh and macro grids
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps for the cells, M7 straps to lift the
# supply, and the M8 and M9 mesh that carries it across the die.
define_pdn_grid -name core -voltage_domains CORE -pins $settings(supply_pin_layer)

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 43.2 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 43.2 -offset 8.0

# The default via arrays break the cut spacing rules between M6 and M7 and
# between M8 and M9, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The partitions' M6 pins meet the M7 straps above them.
define_pdn_grid -name partitions -macro -cells $settings(block_masters) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' M4 pins meet the M5 straps above them.
define_pdn_grid -name srams -macro -cells $settings(sram_masters) -voltage_domains CORE \
    -halo [lrepeat 4 $settings(macro_halo)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Cells are not on their rows yet, so only the grid itself is checked here.
# Placement checks the cells' connections.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
