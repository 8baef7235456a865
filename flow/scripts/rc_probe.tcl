# ============================================================================
# rc_probe.tcl : capacitance of lone probe wires, as sign-off extracts them
# ============================================================================
# Lays a straight 30 um wire on each of M2 to M7 at each given spot of a
# placed database, extracts them with sign-off's rules and prints the
# capacitance a um of each, so that a layer's figure can be compared over
# a partition, an SRAM and rows of cells (run fit-rc-1). The wires have no
# neighbours, so the figures are a lone wire's, below a routed one's. The
# session writes no database. ODB, OUT and PROBES (name x y, in um) come
# from the environment. A probe missing from the SPEF or without
# capacitance stops it.

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}
set horizontal {M2 M4 M6}
proc um {value} { return [expr {round($value * $::dbu)}] }

foreach {spot cx cy} $::env(PROBES) {
    # The wires of a spot stand 1.5 um apart.
    set offset 0.0
    foreach layer $layers {
        set wire [odb::dbWire_create [odb::dbNet_create $block probe_${layer}_$spot]]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer $layer] ROUTED
        if {[lsearch $horizontal $layer] >= 0} {
            $encoder addPoint [um [expr {$cx - 15}]] [um [expr {$cy + $offset}]]
            $encoder addPoint [um [expr {$cx + 15}]] [um [expr {$cy + $offset}]]
        } else {
            $encoder addPoint [um [expr {$cx + $offset}]] [um [expr {$cy - 15}]]
            $encoder addPoint [um [expr {$cx + $offset}]] [um [expr {$cy + 15}]]
        }
        $encoder end
        set offset [expr {$offset + 1.5}]
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $::env(OUT)
write_spef $::env(OUT)/rc_probe.spef

# The probes' totals from the SPEF, in its capacitance unit
set names {}
set totals {}
set unit ""
set in_map 0
set spef [open $::env(OUT)/rc_probe.spef]
while {[gets $spef line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
        set unit [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $name]]}]
    } elseif {[string match {\*NAME_MAP*} $line]} {
        set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+)\s+(probe_\S+)} $line -> key name]} {
        dict set names $key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key cap] && [dict exists $names $key]} {
        dict set totals [dict get $names $key] $cap
    }
}
close $spef
if {$unit eq ""} { error "no *C_UNIT in $::env(OUT)/rc_probe.spef" }
puts [format "%-6s %s" layer [join [lmap {spot x y} $::env(PROBES) {format %9s $spot}] ""]]
foreach layer $layers {
    set row [format "%-6s" $layer]
    foreach {spot x y} $::env(PROBES) {
        set name probe_${layer}_$spot
        if {![dict exists $totals $name]} { error "probe $name not in the SPEF" }
        # A probe off the die or missed by the extraction has none.
        if {[dict get $totals $name] <= 0} { error "probe $name has no capacitance" }
        append row [format "%9.4f" [expr {[dict get $totals $name] * $unit / 30.0}]]
    }
    puts $row
}
puts "(fF a um of a lone 30 um wire)"
