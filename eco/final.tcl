# Release 1.1 final layout: fill, extraction and hand-off netlists

source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir $build_dir/eco/pnr
read_views 0 {ss ff}
read_db $eco_dir/12_soft_symbol.odb
set ::clock_tree_built 1
read_constraints 1

# Fill
# The same filler cells as 1.0's final stage, put back in every gap that the ECO left.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $eco_dir/13_final.odb
write_def $eco_dir/13_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/13_final.v

# Parasitics and final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/13_final.spef
read_spef -corner ss $eco_dir/13_final.spef
read_spef -corner ff $eco_dir/13_final.spef
report_clock_latency > $eco_dir/13_final.latency.rpt

# Report
# Hold is given at each corner, since the ECO must hold 10 ps at SS and at FF.
set pnr_dir $eco_dir
stage_report 13_final 0 0 "extracted parasitics"
set report [open $eco_dir/13_final.rpt a]
foreach corner {ss ff} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
  set slack [get_property $path slack]
  puts $report [format "Hold WNS at %s %.1f ps, %s -> %s" [string toupper $corner] $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set count 0
foreach path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 100000 -endpoint_path_count 1] {
  incr count
}
puts $report "Endpoints with less than 10 ps of hold at either corner: $count"
close $report

# Paths through the erasure mark
# From the FIFO's read side through the new cells into the east port's data registers,
# the latest at SS and the earliest at FF.
set cone [get_pins -of_objects [get_cells u_east/soft_symbol_*] -filter "direction == output"]
set cone_report $eco_dir/13_final.new_cone.rpt
report_checks -through $cone -path_delay max -corner ss -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $cone_report
report_checks -through $cone -path_delay min -corner ff -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $cone_report
set table [open $eco_dir/13_final.new_cone.txt w]
puts $table "Paths through the erasure-mark cells, slack in ps: setup at SS, then hold at FF"
foreach {side corner} {max ss min ff} {
  foreach path [find_timing_paths -through $cone -path_delay $side -corner $corner -group_path_count 8 \
      -endpoint_path_count 1] {
    puts $table [format "%-5s %8.1f  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $table
