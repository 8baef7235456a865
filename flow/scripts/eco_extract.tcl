# ============================================================================
# eco_extract.tcl : parasitics of a routed database, as sign-off extracts them
# ============================================================================
# A session of its own that writes no database: extraction rewrites the
# wires it reads (6,143,440 wire entries on the routed top fell to
# 1,097,492 in a database written after it), so the repair session that
# follows reads the SPEF written here into a fresh copy.

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/$::env(INPUT).odb
# The technology LEF gives the cut layers no resistance. They take the
# platform's via figures (setRC.tcl), in ohms, as sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(INPUT).spef
