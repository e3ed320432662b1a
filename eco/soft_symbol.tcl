# Release 1.1 ECO on release 1.0's routed database

source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir $build_dir/eco/pnr
file mkdir $eco_dir
set start_db [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "$pnr_dir/11_final.odb"}]
set start_spef [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : "$pnr_dir/11_final.spef"}]

read_views 0 {ss ff}
read_db $start_db
set ::clock_tree_built 1
read_constraints 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
routing_resources

# Parasitics of the released layout
# The final SPEF holds every routed net. The nets that the ECO makes or splits are timed
# without wires during repair (EST-0027), which shortens them, so hold is read low there and
# repaired with room to spare. Estimating them from placement instead read hold so high that
# the repair stopped at 156 buffers against 2,586, on wires that extraction then finds shorter.
read_spef -corner ss $start_spef
read_spef -corner ff $start_spef
set block [ord::get_db_block]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 120 [format "Release 1.0: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF." $setup_before $hold_before]

# Run count and the cells whose wires go too (see Pins without access)
set eco_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set clear_file $eco_dir/12_soft_symbol_clear.txt
if {$eco_attempt == 1} {
  file delete $clear_file
}
set cleared_cells {}
if {[file exists $clear_file]} {
  set cleared_cells [split [string trim [read [set clear_list [open $clear_file]]]] "\n"]
  close $clear_list
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Erasure mark
# Each component's lowest data register takes rd_data bit 0 through the enable mux
# of the east port. That input is cut from the FIFO's bit and fed from
#   bit0 | (bit9 & ~(bit1 | ... | bit8))
# so that -512 (10'h200) is loaded as -511 and every other value as it is. The four
# cells of each component start on the register's site and are legalized next to it.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 121 "Net $name is not in the released database."
  }
  return $net
}

proc eco_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc fan_in {inst depth} {
  set found [list $inst]
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isSequential]} {
        lappend found {*}[fan_in [$driver getInst] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set soft_cells {}
set soft_report {}
for {set component 0} {$component < 8} {incr component} {
  set low_bit [expr {10 * $component}]
  set register [$block findInst [format {u_east/out_data\[%d\]$_DFFE_PP_} $low_bit]]
  if {$register eq "NULL"} {
    utl::error FLW 122 "Register out_data\[$low_bit\] is not in the released database."
  }
  set bits {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend bits [find_net [format {rd_data\[%d\]} [expr {$low_bit + $bit}]]]
  }

  # The FIFO bit's loads inside the register's data cone
  set cone [fan_in $register 3]
  set loads {}
  foreach iterm [[lindex $bits 0] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $cone [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 123 "rd_data\[$low_bit\] has [llength $loads] loads in the data cone of out_data\[$low_bit\], not one."
  }
  set load [lindex $loads 0]

  lassign [$register getLocation] x y
  set prefix "u_east/soft_symbol_$component"
  set low [eco_cell ${prefix}_low OR4x1_ASAP7_75t_R $x $y]
  set high [eco_cell ${prefix}_high OR4x1_ASAP7_75t_R $x $y]
  set clear [eco_cell ${prefix}_clear NOR2x1_ASAP7_75t_R $x $y]
  set soft [eco_cell ${prefix}_bit0 AO21x1_ASAP7_75t_R $x $y]
  set low_net [eco_net ${prefix}_low_y]
  set high_net [eco_net ${prefix}_high_y]
  set clear_net [eco_net ${prefix}_clear_y]
  set soft_net [eco_net ${prefix}_bit0_y]
  foreach pin {A B C D} bit {1 2 3 4} {
    [$low findITerm $pin] connect [lindex $bits $bit]
  }
  foreach pin {A B C D} bit {5 6 7 8} {
    [$high findITerm $pin] connect [lindex $bits $bit]
  }
  [$low findITerm Y] connect $low_net
  [$high findITerm Y] connect $high_net
  [$clear findITerm A] connect $low_net
  [$clear findITerm B] connect $high_net
  [$clear findITerm Y] connect $clear_net
  [$soft findITerm A1] connect $clear_net
  [$soft findITerm A2] connect [lindex $bits 9]
  [$soft findITerm B] connect [lindex $bits 0]
  [$soft findITerm Y] connect $soft_net
  $load disconnect
  $load connect $soft_net
  lappend soft_cells $low $high $clear $soft
  lappend soft_report [format "out_data\[%d\]: %s/%s now on %s" $low_bit \
    [[$load getInst] getName] [[$load getMTerm] getName] [$soft_net getName]]
}
global_connect
foreach line $soft_report {
  utl::info FLW 124 $line
}
set hold_edit [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_edit [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 125 [format "After the edit: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF." $setup_edit $hold_edit]

# Timing repair
# Hold is repaired to the margin whatever its slack, since the chip reads hold inside the
# block a few picoseconds worse than the block's own run: 1.0 held by 5.0 ps at FF. The
# margin is 4 ps above the 10 ps asked of the layout, for the change between this estimate
# and the routed wires. Setup and design rules are repaired only where they miss, by sizing
# and buffering, as in 1.0's ECO.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 14}]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup -repair_tns 100 -max_passes 50 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
set hold_repaired [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_repaired [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 126 [format "After repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF (estimate)." \
  $setup_repaired $hold_repaired]

# Legalization around the locked layout
# Every cell of 1.0 that kept its master is locked, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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
check_placement -verbose

# Cells of the ECO, for the marked layout picture
set marks [open $eco_dir/12_soft_symbol.marks w]
foreach inst $changed {
  set box [$inst getBBox]
  if {[string match "u_east/soft_symbol_*" [$inst getName]]} {
    set role erasure
  } elseif {[dict exists $before [$inst getName]]} {
    set role resized
  } else {
    set role added
  }
  puts $marks [format "%s %s %.3f %.3f %.3f %.3f" $role [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $marks

# Nets routed again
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
    utl::error FLW 127 "$name, listed in $clear_file, is not in the design."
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
set added 0
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
utl::info FLW 128 "[llength $changed] cells new or resized ($added new), [dict size $touched] nets routed again."
global_route -end_incremental

# Pins without access
# As in 1.0's ECO, the detailed router can stop with DRT-1231 on a pin of a cell that the
# ECO did not touch. The pin's cell goes on a list and the session ends with status 3, and
# make runs the stage again in a new session, which also routes every net of each listed
# cell again; at most five runs. The new session is not started from this one, because
# the two routers' memory together came to over 40 GB.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $eco_dir/12_soft_symbol.drc.rpt -droute_end_iter 64 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {$eco_attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error FLW 129 "Detailed routing of the ECO failed in run $eco_attempt: $message"
  }
  set clear_list [open $clear_file a]
  puts $clear_list [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  close $clear_list
  utl::warn FLW 130 "Run $eco_attempt: $pin_name has no access point; the stage must run again."
  exit 3
}
check_antennas -report_file $eco_dir/12_soft_symbol.antenna.rpt

write_db $eco_dir/12_soft_symbol.odb

# Report
set report [open $eco_dir/12_soft_symbol.rpt w]
puts $report "Stage 12_soft_symbol"
puts $report ""
puts $report [format "Release 1.0 (its SPEF): setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_before $hold_before]
puts $report [format "After the edit:        setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_edit $hold_edit]
puts $report [format "After repair:          setup WNS %.1f ps at SS, hold WNS %.1f ps at FF (estimate, margin %s ps)" \
  $setup_repaired $hold_repaired $hold_margin]
puts $report ""
puts $report "Erasure mark cells"
foreach inst $soft_cells {
  lassign [$inst getLocation] x y
  puts $report [format "  %-32s %-20s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
foreach line $soft_report {
  puts $report "  $line"
}
puts $report ""
puts $report "[llength $changed] cells new or resized ($added new), [dict size $touched] nets routed again"
close $report
