# ============================================================================
# supply_netlist.tcl : netlist with supply pins read back
# ============================================================================

set level    $::env(LEVEL)
set dir      $::env(READBACK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. .. flow $level settings.tcl]

suppress_msg 1212
foreach vt $settings(vt_list) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $settings(sram_masters) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $settings(block_masters) {
    read_liberty $::env(READBACK_BLOCKS)/$block/$block.ss.lib
}

read_verilog $dir/$level.pg.v
link_design $level
set supplies [llength [get_ports -quiet {VDD VSS}]]
puts [format "%-8s %-34s %s" [expr {$supplies == 2 ? "PASS" : "FAIL"}] "netlist $level.pg.v" \
    "$supplies of 2 supply ports"]
puts "instances [llength [get_cells -hierarchical *]]"
puts "supply failures [expr {$supplies == 2 ? 0 : 1}]"
