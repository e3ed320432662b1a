source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build_dir/synth/kittery_ce.v
link_design kittery_ce
read_constraints
check_constraints

# ABC's buffers
# The buffers that ABC inserts are taken out before the core is sized. Timing-driven
# placement rebuffers every net in its trial repairs, and with them left in it took
# 25 minutes an iteration here instead of under two.
set synthesized [dict get [area_summary] cells]
set synthesized_count [dict get [area_summary] count]
remove_buffers

# Placed area
# The flops are swapped for their scan twins after global placement, so the core is
# sized for the scan netlist: each DFFHQNxN counts at the area of SDFHxN.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    incr flops
  }
}

# Floorplan
set target_utilization 0.53
set margin 2.160
proc make_floorplan {width height} {
  global margin site
  initialize_floorplan \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
    -site $site
}
proc insert_taps {} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0
}

set placed_area [expr {$cell_area + $scan_growth + $macro_area}]

# Core
# The outline was sized from the netlist until RTL freeze, for 53% at placement, and is
# fixed since then.
set width 244.728
set height 174.690
make_floorplan $width $height
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
insert_taps

set taps [dict get [area_summary] taps]
set expected [expr {100.0 * ($placed_area + $taps) / [core_area]}]
set summary [open $pnr_dir/floorplan.txt w]
puts $summary [format "Synthesized cells      %10.1f um2 (%d cells)" $synthesized $synthesized_count]
puts $summary [format "Without ABC's buffers  %10.1f um2 (%d cells)" $cell_area [dict get [area_summary] count]]
puts $summary [format "Scan twin growth       %10.1f um2 (%d flops)" $scan_growth $flops]
puts $summary [format "Macros                 %10.1f um2" $macro_area]
puts $summary [format "Tap cells              %10.1f um2" $taps]
puts $summary [format "Target utilization     %10.1f %%" [expr {100 * $target_utilization}]]
puts $summary [format "Core                   %8.3f x %.3f um (%.2f:1), %.1f um2" \
  $width $height [expr {$width / $height}] [core_area]]
puts $summary [format "Die                    %8.3f x %.3f um" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $summary [format "Expected at placement  %10.2f %%" $expected]
close $summary

write_db $pnr_dir/2_floorplan.odb
stage_report 2_floorplan
