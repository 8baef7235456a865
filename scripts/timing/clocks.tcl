# ============================================================================
# clocks.tcl : insertion delay and skew at register clock pins
# ============================================================================

# ----------------------------------------------------------------------------
# Limits, ps
# ----------------------------------------------------------------------------
set insertion_limits {
    {core top}           350
    {core partition}     600
    {divided top}        420
    {divided partition}  700
}
set skew_level_limit     80
set skew_hierarchy_limit 100
set skew_divided_limit   80

proc clock_kind {clock} {
    if {$clock eq "core_clk"} { return core }
    if {$clock eq "host_clk" || [string match *link_clk* $clock]} { return divided }
    return other
}

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------
# The divider flops are clocked from early taps on purpose, about 220 ps
# ahead of the registers that feed them, so they are left out of the skew
# figures. Their paths are still judged by slack. The rest of each link
# divider is on the ordinary tree and stays in.
set early_taps {
    u_clocking.host_divider_q*
    u_plane[0-3]/u_link_divider.phase*
}

proc early_tap {instance} {
    foreach pattern $::early_taps {
        if {[string match $pattern $instance]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
figure $file clock multiclocked_registers - [llength $multiclocked] 0 \
    [expr {[llength $multiclocked] ? "FAIL" : "PASS"}]

set insertion {}
dict for {instance register} $registers {
    lassign $register level clock latency
    set key [list $clock $level]
    if {![dict exists $insertion $key] || $latency > [dict get $insertion $key]} {
        dict set insertion $key $latency
    }
}

# Every level must show core_clk and its divided clock.
set expected {{core_clk top} {host_clk top}}
foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
    lappend expected [list core_clk $plane] [list *link_clk* $plane]
}
foreach pattern $expected {
    if {![llength [lsearch -all -inline [dict keys $insertion] $pattern]]} {
        lassign $pattern clock level
        figure $file insertion $clock $level missing - FAIL
    }
}

foreach key [lsort [dict keys $insertion]] {
    lassign $key clock level
    set kind [clock_kind $clock]
    if {$kind eq "other"} { continue }
    set limit [dict get $insertion_limits [list $kind [expr {$level eq "top" ? "top" : "partition"}]]]
    set latency [dict get $insertion $key]
    figure $file insertion $clock $level [format %.1f $latency] $limit \
        [expr {$latency <= $limit ? "PASS" : "FAIL"}]
}

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------
# Skew is taken where registers exchange data, over the worst setup and the
# worst hold path into every register from each launch clock, as the
# difference of the late clock arrivals at both ends.
set skew {}
foreach path $paths {
    lassign $path launch capture side slack start finish
    if {![dict exists $registers $start] || ![dict exists $registers $finish]} { continue }
    if {[early_tap $start] || [early_tap $finish]} { continue }
    lassign [dict get $registers $start] start_level start_clock start_latency
    lassign [dict get $registers $finish] finish_level finish_clock finish_latency

    set levels [lsort -unique [list $start_level $finish_level]]
    if {$start_clock eq $finish_clock} {
        set name $start_clock
        set limit [expr {[llength $levels] == 1 ? $skew_level_limit : $skew_hierarchy_limit}]
    } elseif {[lsort [list [clock_kind $start_clock] [clock_kind $finish_clock]]] eq {core divided}} {
        set divided [expr {$start_clock eq "core_clk" ? $finish_clock : $start_clock}]
        set name core_clk/$divided
        set limit $skew_divided_limit
    } else {
        continue
    }

    set key [list $name [join $levels /] $limit]
    set value [expr {abs($finish_latency - $start_latency)}]
    if {![dict exists $skew $key] || $value > [dict get $skew $key]} {
        dict set skew $key $value
    }
}

set expected {{core_clk top} {core_clk/host_clk top}}
foreach plane {u_plane0 u_plane1 u_plane2 u_plane3} {
    lappend expected [list core_clk $plane] [list core_clk top/$plane] \
        [list core_clk/*link_clk* *$plane]
}
foreach pattern $expected {
    if {![llength [lsearch -all -inline [dict keys $skew] "$pattern *"]]} {
        lassign $pattern name scope
        figure $file skew $name $scope missing - FAIL
    }
}

foreach key [lsort [dict keys $skew]] {
    lassign $key name scope limit
    set value [dict get $skew $key]
    figure $file skew $name $scope [format %.1f $value] $limit \
        [expr {$value <= $limit ? "PASS" : "FAIL"}]
}
