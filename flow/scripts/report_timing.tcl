# ============================================================================
# report_timing.tcl : slack by clock for each mode at one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)

read_db $build_dir/$stage.odb
read_corner_libs $corner
read_sdc $flow_root/[dict get $settings(mode_sdc) $mode]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------------
proc slack_by_clock {side} {
    set worst {}
    set total {}
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set clock [$end target_clk]
        set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        if {![dict exists $total $name]} { dict set total $name 0.0 }
        if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
    }
    set lines {}
    foreach name [lsort [dict keys $worst]] {
        lappend lines [format "%-5s %-16s WNS %9.1f ps   TNS %11.1f ps" \
            $side $name [dict get $worst $name] [dict get $total $name]]
    }
    return $lines
}

set report $build_dir/reports/${stage}_${mode}_[string tolower $corner].rpt
set file [open $report w]
puts $file "$::level $stage, mode $mode, corner $corner"
foreach side {max min} {
    foreach line [slack_by_clock $side] {
        puts $file $line
        puts $line
    }
}
close $file

foreach command {
    report_tns
    report_wns
    {check_setup -verbose}
    {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}}
    {report_checks -path_delay min -group_path_count 3}
} {
    tee -file $report -append -quiet $command
}
