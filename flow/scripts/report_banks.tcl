# ============================================================================
# report_banks.tcl : wire lengths of the resequencing SRAMs' nets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# Repair buffers split the SRAMs' nets, so each pin is measured to the
# logic behind its buffers: a write pin from the cell that drives it, a read
# pin to the farthest cell that it feeds.
proc buffered {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc driver_of {iterm} {
    while {1} {
        set driver ""
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "" || ![buffered [$driver getInst]]} { return $driver }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc loads_of {iterm} {
    set found {}
    foreach pin [[$iterm getNet] getITerms] {
        if {![$pin isInputSignal]} { continue }
        if {[buffered [$pin getInst]]} {
            lappend found {*}[loads_of [[$pin getInst] findITerm Y]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

proc distance {from to} {
    lassign [$from getAvgXY] found x0 y0
    if {!$found} { lassign [[$from getInst] getLocation] x0 y0 }
    lassign [$to getAvgXY] found x1 y1
    if {!$found} { lassign [[$to getInst] getLocation] x1 y1 }
    return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

set sides {write read}
foreach side $sides {
    set total($side) 0.0
    set worst($side) 0.0
    set worst_pin($side) ""
    set count($side) 0
}
set banks {}
set buses {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
    lappend banks [list [lindex [$inst getLocation] 0] [$inst getName]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match wd_in* $pin]} {
            set side write
            set driver [driver_of $iterm]
            if {$driver eq ""} { continue }
            set length [distance $driver $iterm]
            dict lappend buses [[$driver getInst] getName]/[[$driver getMTerm] getName] $iterm
            set bus_driver([[$driver getInst] getName]/[[$driver getMTerm] getName]) $driver
        } elseif {[string match rd_out* $pin]} {
            set side read
            set length 0.0
            foreach load [loads_of $iterm] {
                set length [expr {max($length, [distance $iterm $load])}]
            }
        } else {
            continue
        }
        set total($side) [expr {$total($side) + $length}]
        incr count($side)
        if {$length > $worst($side)} {
            set worst($side) $length
            set worst_pin($side) "[$inst getName]/$pin"
        }
    }
}

# A write bus is one driver and the SRAM pins that it reaches, measured by
# half-perimeter
set total(bus) 0.0
set worst(bus) 0.0
set worst_pin(bus) ""
set count(bus) 0
dict for {name pins} $buses {
    set xs {}
    set ys {}
    foreach iterm [concat [list $bus_driver($name)] $pins] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    set total(bus) [expr {$total(bus) + $length}]
    incr count(bus)
    if {$length > $worst(bus)} {
        set worst(bus) $length
        set worst_pin(bus) $name
    }
}
lappend sides bus

set order {}
foreach entry [lsort -integer -index 0 $banks] {
    regexp {u_bank([0-9]+)_ram([0-9]+)} [lindex $entry 1] -> bank quarter
    lappend order "$bank.$quarter"
}
puts "bank SRAMs west to east (bank.quarter): [join $order { }]"
set labels {write "write pins" read "read pins" bus "write buses"}
puts [format "%-12s %6s %12s %10s  %s" wires count "total, um" "worst, um" "worst"]
foreach side $sides {
    puts [format "%-12s %6d %12.0f %10.1f  %s" [dict get $labels $side] $count($side) $total($side) \
        $worst($side) $worst_pin($side)]
}
