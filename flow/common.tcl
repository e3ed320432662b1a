# Shared setup for the placement stages

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir $root/build
}
set pnr_dir $build_dir/pnr
file mkdir $pnr_dir

if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $root/constraints/kittery_ce_func.sdc
}

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}

# Kit
set vt_tags {L R SL}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Routing layers
# Signals may use M1 to M7. They start at M2, because wires on ASAP7's M1 block access to
# the cell pins there.
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set spectrum_master fakeram7_256x32
set weight_master fakeregfile_128x64

# Corners
# Placement times SS alone. From the clock tree on, SS and FF are loaded together, so that
# hold is repaired at FF while setup is kept at SS. The macros have one typical view, which
# serves both corners.
proc read_views {{with_lef 1} {corners ss}} {
  global platform_dir vt_tags spectrum_master weight_master
  source $platform_dir/liberty_suppressions.tcl
  if {$with_lef} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$spectrum_master.lef
    read_lef $platform_dir/lef/$weight_master.lef
  }
  set lib $platform_dir/lib/NLDM
  set multi [expr {[llength $corners] > 1}]
  if {$multi} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [string toupper $corner]
    set option [expr {$multi ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      read_liberty {*}$option $lib/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$option $lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty {*}$option $lib/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$option $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty {*}$option $lib/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty {*}$option $lib/$spectrum_master.lib
    read_liberty {*}$option $lib/$weight_master.lib
  }
}

proc load_stage {odb {corners ss}} {
  global pnr_dir
  read_views 0 $corners
  read_db $pnr_dir/$odb
  read_constraints
}

# Constraints
# Any warning while the SDC is read fails the stage, because a pattern that matches
# nothing only warns in OpenSTA and would otherwise drop its constraint silently.
proc read_constraints {{scan_en_free 0}} {
  global sdc_file platform_dir
  # Until the tree is built, scan_en is held low as in functional mode. From the tree on it
  # is left free, so that repair also sees the shift paths' hold.
  set ::env(SCAN_EN_FREE) $scan_en_free
  if {![file exists $sdc_file]} {
    utl::error FLW 1 "Constraints $sdc_file are missing."
  }
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^(\[WARNING STA-[0-9]+\]|Warning:).*$} $log]
  if {$warnings > 0} {
    utl::error FLW 2 "$warnings warnings while reading $sdc_file."
  }
  source $platform_dir/setRC.tcl
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp -line {^(\[WARNING STA-[0-9]+\]|Warning:).*$} $log]} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked logic."
  }
}

# Units
proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Regions
# Once placed, cells move only a few microns, so the regions have done their work. With
# them kept, the legalizer failed to place lane cells (DPL-0017) after repair, at under half
# their fill, so they are taken off for the tree and everything after it.
proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

# Areas in um2
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc core_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

proc area_summary {} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      # Fill counts neither as cells nor towards utilization.
      continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  dict create cells $cells taps $taps macros $macros count $count
}

proc utilization {} {
  set areas [area_summary]
  expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / [core_area]}
}

# Reports
proc worst_paths_table {count} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list [get_property $path slack] $start $end]
  }
  set lines {}
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lappend lines [format "%10.1f  %s -> %s" {*}$row]
  }
  join $lines "\n"
}

# Routing resources
# M2 carries the followpin rails and most pin access, and M3 the cells' vertical escapes,
# while M4 to M7 were under 14% used at global route. With 0.25 on every layer and 0.45 on
# M2, detailed routing crowded M2 and M3 and still had 16,164 violations after five
# iterations. The two lowest layers are derated further and the upper ones less, so that
# global routing lifts long wires off them. Placement, global routing and the ECO use the
# same figures.
proc routing_resources {} {
  global min_signal_layer max_signal_layer min_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.50
}

proc congestion_summary {} {
  routing_resources
  utl::teeStringBegin
  global_route -allow_congestion -verbose
  set log [utl::teeStringEnd]
  set lines [list "Layer        Resource        Demand        Usage    Overflow (H / V / total)"]
  foreach line [split $log "\n"] {
    if {[regexp {^(M[0-9]+|Total)\s.*[0-9]+ / +[0-9]+ / +[0-9]+} $line]} {
      lappend lines $line
    }
  }
  join $lines "\n"
}

proc timing_summary {report} {
  puts $report [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
  puts $report [format "Design rule misses: %d slew, %d capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $report ""
  puts $report "     Slack  Start -> end"
  puts $report [worst_paths_table 5]
  puts $report ""
}

# Stages up to placement time ideal clocks with placement parasitics. From the tree on, the
# caller has set the parasitics (placement, global routes or extraction) and names them.
proc stage_report {stage {congestion 0} {repair_estimate 0} {parasitics ""}} {
  global pnr_dir
  set placed [expr {[llength [[ord::get_db_block] getRows]] > 0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      set placed 0
      break
    }
  }
  if {$placed && $parasitics eq ""} {
    estimate_parasitics -placement
  }
  set areas [area_summary]
  set report [open $pnr_dir/$stage.rpt w]
  puts $report "Stage $stage"
  puts $report ""
  puts $report [format "Core area        %10.1f um2" [core_area]]
  puts $report [format "Standard cells   %10.1f um2 (%d cells)" [dict get $areas cells] [dict get $areas count]]
  puts $report [format "Tap cells        %10.1f um2" [dict get $areas taps]]
  puts $report [format "Macros           %10.1f um2" [dict get $areas macros]]
  puts $report [format "Utilization      %10.2f %%" [utilization]]
  puts $report ""
  if {$parasitics ne ""} {
    puts $report "Setup at SS and hold at FF, functional mode with scan_en free, propagated clocks, $parasitics"
  } elseif {$placed} {
    puts $report "Setup at SS, functional mode, ideal clocks, placement parasitics"
  } else {
    puts $report "Setup at SS, functional mode, ideal clocks, no wire parasitics (cells not placed)"
  }
  timing_summary $report
  if {$parasitics ne ""} {
    puts $report [format "Hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
      [sta::endpoint_violation_count min]]
    puts $report ""
    report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 > $pnr_dir/$stage.worst_hold.rpt
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $pnr_dir/$stage.worst_path.rpt
  stage_picture $stage
  if {$congestion} {
    puts $report "Global route congestion"
    puts $report [congestion_summary]
    puts $report ""
  } elseif {$parasitics eq ""} {
    puts $report "Congestion is measured from placement on."
    puts $report ""
  }
  if {$repair_estimate} {
    # Buffering is left to the repair stage, so unbuffered nets dominate the paths above.
    # An in-memory repair_design shows what remains once design rules are met.
    repair_design
    estimate_parasitics -placement
    puts $report "Setup after an in-memory repair_design (not in the saved database)"
    timing_summary $report
  }
  close $report
}

# Picture
# OpenROAD's save_image writes nothing without a display here, so the stage dumps
# its boxes and klayout's Python module draws them.
set picture_script {
import sys
import klayout.db as db
import klayout.lay as lay

order = ["die", "core", "region", "tap", "other", "lane0", "lane1", "lane2", "lane3",
         "macro", "halo", "blockage", "strap_M7", "pin"]
colors = {"die": 0x808080, "core": 0x000000, "region": 0x000000, "blockage": 0xe41a1c,
          "macro": 0x1f4e79, "halo": 0x6baed6, "tap": 0xbdbdbd, "other": 0x4daf4a,
          "lane0": 0xe41a1c, "lane1": 0xff7f00, "lane2": 0x984ea3, "lane3": 0xf781bf,
          "strap_M7": 0x3182bd, "pin": 0x000000}
outlined = ("die", "core", "region", "strap_M7")
hatched = ("halo", "blockage")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("stage")
with open(sys.argv[1]) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        if kind not in order:
            order.append(kind)
        layer = layout.layer(order.index(kind) + 1, 0)
        top.shapes(layer).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, kind in enumerate(order):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (index + 1)
    node.name = kind
    node.fill_color = colors.get(kind, 0x000000)
    node.frame_color = colors.get(kind, 0x000000)
    node.dither_pattern = 1 if kind in outlined else (5 if kind in hatched else 0)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1600, 1200)
}

proc box_line {kind box} {
  format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc unit_of {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  return other
}

# Pins are drawn 0.4 um larger on every side, so that they show at this scale.
proc stage_picture {stage} {
  global pnr_dir picture_script
  set block [ord::get_db_block]
  set boxes [open $pnr_dir/$stage.boxes w]
  puts $boxes [box_line die [$block getDieArea]]
  puts $boxes [box_line core [$block getCoreArea]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $boxes [box_line region $box]
    }
  }
  foreach blockage [$block getBlockages] {
    puts $boxes [box_line blockage [$blockage getBBox]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $boxes [box_line macro [$inst getBBox]]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set bbox [$inst getBBox]
        puts $boxes [format "halo %d %d %d %d" \
          [expr {[$bbox xMin] - [$halo xMin]}] [expr {[$bbox yMin] - [$halo yMin]}] \
          [expr {[$bbox xMax] + [$halo xMax]}] [expr {[$bbox yMax] + [$halo yMax]}]]
      }
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      puts $boxes [box_line tap [$inst getBBox]]
    } else {
      puts $boxes [box_line [unit_of [$inst getName]] [$inst getBBox]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
            puts $boxes [box_line strap_M7 $wire]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      puts $boxes [format "pin %d %d %d %d" [expr {[$box xMin] - 400}] [expr {[$box yMin] - 400}] \
        [expr {[$box xMax] + 400}] [expr {[$box yMax] + 400}]]
    }
  }
  close $boxes
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  exec $python -c $picture_script $pnr_dir/$stage.boxes $pnr_dir/$stage.png
  file delete $pnr_dir/$stage.boxes
}

# Clock arrivals
# A pin's late arrival is the worst over the loaded corners, which is SS. Its early arrival
# at one corner comes from the pin's clock paths, with the SDC's derates.
proc early_arrival {pin corner} {
  # The path iterator reads arrivals that are already found, so the search runs first.
  get_property $pin arrival_min_rise
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name clock]} {
      continue
    }
    if {$name ne $corner} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    set found [expr {$found eq "" ? $time : min($found, $time)}]
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 6 "No $corner clock arrives at [get_full_name $pin]."
  }
  return $found
}

# Earliest early and latest late arrival at SS over a list of pins
proc arrival_window {pins} {
  set early [tcl::mathfunc::min {*}[lmap pin $pins { early_arrival $pin ss }]]
  set late [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  list $early $late
}

# The port window is 280 to 350 ps at SS, and its groups aim at the middle.
set port_window {280.0 350.0}
proc port_window_error {pins} {
  global port_window
  lassign [arrival_window $pins] early late
  expr {([lindex $port_window 0] + [lindex $port_window 1]) / 2 - ($early + $late) / 2}
}

# Clock trim
# A group's arrival moves in steps of a few ps when a buffer ahead of it changes its
# threshold flavour. The flavours share footprint and pins, so placement and wires stay.
# The error script gives the ps that the group should move later (negative: earlier).
proc vt_swap {inst direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base vt]} {
    return 0
  }
  set order {SL L R}
  set next [expr {[lsearch $order $vt] + ($direction eq "later" ? 1 : -1)}]
  if {$next < 0 || $next >= [llength $order]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $base[lindex $order $next]]
  return 1
}

proc trim_clock_group {cells error_script {tolerance 3.0}} {
  set error [uplevel #0 $error_script]
  set spent {}
  set swaps 0
  while {abs($error) > $tolerance} {
    set direction [expr {$error > 0 ? "later" : "earlier"}]
    set moved 0
    foreach inst $cells {
      if {[dict exists $spent [$inst getName] $direction]} {
        continue
      }
      set master [$inst getMaster]
      if {![vt_swap $inst $direction]} {
        dict set spent [$inst getName] $direction 1
        continue
      }
      set next [uplevel #0 $error_script]
      if {abs($next) < abs($error)} {
        set error $next
        set moved 1
        incr swaps
        break
      }
      $inst swapMaster $master
      dict set spent [$inst getName] $direction 1
    }
    if {!$moved} {
      break
    }
  }
  list $error $swaps
}

# Clock group correction
# The port groups and the scheduled macro columns are found by the names that the tree
# stage gives them. A port group starts at a clk_core_free_ports_* buffer or at a
# clk_core_port_gate_* clock gate, and a column at clk_macro_KEY, whose leaf buffer
# clk_macro_KEY_leaf drives the macro pins. Ahead of each stands the chain of delay buffers
# that the tree stage grew, clk_core_delay_LABEL_N or clk_macro_delay_KEY_N, numbered from
# the source, so that the highest number drives the group.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc mean_late {pins} {
  mean [lmap pin $pins { get_property $pin arrival_max_rise }]
}

# Register and macro clock pins below a clock net, through the tree's buffers and gates
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend pins {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend pins [sta::find_pin [$iterm getName]]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $pins
}
proc load_pins {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  clock_sinks [[$inst findITerm $output] getNet]
}
proc chain_of {prefix} {
  set block [ord::get_db_block]
  set cells {}
  for {set index 0} {[set inst [$block findInst ${prefix}_$index]] ne "NULL"} {incr index} {
    lappend cells $inst
  }
  return $cells
}

proc read_schedule {} {
  global root
  set schedule {}
  set table [open $root/constraints/skew_schedule.csv]
  foreach line [split [read $table] "\n"] {
    if {[string match #* $line] || [string match group,* $line] || $line eq ""} {
      continue
    }
    lassign [split $line ,] group sinks intended
    dict set schedule $group $intended
  }
  close $table
  return $schedule
}

proc column_error {pins offset} {
  expr {$::register_mean + $offset - [mean_late $pins]}
}

# A group moves by whole buffers: the last buffers of its chain come out, or new ones go in
# next to the group's start. Each BUFx2 LVT of a chain moves the middle of a group's early and
# late arrivals by 16.8 ps at SS on placement parasitics (three added moved a group by 47 and
# 53 ps). The count is found from one reading, since in a session that has removed cells and
# legalized, later readings of the same group came out 50 to 100 ps early.
set clock_step 16.8
set clock_delay_master BUFx2_ASAP7_75t_L
proc step_chain {prefix start steps} {
  set block [ord::get_db_block]
  for {set step 0} {$step > $steps} {incr step -1} {
    set chain [chain_of $prefix]
    if {[llength $chain] == 0} {
      return $step
    }
    set last [lindex $chain end]
    set output [$start getNet]
    set input [[$last findITerm A] getNet]
    $start disconnect
    $start connect $input
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
  }
  for {set step 0} {$step < $steps} {incr step} {
    set count [llength [chain_of $prefix]]
    set input [$start getNet]
    set net [odb::dbNet_create $block ${prefix}_${count}_net]
    $net setSigType CLOCK
    $start disconnect
    $start connect $net
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_master] ${prefix}_$count]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lassign [[$start getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $steps
}
proc steps_for {error} {
  expr {int(round($error / $::clock_step))}
}

# Every port group is brought to the middle of the port window, and every scheduled column
# to its offset from the mean register arrival of clk_core. With change_chains, whole buffers
# come out of or go into the chains, and new buffers are legalized; the caller then writes
# the database. Without it, only flavours change, so that every cell and every wire stays,
# which needs extracted parasitics: a flavour change drops the placement estimate of the
# cell's nets. Returns one report line a group.
proc correct_clock_groups {change_chains} {
  set block [ord::get_db_block]
  set report {}
  set ports {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_core_port_gate_* $name]} {
      set start [$inst findITerm CLK]
    } elseif {[string match clk_core_free_ports_* $name]} {
      set start [$inst findITerm A]
    } else {
      continue
    }
    regsub -all {[^A-Za-z0-9_]+} $name _ label
    lappend ports [list $inst $start clk_core_delay_$label [load_pins $inst]]
  }
  set schedule [read_schedule]
  set columns {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk_macro_(.+)_leaf$} [$inst getName] -> key]} {
      continue
    }
    set offset ""
    dict for {group intended} $schedule {
      if {[string match ${group}_* $key]} {
        set offset $intended
      }
    }
    if {$offset ne ""} {
      lappend columns [list $key $offset $inst [load_pins $inst]]
    }
  }
  set registers [lmap pin [all_registers -clock clk_core -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set pin
  }]

  if {$change_chains} {
    set groups {}
    foreach group $ports {
      lassign $group inst start prefix pins
      set error [port_window_error $pins]
      lappend groups [list [$inst getName] $prefix $start [steps_for $error] \
        [format "Port group %s: %.1f ps off the window's middle" [$inst getName] [expr {-$error}]]]
    }
    set ::register_mean [mean_late $registers]
    foreach column $columns {
      lassign $column key offset leaf pins
      set error [column_error $pins $offset]
      lappend groups [list $key clk_macro_delay_$key [[$block findInst clk_macro_$key] findITerm A] \
        [steps_for $error] [format "Macro column %s: %.1f ps off its offset of %s ps" $key [expr {-$error}] $offset]]
    }
    set added 0
    foreach group $groups {
      lassign $group name prefix start steps text
      set done [step_chain $prefix $start $steps]
      if {$done > 0} {
        incr added $done
      }
      lappend report [format "%s, %+d delay buffers" $text $done]
    }
    if {$added > 0} {
      detailed_placement
    }
    return $report
  }

  foreach group $ports {
    lassign $group inst start prefix pins
    set before [port_window_error $pins]
    lassign [trim_clock_group [concat [chain_of $prefix] [list $inst]] [list port_window_error $pins]] \
      error swaps
    lassign [arrival_window $pins] early late
    lappend report [format "Port group %s: %.1f ps off the window's middle, then %.1f (%.1f to %.1f ps),\
      %d flavour changes" [$inst getName] [expr {-$before}] [expr {-$error}] $early $late $swaps]
  }
  set ::register_mean [mean_late $registers]
  foreach column $columns {
    lassign $column key offset leaf pins
    set before [column_error $pins $offset]
    set cells [concat [list [$block findInst clk_macro_$key] $leaf] [chain_of clk_macro_delay_$key]]
    lassign [trim_clock_group $cells [list column_error $pins $offset]] error swaps
    lappend report [format "Macro column %s: %.1f ps off its offset of %s ps, then %.1f, %d flavour changes" \
      $key [expr {-$before}] $offset [expr {-$error}] $swaps]
  }
  return $report
}
