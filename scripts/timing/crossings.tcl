# ============================================================================
# crossings.tcl : worst slack of each clock crossing
# ============================================================================

set slack_limit 0

set worst {}
foreach path $paths {
    lassign $path launch capture side slack
    if {$launch eq $capture} { continue }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set pair [list $launch $capture]
    if {![dict exists $worst $pair $check] || $slack < [dict get $worst $pair $check]} {
        dict set worst $pair $check $slack
    }
}

foreach pair [lsort [dict keys $worst]] {
    set verdict PASS
    set values {}
    foreach check {setup hold} {
        if {![dict exists $worst $pair $check]} {
            lappend values -
            continue
        }
        set slack [dict get $worst $pair $check]
        lappend values [format %.1f $slack]
        if {$slack < $slack_limit} { set verdict FAIL }
    }
    puts $file [format "%-9s %-5s %-2s %-16s %-16s %9s %9s %6s  %s" \
        crossing $mode $corner {*}$pair {*}$values $slack_limit $verdict]
}
