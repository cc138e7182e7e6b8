# ==============================================================================
# extract.tcl           Parasitics of a routed database, own session
# ==============================================================================

source flow/session.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
