source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/9_route.odb
set ::clock_tree_built 1
read_constraints 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
routing_resources

# Extracted parasitics
# The ECO is judged on the routed wires. The extraction rules hold one process corner,
# which serves SS and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/10_eco_before.spef
read_spef -corner ss $pnr_dir/10_eco_before.spef
read_spef -corner ff $pnr_dir/10_eco_before.spef

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 90 [format "Routed: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF." $setup_before $hold_before]

# Hold ECO
# Only hold misses are mended here, with buffers placed next to their pins. The nets whose
# pins change lose their wires and are routed again, and every other wire stays.
if {$hold_before < 0} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 91 "[dict size $touched] nets are routed again."
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/10_eco.drc.rpt -droute_end_iter 64 -verbose 1
} else {
  utl::info FLW 92 "No hold misses at FF on the routed layout, so the ECO changes nothing."
}

write_db $pnr_dir/10_eco.odb

set report [open $pnr_dir/10_eco.rpt w]
puts $report "Stage 10_eco"
puts $report ""
puts $report [format "Before: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF (extracted)" $setup_before $hold_before]
close $report
