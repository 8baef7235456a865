# ============================================================================
# handoff.tcl : parasitics, netlist and constraints of a final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode   $::env(MODE)
set views  $::env(VIEWS)
set out    $::env(HANDOFF_DIR)
set suffix [string tolower $corner]

# The mode's own SDC, as sign-off reads it, with the trees propagated
read_db $build_dir/9_final.odb
read_corner_libs $corner
set ::clock_tree_built 1
read_sdc_strict $flow_root/[dict get $settings(mode_sdc) $mode]
source $platform_dir/setRC.tcl

# OpenROAD writes nothing, and says nothing, for a view it has no data for.
proc written {path} {
    if {![file exists $path] || [file size $path] == 0} { error "$path was not written" }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one extraction rule set, so every corner's SPEF holds the same
# wires. Each is still written from a session of its own corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

if {"spef" in $views} {
    write_spef $out/$level.$suffix.spef
    written $out/$level.$suffix.spef
}

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------
if {"netlist" in $views} {
    write_verilog -include_pwr_gnd $out/$level.pg.v
    written $out/$level.pg.v
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's SDC places port delays against the register nearest each
# clock's mean arrival. Written back here, the chosen pin is named outright,
# so the file reads without the procedure that chose it. The pin is chosen on
# this corner's extracted wires.
if {"sdc" in $views} {
    report_worst_slack -max
    write_sdc -no_timestamp -digits 3 $out/$level.$mode.sdc
    written $out/$level.$mode.sdc
}
