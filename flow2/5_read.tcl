# Placed read of release 2.0
# The placed database is timed at SS in functional mode with ideal clocks, after the repairs
# that 2.0's tree and repair stages make: the ties split, design rules and setup repaired,
# flavours swapped. Nothing here feeds the flow. make goes on to the tree only
# when the worst slack is within PLACED_READ_TOLERANCE_PS (40 ps, 5% of the period).

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage 5_place.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set tolerance [expr {[info exists ::env(PLACED_READ_TOLERANCE_PS)] ? $::env(PLACED_READ_TOLERANCE_PS) : 40.0}]

set start [area_summary]
release_regions
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
estimate_parasitics -placement
set after_design [sta::time_sta_ui [sta::worst_slack_cmd max]]
repair_timing -setup -repair_tns 10 -max_passes 200 -verbose
set after_default [sta::time_sta_ui [sta::worst_slack_cmd max]]
repair_timing -setup -sequence vt_swap -setup_margin 20 -repair_tns 100 -max_passes 200 -verbose
detailed_placement
estimate_parasitics -placement
set end [area_summary]

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set report [open $pnr_dir/5_read.rpt w]
puts $report "Placed read: setup at SS, functional mode, ideal clocks, placement parasitics, after the"
puts $report "tie split, repair_design, repair_timing -setup and the flavour pass as 2.0's tree and repair stages run them"
puts $report ""
puts $report [format "Cells            %d before, %d after (%+.1f%% area)" [dict get $start count] [dict get $end count] \
  [expr {100.0 * ([dict get $end cells] / [dict get $start cells] - 1)}]]
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts $report [format "SLVT             %d cells, %.2f%%" $slvt [expr {100.0 * $slvt / [dict get $end count]}]]
puts $report [format "After repair_design: WNS %.1f ps" $after_design]
puts $report [format "After repair_timing: WNS %.1f ps, then the flavour pass" $after_default]
timing_summary $report

# Failing endpoints by unit and by the start's unit
proc unit_path {pin depth} {
  regsub -all {\\} $pin {} name
  set parts [lrange [split $name /] 0 end-2]
  join [lrange $parts 0 [expr {$depth - 1}]] /
}
set classes {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set end_name [get_full_name [get_property $path endpoint]]
  set start_name [get_full_name [get_property $path startpoint]]
  set key "[unit_path $start_name 2] -> [unit_path $end_name 2]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack $start_name $end_name]
  }
  lassign [dict get $classes $key] count worst s e
  if {$slack < $worst} {
    set worst $slack
    set s $start_name
    set e $end_name
  }
  dict set classes $key [list [expr {$count + 1}] $worst $s $e]
}
puts $report "Failing endpoints by start and end unit"
set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst s e
  puts $report [format "  %5d  %8.1f ps  %s\n                   worst %s -> %s" $count $worst $key $s $e]
}
puts $report ""
if {$wns < -$tolerance} {
  puts $report [format "FAIL  placed setup WNS %.1f ps at SS is below -%.1f ps" $wns $tolerance]
} else {
  puts $report [format "pass  placed setup WNS %.1f ps at SS is within -%.1f ps" $wns $tolerance]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $pnr_dir/5_read.worst_paths.rpt
write_db $pnr_dir/5_read.odb
if {$wns < -$tolerance} {
  exit 1
}
