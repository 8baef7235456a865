# ============================================================================
# chains.tcl : scan chain lengths, inversions and lockup latches
# ============================================================================
# Usage: tclsh chains.tcl LEVEL NETLIST PLANE_NETLIST TABLE
# PLANE_NETLIST is read at the top only, and may be "-" for fia_plane.

lassign $argv level netlist plane_netlist table

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Only the pins that can carry a chain are kept: SI, QN and CLK of scan
# flops, D, Q and CLK of latches, A and Y of buffers and inverters, and the
# scan pins of a partition. Bus pins
# of a partition are written as {msb, ..., lsb} concatenations. Clock tree
# dummy loads have no output and are skipped.
proc read_netlist {path prefix} {
    upvar #0 $prefix net
    set file [open $path]
    set text [read $file]
    close $file

    set net(ports) {}
    set net(scan_flops) 0
    set net(unstitched) {}
    set net(blocks) 0
    foreach {- direction range names} [regexp -all -inline -line \
            {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
        foreach name [split [string map {" " ""} $names] ,] {
            if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set net(ports) $name\[$bit\] $direction
                }
            } else {
                dict set net(ports) $name $direction
            }
        }
    }

    set cells 0
    foreach statement [split $text ";"] {
        # A port on a net of another name is written as an assignment,
        # which is followed like a buffer.
        if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
            lappend net(buffer_loads,$source) assign:$target
            set net(output,assign:$target) $target
            set net(inverts,assign:$target) 0
            set net(driver_input,$target) $source
            continue
        }
        if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
            continue
        }
        if {$master in {module input output wire assign}} { continue }
        incr cells
        set name [string trimleft $name \\]
        set connections {}
        foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $pins] {
            dict set connections $pin [string trim $value]
        }
        if {[string match SDFH* $master]} {
            incr net(scan_flops)
            if {![dict exists $connections SI]} {
                lappend net(unstitched) $name
                continue
            }
            lappend net(scan_loads,[dict get $connections SI]) $name
            set net(output,$name) [dict get $connections QN]
            set net(clock,$name) [dict get $connections CLK]
        } elseif {[regexp {^D[HL]Lx} $master]} {
            lappend net(latch_loads,[dict get $connections D]) $name
            set net(output,$name) [dict get $connections Q]
            set net(clock,$name) [dict get $connections CLK]
            set net(master,$name) $master
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [dict exists $connections Y]} {
            lappend net(buffer_loads,[dict get $connections A]) $name
            set net(output,$name) [dict get $connections Y]
            set net(inverts,$name) [string match INV* $master]
            set net(driver_input,[dict get $connections Y]) [dict get $connections A]
        } elseif {$master eq "fia_plane"} {
            incr net(blocks)
            foreach pin {scan_in scan_out} {
                set bits [split [regsub -all {[\s\{\}]} [dict get $connections $pin] ""] ,]
                set width [llength $bits]
                for {set bit 0} {$bit < $width} {incr bit} {
                    set value [lindex $bits [expr {$width - 1 - $bit}]]
                    if {$pin eq "scan_in"} {
                        lappend net(block_loads,$value) [list $name $bit]
                    } else {
                        set net(block_output,$name,$bit) $value
                    }
                }
            }
        }
    }
    set net(cells) $cells
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Scan loads of a net through its buffer tree, each with the inversion of
# the buffers on its way
proc scan_loads {prefix name inverted} {
    upvar #0 $prefix net
    set found {}
    if {[string match {scan_out\[*\]} $name] && [dict exists $net(ports) $name]} {
        lappend found [list port $name $inverted]
    }
    if {[info exists net(scan_loads,$name)]} {
        foreach flop $net(scan_loads,$name) { lappend found [list flop $flop $inverted] }
    }
    if {[info exists net(latch_loads,$name)]} {
        foreach latch $net(latch_loads,$name) { lappend found [list latch $latch $inverted] }
    }
    if {[info exists net(block_loads,$name)]} {
        foreach pin $net(block_loads,$name) { lappend found [list block $pin $inverted] }
    }
    if {[info exists net(buffer_loads,$name)]} {
        foreach buffer $net(buffer_loads,$name) {
            lappend found {*}[scan_loads $prefix $net(output,$buffer) \
                [expr {$inverted ^ $net(inverts,$buffer)}]]
        }
    }
    return $found
}

# A clock net traced back through buffers and inverters, so that a tree
# builder's leaf buffers do not hide a shared clock
proc clock_source {prefix name} {
    upvar #0 $prefix net
    while {[info exists net(driver_input,$name)]} { set name $net(driver_input,$name) }
    return $name
}

# Flops, inverting stages and lockup latches from scan_in[index] to
# scan_out[index]
proc trace_chain {prefix index} {
    upvar #0 $prefix net
    global plane_chain
    set name scan_in\[$index\]
    set flops 0
    set inverting 0
    set latches 0
    set previous ""
    while {1} {
        set loads [scan_loads $prefix $name 0]
        if {[llength $loads] != 1} {
            error "chain $index: net $name reaches [llength $loads] scan loads after $flops flops"
        }
        lassign [lindex $loads 0] kind load inverted
        incr inverting $inverted
        switch $kind {
            port {
                if {$load ne "scan_out\[$index\]"} {
                    error "chain $index: ends on $load after $flops flops"
                }
                return [list $flops $inverting $latches]
            }
            flop {
                incr flops
                incr inverting
                if {$flops > 100000} { error "chain $index: loops through $load" }
                set name $net(output,$load)
                set previous $load
            }
            latch {
                # A lockup latch must be transparent while the launching
                # flop's clock is low. One open while it is high passes the
                # flop's new bit on to a later tree in the same cycle.
                if {![string match DLL* $net(master,$load)]} {
                    error "chain $index: lockup latch $load after $flops flops is $net(master,$load), not a negative-level latch"
                }
                if {$previous eq "" || [clock_source $prefix $net(clock,$load)] ne
                        [clock_source $prefix $net(clock,$previous)]} {
                    error "chain $index: lockup latch $load after $flops flops is not clocked with the flop before it"
                }
                incr latches
                set name $net(output,$load)
                set previous ""
            }
            block {
                lassign $load instance bit
                lassign $plane_chain($bit) length stages inside
                incr flops $length
                incr inverting $stages
                incr latches $inside
                set name $net(block_output,$instance,$bit)
                set previous ""
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Chains of each level
# ----------------------------------------------------------------------------
# A chain that forks, ends early or loops stops the check with its place.
set chains [dict get {fia 24 fia_plane 4} $level]
set lengths {}
set inversions ""
set failure [catch {
    if {$level eq "fia"} {
        read_netlist $plane_netlist plane
        if {[llength $plane(unstitched)]} {
            error "[llength $plane(unstitched)] partition scan flops have no scan input, first [lindex $plane(unstitched) 0]"
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            set plane_chain($bit) [trace_chain plane $bit]
        }
        puts "$plane_netlist: $plane(cells) cells, chains of [join [lmap bit {0 1 2 3} {lindex $plane_chain($bit) 0}] {, }] flops"
    }
    read_netlist $netlist design
    puts "$netlist: $design(cells) cells"

    if {[llength $design(unstitched)]} {
        error "[llength $design(unstitched)] scan flops have no scan input, first [lindex $design(unstitched) 0]"
    }
    set expected $design(scan_flops)
    if {$level eq "fia"} {
        incr expected [expr {$design(blocks) * $plane(scan_flops)}]
    }
    set total 0
    for {set index 0} {$index < $chains} {incr index} {
        lassign [trace_chain design $index] flops inverting latches
        incr total $flops
        puts [format "chain %2d  scan_in\[%d\] to scan_out\[%d\]  %5d flops  %5d inverting stages  %d lockup latches" \
            $index $index $index $flops $inverting $latches]
        set lengths [linsert $lengths 0 "16'd$flops"]
        set inversions [expr {$inverting % 2}]$inversions
    }
    if {$total != $expected} {
        error "the chains hold $total of $expected scan flops"
    }
} message]
if {$failure} {
    puts "SCAN FLUSH FAIL: $message"
    exit 1
}

set file [open $table w]
puts $file "localparam int CHAINS = $chains;"
puts $file "localparam logic \[16*CHAINS-1:0\] CHAIN_LENGTHS = {[join $lengths {, }]};"
puts $file "localparam logic \[CHAINS-1:0\] CHAIN_INVERTS = $chains'b$inversions;"
close $file
