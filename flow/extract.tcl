# Extraction of a routed database in a session of its own
# extract_parasitics drops the router's patches from the database in memory, so a session
# that goes on to route must not extract. The caller names the database and the SPEF in
# EXTRACT_DB and EXTRACT_SPEF.

source [file join [file dirname [info script]] common.tcl]

foreach name {EXTRACT_DB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    utl::error FLW 97 "$name is not set."
  }
}
read_views 0 ss
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
