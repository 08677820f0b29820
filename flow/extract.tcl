# ----------------------------------------------------------------------------
# extract.tcl  Parasitic extraction of a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Extraction rewrites every wire in the session's copy of the database and
# drops the router's patches, so it runs in a session of its own that never
# writes the database
source [file join [file dirname [info script]] net_names.tcl]

read_db $::env(EXTRACT_DB)
puts "extract: [separate_net_names [ord::get_db_block]] nets renamed apart from instances"
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef_undated $::env(EXTRACT_SPEF)
