# Metal-only trial on release 2.0's final database
# A spare buffer takes over the side loads of a net on one of the worst setup paths, so the
# path's net drives less and the function stays as it is. Only wires and vias change: the
# spare is already placed, and the fill stays. The changed nets are routed with the
# incremental router. A DRT-1231 stop lists the pin's cell and ends the run with status 3,
# and make runs the trial again in a new session, three runs at most.

source [file join [file dirname [info script]] .. flow common.tcl]

set trial_dir $::env(TRIAL_DIR)
set start_db $::env(TRIAL_START_DB)
set start_spef $::env(TRIAL_START_SPEF)
file mkdir $trial_dir

# The extracted wires are loaded before the SDC, since at_mean_arrival picks each port
# budget's reference pin from the clock arrivals loaded when the SDC is read.
read_views 0 {ss ff}
read_db $start_db
read_spef -corner ss $start_spef
read_spef -corner ff $start_spef
set ::clock_tree_built 1
read_constraints 1
routing_resources
set block [ord::get_db_block]
set db [ord::get_db]

set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set clear_file $trial_dir/13_trial_clear.txt
if {$attempt == 1} {
  file delete $clear_file
}
set cleared_cells {}
if {[file exists $clear_file]} {
  set handle [open $clear_file]
  set cleared_cells [split [string trim [read $handle]] "\n"]
  close $handle
}

# Free spare buffers
set free_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare[0-9]+_.+_buf[0-9]+$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 1} {
    lassign [$inst getLocation] x y
    lappend free_buffers [list $inst [um $x] [um $y]]
  }
}
utl::info FLW 130 "[llength $free_buffers] free spare buffers."

# Target net
# Along the worst setup paths at SS, the first net that drives at least two loads off the
# path with 50 ps of setup slack or more, with a free spare buffer within reach of those
# loads' middle. The buffer and its wire then cost those loads no setup that they lack.
set reach 20.0
set side_slack 50.0
# Each path's slack, endpoint and pins are copied out before any other timing query, since
# a later query can update the search under the path objects, and expanding such a path
# then aborts the session (Path::prevArc).
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]]
}
set choice ""
foreach path $paths {
  lassign $path path_slack path_endpoint path_pins
  set on_path {}
  foreach pin_name $path_pins {
    dict set on_path $pin_name 1
  }
  foreach pin_name $path_pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set side {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [dict exists $on_path [$load getName]]} {
        continue
      }
      set load_pin [sta::find_pin [$load getName]]
      if {$load_pin eq "NULL" || [get_property $load_pin slack_max] < $side_slack} {
        continue
      }
      lappend side $load
    }
    if {[llength $side] < 2} {
      continue
    }
    set cx 0.0
    set cy 0.0
    foreach load $side {
      lassign [[$load getInst] getLocation] x y
      set cx [expr {$cx + [um $x] / [llength $side]}]
      set cy [expr {$cy + [um $y] / [llength $side]}]
    }
    set best ""
    set best_distance $reach
    foreach entry $free_buffers {
      lassign $entry inst x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      set choice [list $net $side $best $best_distance $path_slack $path_endpoint]
      break
    }
  }
  if {$choice ne ""} {
    break
  }
}
if {$choice eq ""} {
  utl::error FLW 131 "No net on the worst 20 paths has side loads within $reach um of a free spare buffer."
}
lassign $choice net side spare distance slack endpoint
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 132 [format "Net %s of the path to %s (slack %.1f ps): %d side loads onto %s, %.1f um from their middle." \
  [$net getName] $endpoint $slack [llength $side] [$spare getName] $distance]

# Wire points by layer and vias by name over a list of nets
proc wiring_by_layer {nets} {
  set counts {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        dict incr counts $layer
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        dict incr counts [[$decoder getTechVia] getName]
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $::odb::dbWireDecoder_RECT} {
        dict incr counts "$layer patch"
      }
    }
  }
  return $counts
}

# Reconnection
# The spare's input leaves its tie net for the target net, and its output drives the side
# loads on a new net. The spare and its tie net lose dont_touch for the change, which ODB
# refuses otherwise (ODB-0370, ODB-0372), and the tie net gets it back.
global_route -start_incremental
set group_net [[$spare findITerm A] getNet]
$spare setDoNotTouch 0
$group_net setDoNotTouch 0
[$spare findITerm A] disconnect
$group_net setDoNotTouch 1
[$spare findITerm A] connect $net
set spare_net [odb::dbNet_create $block "[$spare getName]_out"]
[$spare findITerm Y] connect $spare_net
foreach load $side {
  $load disconnect
  $load connect $spare_net
}
set touched [list $net $spare_net $group_net]
foreach name $cleared_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 133 "$name, listed in $clear_file, is not in the design."
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && [lsearch $touched $other] < 0} {
      lappend touched $other
    }
  }
}
set wiring_before [wiring_by_layer $touched]
foreach touched_net $touched {
  if {[$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
  }
}
global_route -end_incremental

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $trial_dir/13_trial.drc.rpt -droute_end_iter 64 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error FLW 134 "Detailed routing of the trial failed in run $attempt: $message"
  }
  set handle [open $clear_file a]
  puts $handle [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  close $handle
  utl::warn FLW 135 "Run $attempt: $pin_name has no access point; the trial runs again."
  exit 3
}
global_connect
set wiring_after [wiring_by_layer $touched]

write_db $trial_dir/13_trial.odb
write_def $trial_dir/13_trial.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $trial_dir/13_trial.v

set report [open $trial_dir/13_trial.rpt w]
puts $report "Metal-only trial"
puts $report ""
puts $report [format "Net %s of the path to %s, path slack %.1f ps at SS before" [$net getName] $endpoint \
  $slack]
puts $report [format "Spare %s (%s) drives %d side loads on %s, %.1f um from their middle" [$spare getName] \
  [[$spare getMaster] getName] [llength $side] [$spare_net getName] $distance]
puts $report "Nets routed again: [llength $touched] ([join [lmap n $touched { $n getName }] {, }])"
puts $report [format "Before: setup WNS %.1f ps, hold WNS %.1f ps, the worst of SS and FF (extracted)" $setup_before \
  $hold_before]
puts $report ""
puts $report "Wiring of the nets routed again, before and after (wire points by layer, vias by name)"
foreach key [lsort -unique [concat [dict keys $wiring_before] [dict keys $wiring_after]]] {
  set before [expr {[dict exists $wiring_before $key] ? [dict get $wiring_before $key] : 0}]
  set after [expr {[dict exists $wiring_after $key] ? [dict get $wiring_after $key] : 0}]
  puts $report [format "  %-24s %6d %6d" $key $before $after]
}
close $report
