# ============================================================================
# timing.tcl : hand-off netlist, SPEF, SDC and Liberty read back
# ============================================================================

set level    $::env(LEVEL)
set dir      $::env(READBACK_DIR)
set blocks   $::env(READBACK_BLOCKS)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [string tolower $corner]
source [file join [file dirname [info script]] .. .. flow $level settings.tcl]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-8s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] "$name, $::mode $::corner" $detail]
    if {!$ok} { incr ::failures }
}

# Runs a command and returns its warnings and errors
proc complaints {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set log [sta::redirect_string_end]
    set lines [regexp -all -line -inline {^(?:Warning|Error).*$} $log]
    if {$failed} { lappend lines "Error: $message" }
    return $lines
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach vt $settings(vt_list) {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $libs]} { error "no $vt Liberty for corner $corner" }
    foreach lib $libs {
        if {[string match *_250407.* $lib]} { continue }
        read_liberty $lib
    }
}
foreach macro $settings(sram_masters) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $settings(block_masters) {
    read_liberty $blocks/$block/$block.$suffix.lib
}

# Tap, fill and decap cells have no Liberty and link as black boxes.
set problems {}
foreach command [list [list read_verilog $dir/$level.v] [list link_design $level]] {
    foreach line [complaints $command] {
        if {![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} { lappend problems $line }
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} { continue }
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        lappend problems "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
    }
}
verdict "netlist $level.v" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] complaints, first: [lindex $problems 0]" : "read and linked"}]
if {[llength $problems]} { error "netlist unreadable" }
puts "instances [llength [get_cells -hierarchical *]]"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The SDC comes first, because a load set after read_spef is timed wrongly
# until the SPEF is read again.
set problems [complaints [list read_sdc $dir/$level.$mode.sdc]]
verdict "SDC $level.$mode.sdc" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] complaints, first: [lindex $problems 0]" : "read"}]

set problems [complaints [list read_spef $dir/$level.$suffix.spef]]
verdict "SPEF $level.$suffix.spef" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] complaints, first: [lindex $problems 0]" : "read"}]

# A driver without loads has no parasitics to read and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "cannot read the annotation report:\n$annotation"
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} { incr unannotated }
}
verdict "SPEF annotation" [expr {$unannotated == 0}] "$unannotated drivers with loads unannotated"

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated register would read as unconstrained. For this count
# alone scan_en is freed and timed as a core_clk input, as the placement
# gate does.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [sta::redirect_string_end]

# A forwarded clock leaves on a port that carries its own generated clock,
# and OpenSTA lists that port as an unconstrained output. It is no data
# endpoint, so it is set aside.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unconstrained {}
set unclocked {}
set section ""
foreach line [split $setup_log \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set section unconstrained
    } elseif {[regexp {unclocked register} $line]} {
        set section unclocked
    } elseif {[regexp {^  (\S+)$} $line -> name] && $section ne ""} {
        if {$section eq "unconstrained" && $name in $clock_ports} { continue }
        lappend $section $name
    } elseif {[string trim $line] ne ""} {
        error "unparsed line from check_setup: $line"
    }
}
verdict "unconstrained endpoints" [expr {![llength $unconstrained]}] \
    "[llength $unconstrained] [lrange $unconstrained 0 2]"
verdict "unclocked registers" [expr {![llength $unclocked]}] "[llength $unclocked] [lrange $unclocked 0 2]"
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Slack is sign-off's to judge and is only printed.
puts [format "worst setup %.1f ps, worst hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Read after linking, so the netlist keeps its own module. Every port must
# be a pin of the model in the same direction, every output needs an arc,
# and an input without one must be among the level's known ones.
set problems [complaints [list read_liberty $dir/$level.$suffix.lib]]
verdict "Liberty $level.$suffix.lib" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] complaints, first: [lindex $problems 0]" : "read"}]
set model [get_lib_cells -quiet ${level}_$suffix/$level]
if {![llength $model]} { error "$dir/$level.$suffix.lib holds no cell ${level}_$suffix/$level" }

set arcs {}
foreach arc_set [[sta::find_liberty_cell $level] timing_arc_sets] {
    dict lappend arcs [[$arc_set to] name] [$arc_set role]
}

# Inputs without an arc, each for a reason: test_mode is static, the
# partition never reads cfg_wdata, the top's receive clocks end at the
# partitions' views, and the FIA writes header bits 55:34 and 31:0 itself,
# so it never reads them from host_in_data.
if {$level eq "fia_plane"} {
    set known_inputs {test_mode cfg_wdata*}
} else {
    set known_inputs {test_mode serdes?_rx_clk}
    for {set bit 0} {$bit < 56} {incr bit} {
        if {$bit < 32 || $bit > 33} { lappend known_inputs "host_in_data\\\[$bit\\\]" }
    }
}

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set mismatched {}
set silent {}
foreach pin [get_lib_pins ${level}_$suffix/$level/*] {
    set name [get_property $pin name]
    if {$name in {VDD VSS}} { continue }
    if {![dict exists $ports $name] && [llength [dict keys $ports "$name\\\[*"]]} { continue }
    if {![dict exists $ports $name] || [dict get $ports $name] ne [get_property $pin direction]} {
        lappend mismatched $name
    }
    dict unset ports $name
    if {[dict exists $arcs $name]} { continue }
    set known 0
    foreach pattern $known_inputs {
        if {[string match $pattern $name] && [get_property $pin direction] eq "input"} { set known 1 }
    }
    if {!$known} { lappend silent $name }
}
verdict "Liberty pins against ports" [expr {![llength $mismatched] && ![dict size $ports]}] \
    "[llength $mismatched] differ, [dict size $ports] ports without a pin [lrange [dict keys $ports] 0 4]"
verdict "Liberty arcs" [expr {![llength $silent]}] \
    "[dict size $arcs] pins with arcs; without: [llength $silent] [lrange $silent 0 4]"

puts "timing failures $failures"
