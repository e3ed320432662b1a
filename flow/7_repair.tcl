source [file join [file dirname [info script]] common.tcl]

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
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 10 -max_passes 200 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose

write_db $pnr_dir/7_repair.odb
stage_report 7_repair 0 0 "placement parasitics"
