source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Macros by master and hierarchy
set spectrum {}
set weight {}
set fifo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regsub -all {\\} [$inst getName] {} name
  if {$master eq $spectrum_master && [regexp {^g_lane\[([0-9]+)\]\.u_lane/u_spec([01])/} $name -> lane half]} {
    dict set spectrum $lane $half $inst
  } elseif {$master eq $weight_master && [regexp {^g_lane\[([0-9]+)\]\.u_lane/u_wgt([01])/} $name -> lane parity]} {
    dict set weight $lane $parity $inst
  } elseif {$master eq $weight_master && [regexp {^u_outfifo/u_ram_(lo|hi)/} $name -> part]} {
    dict set fifo $part $inst
  } else {
    utl::error FLW 10 "Macro $name ($master) has no place in the floorplan."
  }
}
set lanes [llength [dict keys $spectrum]]
if {$lanes == 0 || [dict size $fifo] != 2} {
  utl::error FLW 11 "Expected lane and FIFO macros, found $lanes lanes and [dict size $fifo] FIFO macros."
}
foreach lane [dict keys $spectrum] {
  if {[dict size [dict get $spectrum $lane]] != 2 || ![dict exists $weight $lane] \
      || [dict size [dict get $weight $lane]] != 2} {
    utl::error FLW 12 "Lane $lane does not have two spectrum and two weight macros."
  }
}

# Lane macros
# Spectrum pair on the strip's west side with its pins facing east (MY), weight pair on the
# east side with its pins facing west (R0). Both stacks sit on the south core edge, so the
# weight column of one strip stands back to back with the spectrum column of the next.
set spectrum_width [um [[$db findMaster $spectrum_master] getWidth]]
set spectrum_height [um [[$db findMaster $spectrum_master] getHeight]]
set weight_width [um [[$db findMaster $weight_master] getWidth]]
set weight_height [um [[$db findMaster $weight_master] getHeight]]
set strip_width [expr {($core_x1 - $core_x0) / $lanes}]

# Stacked macros
# Each macro's lowest pin lies 48 nm above its bottom edge, and the macro below it is an M4
# obstruction, which as wide metal needs 72 nm of space. Abutting stacks left four M4
# spacing violations that the router could not clear, at the upper spectrum macros' rd_out[0].
# The upper macro of each stack stands two M4 pitches higher, which keeps its pins on the
# tracks.
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set stack_gap [expr {2 * $m4_pitch}]

set planned {}
foreach lane [lsort -integer [dict keys $spectrum]] {
  set strip_x0 [expr {$core_x0 + $lane * $strip_width}]
  set strip_x1 [expr {$strip_x0 + $strip_width}]
  foreach half {0 1} {
    set inst [dict get $spectrum $lane $half]
    dict set planned [$inst getName] [list $strip_x0 [expr {$core_y0 + $half * ($spectrum_height + $stack_gap)}] MY]
  }
  foreach parity {0 1} {
    set inst [dict get $weight $lane $parity]
    dict set planned [$inst getName] [list [expr {$strip_x1 - $weight_width}] \
      [expr {$core_y0 + $parity * ($weight_height + $stack_gap)}] R0]
  }
}

# Output FIFO
# Both macros face west toward the FIFO logic, so the eastern one gets a channel for its pins.
# They stand on the lane macros' M4 track grid, counted from the core's bottom edge. Measured
# down from the top edge they stood 18 nm off it, so none of their 210 pins was on a track
# (DRT-0418) and detailed routing found no path into their packed pin edges (DRT-0255).
set fifo_channel 6.48
set fifo_y [expr {$core_y0 + floor(($core_y1 - $weight_height - $core_y0) / $m4_pitch) * $m4_pitch}]
set fifo_west_x [expr {$core_x1 - 2 * $weight_width - $fifo_channel}]
dict set planned [[dict get $fifo lo] getName] [list $fifo_west_x $fifo_y R0]
dict set planned [[dict get $fifo hi] getName] [list [expr {$core_x1 - $weight_width}] $fifo_y R0]

dict for {name spot} $planned {
  lassign $spot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Legality
# Every macro must lie inside the core, on the manufacturing grid, clear of the others,
# and in its planned spot and orientation.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [dict keys $planned]
foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [dict get $planned $name] x y orientation
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 13 "Macro $name lies outside the core."
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 14 "Macro $name is off the manufacturing grid."
  }
  if {[$inst getOrient] ne $orientation || abs([um [$box xMin]] - $x) > 0.01 || abs([um [$box yMin]] - $y) > 0.01} {
    utl::error FLW 15 "Macro $name is at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], planned ($x, $y) $orientation."
  }
  foreach other $macros {
    if {$other eq $name} {
      continue
    }
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 16 "Macros $name and $other overlap."
    }
  }
}

# Keep-outs
# A halo on every side keeps cells off the macro edges and leaves room to reach the pins,
# and rows are cut to the same halo. A soft blockage keeps global placement out of the FIFO
# channel, which stays free for the buffers at the eastern FIFO macro's pins.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
foreach name $macros {
  odb::dbBox_create [$block findInst $name] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
set channel [odb::dbBlockage_create $block \
  [expr {round(($fifo_west_x + $weight_width) * $dbu)}] [expr {round($fifo_y * $dbu)}] \
  [expr {round(($core_x1 - $weight_width) * $dbu)}] [$core yMax]]
$channel setSoft

tapcell_ripup
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Lane strips
# Each lane's cells are held to its strip, between the halos of its spectrum and its weight
# column. The global placer reads a region as one box and does not count the macros inside
# it: with the strips drawn over the columns, it left 7,581 cells (1,030 um2) on the macros,
# and the legalizer packed them against the macros' pin edges at full density, where
# routing then failed. The strips rise above the spectrum stacks as far as needed for the
# lanes to fill them as densely as the shared units fill the north band west of the FIFO
# column, while leaving room for the east pins below the FIFO. The space above the columns stays free for the clock
# columns and the repair buffers at the macro pins.
set lane_cells 0.0
set other_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  regsub -all {\\} [$inst getName] {} name
  if {[regexp {^g_lane\[[0-9]+\]\.u_lane/} $name]} {
    set lane_cells [expr {$lane_cells + [master_area $master]}]
  } else {
    set other_cells [expr {$other_cells + [master_area $master]}]
  }
}
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set lane_width [expr {$lanes * ($strip_width - $spectrum_width - $weight_width - 2 * $halo)}]
set north_width [expr {$fifo_west_x - $halo - $core_x0}]
set balanced [expr {$lane_cells * $north_width * $height / ($lane_cells * $north_width + $other_cells * $lane_width)}]
set east_pin_room 10.0
set strip_height [expr {min(max($balanced, 2 * $spectrum_height + $stack_gap + $halo), $height - $weight_height - $east_pin_room)}]
set lane_top [expr {$core_y0 + round($strip_height / $row_height) * $row_height}]
utl::info FLW 18 [format "Lane strips %.1f um tall (balanced fill %.1f um), north band %.1f um." \
  [expr {$lane_top - $core_y0}] $balanced [expr {$core_y1 - $lane_top}]]

# The placer keeps every other cell out of a region, so the shared units get one over the
# north band, which stops at the FIFO column's halo for the same reason as the strips: with
# the FIFO macros inside it, 643 cells came to lie on them and the legalizer could not place
# them all (DPL-0017). The column below the FIFO stays free for the buffers at the east pins
# and the FIFO pins. Left at the top level they would start at the core's centre, inside the
# strips, and the placer cannot push them out of a fenced area that large. INCLUSIVE lets
# later stages put clock and repair buffers in a region without joining its group.
proc add_region {name x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  odb::dbGroup_create $region $name
}
foreach lane [lsort -integer [dict keys $spectrum]] {
  set west_box [[dict get $spectrum $lane 0] getBBox]
  set east_box [[dict get $weight $lane 0] getBBox]
  add_region lane$lane [expr {[um [$west_box xMax]] + $halo}] $core_y0 [expr {[um [$east_box xMin]] - $halo}] $lane_top
}
add_region north $core_x0 $lane_top [expr {$fifo_west_x - $halo}] $core_y1

# Pins
# Each side's pins are spread evenly in name order, so buses keep their bit order. West pins
# sit beside the north band, east pins between lane 3's strip and the FIFO, and north pins stop short of the FIFO macros. The clock root is the
# middle of the north side.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}
set west [port_names {in_*}]
set east [port_names {out_* clk_dec rst_dec_n}]
set north [port_names {rst_core_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}]
set root_pin clk_core
set sided [concat $west $east $north $root_pin]
foreach port [get_ports *] {
  if {[lsearch -exact $sided [get_full_name $port]] < 0} {
    utl::error FLW 17 "Port [get_full_name $port] has no side."
  }
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set pin_pitch 0.048
set pin_offset 0.012
set pin_width 0.024
set pin_length 0.084
proc on_track {value} {
  global pin_pitch pin_offset
  expr {$pin_offset + round(($value - $pin_offset) / $pin_pitch) * $pin_pitch}
}
proc place_side {names side from to} {
  global die_x1 die_y1 pin_width pin_length
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [on_track [expr {$from + ($index + 0.5) * $step}]]
    switch $side {
      west {place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $along] \
              -pin_size [list $pin_length $pin_width] -placed_status}
      east {place_pin -pin_name $name -layer M4 -location [list [expr {$die_x1 - $pin_length / 2}] $along] \
              -pin_size [list $pin_length $pin_width] -placed_status}
      north {place_pin -pin_name $name -layer M5 -location [list $along [expr {$die_y1 - $pin_length / 2}]] \
              -pin_size [list $pin_width $pin_length] -placed_status}
    }
    incr index
  }
}
set north_start [expr {$core_x0 + $halo}]
set north_end [expr {$fifo_west_x - $halo}]
set middle [expr {($north_start + $north_end) / 2}]
set split [expr {[llength $north] / 2}]
place_side $west west $lane_top [expr {$die_y1 - $halo}]
place_side $east east $lane_top $fifo_y
place_side [lrange $north 0 [expr {$split - 1}]] north $north_start [expr {$middle - 0.5}]
place_side [lrange $north $split end] north [expr {$middle + 0.5}] $north_end
place_side [list $root_pin] north [expr {$middle - 0.1}] [expr {$middle + 0.1}]

write_db $pnr_dir/3_macros.odb
stage_report 3_macros
