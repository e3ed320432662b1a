# Cell mix and utilization of the final Kittery-CE layout

source [file join [file dirname [info script]] .. flow common.tcl]

# Every path is given by make. One that is missing, or given empty as a make variable that
# expanded to nothing, stops the check, since it must never time another layout in place of
# the one that was meant.
proc input_path {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL  input $name is not given"
    puts "check_cells: cannot run"
    exit 1
  }
  if {$::env($name) eq ""} {
    puts "FAIL  input $name is set but empty"
    puts "check_cells: cannot run"
    exit 1
  }
  return $::env($name)
}
set final_db [input_path FINAL_DB]
set floorplan_db [input_path FLOORPLAN_DB]

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}
proc cannot_run {what} {
  puts "FAIL  $what"
  puts "check_cells: cannot run"
  exit 1
}

foreach database [list $final_db $floorplan_db] {
  if {![file readable $database]} {
    cannot_run "database $database is missing"
  }
}

# Limits
set hold_share_limit 10.0
set slvt_share_limit 28.0
set target_utilization 53.0
set utilization_margin 1.0

# repair_timing -hold names each buffer it inserts hold<N>.
set hold_buffer_name {(^|/)hold[0-9]+$}
set slvt_master {_SL$}

# Instance classes
# Standard cells are every instance but macros, taps, fill and decap. Fill and decap
# are both CORE SPACER in the ASAP7 LEF.
proc instance_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP -
    ENDCAP* {
      return tap
    }
    CORE_SPACER {
      return fill
    }
  }
  return cell
}

# Final layout
# Liberty tells the buffers apart, so that a hold pattern matching other cells shows.
read_views 0
read_db $final_db
set areas [dict create cell 0.0 macro 0.0 tap 0.0 fill 0.0 hold 0.0 slvt 0.0]
set counts [dict create cell 0 macro 0 tap 0 fill 0 hold 0 slvt 0]
set hold_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set class [instance_class $master]
  set area [master_area $master]
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  dict incr counts $class
  if {$class ne "cell"} {
    continue
  }
  if {[regexp $hold_buffer_name [$inst getName]]} {
    dict set areas hold [expr {[dict get $areas hold] + $area}]
    dict incr counts hold
    dict incr hold_masters [$master getName]
  }
  if {[regexp $slvt_master [$master getName]]} {
    dict set areas slvt [expr {[dict get $areas slvt] + $area}]
    dict incr counts slvt
  }
}
set final_core [core_area]

puts "Final layout $final_db"
puts [format "  %-24s %8s %12s" Class Cells "Area um2"]
foreach {class label} {cell "Standard cells" hold "  hold buffers" slvt "  SLVT" macro Macros tap "Taps and end caps" fill "Fill and decap"} {
  puts [format "  %-24s %8d %12.1f" $label [dict get $counts $class] [dict get $areas $class]]
}
puts [format "  %-24s %8s %12.1f" "Core" "" $final_core]
if {[dict size $hold_masters] > 0} {
  puts "  hold buffer masters: [lsort -stride 2 -index 0 $hold_masters]"
}
puts ""

set cell_count [dict get $counts cell]
set cell_area [dict get $areas cell]
if {$cell_count == 0 || $cell_area <= 0.0} {
  cannot_run "no standard cells in $final_db"
}

# Hold buffers
# A name that matched something other than a buffer would mean the pattern is wrong.
set not_buffers {}
foreach master [dict keys $hold_masters] {
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
    lappend not_buffers $master
  }
}
set hold_share [expr {100.0 * [dict get $areas hold] / $cell_area}]
if {[llength $not_buffers] > 0} {
  verdict 0 "instances named like hold buffers are not buffers ([join $not_buffers])"
} else {
  verdict [expr {$hold_share < $hold_share_limit}] [format \
    "hold buffers %.2f%% of standard-cell area (%d cells, %.1f of %.1f um2), under %.0f%%" \
    $hold_share [dict get $counts hold] [dict get $areas hold] $cell_area $hold_share_limit]
}

# SLVT
set slvt_count_share [expr {100.0 * [dict get $counts slvt] / $cell_count}]
set slvt_area_share [expr {100.0 * [dict get $areas slvt] / $cell_area}]
verdict [expr {$slvt_count_share <= $slvt_share_limit}] [format \
  "SLVT %.2f%% of standard cells (%d of %d), %.2f%% of their area, at most %.0f%% of cells" \
  $slvt_count_share [dict get $counts slvt] $cell_count $slvt_area_share $slvt_share_limit]

# Final utilization
set final_utilization [expr {100.0 * ($cell_area + [dict get $areas tap] + [dict get $areas macro]) / $final_core}]
puts [format "note  final utilization %.2f%% (standard cells, taps and macros, without fill and decap)" \
  $final_utilization]

# Starting utilization
# The floorplan holds the synthesized netlist before the scan swap. The core is sized
# for the scan netlist, so each flop counts at the area of the scan twin that later
# replaces it, as the floorplan stage itself counts it.
set db [odb::dbDatabase_create]
odb::read_db $db $floorplan_db
set block [$db getChip]
if {$block eq "NULL" || [set block [$block getBlock]] eq "NULL"} {
  cannot_run "$floorplan_db holds no design"
}
set start [dict create cell 0.0 macro 0.0 tap 0.0 fill 0.0]
set scan_growth 0.0
set flops 0
set missing_twins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [instance_class $master]
  set area [master_area $master]
  dict set start $class [expr {[dict get $start $class] + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      dict incr missing_twins [$master getName]
      continue
    }
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    incr flops
  }
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set start_core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[dict size $missing_twins] > 0} {
  cannot_run "no scan twin in the database for [dict keys $missing_twins]"
}
if {[dict get $start cell] <= 0.0 || $start_core <= 0.0} {
  cannot_run "no cells or no core in $floorplan_db"
}
set start_area [expr {[dict get $start cell] + $scan_growth + [dict get $start tap] + [dict get $start macro]}]
set start_utilization [expr {100.0 * $start_area / $start_core}]

puts ""
puts "Floorplan $floorplan_db"
puts [format "  %-24s %12.1f um2" "Synthesized cells" [dict get $start cell]]
puts [format "  %-24s %12.1f um2 (%d flops)" "Scan twin growth" $scan_growth $flops]
puts [format "  %-24s %12.1f um2" "Taps and end caps" [dict get $start tap]]
puts [format "  %-24s %12.1f um2" "Macros" [dict get $start macro]]
puts [format "  %-24s %12.1f um2" "Core" $start_core]
puts [format "  %-24s %12.2f %%" "Without the scan growth" \
  [expr {100.0 * ($start_area - $scan_growth) / $start_core}]]
puts ""
verdict [expr {abs($start_utilization - $target_utilization) <= $utilization_margin}] [format \
  "starting utilization %.2f%%, target %.0f +- %.0f" $start_utilization $target_utilization $utilization_margin]

puts ""
if {$failures > 0} {
  puts "check_cells: $failures failed"
  exit 1
}
puts "check_cells: all passed"
