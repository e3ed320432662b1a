# Release 2.0's repair stage: release 1.0's (flow/7_repair.tcl) with a flavour pass after
# the setup repair.
source [file join [file dirname [info script]] .. flow common.tcl]

# Clock groups
# The tree stage grows each port group's and each macro column's chain of delay buffers on
# estimates that are taken while the tree is being built. On placement parasitics a flavour
# change drops the estimate of the cell's nets until the next estimate, so the tree stage no
# longer trims by flavour: in a trial, a trim on one port part took the shared tap's wire
# out of the estimate, and the other parts of the unit read up to 100 ps early. Each group
# is read here once more, in a session of its own (flow/clock_steps.tcl), and moved by whole
# delay buffers to within half a buffer of its target; the ECO stage trims by flavour on
# the extracted layout.
exec openroad -exit -no_init -threads [ord::thread_count] [file join $root flow clock_steps.tcl] \
  > $pnr_dir/7_repair_steps.log 2>@1
read_views 0 {ss ff}
read_db $pnr_dir/6_cts_steps.odb
set ::clock_tree_built 1
read_constraints 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement


# Repair
# Setup is repaired at SS and hold at FF, in the same session, with scan_en free. The setup
# pass is held to the worst tenth of the endpoints, since the paths that miss by hundreds of
# ps call for RTL changes rather than buffering. Design rules keep a fifth of the slew limit
# in hand, since routing lengthens wires: with none, the first pass ended with 58 pins over
# the limit at SS.
#
# At 800 ps the default moves left the placed read 67.6 ps short, on paths whose cells were
# half RVT, since they size and buffer before they change a flavour. A pass of flavour
# swaps after them, to a 20 ps margin over every failing endpoint, closed the same read at
# +17.4 ps for 1,011 more SLVT cells (2.5% of all). Swapped first, the same pass left
# -142 ps for the default moves, which ended at -8.1 ps.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 10 -max_passes 200 -verbose
repair_timing -setup -sequence vt_swap -setup_margin 20 -repair_tns 100 -max_passes 200 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose

write_db $pnr_dir/7_repair.odb
stage_report 7_repair 0 0 "placement parasitics"
