# Release 2.0's ECO stage, passes 3 and 4: hold at FF and clock pin slew at TT, each read as
# the sign-off reads it, one corner a session with the extracted wires loaded before the SDC.
#
# Passes 1 and 2 (flow2/10_eco.tcl) read the SDC before the extraction and load SS and FF
# together. at_mean_arrival chooses each port budget's reference pin from the clock
# arrivals loaded at the time the SDC is read, so there it chose on estimated wires, and
# the input ports' hold at FF read up to 5 ps better than the sign-off's reading: in
# development run 2, 45 endpoints behind in_data read 7.1 to 12 ps at FF in a session of
# their own against 11.6 ps and more in pass 2. Pass 2 also leaves the clock tree's leaves
# as the tree stage built them, and one leaf of u_outfifo's free clock spans 150 um, with
# 109 ps of slew at TT on its farthest pin against the specification's 60.
#
# Each pass (ECO_PASS=3 or 4) starts from the pass before and reads in three sessions of its
# own (FIX_READ=ff, tt, ss), from that database and its extraction:
#   ff  every endpoint under HOLD_TARGET ps of hold,
#   tt  every register clock pin over CLOCK_SLEW_TARGET ps of slew,
#   ss  the setup slack at each of those hold endpoints.
# The edit session then gives each hold endpoint with SETUP_FLOOR ps of setup or more a
# buffer of its own at its pin, and moves the far pins of each leaf with too much slew onto
# a new clock buffer at their centre, legalizes only the new cells, and routes their nets
# again. A moved pin's register clocks later, which takes hold from the paths into it, so
# pass 4 reads pass 3's result in the same way and mends what pass 3 moved. A pass that
# finds nothing writes its input unchanged. A run that the detailed router stops with
# DRT-1231 exits with status 3, as in passes 1 and 2, and make runs it again in a new session.
source [file join [file dirname [info script]] .. flow common.tcl]

set hold_target 13.0
set clock_slew_target 50.0
set setup_floor 30.0
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 3}]
if {$eco_pass ni {3 4}} {
  utl::error FLW 177 "ECO_PASS must be 3 or 4, not '$eco_pass'."
}
set stem $pnr_dir/10_eco_pass$eco_pass
set input_db $pnr_dir/10_eco_pass[expr {$eco_pass - 1}].odb
set spef ${stem}_before.spef
set hold_file ${stem}_hold_ff.txt
set slew_file ${stem}_clock_slew_tt.txt
set setup_file ${stem}_setup_ss.txt

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not $lines {}]
}

# Readings, one corner a session
if {[info exists ::env(FIX_READ)]} {
  set corner $::env(FIX_READ)
  read_views 0 $corner
  read_db $input_db
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints 1
  switch $corner {
    ff {
      set out [open $hold_file w]
      foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
          -slack_max $hold_target] {
        puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
      close $out
    }
    tt {
      set out [open $slew_file w]
      foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew > $clock_slew_target} {
          set net [get_net -of_objects $pin]
          puts $out [format "%s %.2f %s" [get_full_name $pin] $slew [get_full_name $net]]
        }
      }
      close $out
    }
    ss {
      set out [open $setup_file w]
      foreach line [read_lines $hold_file] {
        set pin [get_pins [lindex $line 0]]
        puts $out [format "%s %.2f" [get_full_name $pin] [get_property $pin slack_max]]
      }
      close $out
    }
    default {
      utl::error FLW 170 "FIX_READ must be ff, tt or ss, not '$corner'."
    }
  }
  exit 0
}

# Extraction and readings
set eco_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set clear_file ${stem}_clear.txt
if {$eco_attempt == 1} {
  file delete $clear_file
  set ::env(EXTRACT_DB) $input_db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads [ord::thread_count] [file join $root flow extract.tcl] \
    > ${stem}_extract.log 2>@1
  foreach corner {ff tt ss} {
    exec env FIX_READ=$corner ECO_PASS=$eco_pass openroad -exit -no_init -threads [ord::thread_count] [info script] \
      > ${stem}_read_$corner.log 2>@1
  }
}
set cleared_cells {}
if {[file exists $clear_file]} {
  set cleared_cells [read_lines $clear_file]
}
set hold_lines [read_lines $hold_file]
set slew_lines [read_lines $slew_file]
set setup_slack {}
foreach line [read_lines $setup_file] {
  dict set setup_slack [lindex $line 0] [lindex $line 1]
}
if {[llength $hold_lines] != [dict size $setup_slack]} {
  utl::error FLW 171 "[llength $hold_lines] hold endpoints at FF but [dict size $setup_slack] setup readings at SS."
}

# A pass with nothing to mend keeps its input.
if {![llength $hold_lines] && ![llength $slew_lines]} {
  file copy -force $input_db ${stem}.odb
  set report [open ${stem}.rpt w]
  puts $report "Stage 10_eco, pass $eco_pass"
  puts $report ""
  puts $report "Read from pass [expr {$eco_pass - 1}]'s extraction, one corner a session, the SDC read after the wires:"
  puts $report [format "  no endpoint under %.0f ps of hold at FF and no register clock pin over %.0f ps of slew at TT; the database is pass [expr {$eco_pass - 1}]'s" \
    $hold_target $clock_slew_target]
  close $report
  exit 0
}

# Edit session
read_views 0 {ss ff}
read_db $input_db
read_spef -corner ss $spef
read_spef -corner ff $spef
set ::clock_tree_built 1
read_constraints 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
routing_resources
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# Clock leaves
# The pins of a leaf that read over the target move to a new buffer of the leaf's own cell
# at their centre, so that the leaf's near pins keep their arrival and the far ones get a
# short net of their own.
set leaf_pins {}
foreach line $slew_lines {
  lassign $line pin slew net
  dict lappend leaf_pins $net $pin
}
set leaf_buffers 0
set report_lines {}
dict for {net pins} $leaf_pins {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set xs {}
  set ys {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [um [mean $xs]]
  set y [um [mean $ys]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name clock_pass${eco_pass}_$leaf_buffers -net_name clock_pass${eco_pass}_${leaf_buffers}_net
  lappend report_lines [format "  %s: %d pins onto clock_pass%d_%d* (%s) at (%.1f, %.1f) um" $net [llength $pins] \
    $eco_pass $leaf_buffers $cell $x $y]
  incr leaf_buffers
}

# Hold endpoints
set hold_buffers 0
set hold_skipped {}
foreach line $hold_lines {
  lassign $line pin_name slack
  set setup [dict get $setup_slack $pin_name]
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input" || $setup < $setup_floor} {
    lappend hold_skipped [format "%s hold %.2f setup %.2f" $pin_name $slack $setup]
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name hold_pass${eco_pass}_$hold_buffers -net_name hold_pass${eco_pass}_${hold_buffers}_net
  incr hold_buffers
}
utl::info FLW 172 "[llength $hold_lines] endpoints under $hold_target ps of hold at FF, $hold_buffers buffered at their pins; [llength $slew_lines] clock pins over $clock_slew_target ps at TT, $leaf_buffers leaf buffers added."

# Only the new cells are legalized and routed again.
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched {}
foreach inst [concat $changed [lmap name $cleared_cells { $block findInst $name }]] {
  if {$inst eq "NULL"} {
    utl::error FLW 173 "A cell listed in $clear_file is not in the design."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 174 "[llength $changed] cells new, [dict size $touched] nets routed again."
global_route -end_incremental

utl::teeStringBegin
set failed [catch {detailed_route -output_drc ${stem}.drc.rpt -droute_end_iter 64 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {$eco_attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error FLW 175 "Detailed routing of pass $eco_pass failed in run $eco_attempt: $message"
  }
  set clear_list [open $clear_file a]
  puts $clear_list [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  close $clear_list
  utl::warn FLW 176 "Run $eco_attempt: $pin_name has no access point; pass $eco_pass runs again."
  exit 3
}

write_db ${stem}.odb

set report [open ${stem}.rpt w]
puts $report "Stage 10_eco, pass $eco_pass"
puts $report ""
puts $report "Read from pass [expr {$eco_pass - 1}]'s extraction, one corner a session, the SDC read after the wires:"
puts $report [format "  %d endpoints under %.0f ps of hold at FF, %d buffered at their pins" \
  [llength $hold_lines] $hold_target $hold_buffers]
foreach line [lrange $hold_lines 0 9] {
  puts $report "    $line"
}
foreach line $hold_skipped {
  puts $report "    left, setup under $setup_floor ps: $line"
}
puts $report [format "  %d register clock pins over %.0f ps of slew at TT, %d leaf buffers added" \
  [llength $slew_lines] $clock_slew_target $leaf_buffers]
foreach line $slew_lines {
  puts $report "    $line"
}
foreach line $report_lines {
  puts $report $line
}
puts $report [format "  %d cells new, %d nets routed again" [llength $changed] [dict size $touched]]
close $report
