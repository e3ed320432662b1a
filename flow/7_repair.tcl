source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/6_cts.odb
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
