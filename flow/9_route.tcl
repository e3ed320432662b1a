source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/8_grt.odb
set ::clock_tree_built 1
read_constraints 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Macros on the M4 track grid
# The lane macros stand a whole number of M4 pitches above the core's bottom edge, and their
# pins lie on the routing grid. The FIFO macros are measured down from the top edge and stand
# 18 nm off, so none of their 210 pins was on the grid (DRT-0418) and detailed routing found
# no path into their packed pin edges (DRT-0255). They move down onto the lane macros' grid.
# The move stays inside the halo, and the global routes are unchanged.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set offset [expr {($y - $core_bottom) % $m4_pitch}]
  if {$offset != 0} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $offset}]
    $inst setPlacementStatus $status
    utl::info FLW 96 "[$inst getName] moved down $offset nm onto the M4 tracks."
  }
}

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
routing_resources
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
