# ============================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set open_items 0
set pending {}
set pending_used {}

# A miss whose key stands in the pending list is printed as OPEN and does
# not fail the run. Keys are floorplan_CHECK_LEVEL.
proc result {ok name detail} {
    global failures open_items pending pending_used level
    if {$ok} {
        set verdict PASS
    } elseif {[info exists level] && [dict exists $pending floorplan_${name}_$level]} {
        set key floorplan_${name}_$level
        set verdict OPEN
        incr open_items
        dict set pending_used $key 1
        append detail " (pending: [dict get $pending $key])"
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s  %-28s %s" $verdict $name $detail]
}

proc finish {} {
    global failures open_items
    if {$failures} {
        puts "$failures check(s) failed, $open_items open"
    } elseif {$open_items} {
        puts "all checks passed or open, $open_items open"
    } else {
        puts "all checks passed"
    }
    exit [expr {$failures ? 1 : 0}]
}

proc um {value} { return [ord::dbu_to_microns $value] }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(LEVEL)]} {
    result 0 inputs "LEVEL is not set (fia_plane or fia)"
    finish
}
set level $::env(LEVEL)
set odb_path [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/$level/5_place.odb"}]
set settings_path $root/flow/$level/settings.tcl
set limits_path $root/signoff/$level.limits.toml

foreach path [list $odb_path $settings_path $limits_path] {
    if {![file readable $path]} {
        result 0 inputs "missing $path"
        finish
    }
}
source $settings_path
if {[catch {read_db $odb_path} message]} {
    result 0 inputs "cannot read $odb_path: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    result 0 inputs "$odb_path holds no block"
    finish
}
result 1 inputs "$odb_path"

# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
# A missing list holds nothing pending, unless PENDING names it. Rows with a
# colon in the key belong to signoff, and rows of the other level are left
# alone.
set pending_path [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/signoff/pending"}]
if {[file exists $pending_path]} {
    set file [open $pending_path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        regexp {^(\S+)\s*(.*)$} $line -> key reason
        if {[string match floorplan_*_$level $key] && [string first : $key] < 0} {
            dict set pending $key $reason
        }
    }
    close $file
    result 1 pending "[dict size $pending] rows for $level in $pending_path"
} elseif {[info exists ::env(PENDING)]} {
    result 0 inputs "missing $pending_path"
    finish
}

set core [$block getCoreArea]
set die [$block getDieArea]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
result [expr {!$unplaced}] placed "[llength [$block getInsts]] instances, $unplaced not placed"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set limits [read [open $limits_path]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> locked_layer]} {
    result 0 routing_layer "no top_layer in $limits_path"
} else {
    result [expr {$settings(max_routing_layer) eq $locked_layer}] routing_layer \
        "settings $settings(max_routing_layer), specification $locked_layer"
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $settings(max_routing_layer)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
result [expr {![llength $high]}] signal_pin_layers \
    "[llength $high] signal pins above $settings(max_routing_layer) [lrange $high 0 4]"

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} { continue }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
result [expr {[dict keys $supply_layers] eq [list $settings(supply_pin_layer)]}] supply_pin_layer \
    "supply pins on [dict keys $supply_layers], planned $settings(supply_pin_layer)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {![llength $macros]} {
    # The band allows for the clock tree and the hold and timing repair
    # still to come, which add 2 to 6 points before the final figure.
    set utilization [expr {$cell_area / $core_area}]
    lassign $settings(utilization_band) low high
    result [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%.1f%% of %.1f um2 core, band %.0f%% to %.0f%%, target %.0f%%" \
            [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}] \
            [expr {100 * $settings(target_utilization)}]]
} else {
    set free [expr {$core_area - $macro_area}]
    result 1 utilization [format "%.1f%% of the %.1f um2 outside macros (not bound)" \
        [expr {100 * $cell_area / $free}] $free]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
if {![llength $macros]} {
    result 1 macros "none at this level"
} else {
    set halo [ord::microns_to_dbu $settings(macro_halo)]
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    result [expr {![llength $outside]}] macros_in_core "[llength $macros] macros, outside: $outside"

    # Macros may abut (the plane queue stacks do) but never overlap.
    set overlaps {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach other $macros {
            if {[$other getName] <= [$inst getName]} { continue }
            set obox [$other getBBox]
            if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
                [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
                lappend overlaps "[$inst getName] [$other getName]"
            }
        }
    }
    result [expr {![llength $overlaps]}] macro_overlaps "overlapping: $overlaps"

    # No standard cell in a halo. Rows are cut on the site grid, so a cell
    # may reach a fraction of a site into it.
    set slack [ord::microns_to_dbu 0.054]
    set intruders {}
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo + $slack}]
        set y0 [expr {[$box yMin] - $halo + $slack}]
        set x1 [expr {[$box xMax] + $halo - $slack}]
        set y1 [expr {[$box yMax] + $halo - $slack}]
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} { continue }
            set obox [$other getBBox]
            if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
                lappend intruders "[$other getName] in [$inst getName]"
            }
        }
    }
    result [expr {![llength $intruders]}] macro_halos \
        "[llength $intruders] cells inside a halo of $settings(macro_halo) um [lrange $intruders 0 2]"

    # Partitions unmirrored; SRAMs standing, each pin edge facing another
    # SRAM's across a channel
    set wrong {}
    set pin_edges {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set orient [$inst getOrient]
        if {$master in $settings(block_masters)} {
            if {$orient ne "R0"} { lappend wrong "[$inst getName] $orient" }
            continue
        }
        if {$orient ni {R0 MY}} {
            lappend wrong "[$inst getName] $orient"
            continue
        }
        set box [$inst getBBox]
        set edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
        lappend pin_edges [list $inst $orient $edge [$box yMin] [$box yMax]]
    }
    set lonely {}
    foreach entry $pin_edges {
        lassign $entry inst orient edge y0 y1
        set faced 0
        foreach other $pin_edges {
            lassign $other oinst oorient oedge oy0 oy1
            if {$oorient eq $orient || $oy0 >= $y1 || $oy1 <= $y0} { continue }
            set gap [expr {$orient eq "R0" ? $edge - $oedge : $oedge - $edge}]
            if {$gap > 0 && $gap <= [ord::microns_to_dbu 20]} { set faced 1 }
        }
        if {!$faced} { lappend lonely [$inst getName] }
    }
    result [expr {![llength $wrong]}] macro_orientation "wrong: $wrong"
    result [expr {![llength $lonely]}] sram_pins_facing \
        "[llength $pin_edges] SRAMs, not facing a partner within 20 um: $lonely"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set expected [expr {[string match serdes* $name] ? "south" : "north"}]
    set side [pin_side $bterm]
    if {$side ne $expected} { lappend misplaced "$name $side" }
    incr checked
}
result [expr {![llength $misplaced]}] pin_sides \
    "$checked pins, SerDes south and the rest north, wrong: [llength $misplaced] [lrange $misplaced 0 4]"

# At the top each SerDes die pin lies straight below its partition pin,
# which the port buffer's other net reaches.
if {[llength $settings(block_masters)]} {
    set offset {}
    set pairs 0
    foreach bterm [$block getBTerms] {
        if {![string match serdes* [$bterm getName]]} { continue }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set found 0
        set iterms [[$bterm getNet] getITerms]
        foreach iterm $iterms {
            if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { continue }
            set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
            lappend iterms {*}[[[[$iterm getInst] findITerm $other] getNet] getITerms]
        }
        foreach iterm $iterms {
            if {![[[$iterm getInst] getMaster] isBlock]} { continue }
            lassign [$iterm getAvgXY] ok ix iy
            if {abs($ix - $x) <= [ord::microns_to_dbu 0.1]} { set found 1 }
        }
        if {!$found} { lappend offset [$bterm getName] }
        incr pairs
    }
    result [expr {![llength $offset]}] serdes_below_partition \
        "$pairs SerDes pins, not below their partition pin: [llength $offset] [lrange $offset 0 4]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Follows a net through buffers and inverters to the SI pins, latches and
# ports it reaches
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block "[$inst getName]/$pin"]
            }
        }
    }
    return $found
}

# The port or clock mux behind a flop's clock gates and buffers,
# remembered for each clock net
proc clock_root {inst} {
    global clock_roots
    set net [[$inst findITerm CLK] getNet]
    set start [$net getName]
    if {[info exists clock_roots($start)]} { return $clock_roots($start) }
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} {
            set root [$net getName]
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set root [$driver getName]
            break
        }
    }
    set clock_roots($start) $root
    return $root
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set core_root [lindex $settings(scan_trees) 0]

# Each chain runs from its scan input to its scan output, starts and ends
# on core_clk and has a negative-level latch on the launching flop's clock
# net wherever it changes tree.
set in_chains 0
set problems {}
set lengths {}
set latch_count 0
set crossings 0
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
    set port_index [expr {$settings(scan_port_first) + $chain}]
    set start [$block findBTerm $settings(scan_in_port)\[$port_index\]]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend problems "chain $chain has no input port"
        continue
    }
    set net [$start getNet]
    set length 0
    set first ""
    set last ""
    set end ""
    set latch ""
    while {1} {
        set next [chain_successors $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set latches [lsearch -all -inline -index 0 $next latch]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] + [llength $latches] == 1 && [llength $latches]} {
            set latch [lindex $latches 0 1]
            incr latch_count
            if {![string match DLL* [[$latch getMaster] getName]]} {
                lappend problems "latch [$latch getName] is [[$latch getMaster] getName], not negative-level"
            }
            if {$last eq "" || [[$latch findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
                lappend problems "latch [$latch getName] is not on the clock net of the flop before it"
            }
            set net [[$latch findITerm Q] getNet]
        } elseif {[llength $flops] + [llength $latches] == 1} {
            set flop [lindex $flops 0 1]
            if {$last ne "" && [clock_root $flop] ne [clock_root $last]} {
                incr crossings
                if {$latch eq ""} {
                    lappend problems "no lockup latch between [$last getName] and [$flop getName]"
                }
            } elseif {$latch ne ""} {
                lappend problems "latch [$latch getName] stands inside one tree"
            }
            if {$first eq ""} { set first $flop }
            set last $flop
            set latch ""
            incr length
            set net [[$last findITerm QN] getNet]
            if {$length > $scan_flops} { break }
        } elseif {[llength $flops] + [llength $latches] == 0 && [llength $ports]} {
            # The last flop may also drive a functional output.
            set end [lindex [lsearch -all -inline -glob [lmap port $ports {lindex $port 1}] \
                $settings(scan_out_port)\\\[*] 0]
            break
        } else {
            lappend problems "chain $chain forks or stops after $length flops"
            break
        }
    }
    incr in_chains $length
    lappend lengths $length
    if {$end ne "$settings(scan_out_port)\[$port_index\]"} {
        lappend problems "chain $chain ends at '$end'"
    }
    if {$last ne "" && [string match $settings(sync_first_stage) [$last getName]]} {
        lappend problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    foreach inst [list $first $last] {
        if {$inst ne "" && [clock_root $inst] ne $core_root} {
            lappend problems "chain $chain starts or ends on [$inst getName], clocked from [clock_root $inst]"
        }
    }
}
result [expr {![llength $problems]}] scan_chains \
    "$settings(scan_chains) chains on $settings(scan_in_port)\[$settings(scan_port_first)+\], $crossings tree changes, $latch_count lockup latches [join [lrange $problems 0 9] {; }]"
result [expr {$in_chains == $scan_flops}] scan_coverage "$in_chains of $scan_flops scan flops in chains"

# Chains of a level may differ by 1% of the shortest.
set longest [tcl::mathfunc::max {*}[concat 0 $lengths]]
set shortest [tcl::mathfunc::min {*}[concat $longest $lengths]]
result [expr {$shortest > 0 && $longest - $shortest <= 0.01 * $shortest}] scan_balance \
    [format "lengths %s, %d to %d, spread %.2f%% of the shortest, limit 1%%" $lengths $shortest $longest \
        [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]

# Every scan enable pin hangs on scan_en, through buffers at most
set enable_net [[$block findBTerm scan_en] getNet]
set reached 0
set nets [list $enable_net]
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
            incr reached
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
result [expr {$reached == $scan_flops}] scan_enable "$reached of $scan_flops SE pins on scan_en"

# At the top, chains 0 to 15 pass through the partitions.
if {[llength $settings(block_masters)]} {
    set broken {}
    for {set chain 0} {$chain < $settings(scan_port_first)} {incr chain} {
        set plane [expr {$chain / 4}]
        set bit [expr {$chain % 4}]
        set start [$block findBTerm $settings(scan_in_port)\[$chain\]]
        set targets [lsearch -all -inline -index 0 [chain_successors [$start getNet]] block]
        if {[lindex $targets 0 1] ne "u_plane$plane/scan_in\[$bit\]"} {
            lappend broken "scan_in\[$chain\]"
        }
    }
    result [expr {![llength $broken]}] partition_chains \
        "$settings(scan_port_first) chains through the partitions, broken: $broken"
}

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
# The placed netlist is shifted through every chain. At the top the
# partitions are simulated from the placed partition's netlist, so the
# partition is checked first.
set netlist [file rootname $odb_path].v
write_verilog $netlist
set flush_args [list $level $netlist]
if {$level eq "fia"} {
    set plane_netlist [expr {[info exists ::env(PLANE_NETLIST)] ? $::env(PLANE_NETLIST) : "$root/build/fia_plane/5_place.v"}]
    lappend flush_args $plane_netlist
}
set failed [catch {exec $root/scripts/scan_flush/run.sh {*}$flush_args 2>@1} flush_log]
set summary [lsearch -all -inline -regexp [split $flush_log \n] {^(SCAN FLUSH|chain |\d+ shifts)}]
result [expr {!$failed && [lsearch -exact $summary "SCAN FLUSH PASS"] >= 0}] scan_flush \
    "[join [lrange $summary end-1 end] {, }] ([llength [lsearch -all $summary {chain *}]] chain lines)"
foreach line $summary { puts "      $line" }

# ----------------------------------------------------------------------------
# Stale pending rows
# ----------------------------------------------------------------------------
# A row under which nothing fails must be removed from the list.
foreach key [dict keys $pending] {
    if {![dict exists $pending_used $key]} {
        incr failures
        puts [format "%-4s  %-28s %s" FAIL pending_row "$key lists nothing that fails here, remove the row"]
    }
}

finish
