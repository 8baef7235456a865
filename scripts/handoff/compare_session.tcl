# ============================================================================
# compare_session.tcl : top timed through the partition's views, one corner
# ============================================================================

set mode     $::env(COMPARE_MODE)
set corner   $::env(COMPARE_CORNER)
set top      $::env(COMPARE_TOP)
set plane    $::env(COMPARE_PLANE)
set out_dir  $::env(COMPARE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [string tolower $corner]

proc ps {seconds} { return [expr {$seconds * 1e12}] }

proc figure {file kind name scope value limit verdict} {
    global mode corner
    puts $file [format "%-9s %-5s %-2s %-22s %-18s %9s %6s  %s" \
        $kind $mode $corner $name $scope $value $limit $verdict]
}

set inputs [list $top/fia.v $top/fia.$suffix.spef $top/fia.$mode.sdc $plane/fia_plane.$suffix.lib]
foreach path $inputs {
    if {![file readable $path]} { error "missing input $path" }
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
        if {[string match *_250407.* $lib]} { continue }
        read_liberty $lib
    }
}
foreach sram {fakeram7_64x256 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $plane/fia_plane.$suffix.lib
read_verilog $top/fia.v
link_design fia

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
sta::redirect_string_begin
set failed [catch {
    read_sdc $top/fia.$mode.sdc
    read_spef $top/fia.$suffix.spef
} message]
set log [sta::redirect_string_end]
if {$failed} { error "reading the SDC and SPEF: $message" }
set warnings [regexp -all -line -inline {^Warning.*$} $log]
if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading the SDC and SPEF:\n[join [lrange $warnings 0 9] \n]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set boundary_input_option -to
set file [open $out_dir/boundary.$mode.$corner.txt w]
source [file join [file dirname [info script]] .. timing boundary.tcl]
puts $file end
close $file
