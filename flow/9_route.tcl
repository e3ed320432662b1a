source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/8_grt.odb
set ::clock_tree_built 1
read_constraints 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Tie cells
# Synthesis left one tie cell for each constant, so a single TIEHI drove the 64 write-mask
# pins of a FIFO macro from the far side of the macro, and detailed routing found no path
# into the packed pin edge (DRT-0255). Each load gets a tie cell of its own beside it, and
# the new nets are routed globally before detailed routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set incremental [expr {![catch {global_route -start_incremental}]}]
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
detailed_placement
check_placement -verbose
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M2 0.45
if {$incremental} {
  global_route -end_incremental
} else {
  global_route -congestion_iterations 50 -verbose
}

# Detailed routing
detailed_route -output_drc $pnr_dir/9_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $pnr_dir/9_route.antenna.rpt

write_db $pnr_dir/9_route.odb

# Report
set drc_count 0
if {[file exists $pnr_dir/9_route.drc.rpt]} {
  set drc [open $pnr_dir/9_route.drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set report [open $pnr_dir/9_route.rpt w]
puts $report "Stage 9_route"
puts $report ""
puts $report "Design rule violations after detailed routing: $drc_count"
close $report
stage_picture 9_route
