# ============================================================================
# physical.tcl : LEF and DEF of a hand-off read back
# ============================================================================

set level    $::env(LEVEL)
set dir      $::env(READBACK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. .. flow $level settings.tcl]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-8s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return 0 }
    return $number
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $settings(sram_masters) {
    read_lef $platform/lef/$macro.lef
}
foreach block $settings(block_masters) {
    read_lef $::env(READBACK_BLOCKS)/$block/$block.lef
}
read_lef $dir/$level.lef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "$dir/$level.lef holds no macro $level" }
verdict "LEF macro class" [$master isBlock] [$master getType]

set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

set signal_pins {}
set supply_layers {}
set pin_layers {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    switch [$mterm getSigType] {
        POWER - GROUND { dict set supply_layers [$mterm getName] $layers }
        default {
            lappend signal_pins [$mterm getName]
            lappend pin_layers {*}$layers
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
verdict "LEF signal pins" [expr {[llength $signal_pins] > 0}] "[llength $signal_pins] on [join $pin_layers {, }]"
verdict "LEF signal pin layer" [expr {$pin_layers eq [list $settings(pin_layer)]}] "expected $settings(pin_layer)"

foreach net {VDD VSS} {
    set ok [expr {[dict exists $supply_layers $net]
                  && [dict get $supply_layers $net] eq [list $settings(supply_pin_layer)]}]
    set found [expr {[dict exists $supply_layers $net] ? [dict get $supply_layers $net] : "none"}]
    verdict "LEF supply pin $net" $ok "on $found, expected $settings(supply_pin_layer)"
}

# Obstructions must cover every routing layer the level uses, and none
# above its supply layer.
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
set highest [layer_number $settings(supply_pin_layer)]
set missing {}
set above {}
for {set number 1} {$number <= [layer_number $settings(max_routing_layer)]} {incr number} {
    if {"M$number" ni $obstructed} { lappend missing M$number }
}
foreach layer $obstructed {
    if {[layer_number $layer] > $highest} { lappend above $layer }
}
verdict "LEF obstructions" [expr {![llength $missing] && ![llength $above]}] \
    "on [join [lsearch -all -inline -regexp $obstructed {^M\d+$}] {, }]; missing [llength $missing], above $settings(supply_pin_layer) [llength $above]"

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
read_def $dir/$level.def
set block [ord::get_db_block]
verdict "DEF design name" [expr {[$block getName] eq $level}] [$block getName]

set die [$block getDieArea]
set die_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
verdict "DEF die against LEF size" [expr {$die_size eq [list $width $height]}] \
    "DEF [join $die_size { x }] um, LEF $width x $height um"

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    lappend ports [$bterm getName]
}
set def_only {}
foreach port $ports {
    if {$port ni $signal_pins} { lappend def_only $port }
}
set lef_only {}
foreach pin $signal_pins {
    if {$pin ni $ports} { lappend lef_only $pin }
}
verdict "DEF ports against LEF pins" [expr {![llength $def_only] && ![llength $lef_only]}] \
    "[llength $ports] ports; [llength $def_only] only in the DEF, [llength $lef_only] only in the LEF"

set instances [llength [$block getInsts]]
verdict "DEF instances" [expr {$instances > 0}] "$instances placed"

puts "physical failures $failures"
