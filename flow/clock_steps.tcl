# Clock groups by whole buffers, in a session of its own
# The repair stage runs this on the tree stage's database before it reads it. Each port
# group and each scheduled macro column is read once and moved by whole delay buffers toward
# its target, the new buffers are legalized, and the database is written for the repair
# stage to read in a new session, where the flavour trim follows.

source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement

foreach line [correct_clock_groups 1] {
  utl::info FLW 56 $line
}
check_placement -verbose
write_db $pnr_dir/6_cts_steps.odb
