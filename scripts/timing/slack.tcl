# ============================================================================
# slack.tcl : worst setup and hold slack by clock group
# ============================================================================

set slack_limit 0

set worst {}
foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set target [$end target_clk]
    set group [expr {$target eq "NULL" ? "unclocked" : [get_name $target]}]
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set slack [ps [$end slack]]
    if {![dict exists $worst $check $group] || $slack < [dict get $worst $check $group]} {
        dict set worst $check $group $slack
    }
}

foreach check {setup hold} {
    if {![dict exists $worst $check]} {
        figure $file slack "$check, any clock" - missing $slack_limit FAIL
        continue
    }
    foreach group [lsort [dict keys [dict get $worst $check]]] {
        set slack [dict get $worst $check $group]
        figure $file slack "$check $group" - [format %.1f $slack] $slack_limit \
            [expr {$slack >= $slack_limit ? "PASS" : "FAIL"}]
    }
}
