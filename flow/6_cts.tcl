source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/5_place.odb
read_constraints 1
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Clock wires are planned on M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# Clock cells
# The tree is SLVT, which takes about 15% off the insertion at SS for a share of cells well
# under one percent. The delay chains that balance it stay LVT.
set root_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx12f_ASAP7_75t_SL
set gate_master ICGx4_ASAP7_75t_SL
set delay_master BUFx2_ASAP7_75t_L
set tree_masters {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Helpers
proc net_of_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 40 "Clock port $port has no net."
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A cell and a net of one name cannot both be read back from a SPEF or a Verilog netlist,
# so the nets made here never take the name of the buffer that drives them.
proc new_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential]}
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# STA pins by their database names, which escape brackets
proc sta_pins {names} {
  lmap name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 47 "Pin $name is not in the timing graph."
    }
    set pin
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} {
      utl::error FLW 46 "No clock arrives at [get_full_name $pin]."
    }
    set total [expr {$total + $arrival}]
  }
  expr {$total / [llength $pins]}
}

# Register clock pins below a clock net, through clock gates
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend pins {*}[register_clock_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[is_register $inst]} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

proc branch_of {inst} {
  regsub -all {\\} [$inst getName] {} name
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  return [lindex [split $name /] 0]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + [um $ix]}]
    set y [expr {$y + [um $iy]}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well before the
# registers. They come off the clock nets here and are hung on delay chains below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch {clk wclk rclk} $pin] < 0} {
      continue
    }
    set net [$iterm getNet]
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 41 "[llength $macro_pins] macro clock pins taken off the clock nets."

# Clock gates
# The RTL's gates are the smallest RVT ones. Each drives a tree of over a thousand registers,
# so it becomes an SLVT gate of four times the drive, with the same function and pins.
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    $inst swapMaster [$db findMaster $gate_master]
  }
}

# Regions
# The trunk runs along the top of the lane strips, and each strip's branch starts at its
# middle. The regions then come off, since the cells have found their units.
set lane_region [[$block findGroup lane0] getRegion]
set trunk_y [expr {[um [[lindex [$lane_region getBoundaries] 0] yMax]] + 0.27}]
set strip_x {}
foreach group [$block getGroups] {
  if {[string match lane* [$group getName]]} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    dict set strip_x [$group getName] [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  }
}
release_regions

# Tie cells
# Synthesis leaves one tie cell for each constant, so a single TIEHI drove the 64 write-mask
# pins of a FIFO macro from the far side of the macro, and detailed routing found no path
# into the packed pin edge (DRT-0255). Each load gets a tie cell of its own beside it. This
# waits until the regions are off: with them, the legalizer could not fit the 7,298 ties at
# the weight macros' pin edges (DPL-0017), and with the ties in global placement the placer
# diverged (GPL-0305).
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Design rules before the tree
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# Sinks by location
# A list of clock pins is cut in halves across its longer side until each part spans at
# most the given length, width and height together.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc bisect_sinks {iterms span} {
  lassign [sink_span $iterms] width height
  if {[llength $iterms] < 2 || $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set half [expr {[llength $sorted] / 2}]
  set parts {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lappend parts {*}[bisect_sinks [lmap entry $part {lindex $entry 0}] $span]
  }
  return $parts
}
# Port registers
# A register that takes data from an input port, or drives an output port, with no register
# between must see clk_core inside the port window, which lies later than the rest of the
# tree. These registers leave their units' trees for groups of their own: the free ones
# hang on a buffer of their own, and the gated ones on copies of their clock gates with the
# same enables. The port tap then places all of them at one balance point.
set port_names {}
set scan_registers {}
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
# scan_en is left out, since it is free here and reaches every scan flop, while functional
# mode holds it low. scan_in and scan_out count too: in functional mode as well, a chain's
# first flop takes scan_in at its scan input and its last flop drives scan_out, so both are
# port registers. Run A left them out, and the 15 of them on clk_core arrived from 258.7 ps.
# The data ports are searched first, and a register that only a scan port reaches is marked,
# since it lies away from its unit's other port registers.
proc find_port_registers {inputs outputs} {
  global async_pins
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {[dict exists $async_pins [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [$start instance] -filter "is_clock==1 && direction==input"] {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  return $found
}
set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[string match scan_* [get_full_name $port]]} continue
  set port
}]
set data_outputs [lmap port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} continue
  set port
}]
set port_names [find_port_registers $data_inputs $data_outputs]
dict for {name unused} [find_port_registers [get_ports scan_in*] [get_ports scan_out*]] {
  if {![dict exists $port_names $name]} {
    dict set port_names $name 1
    dict set scan_registers $name 1
  }
}
proc is_port_register {iterm} {
  global port_names
  set pin [sta::find_pin [$iterm getName]]
  expr {$pin ne "" && $pin ne "NULL" && [dict exists $port_names [get_full_name $pin]]}
}
proc is_scan_register {iterm} {
  global scan_registers
  dict exists $scan_registers [get_full_name [sta::find_pin [$iterm getName]]]
}

set core_net [net_of_port clk_core]
set port_free {}
set port_gated {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal] && [is_register [$sink getInst]] && [is_port_register $sink]} {
        dict lappend port_gated [$inst getName] $sink
      }
    }
  } elseif {[is_register $inst] && [is_port_register $iterm]} {
    lappend port_free $iterm
  }
}
foreach iterm $port_free {
  $iterm disconnect
}
set port_starts {}
foreach iterm $port_free {
  dict lappend port_starts [branch_of [$iterm getInst]] free $iterm
}
utl::info FLW 55 "[dict size $scan_registers] port registers reached only from scan ports."
dict for {gate sinks} $port_gated {
  set original [$block findInst $gate]
  regsub -all {[^A-Za-z0-9_]+} $gate _ label
  set copy [odb::dbInst_create $block [$original getMaster] clk_core_port_gate_$label]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
  }
  set gated [odb::dbNet_create $block clk_core_port_gate_${label}_net]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gated
  }
  lassign [centroid $sinks] x y
  place_at $copy $x $y
  dict lappend port_starts [branch_of $original] gate $copy
}
set port_count [expr {[llength $port_free] + [llength [concat {*}[dict values $port_gated]]]}]
utl::info FLW 50 "$port_count port registers on clk_core: [llength $port_free] free-running,\
  [expr {$port_count - [llength $port_free]}] behind [dict size $port_gated] copied clock gates."

# clk_core trunk
# The trunk runs east to west along the top of the lane strips. The root buffer sits where
# the trunk meets the line down from the clock pin, and each strip and each shared unit gets
# a tap buffer on the trunk, above its sinks. A tap drives its unit's clock gates directly,
# and a buffer of its own for the unit's free-running registers, so that the gated and the
# free trees start level and are balanced apart.

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set clock_port [$block findBTerm clk_core]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set branch_sinks {}
foreach iterm [$core_net getITerms] {
  dict lappend branch_sinks [branch_of [$iterm getInst]] $iterm
}
set trunk_net [odb::dbNet_create $block clk_core_trunk]
$trunk_net setSigType CLOCK
new_buffer $root_master clk_core_root $core_net $trunk_net $root_x $trunk_y

# Trunk halves
# With one root buffer driving the whole trunk, the far end came out 45 ps late, and a
# delay chain cannot make a column earlier. The root drives two buffers at the quarter
# points of the core, and each drives the half of the trunk around it, so that no tap is
# more than a quarter of the core's width from its driver.
set core_mid [expr {($core_x0 + $core_x1) / 2}]
set trunk_halves {}
foreach side {west east} quarter {0.25 0.75} {
  set half_net [odb::dbNet_create $block clk_core_trunk_$side]
  $half_net setSigType CLOCK
  new_buffer $root_master clk_core_half_$side $trunk_net $half_net \
    [expr {$core_x0 + $quarter * ($core_x1 - $core_x0)}] $trunk_y
  dict set trunk_halves $side $half_net
}
proc trunk_at {x} {
  global trunk_halves core_mid
  dict get $trunk_halves [expr {$x < $core_mid ? "west" : "east"}]
}

# Balance groups: the pin that starts each group, and the register clock pins below it
set groups {}
set tree_nets {}
dict for {branch sinks} $branch_sinks {
  set tap_net [odb::dbNet_create $block clk_core_$branch]
  $tap_net setSigType CLOCK
  lassign [centroid $sinks] x y
  if {[dict exists $strip_x $branch]} {
    set x [dict get $strip_x $branch]
  }
  set x [expr {min(max($x, $core_x0 + 2), $core_x1 - 4)}]
  new_buffer $tap_master clk_core_tap_$branch [trunk_at $x] $tap_net $x $trunk_y

  set free {}
  foreach iterm $sinks {
    $iterm disconnect
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      $iterm connect $tap_net
      set gated_net [[$inst findITerm GCLK] getNet]
      dict set groups [$inst getName] [list $iterm [sta_pins [register_clock_pins $gated_net]]]
      lappend tree_nets [$gated_net getName]
    } else {
      lappend free $iterm
    }
  }
  if {[llength $free] > 0} {
    set free_net [odb::dbNet_create $block clk_core_${branch}_free]
    $free_net setSigType CLOCK
    foreach iterm $free {
      $iterm connect $free_net
    }
    set buffer [new_buffer $tap_master clk_core_free_$branch $tap_net $free_net $x $trunk_y]
    dict set groups clk_core_free_$branch [list [$buffer findITerm A] [sta_pins [register_clock_pins $free_net]]]
    lappend tree_nets [$free_net getName]
  }
  utl::info FLW 42 [format "Branch %s: tap at (%.1f, %.1f), %d sinks, %d free-running." $branch $x $trunk_y \
    [llength $sinks] [llength $free]]
}

# Port taps
# The port registers lie in several units across the north band. With one tap and one tree
# for all of them, their arrivals spread over 69 ps at SS, as wide as the window, so each
# unit's port registers get a tap on the trunk above them and a group of their own. The
# derates alone spread one register's early and late arrivals over 45 ps, so a group's
# registers must lie within about 20 ps of each other. One strong buffer driving a group's
# registers without a tree was worse (72 ps over the group) than a tree below it (65).
# The 44 input registers of u_input lie along 127 um of the edge, and a tree over them all
# spread them over 70 ps at SS after the tree stage, as wide as the window. A unit's free
# port registers are therefore cut into parts of at most port_span, each on a buffer and a
# tree of its own, and each part is balanced to the window on its own. The registers that
# only a scan port reaches fall into parts of their own in this way, since they lie away
# from their units' other port registers.
#
# Each part has its own tap on the trunk straight above it. With one tap a unit, the wire
# from the tap to a part's buffer ran up to 160 um along the edge, with 198 ps of slew at
# its far end, and the estimate of its delay swung by 50 to 100 ps from one session of the
# tree stage to the next, so no balance held; parts near their tap read the same in every
# session.
set port_span 40.0
set port_groups {}
proc port_tap {label x} {
  global block tap_master trunk_y core_x0 core_x1
  set x [expr {min(max($x, $core_x0 + 2), $core_x1 - 4)}]
  set net [odb::dbNet_create $block clk_core_ports_$label]
  $net setSigType CLOCK
  new_buffer $tap_master clk_core_tap_ports_$label [trunk_at $x] $net $x $trunk_y
  return $net
}
dict for {branch starts} $port_starts {
  set gates {}
  set free {}
  foreach {kind item} $starts {
    if {$kind eq "free"} {
      lappend free $item
    } else {
      lappend gates $item
    }
  }
  if {[llength $gates] > 0} {
    set sinks {}
    foreach gate $gates {
      lappend sinks {*}[lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
    }
    set port_net [port_tap $branch [lindex [centroid $sinks] 0]]
    foreach gate $gates {
      [$gate findITerm CLK] connect $port_net
      set gated_net [[$gate findITerm GCLK] getNet]
      dict set groups [$gate getName] [list [$gate findITerm CLK] [sta_pins [register_clock_pins $gated_net]]]
      dict set port_groups [$gate getName] 1
    }
    utl::info FLW 51 [format "Port tap %s: %d gated port registers." $branch [llength $sinks]]
  }
  set part_count 0
  foreach part [expr {[llength $free] > 0 ? [bisect_sinks $free $port_span] : {}}] {
    set label ${branch}_$part_count
    lassign [centroid $part] free_x free_y
    set port_net [port_tap $label $free_x]
    set free_net [odb::dbNet_create $block clk_core_ports_${label}_free]
    $free_net setSigType CLOCK
    foreach iterm $part {
      $iterm connect $free_net
    }
    set buffer [new_buffer $tap_master clk_core_free_ports_$label $port_net $free_net $free_x $free_y]
    dict set groups clk_core_free_ports_$label [list [$buffer findITerm A] [sta_pins [register_clock_pins $free_net]]]
    dict set port_groups clk_core_free_ports_$label 1
    lappend tree_nets [$free_net getName]
    utl::info FLW 51 [format "Port tap %s at (%.1f, %.1f): %d free-running port registers over %.1f by %.1f um." \
      $label $free_x $trunk_y [llength $part] {*}[sink_span $part]]
    incr part_count
  }
}

set dec_registers [sta_pins [register_clock_pins [net_of_port clk_dec]]]

# Trees below the taps
# Every gated and free net of clk_core gets a tree. clk_dec and pclk have small trees of
# their own from their pins.
lappend tree_nets clk_dec pclk
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set gated [[[$inst findITerm GCLK] getNet] getName]
    if {[lsearch -exact $tree_nets $gated] < 0} {
      lappend tree_nets $gated
    }
  }
}
# Leaf clusters are kept small, since a leaf of the FIFO's write registers came out at 63 ps
# of slew at TT on the routed layout, over the 60 ps limit.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $tap_master -buf_list $tree_masters \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf split
# The builder's clusters bound the lowest level only. A net one level up that drives
# registers directly can still spread far: in run A one leaf of the output FIFO reached
# 10 registers over 75 um and came out at 62.7 ps of slew at TT on the routed layout, over
# the 60 ps limit, with two port-group leaves of 134 and 145 um at 61.3 and 59.6 ps. Those
# three read 73 to 78 ps here at SS, and the next 58 ps. A leaf whose slowest register sees
# more than split_slew at SS is cut in halves across its longer side until each part spans
# at most split_span, and each part beyond the first gets a copy of the leaf's buffer, beside
# its registers and driven from the same net, so that it keeps the leaf's depth.
set split_slew 50.0
set split_span 40.0
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {![is_register [$iterm getInst]]} {
          set sinks {}
          break
        }
        lappend sinks $iterm
      }
    }
    if {$driver ne "" && [llength $sinks] > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}
proc worst_sink_slew {sinks} {
  tcl::mathfunc::max {*}[lmap iterm $sinks {get_property [sta::find_pin [$iterm getName]] slew_max}]
}
set split_count 0
foreach leaf [leaf_nets] {
  lassign $leaf net driver sinks
  set slew [worst_sink_slew $sinks]
  if {$slew <= $split_slew} {
    continue
  }
  set parts [bisect_sinks $sinks $split_span]
  lassign [sink_span $sinks] width height
  set name [$net getName]
  utl::info FLW 53 [format "Leaf %s: %d registers over %.1f by %.1f um, %.1f ps at SS, %d parts." \
    $name [llength $sinks] $width $height $slew [llength $parts]]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set input [[$inst findITerm A] getNet]
  lassign [centroid [lindex $parts 0]] x y
  place_at $inst $x $y
  foreach part [lrange $parts 1 end] {
    set part_net [odb::dbNet_create $block clk_leaf_split_${split_count}_net]
    $part_net setSigType CLOCK
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $part_net
    }
    lassign [centroid $part] x y
    new_buffer $master clk_leaf_split_$split_count $input $part_net $x $y
    incr split_count
  }
}
estimate_parasitics -placement
set worst_leaf 0.0
foreach leaf [leaf_nets] {
  set worst_leaf [expr {max($worst_leaf, [worst_sink_slew [lindex $leaf 2]])}]
}
utl::info FLW 54 [format "%d leaf buffers added; worst register clock slew %.1f ps at SS on placement parasitics." \
  $split_count $worst_leaf]

# Group balance
# The groups differ in depth and size, so each one that is early against the latest is
# delayed by a chain of small buffers ahead of its gate or free buffer. A buffer is added
# only while the group is short by more than half a buffer's delay, so none overtakes the
# latest.
set half_step 12.0
proc group_means {} {
  global groups
  set means {}
  dict for {name group} $groups {
    dict set means $name [mean_arrival [lindex $group 1]]
  }
  return $means
}

set means [group_means]
dict for {name mean} $means {
  utl::info FLW 48 [format "Group %s: mean register arrival %.1f ps from the tree alone." $name $mean]
}
set latest [tcl::mathfunc::max {*}[lmap name [dict keys $means] {
  if {[dict exists $port_groups $name]} continue
  dict get $means $name
}]]
set chain_count {}
set chains {}
proc lengthen {name} {
  global groups chain_count chains block delay_master
  set start [lindex [dict get $groups $name] 0]
  set input [$start getNet]
  set count [expr {[dict exists $chain_count $name] ? [dict get $chain_count $name] : 0}]
  regsub -all {[^A-Za-z0-9_]+} $name _ label
  set net [odb::dbNet_create $block clk_core_delay_${label}_${count}_net]
  $net setSigType CLOCK
  $start disconnect
  $start connect $net
  lassign [[$start getInst] getLocation] x y
  dict lappend chains $name [new_buffer $delay_master clk_core_delay_${label}_$count $input $net [um $x] [um $y]]
  dict set chain_count $name [incr count]
}
for {set round 0} {$round < 24} {incr round} {
  set short 0
  dict for {name mean} $means {
    if {[dict exists $port_groups $name] || $latest - $mean <= $half_step} {
      continue
    }
    lengthen $name
    incr short
  }
  if {$short == 0} {
    break
  }
  estimate_parasitics -placement
  set means [group_means]
}

# Port groups
# Each port group's chain grows until the middle of its early and late arrivals lies within
# half a buffer of the middle of the port window. The repair stage judges the groups again
# in a session of its own, where they read later than here, and moves them by whole
# buffers and by flavour.
for {set round 0} {$round < 24} {incr round} {
  set short 0
  dict for {name unused} $port_groups {
    if {[port_window_error [lindex [dict get $groups $name] 1]] > $half_step} {
      lengthen $name
      incr short
    }
  }
  if {$short == 0} {
    break
  }
  estimate_parasitics -placement
}
dict for {name unused} $port_groups {
  lassign [arrival_window [lindex [dict get $groups $name] 1]] early late
  utl::info FLW 52 [format "Port group %s: %.1f to %.1f ps at SS in this session, %d delay buffers." $name \
    $early $late [expr {[dict exists $chain_count $name] ? [dict get $chain_count $name] : 0}]]
}

# Scheduled groups
# Each macro column of clk_core hangs on a strong buffer on the trunk above it, which drives
# the long wire down to a second buffer beside the macros. The macro clock pins are heavy,
# and hung straight on the long wire they came out up to 83 ps late. A chain of small
# buffers ahead of the first buffer grows until the group's mean arrival lies at its scheduled offset from the mean
# register arrival of its clock. The offsets are those of constraints/skew_schedule.csv.
set schedule {}
set table [open $root/constraints/skew_schedule.csv]
foreach line [split [read $table] "\n"] {
  if {[string match #* $line] || [string match group,* $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] group sinks intended
  dict set schedule $group [list $sinks $intended]
}
close $table

proc schedule_group {name pin} {
  global schedule
  regsub -all {\\} $name {} plain
  dict for {group entry} $schedule {
    foreach pattern [lindex $entry 0] {
      if {[string match $pattern $plain/$pin]} {
        return $group
      }
    }
  }
  return ""
}

set core_registers {}
dict for {name group} $groups {
  lappend core_registers {*}[lindex $group 1]
}

# Macro columns: a lane's spectrum pair, a lane's weight pair, each FIFO side
set columns {}
foreach entry $macro_pins {
  lassign $entry iterm clock
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set group [schedule_group [$inst getName] $pin]
  if {$clock eq "clk_dec"} {
    set offset 0.0
    set key fifo_rclk
    set source [net_of_port clk_dec]
  } elseif {$group ne ""} {
    set offset [lindex [dict get $schedule $group] 1]
    set branch [branch_of $inst]
    set key ${group}_$branch
    set source trunk
  } else {
    utl::error FLW 44 "Macro pin [$iterm getName] on $clock is in no scheduled group."
  }
  set pins [expr {[dict exists $columns $key pins] ? [dict get $columns $key pins] : {}}]
  dict set columns $key offset $offset
  dict set columns $key clock $clock
  dict set columns $key source $source
  dict set columns $key pins [linsert $pins end $iterm]
}

dict for {key column} $columns {
  set net [odb::dbNet_create $block clk_macro_${key}_pins]
  $net setSigType CLOCK
  foreach iterm [dict get $column pins] {
    $iterm connect $net
  }
  lassign [centroid [dict get $column pins]] x y
  set wire [odb::dbNet_create $block clk_macro_${key}_wire]
  $wire setSigType CLOCK
  set source [dict get $column source]
  if {$source eq "trunk"} {
    set source [trunk_at $x]
  }
  new_buffer $root_master clk_macro_$key $source $wire $x \
    [expr {[dict get $column clock] eq "clk_core" ? $trunk_y : $y}]
  new_buffer $tap_master clk_macro_${key}_leaf $wire $net $x $y
  dict set columns $key length 0
  set names {}
  foreach iterm [dict get $column pins] {
    lappend names [$iterm getName]
  }
  dict set columns $key sta_pins [sta_pins $names]
}
estimate_parasitics -placement

proc column_gap {column} {
  global core_registers dec_registers
  set registers [expr {[dict get $column clock] eq "clk_dec" ? $dec_registers : $core_registers}]
  set target [expr {[mean_arrival $registers] + [dict get $column offset]}]
  expr {$target - [mean_arrival [dict get $column sta_pins]]}
}

for {set round 0} {$round < 24} {incr round} {
  set short 0
  dict for {key column} $columns {
    if {[column_gap $column] <= $half_step} {
      continue
    }
    set driver [$block findInst clk_macro_$key]
    set input [[$driver findITerm A] getNet]
    set length [dict get $column length]
    set net [odb::dbNet_create $block clk_macro_delay_${key}_${length}_net]
    $net setSigType CLOCK
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    lassign [$driver getLocation] x y
    new_buffer $delay_master clk_macro_delay_${key}_$length $input $net [um $x] [um $y]
    dict set columns $key length [incr length]
    incr short
  }
  if {$short == 0} {
    break
  }
  estimate_parasitics -placement
}

foreach entry $macro_pins {
  set iterm [lindex $entry 0]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 49 "Macro clock pin [$iterm getName] was left unconnected."
  }
}

set means [group_means]
dict for {name mean} $means {
  utl::info FLW 43 [format "Group %s: mean register arrival %.1f ps, %d delay buffers." $name $mean \
    [expr {[dict exists $chain_count $name] ? [dict get $chain_count $name] : 0}]]
}

# Legal positions for the new buffers
detailed_placement
check_placement -verbose
write_db $pnr_dir/6_cts.odb

# Report
# The SDC is read again with the tree built, so that clocks propagate and the port budgets
# count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -scenes ss > $pnr_dir/6_cts.latency.rpt
stage_report 6_cts 0 0 "placement parasitics"

