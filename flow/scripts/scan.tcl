# ============================================================================
# scan.tcl : replace plain flops by scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same Vt, keeping the instance's
# name, place and nets. Flops with an asynchronous reset have no scan twin
# and stay as they are.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $name -> size vt]} { continue }

    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    $scan_inst setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
}

global_connect

puts "scan flops $replaced, flops left without scan $kept"

write_stage 4_scan
