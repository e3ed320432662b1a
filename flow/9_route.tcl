source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/8_grt.odb
set ::clock_tree_built 1
read_constraints 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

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
