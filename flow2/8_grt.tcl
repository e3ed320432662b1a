# Release 2.0's global-route stage: release 1.0's (flow/8_grt.tcl) with a flavour pass after
# the setup repair, as in 2.0's repair stage, to a margin of 10 ps on the routes.
source [file join [file dirname [info script]] .. flow common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/7_repair.odb
set ::clock_tree_built 1
read_constraints 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

routing_resources

pin_access
global_route -congestion_iterations 50 -congestion_report_file $pnr_dir/8_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair with routed wires
# Wire lengths now follow the routes, so design rules, setup and hold are repaired once
# more and the changed nets are routed again. The setup pass is held to the worst tenth of
# the endpoints, as after the tree.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 10 -max_passes 100 -verbose
repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -max_passes 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/8_grt.congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

write_db $pnr_dir/8_grt.odb
stage_report 8_grt 0 0 "global route parasitics"

