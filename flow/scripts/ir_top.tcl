# ============================================================================
# ir_top.tcl : static IR drop estimate of the placed top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies and layers
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $settings(supply_volts)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# The timer's power has no activity before the workload runs on this
# netlist. Macros take their stated figures, and the rest of the workload's
# power is spread over the standard cells by area.
set macro_mw 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $settings(macro_power_mw) [$master getName]]} {
        set macro_mw [expr {$macro_mw + [dict get $settings(macro_power_mw) [$master getName]]}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set cell_mw [expr {$settings(workload_power_mw) - $macro_mw}]

# analyze_power_grid adds the timer's own power of each instance, at its
# default activity, to the figure given here. That power is taken off each
# share, so the grid carries the workload's power once.
set timer_mw 0.0
set excess_mw 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $settings(macro_power_mw) [$master getName]]} {
        set watts [expr {[dict get $settings(macro_power_mw) [$master getName]] * 1e-3}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set watts 0.0
    } else {
        set watts [expr {$cell_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
    }
    set timer [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set timer_mw [expr {$timer_mw + 1e3 * $timer}]
    if {$timer > $watts} {
        set excess_mw [expr {$excess_mw + 1e3 * ($timer - $watts)}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {max(0.0, $watts - $timer)}]
}
puts [format "power %.1f mW: macros %.1f mW, standard cells %.1f mW" \
    $settings(workload_power_mw) $macro_mw $cell_mw]
puts [format "timer power taken off: %.1f mW, %.1f mW of it above an instance's share and kept" \
    $timer_mw $excess_mw]

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
# Each net is fed at its own bump pins alone.
set summary {}
foreach net {VDD VSS} {
    set sources 0
    foreach bpin [[$block findBTerm $net] getBPins] { incr sources }
    tee -variable report [list analyze_power_grid -net $net -source_type FULL \
        -voltage_file $build_dir/reports/ir_$net.csv \
        -enable_em -em_outfile $build_dir/reports/ir_$net.current.csv]
    regexp {Worstcase IR drop: *([0-9.e+-]+)} $report -> worst
    regexp {Average IR drop *: *([0-9.e+-]+)} $report -> average
    lappend summary [format "%-4s %3d bump pins  worst %5.1f mV (%.2f%%)  average %5.1f mV" $net $sources \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $settings(supply_volts)}] [expr {$average * 1e3}]]
}
puts [join $summary \n]
