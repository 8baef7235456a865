# ============================================================================
# extract.tcl : wire parasitics of a routed database for the timer
# ============================================================================
# extract_parasitics alone leaves most of the timer's drivers unannotated:
# 27,276 on the routed partition and 108,465 on the routed top, which then
# read +117.3 ps at SS where sign-off reads -124.6 ps (run eco-spef-1).
# Written to SPEF and read back, 48 and 64 are left, the drivers of nets
# with no wire, and the slack equals sign-off's.

# The technology LEF gives the cut layers no resistance. They take the
# platform's via figures (setRC.tcl), in ohms, as sign-off's extraction does.
proc extract_wires {spef} {
    global platform_dir
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    report_parasitic_annotation
}
