# Floorplan and scan check of a placed Kittery-CE database

# Inputs
# A missing or empty setting stops the check before it reads anything, so that no default
# database can stand in for it.
proc input {name {required 1}} {
  if {![info exists ::env($name)]} {
    if {!$required} {
      return ""
    }
    puts "FAIL  input $name is not given"
    exit 1
  }
  if {$::env($name) eq ""} {
    puts "FAIL  input $name is set but empty"
    exit 1
  }
  if {![file readable $::env($name)]} {
    puts "FAIL  input $name $::env($name) does not exist"
    exit 1
  }
  return $::env($name)
}
set database [input FLOORPLAN_DB]
set spare_map [input SPARE_MAP 0]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}
proc near {a b} {
  expr {abs($a - $b) <= 0.01}
}

# Plan
set target_utilization 53.0
set utilization_margin 3.0
set target_aspect 1.4
set aspect_margin 0.1
set top_signal_layer M7
set spectrum_master fakeram7_256x32
set weight_master fakeregfile_128x64
set minimum_halo 1.0
# The upper macro of each stack stands two M4 pitches above the lower one (in dbu), so that
# the wire into its lowest pin keeps the wide-metal space from the macro below.
set stack_gap [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitch]}]

# Outline and utilization
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($width * $height)}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "utilization %.2f%% of a %.1f x %.1f um core, target %.0f +- %.0f" \
    $utilization $width $height $target_utilization $utilization_margin]
verdict [expr {abs($width / $height - $target_aspect) <= $aspect_margin}] \
  [format "core aspect %.2f:1, long side east-west, target %.1f:1" [expr {$width / $height}] $target_aspect]

# Macros
# Each macro is found by master and hierarchy, and its pin side is read from its placed
# signal pins rather than from its orientation name.
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  }
  if {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

set spectrum {}
set weight {}
set fifo {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set master [[$inst getMaster] getName]
  regsub -all {\\} [$inst getName] {} name
  if {$master eq $spectrum_master && [regexp {^g_lane\[([0-9]+)\]\.u_lane/u_spec([01])/} $name -> lane half]} {
    dict set spectrum $lane $half $inst
  } elseif {$master eq $weight_master && [regexp {^g_lane\[([0-9]+)\]\.u_lane/u_wgt([01])/} $name -> lane parity]} {
    dict set weight $lane $parity $inst
  } elseif {$master eq $weight_master && [regexp {^u_outfifo/u_ram_(lo|hi)/} $name -> part]} {
    dict set fifo $part $inst
  } else {
    verdict 0 "macro $name ($master) is not one of the plan's"
  }
}
set lanes [dict size $spectrum]
verdict [expr {[llength $macros] == 18 && $lanes == 4 && [dict size $weight] == 4 && [dict size $fifo] == 2}] \
  "[llength $macros] macros: spectrum and weight pairs for $lanes lanes, [dict size $fifo] FIFO macros"

set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  regsub -all {\\} [$inst getName] {} name
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax] && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
    && [$inst isFixed]}] "macro $name is fixed inside the core on the manufacturing grid"
  foreach other $macros {
    if {$other ne $inst && [$other getId] > [$inst getId]} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        verdict 0 "macros $name and [string map {\\ {}} [$other getName]] overlap"
      }
    }
  }
}

set strip_width [expr {$width / max($lanes, 1)}]
set lane_top $core_y0
dict for {lane pair} $spectrum {
  set strip_x0 [expr {$core_x0 + $lane * $strip_width}]
  set strip_x1 [expr {$strip_x0 + $strip_width}]
  set lower [dict get $pair 0]
  set upper [dict get $pair 1]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set lane_top [expr {max($lane_top, [um [$upper_box yMax]])}]
  verdict [expr {[near [um [$lower_box yMin]] $core_y0] && [$upper_box yMin] == [$lower_box yMax] + $stack_gap \
    && [near [um [$lower_box xMin]] $strip_x0] && [$upper_box xMin] == [$lower_box xMin]}] \
    "lane $lane spectrum pair stacked on the south edge at the strip's west side"
  verdict [expr {[pin_side $lower] eq "east" && [pin_side $upper] eq "east"}] \
    "lane $lane spectrum pins face east into the lane"
  if {![dict exists $weight $lane]} {
    verdict 0 "lane $lane has no weight pair"
    continue
  }
  set lower [dict get $weight $lane 0]
  set upper [dict get $weight $lane 1]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  verdict [expr {[near [um [$lower_box yMin]] $core_y0] && [$upper_box yMin] == [$lower_box yMax] + $stack_gap \
    && [near [um [$lower_box xMax]] $strip_x1] && [$upper_box xMax] == [$lower_box xMax]}] \
    "lane $lane weight pair stacked on the south edge at the strip's east side"
  verdict [expr {[pin_side $lower] eq "west" && [pin_side $upper] eq "west"}] \
    "lane $lane weight pins face west into the lane"
  if {[dict exists $spectrum [expr {$lane + 1}]]} {
    set next [[dict get $spectrum [expr {$lane + 1}] 0] getBBox]
    verdict [expr {[$next xMin] == [$lower_box xMax]}] \
      "lane $lane weight column stands back to back with lane [expr {$lane + 1}]'s spectrum column"
  }
}

if {[dict size $fifo] == 2} {
  set east_fifo [dict get $fifo hi]
  set west_fifo [dict get $fifo lo]
  if {[[$west_fifo getBBox] xMin] > [[$east_fifo getBBox] xMin]} {
    lassign [list $west_fifo $east_fifo] east_fifo west_fifo
  }
  set east_box [$east_fifo getBBox]
  set west_box [$west_fifo getBBox]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  verdict [expr {[near [um [$east_box xMax]] $core_x1] && $core_y1 - [um [$east_box yMax]] < $row_height \
    && $core_y1 - [um [$west_box yMax]] < $row_height && [$west_box xMax] < [$east_box xMin] \
    && [um [$west_box xMin]] > $core_x0 + $width / 2 && [um [$west_box yMin]] > $core_y0 + $height / 2}] \
    "FIFO macros side by side in the north-east corner"
  verdict [expr {[pin_side $east_fifo] eq "west" && [pin_side $west_fifo] eq "west"}] \
    "FIFO pins face west toward the FIFO logic"
  set fifo_bottom [um [expr {min([$east_box yMin], [$west_box yMin])}]]
  set fifo_west [um [$west_box xMin]]
} else {
  set fifo_bottom $core_y1
  set fifo_west $core_x1
}

# Lane strips
# Each lane's region spans its strip between the halos of its spectrum and its weight
# column, from the south core edge to above the spectrum stack, and holds every cell of
# that lane.
set stack_top $lane_top
dict for {lane pair} $spectrum {
  set region [$block findRegion lane$lane]
  if {$region eq "NULL" || ![dict exists $weight $lane]} {
    verdict 0 "lane $lane has a placement region"
    continue
  }
  set strip [lindex [$region getBoundaries] 0]
  set west_box [[dict get $pair 0] getBBox]
  set east_box [[dict get $weight $lane 0] getBBox]
  set west_halo [[[dict get $pair 0] getHalo] xMax]
  set east_halo [[[dict get $weight $lane 0] getHalo] xMin]
  verdict [expr {[$strip xMin] == [$west_box xMax] + $west_halo && [$strip xMax] == [$east_box xMin] - $east_halo \
    && [$strip yMin] == [$core yMin] && [um [$strip yMax]] >= $stack_top}] \
    [format "lane %d region spans its strip, %.1f um tall" $lane [um [expr {[$strip yMax] - [$strip yMin]}]]]
  set lane_top [expr {max($lane_top, [um [$strip yMax]])}]
  set inside 0
  set outside 0
  foreach inst [$block getInsts] {
    regsub -all {\\} [$inst getName] {} name
    if {[[$inst getMaster] isBlock] || ![string match "g_lane\\\[$lane\\\].u_lane/*" $name]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$strip xMin] && [$box yMin] >= [$strip yMin] \
        && [$box xMax] <= [$strip xMax] && [$box yMax] <= [$strip yMax]} {
      incr inside
    } else {
      incr outside
    }
  }
  verdict [expr {$inside > 0 && $outside == 0}] "lane $lane: $inside cells inside its strip, $outside outside"
}

# Keep-outs
foreach inst $macros {
  set halo [$inst getHalo]
  set ok [expr {$halo ne "NULL"}]
  if {$ok} {
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {[um $side] < $minimum_halo} {
        set ok 0
      }
    }
  }
  verdict $ok "macro [string map {\\ {}} [$inst getName]] has a halo of $minimum_halo um or more"
}
set crossed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] \
        && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      incr crossed
    }
  }
}
verdict [expr {$crossed == 0}] "no row crosses a macro ($crossed do)"
set channel_blocked 0
if {[dict size $fifo] == 2} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] && [$box yMin] >= [$west_box yMin]} {
      set channel_blocked 1
    }
  }
}
verdict $channel_blocked "placement blockage over the FIFO channel"

# Pins
# Sides are read from the placed pins. West pins lie beside the north band, east pins
# between the top of the lane strips and the bottom of the FIFO macros, and north pins
# west of the FIFO macros.
set die [$block getDieArea]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {[string match in_* $name]} {
    set side west
  } elseif {[string match out_* $name] || $name eq "clk_dec" || $name eq "rst_dec_n"} {
    set side east
  } else {
    set side north
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  switch $side {
    west {set ok [expr {[$box xMin] == [$die xMin] && $y >= $lane_top}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && $y >= $lane_top && $y <= $fifo_bottom}]}
    north {set ok [expr {[$box yMax] == [$die yMax] && $x < $fifo_west}]}
  }
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name (not on the $side side)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "all $signal_pins signal pins on their sides [lrange $misplaced 0 4]"

# Routing layers
# The flow stores its layer range in the database. Supply straps may use M7 as well.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
verdict [expr {$min_layer >= 1 && $max_layer == $top_level}] \
  "signal routing layers M$min_layer to M$max_layer, within M1 to $top_signal_layer"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "no wire above $top_signal_layer ($high found)"

# Scan
# Every flop is a scan flop except synchronizer first stages and the asynchronous flops of
# the reset synchronizers. Each chain is walked back from its scan_out pin through SI pins,
# past any buffers that repair put on the scan wires, to its scan_in pin. Chains 0 to 7 are
# equal within one flop, and every scan flop lies in exactly one chain with SE on scan_en.
# Spare flops, when a spare map is given, are counted apart and must stay out of every chain.
set spare_flops {}
set spare_missing {}
if {$spare_map ne ""} {
  set handle [open $spare_map]
  set header_seen 0
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    if {!$header_seen} {
      set header_seen 1
      if {![string match instance,cell,* $line]} {
        puts "FAIL  input SPARE_MAP $spare_map does not start with the map header"
        exit 1
      }
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 11} {
      puts "FAIL  input SPARE_MAP $spare_map holds an unparsed line: $line"
      exit 1
    }
    set name [lindex $fields 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend spare_missing $name
    } elseif {[regexp {_ff[0-9]+$} $name]} {
      dict set spare_flops $name 0
    }
  }
  close $handle
  if {!$header_seen} {
    puts "FAIL  input SPARE_MAP $spare_map holds no map header"
    exit 1
  }
  verdict [expr {[llength $spare_missing] == 0}] \
    "every spare of the map in the database ([llength $spare_missing] missing) [lrange $spare_missing 0 4]"
}

set scan_flops {}
set kept_out 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regsub -all {\\} [$inst getName] {} name
  if {[dict exists $spare_flops [$inst getName]]} {
    continue
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFFHQN* $master] && [regexp {/u_[a-z_]*sync/stage1} $name]} {
    incr kept_out
  } elseif {[regexp {^(DFFASRHQN|ASYNC_DFFH)} $master] && [regexp {^u_rst_[a-z]+/} $name]} {
    incr kept_out
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend plain "$name ($master)"
  }
}
set spare_part [expr {$spare_map eq "" ? "" : "[dict size $spare_flops] spare kept out of the chains, "}]
verdict [expr {[llength $plain] == 0}] \
  "flops: [dict size $scan_flops] scan, $spare_part$kept_out synchronizer stages kept out, [llength $plain] others [lrange $plain 0 4]"

proc chain_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return $inst
  }
  return ""
}

# The net that a chain of buffers starts from
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set lengths {}
set broken {}
for {set chain 0} {$chain < 10} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set flop [chain_driver $out_net]
  while {$flop ne "" && ([dict exists $scan_flops [$flop getName]] || [dict exists $spare_flops [$flop getName]])} {
    if {[dict exists $spare_flops [$flop getName]]} {
      if {[dict get $spare_flops [$flop getName]] != 0} {
        lappend broken "chain $chain meets [$flop getName] twice"
        break
      }
      dict set spare_flops [$flop getName] [expr {$chain + 1}]
    } else {
      if {[dict get $scan_flops [$flop getName]] != 0} {
        lappend broken "chain $chain meets [$flop getName] twice"
        break
      }
      dict set scan_flops [$flop getName] [expr {$chain + 1}]
    }
    if {[buffered_source [[$flop findITerm SE] getNet]] ne $scan_enable} {
      lappend broken "[$flop getName] SE is off scan_en"
    }
    incr length
    set si_net [[$flop findITerm SI] getNet]
    set flop [chain_driver $si_net]
  }
  set head_ok 0
  if {$length > 0} {
    set net $si_net
    while {$net ne "NULL"} {
      if {$net eq $in_net} {
        set head_ok 1
        break
      }
      set driver [chain_driver $net]
      if {$driver ne "" } {
        break
      }
      set net "NULL"
      foreach iterm [$si_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [[[$iterm getInst] findITerm A] getNet]
        }
      }
      set si_net $net
    }
  }
  if {!$head_ok} {
    lappend broken "chain $chain does not reach scan_in\[$chain\] ($length flops)"
  }
  lappend lengths $length
}
set unchained 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr unchained
  }
}
set core_lengths [lrange $lengths 0 7]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {[llength $broken] == 0}] "ten chains from scan_in to scan_out, lengths $lengths [lrange $broken 0 3]"
verdict [expr {$spread <= 1}] "chains 0 to 7 within one flop of each other (spread $spread)"
verdict [expr {$unchained == 0}] "every scan flop in a chain ($unchained outside)"
if {$spare_map ne ""} {
  set chained {}
  dict for {name chain} $spare_flops {
    if {$chain != 0} {
      lappend chained "$name (chain [expr {$chain - 1}])"
    }
  }
  verdict [expr {[llength $chained] == 0}] "no spare flop in a chain ([llength $chained] in chains) [join [lrange $chained 0 4] {, }]"
}

# Supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] "every supply pin on VDD or VSS ([llength $floating] not) [lrange $floating 0 4]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $ok "$net grid reaches every supply pin"
}

puts ""
if {$failures > 0} {
  puts "check_floorplan: $failures failed on $database"
  exit 1
}
puts "check_floorplan: all passed on $database"
