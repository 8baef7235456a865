# ============================================================================
# floorplan_top.tcl : top outline, partitions, SRAMs, pins and taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_libs
read_corner_libs SS
read_verilog $build_dir/1_synth.v
link_design fia

set ::flow_scan_free 1
read_sdc_strict $flow_root/$settings(flow_sdc)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $settings(die_area) -core_area $settings(core_area) \
    -site $settings(site)
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    if {![llength $found]} { error "no instance of $master" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# SRAM pins sit on M4 tracks only when the macro's origin is on the M4 pitch
proc place_at {inst x y orient} {
    set pitch 0.048
    set y [expr {ceil($y / $pitch - 1e-6) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Four unmirrored copies in a row on the south edge, plane 0 in the west,
# above the strip of rows that holds the SerDes port buffers
lassign [master_size fia_plane] plane_w plane_h
set plane_y [expr {$core_y0 + $settings(port_strip)}]
set x $core_x0
foreach inst [instances_of fia_plane] {
    place_at $inst $x $plane_y R0
    set x [expr {$x + $plane_w + $settings(partition_gap)}]
}
set band_y [expr {$plane_y + $plane_h + $settings(band_gap)}]

# Global placement keeps out of the strip. The port buffers are put there
# after placement, because placement removes every buffer that stands
# between a port and a partition pin alone.
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
    [ord::microns_to_dbu $plane_y]

# ----------------------------------------------------------------------------
# Plane queues
# ----------------------------------------------------------------------------
# Each plane's two SRAMs form a column, low half below. Two planes share a
# flank, and the two columns face each other across a channel, since every
# pin is on the SRAM's west edge in R0.
lassign [master_size fakeram7_64x256] queue_w queue_h
set halo $settings(macro_halo)
set queues [instances_of fakeram7_64x256]
set flank_w [expr {2 * $queue_w + $settings(queue_channel)}]
set flank_x [dict create 0 [expr {$core_x0 + $halo}] 2 [expr {$core_x1 - $halo - $flank_w}]]
foreach plane {0 1 2 3} {
    set first [expr {$plane - $plane % 2}]
    set x [dict get $flank_x $first]
    if {$plane % 2} {
        set x [expr {$x + $queue_w + $settings(queue_channel)}]
        set orient R0
    } else {
        set orient MY
    }
    set y [expr {$band_y + $halo}]
    foreach half {low high} {
        foreach inst $queues {
            if {![string match u_queue${plane}.u_ram_${half}.* [$inst getName]]} { continue }
            place_at $inst $x $y $orient
            set y [expr {$y + $queue_h}]
        }
    }
}

# ----------------------------------------------------------------------------
# Resequencing banks
# ----------------------------------------------------------------------------
# Standing SRAMs in pairs whose pins face a shared channel, centred where the
# four receive ports meet
lassign [master_size fakeram_256x128] bank_w bank_h
set banks [instances_of fakeram_256x128]
set pair_w [expr {2 * $bank_w + $settings(bank_channel)}]
set pairs [expr {[llength $banks] / 2}]
set span [expr {$pairs * $pair_w + ($pairs - 1) * $settings(bank_pair_gap)}]
set bank_x0 [expr {($core_x0 + $core_x1 - $span) / 2.0}]
set x $bank_x0

# The banks stand halfway up the band, so that the write side's logic has
# room below them and the release side's above.
set core_y1 [ord::dbu_to_microns [$core yMax]]
set y [expr {($band_y + $core_y1 - $bank_h) / 2.0}]
# Pairs of one quarter put the write bus that a quarter shares between the
# banks on a single channel.
if {$settings(bank_pairing) eq "quarter"} {
    set keyed {}
    foreach inst $banks {
        if {![regexp {u_bank([0-9]+)_ram([0-9]+)} [$inst getName] -> bank quarter]} {
            error "no bank and quarter in [$inst getName]"
        }
        lappend keyed [list $quarter $bank $inst]
    }
    set banks {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend banks [lindex $entry 2]
    }
}
foreach {west east} $banks {
    place_at $west $x $y MY
    place_at $east [expr {$x + $bank_w + $settings(bank_channel)}] $y R0
    set x [expr {$x + $pair_w + $settings(bank_pair_gap)}]
}

# Channels and gaps between the bank SRAMs are kept for their pins' wires.
# With logic placed in them, global routing overflowed on M2 and M4, which
# the SRAMs block on both sides. The blockages are soft, so that repair
# buffers on the pins' nets can still stand there.
set x $bank_x0
for {set pair 0} {$pair < $pairs} {incr pair} {
    set channel_x0 [expr {$x + $bank_w}]
    set channel_x1 [expr {$channel_x0 + $settings(bank_channel)}]
    set block_y1 [expr {$y + $bank_h}]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_x0] \
        [ord::microns_to_dbu $y] [ord::microns_to_dbu $channel_x1] [ord::microns_to_dbu $block_y1]]
    $blockage setSoft
    if {$pair < $pairs - 1} {
        set gap_x0 [expr {$x + $pair_w}]
        set gap_x1 [expr {$gap_x0 + $settings(bank_pair_gap)}]
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $gap_x0] \
            [ord::microns_to_dbu $y] [ord::microns_to_dbu $gap_x1] [ord::microns_to_dbu $block_y1]]
        $blockage setSoft
    }
    set x [expr {$x + $pair_w + $settings(bank_pair_gap)}]
}

set stack_top [expr {$band_y + 2 * $halo + 2 * $queue_h}]
if {$stack_top > $core_y1} { error "the SRAM band ends at $stack_top um, above the core" }
puts [format "SRAM band %.3f to %.3f um, %.3f um free above it" $band_y $stack_top \
    [expr {$core_y1 - $stack_top}]]

# Macros stay where they are put
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each SerDes die pin lies straight below the partition pin it feeds.
set layer [[ord::get_db_tech] findLayer $settings(pin_layer)]
set serdes_pins 0
foreach inst [instances_of fia_plane] {
    foreach iterm [$inst getITerms] {
        if {![string match serdes_* [[$iterm getMTerm] getName]]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach bterm [$net getBTerms] {
            lassign [$iterm getAvgXY] found x y
            place_pin -pin_name [$bterm getName] -layer $settings(pin_layer) \
                -location [list [ord::dbu_to_microns $x] 0] -pin_size {0.024 0.192} \
                -force_to_die_boundary -placed_status
            incr serdes_pins
        }
    }
}
puts "pins on the south edge: $serdes_pins"

foreach {edge names} $settings(pin_sides) {
    set count [place_edge_pins $edge $names $settings(pin_layer)]
    puts "pins on the $edge edge: $count"
}

# ----------------------------------------------------------------------------
# Halos, ties and taps
# ----------------------------------------------------------------------------
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Rows are cut around every macro, leaving its halo free of cells.
tapcell -distance $settings(tap_distance) -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master $settings(tap_cell) -endcap_master $settings(tap_cell)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set free 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "row area %.1f um2, cells %.1f um2, utilization %.1f%%" \
    $free [cell_area] [expr {100.0 * [cell_area] / $free}]]

write_stage 2_floorplan
