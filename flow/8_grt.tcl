source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/7_repair.odb
set ::clock_tree_built 1
read_constraints 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Routing resources
# M2 carries the followpin rails and most pin access, so it is derated further than the
# layers above it.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M2 0.45

pin_access
global_route -congestion_iterations 50 -congestion_report_file $pnr_dir/8_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair with routed wires
# Wire lengths now follow the routes, so design rules and hold are repaired once more and
# the changed nets are routed again.
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/8_grt.congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

write_db $pnr_dir/8_grt.odb
stage_report 8_grt 0 0 "global route parasitics"

