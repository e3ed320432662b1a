# Release 2.0's ECO stage: release 1.0's (flow/10_eco.tcl) with three changes. Hold at FF is
# repaired whenever the extracted figure is under the 10 ps goal, or under the margin when
# nets are routed again anyway, to a margin of 15 ps, in two passes, where 1.0 repaired only
# a negative figure, to 5 ps, and ended at +1.2 to +5.0 ps. Setup under 10 ps gets a
# flavour pass. A run
# that the detailed router stops with DRT-1231 lists the pin's cell and exits with status 3,
# and make runs the stage again in a new session (at most three runs), where 1.0's stage
# started its next run from inside the failed one and held two sessions at once.
source [file join [file dirname [info script]] .. flow common.tcl]

read_views 0 {ss ff}
# Passes
# The first pass starts from the routed database. A second pass, in a session of its own,
# starts from the first one's result and reads it extracted again: where rerouted wires took
# hold under the goal, it repairs those endpoints and routes them. In 2.0's first routed ECO
# one scan input ended at 8.9 ps after the repair had read 15 ps on estimated wires, and a
# margin of 20 ps in one pass asked for 10,000 hold buffers.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_input [expr {$eco_pass == 1 ? "9_route.odb" : "10_eco_pass[expr {$eco_pass - 1}].odb"}]
read_db $pnr_dir/$eco_input
set ::clock_tree_built 1
read_constraints 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
routing_resources

# Extracted parasitics
# The ECO is judged on the routed wires. The extraction rules hold one process corner,
# which serves SS and FF alike. Extraction drops the router's patches from the database in
# memory, and the ECO's detailed routing then started from a million violations, so the
# routed database is extracted in a session of its own.
set ::env(EXTRACT_DB) $pnr_dir/$eco_input
set ::env(EXTRACT_SPEF) $pnr_dir/10_eco_pass${eco_pass}_before.spef
exec openroad -exit -no_init -threads [ord::thread_count] [file join $root flow extract.tcl] \
  > $pnr_dir/10_eco_pass${eco_pass}_extract.log 2>@1
read_spef -corner ss $pnr_dir/10_eco_pass${eco_pass}_before.spef
read_spef -corner ff $pnr_dir/10_eco_pass${eco_pass}_before.spef

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew_before [sta::max_slew_violation_count]
utl::info FLW 90 [format "Routed: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew misses." \
  $setup_before $hold_before $slew_before]
set block [ord::get_db_block]

# Run count and the cells whose wires go too (see Pins without access)
set eco_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set clear_file $pnr_dir/10_eco_pass${eco_pass}_clear.txt
if {$eco_attempt == 1} {
  file delete $clear_file
}
set cleared_cells {}
if {[file exists $clear_file]} {
  set cleared_cells [split [string trim [read [set clear_list [open $clear_file]]]] "\n"]
  close $clear_list
}

# Clock trim
# The tree was balanced on placement parasitics. On the extracted layout each port group and
# each scheduled macro column is brought back to its target by changing the flavour of the
# buffers ahead of it, which leaves every cell in its place and every wire as it is.
set trim_report [correct_clock_groups 0]
foreach line $trim_report {
  utl::info FLW 93 $line
}
set hold_trimmed [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_trimmed [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 94 [format "Trimmed clocks: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF." $setup_trimmed $hold_trimmed]

# Timing ECO
# Slew and capacitance misses, setup misses at SS and hold misses at FF are mended on the
# routed layout, by sizing and buffering only: pin swaps, cloning and buffer removal are left out, since they move a
# load from one routed net to another without a new cell to show it. Cells that are new or
# resized are legalized around the locked rest. Every net on such a cell loses its wires and
# is routed again, and every other wire stays.
# Hold is also repaired to the margin when a setup or slew repair will route nets again,
# since rerouted wires took 8.3 ps of hold from an untouched endpoint in 1.1's first ECO run.
# Setup under 10 ps gets a flavour pass to that margin first: at +4.0 ps after 2.0's first
# routed ECO, the CORDIC's carry paths left no room for the sign-off's own reading.
set hold_goal 10.0
set hold_margin 15
set setup_margin 10

# Hold endpoints under the goal on the extracted wires, read before any repair
set weak_endpoints {}
if {$eco_pass > 1} {
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_goal] {
    lappend weak_endpoints [get_property $path endpoint]
  }
}

set setup_eco [expr {$setup_trimmed < $setup_margin}]
set slew_eco [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
set hold_eco [expr {$hold_trimmed < $hold_goal || (($setup_eco || $slew_eco) && $hold_trimmed < $hold_margin)}]
if {$setup_eco || $hold_eco || $slew_eco} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$slew_eco} {
    repair_design -slew_margin 10 -cap_margin 10

    # Constant drivers
    # Synthesis left a few inverters and buffers behind a tie cell, and repair_design leaves
    # their constant nets alone, so an INVx1 drove 24 loads with 436 ps of slew at SS. Such a
    # cell with more than a few loads gets four times the drive.
    foreach inst [$block getInsts] {
      if {![regexp {^(INV|BUF)x(?:1|2|3|p[0-9]+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> kind vt]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] <= 5} {
        continue
      }
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          $inst swapMaster [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$vt]
          utl::info FLW 96 "[$inst getName] drives a constant to [expr {[llength [$output getITerms]] - 1}] loads, now ${kind}x4."
        }
      }
    }
    set setup_eco [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
    set hold_eco [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]
  }
  if {$setup_eco} {
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -max_passes 50 -verbose
    repair_timing -setup -repair_tns 100 -max_passes 50 -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -verbose
  }
  if {$hold_eco} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
  }

  # Endpoint buffers
  # The resizer times every net that it touches on estimated wires. In 2.0's first run its
  # second pass read a scan input at 13.6 ps after buffering a neighbouring net, and the
  # routed layout read the same path at 8.9 ps, so an endpoint under the goal on the
  # extracted wires also gets a buffer of its own at its pin, where its setup slack allows.
  set endpoint_buffers 0
  foreach pin $weak_endpoints {
    if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < 30.0} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name hold_pass${eco_pass}_$endpoint_buffers -net_name hold_pass${eco_pass}_${endpoint_buffers}_net
    incr endpoint_buffers
  }
  utl::info FLW 99 "[llength $weak_endpoints] endpoints under $hold_goal ps of hold on extracted wires, $endpoint_buffers buffered at their pins."

  # A flavour swap keeps the cell's footprint and pins, so the cell stays locked and its
  # nets keep their wires. Only new and resized cells are legalized and routed again.
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kept [expr {[dict exists $before $name] && [dict get $before $name] eq $master}]
    if {!$kept && [dict exists $before $name]} {
      regsub {_ASAP7_75t_(SL|L|R)$} [dict get $before $name] {} old_base
      regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_base
      if {$old_base eq $new_base} {
        set kept 1
        incr swapped
      }
    }
    if {$kept} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  utl::info FLW 98 "$swapped cells changed flavour only and keep their wires."
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $cleared_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 61 "$name, listed in $clear_file, is not in the design."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 91 "[llength $changed] cells new or resized, [dict size $touched] nets routed again."
  global_route -end_incremental

  # Pins without access
  # The detailed router can stop with DRT-1231, a pin without an access point, on a net
  # that the ECO did not touch (release 1.0's run E: the scan input of a flop of lane 1). A
  # second detailed routing in the same session started from the first one's half-done wires
  # and ended with 122 shorts. So the pin's cell is written to a list and the run exits with
  # status 3; make runs the stage again in a new session, which also destroys the wires of
  # every net on each listed cell; at most three runs.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $pnr_dir/10_eco_pass${eco_pass}.drc.rpt -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {$eco_attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      utl::error FLW 60 "Detailed routing of the ECO failed in run $eco_attempt: $message"
    }
    set clear_list [open $clear_file a]
    puts $clear_list [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    close $clear_list
    utl::warn FLW 62 "Run $eco_attempt: $pin_name has no access point; the stage runs again."
    exit 3
  }
} else {
  utl::info FLW 92 "No setup miss, no hold under the goal and no design rule miss on the routed layout, so the ECO changes no cell."
}

write_db $pnr_dir/10_eco_pass${eco_pass}.odb

set report [open $pnr_dir/10_eco_pass${eco_pass}.rpt w]
puts $report "Stage 10_eco, pass $eco_pass"
puts $report ""
puts $report [format "Before: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew misses (extracted)" \
  $setup_before $hold_before $slew_before]
puts $report ""
puts $report "Clock trim"
foreach line $trim_report {
  puts $report "  $line"
}
puts $report [format "After the trim: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_trimmed $hold_trimmed]
close $report
