# ============================================================================
# flat_session.tcl : fia and its partitions timed flat, one corner
# ============================================================================

set script_dir [file dirname [info script]]
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out_dir    $::env(FLAT_OUT)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_netlist   $::env(FLAT_TOP)/layout/final.v
set plane_netlist $::env(FLAT_PLANE)/layout/final.v
set sdc           constraints/fia.$mode.sdc
set platform      $::env(FLOW_HOME)/platforms/asap7
set planes        {u_plane0 u_plane1 u_plane2 u_plane3}

set started [clock seconds]
proc progress {step} {
    puts "flat_session: $step at [expr {[clock seconds] - $::started}] s"
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

set inputs [list $top_netlist $plane_netlist $sdc]
if {$::env(FLAT_SPEF)} {
    set top_spef   $::env(FLAT_TOP)/parasitics/$corner.spef
    set plane_spef $::env(FLAT_PLANE)/parasitics/$corner.spef
    lappend inputs $top_spef $plane_spef
}
foreach path $inputs {
    if {![file readable $path]} { error "missing input $path" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $libs]} { error "no $vt Liberty for corner $corner" }
    foreach lib $libs { read_liberty $lib }
}
foreach sram {fakeram7_64x256 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $plane_netlist
read_verilog $top_netlist
link_design fia

foreach plane $planes {
    set cell [get_cells $plane]
    if {![llength $cell] || [get_property $cell ref_name] ne "fia_plane"
        || ![get_property $cell is_hierarchical]} {
        error "$plane is not a linked copy of fia_plane"
    }
}

# Tap, fill and decap cells have no Liberty and link as black boxes.
set no_model {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} { continue }
    if {[get_property $cell liberty_cell] ne "NULL"} { continue }
    set master [get_property $cell ref_name]
    if {![string match TAPCELL* $master] && ![string match FILLER* $master]
        && ![string match DECAP* $master]} {
        lappend no_model "[get_full_name $cell] ($master)"
    }
}
if {[llength $no_model]} {
    error "[llength $no_model] instances without a timing model: [lrange $no_model 0 9]"
}

progress linked

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read before the parasitics, because a load set after
# read_spef is timed wrongly until the SPEF is read again. Its port delays
# follow a reference pin, so they still come right once the SPEF is in.
# Names inside the partitions match nothing in the top's own runs, where
# each partition is a Liberty view, so they stand in a flat-only SDC read
# after the mode's own.
set ::clock_tree_built 1
set flat_sdc constraints/fia.flat_$mode.sdc
if {![file exists $flat_sdc]} { error "missing input $flat_sdc" }
sta::redirect_string_begin
set failed [catch {
    read_sdc $sdc
    read_sdc $flat_sdc
} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} { error "read_sdc $sdc $flat_sdc: $message" }
set warnings [regexp -all -line -inline {^Warning.*$} $sdc_log]
if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
}

progress "constraints read"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A net or instance of the SPEF that the netlist lacks is only a warning,
# and is raised as an error here.
if {$::env(FLAT_SPEF)} {
    sta::redirect_string_begin
    set failed [catch {
        read_spef $top_spef
        foreach plane $planes {
            read_spef -path $plane $plane_spef
        }
    } message]
    set spef_log [sta::redirect_string_end]
    puts [join [lrange [split $spef_log \n] 0 49] \n]
    if {$failed} { error "read_spef: $message" }
    set warnings [regexp -all -line -inline {^Warning.*$} $spef_log]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings while reading the SPEF:\n[join [lrange $warnings 0 19] \n]"
    }
}

# A driver without loads (an unused input bit, a spare tie cell) has no
# parasitics to read and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "cannot read the annotation report:\n$annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    if {!$::env(FLAT_SPEF)} {
        lappend unannotated $name
        continue
    }
    if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
    } else {
        set net [get_nets -quiet $name]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 1}]
    }
    if {$loads > 0} { lappend unannotated $name }
}

# ----------------------------------------------------------------------------
# Register clocks
# ----------------------------------------------------------------------------
# Registers by level (top or u_planeN), clock and latency from the clock
# port, in ps. Clock gates are level sensitive and are left out.
report_worst_slack -max
progress "timing updated"
set registers {}
set unclocked {}
set multiclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [string last / $name]-1]
    set level [expr {[regexp {^(u_plane\d)/} $instance -> plane] ? $plane : "top"}]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked $instance
        continue
    }
    if {[llength $clocks] > 1} {
        lappend multiclocked $instance
        continue
    }
    set clock [get_name $clocks]
    set latency [expr {[get_property $pin arrival_max_rise] - [ps [$clocks time rise]]}]
    dict set registers $instance [list $level $clock $latency]
}

progress "register clocks found"

# ----------------------------------------------------------------------------
# Paths by launch clock
# ----------------------------------------------------------------------------
# For every launch clock, the worst setup and the worst hold path into each
# endpoint: {launch capture min|max slack start_instance end_instance}
set paths {}
if {"crossings" in $::env(FLAT_PARTS) || "clocks" in $::env(FLAT_PARTS)} {
    foreach clock [all_clocks] {
        set launch [get_name $clock]
        set ends [find_timing_paths -from $clock -path_delay min_max \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            set target [$end target_clk]
            if {$target eq "NULL"} { continue }
            set start [get_full_name [[[$end path] start_path] pin]]
            set finish [get_full_name [$end pin]]
            lappend paths [list $launch [get_name $target] [$end min_max] [ps [$end slack]] \
                [string range $start 0 [string last / $start]-1] \
                [string range $finish 0 [string last / $finish]-1]]
        }
    }
}

progress "paths found"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Every part writes its figures to PART.MODE.CORNER.txt and ends the file
# with the word end, so a part cut short is seen as such.
proc figure {file kind name scope value limit verdict} {
    global mode corner
    puts $file [format "%-9s %-5s %-2s %-22s %-18s %9s %6s  %s" \
        $kind $mode $corner $name $scope $value $limit $verdict]
}

proc session_figures {file} {
    global unclocked unannotated
    figure $file session unclocked_registers - [llength $unclocked] 0 \
        [expr {[llength $unclocked] ? "FAIL" : "PASS"}]
    figure $file session unannotated_drivers - [llength $unannotated] 0 \
        [expr {[llength $unannotated] ? "FAIL" : "PASS"}]
}

foreach part $::env(FLAT_PARTS) {
    set file [open $out_dir/$part.$mode.$corner.txt w]
    session_figures $file
    source $script_dir/$part.tcl
    puts $file end
    close $file
    progress "$part written"
}

if {[llength $unclocked]} {
    puts "unclocked registers (first 20 of [llength $unclocked]):"
    puts "  [join [lrange $unclocked 0 19] "\n  "]"
}
if {[llength $unannotated]} {
    puts "unannotated drivers with loads (first 20 of [llength $unannotated]):"
    puts "  [join [lrange $unannotated 0 19] "\n  "]"
}
