# Spare cells of release 2.0
#
# A spare group is a fixed mix of unconnected cells that a later metal-only ECO can take
# into use: two scan flops of the design's own cell, kept out of every chain; four
# inverters, two buffers, two NAND2, two NOR2, one AOI22, one OAI22, one XOR2 and one AO22,
# LVT at drive x1 or x2; and a tie-high and a tie-low of the group's own. The groups are
# spread over the placement regions in proportion to their cells, and inside a region over
# its registers, so that every register lies within reach of a spare flop.
#
# Names: spareNN_UNIT_KIND, with NN the group's number, UNIT the unit whose registers lie
# nearest (lane0 to lane3 in the strips, the top-level instance in the north band) and KIND
# the cell's place in the mix (ff0, inv2, tiehi, ...). The group's tie nets are spareNN_UNIT_hi
# and spareNN_UNIT_lo. The tree stage reads UNIT from the name and hangs the flops on that
# unit's free-running branch.

set spare_mix {
  ff0 SDFHx1_ASAP7_75t_L ff1 SDFHx1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L inv3 INVx2_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L buf1 BUFx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
  aoi0 AOI22x1_ASAP7_75t_L oai0 OAI22x1_ASAP7_75t_L xor0 XOR2x1_ASAP7_75t_L ao0 AO22x1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}

# Inputs of the flops and the gates whose output stays low go to the tie-low net, those of
# the NAND2, AOI22 and AO22 to the tie-high, so that both tie nets carry loads.
set spare_high_kinds {nand aoi ao}

# Spares are about 1% of the standard-cell area, 80 groups at least.
set spare_share 0.01
set spare_min_groups 80
# A group's centre reaches every register within spare_reach. It then moves up to
# spare_shift to the emptiest spot nearby, since 18 cells dropped on a crowded register
# cluster left the legalizer without a site within its reach (DPL-0017). The flops lie
# within 4 um of the group's centre, so every register stays within 30 um of one.
set spare_reach 20.0
set spare_shift 5.0
set spare_bin 1.0

proc spare_kind {kind} {
  regsub {[0-9]+$} $kind {} base
  return $base
}

proc spare_group_area {} {
  global spare_mix
  set area 0.0
  dict for {kind master_name} $spare_mix {
    set area [expr {$area + [master_area [[ord::get_db] findMaster $master_name]]}]
  }
  return $area
}

proc spare_unit_of {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  return [lindex [split $name /] 0]
}

# The clock port behind a register, through clock gates, before the tree is built
proc spare_clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm CLK]
  }
  return ""
}

# Register positions (um) of a placement group, with their units. Only registers on
# clk_core name a unit, since the spare flops are on clk_core: a group among the east port's
# clk_dec registers takes the unit of its nearest clk_core ones.
proc spare_registers {group} {
  set registers {}
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set unit [expr {[spare_clock_of $inst] eq "clk_core" ? [spare_unit_of [$inst getName]] : ""}]
    lappend registers [list [um $x] [um $y] $unit]
  }
  return $registers
}

proc spare_nearest {x y centres} {
  set best -1
  set best_d 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {hypot($x - $cx, $y - $cy)}]
    if {$d < $best_d} {
      set best_d $d
      set best $index
    }
    incr index
  }
  list $best $best_d
}

# k centres over the registers: farthest-first seeds from the register nearest the middle,
# then Lloyd iterations. Deterministic for a given placement.
proc spare_centres {registers count} {
  set n [llength $registers]
  set mx 0.0
  set my 0.0
  foreach r $registers {
    set mx [expr {$mx + [lindex $r 0]}]
    set my [expr {$my + [lindex $r 1]}]
  }
  set mx [expr {$mx / $n}]
  set my [expr {$my / $n}]
  set first [lindex [spare_nearest $mx $my [lmap r $registers { lrange $r 0 1 }]] 0]
  set centres [list [lrange [lindex $registers $first] 0 1]]
  set dist {}
  foreach r $registers {
    lappend dist [expr {hypot([lindex $r 0] - [lindex $centres 0 0], [lindex $r 1] - [lindex $centres 0 1])}]
  }
  while {[llength $centres] < $count} {
    set far 0
    set far_d -1
    set i 0
    foreach d $dist {
      if {$d > $far_d} {
        set far_d $d
        set far $i
      }
      incr i
    }
    set c [lrange [lindex $registers $far] 0 1]
    lappend centres $c
    set i 0
    foreach r $registers {
      set d [expr {hypot([lindex $r 0] - [lindex $c 0], [lindex $r 1] - [lindex $c 1])}]
      if {$d < [lindex $dist $i]} {
        lset dist $i $d
      }
      incr i
    }
  }
  for {set iteration 0} {$iteration < 25} {incr iteration} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach r $registers {
      set k [lindex [spare_nearest [lindex $r 0] [lindex $r 1] $centres] 0]
      lassign [lindex $sums $k] sx sy sn
      lset sums $k [list [expr {$sx + [lindex $r 0]}] [expr {$sy + [lindex $r 1]}] [expr {$sn + 1}]]
    }
    set moved 0.0
    set next {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy sn
      if {$sn == 0} {
        lappend next $centre
        continue
      }
      set c [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
      set moved [expr {max($moved, hypot([lindex $c 0] - [lindex $centre 0], [lindex $c 1] - [lindex $centre 1]))}]
      lappend next $c
    }
    set centres $next
    if {$moved < 0.1} {
      break
    }
  }
  return $centres
}

# The unit of a group: the most common unit among the 32 clk_core registers nearest its
# centre
proc spare_group_unit {centre registers} {
  lassign $centre cx cy
  set near [lsort -real -index 0 [lmap r $registers {
    if {[lindex $r 2] eq ""} continue
    list [expr {hypot([lindex $r 0] - $cx, [lindex $r 1] - $cy)}] [lindex $r 2]
  }]]
  set votes {}
  foreach entry [lrange $near 0 31] {
    dict incr votes [lindex $entry 1]
  }
  set unit ""
  set best 0
  foreach name [lsort [dict keys $votes]] {
    if {[dict get $votes $name] > $best} {
      set best [dict get $votes $name]
      set unit $name
    }
  }
  return $unit
}

# Cell area by bins of spare_bin, from the global placement; macros fill their bins.
proc spare_density_bins {} {
  global spare_bin
  set bins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      for {set x [expr {int([um [$box xMin]] / $spare_bin)}]} {$x <= int([um [$box xMax]] / $spare_bin)} {incr x} {
        for {set y [expr {int([um [$box yMin]] / $spare_bin)}]} {$y <= int([um [$box yMax]] / $spare_bin)} {incr y} {
          dict set bins $x,$y [expr {2.0 * $spare_bin * $spare_bin}]
        }
      }
      continue
    }
    lassign [$inst getLocation] x y
    set key [expr {int([um $x] / $spare_bin)}],[expr {int([um $y] / $spare_bin)}]
    dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + [master_area $master]}]
  }
  return $bins
}

# The emptiest spot within spare_shift of a centre, inside the region's box, judged over a
# window of 10 by 4 um
proc spare_spot {centre bins box} {
  global spare_bin spare_shift
  lassign $centre cx cy
  set best $centre
  set best_fill 1e30
  set steps [expr {int($spare_shift / $spare_bin)}]
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      set x [expr {$cx + $i * $spare_bin}]
      set y [expr {$cy + $j * $spare_bin}]
      if {hypot($x - $cx, $y - $cy) > $spare_shift} {
        continue
      }
      if {$x - 5 < [um [$box xMin]] || $x + 5 > [um [$box xMax]] || $y - 2 < [um [$box yMin]] || $y + 2 > [um [$box yMax]]} {
        continue
      }
      set fill 0.0
      for {set bx [expr {int(($x - 5) / $spare_bin)}]} {$bx < int(($x + 5) / $spare_bin)} {incr bx} {
        for {set by [expr {int(($y - 2) / $spare_bin)}]} {$by < int(($y + 2) / $spare_bin)} {incr by} {
          if {[dict exists $bins $bx,$by]} {
            set fill [expr {$fill + [dict get $bins $bx,$by]}]
          }
        }
      }
      set fill [expr {$fill + 0.01 * hypot($x - $cx, $y - $cy)}]
      if {$fill < $best_fill} {
        set best_fill $fill
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Creates one group's cells in a row at the centre (um), inputs tied, flops on clk_core with
# their scan enable and scan input tied low.
proc spare_create_group {number unit centre group clock_net} {
  global spare_mix spare_high_kinds
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare%02d_%s" $number $unit]
  set hi [odb::dbNet_create $block ${prefix}_hi]
  set lo [odb::dbNet_create $block ${prefix}_lo]
  set width 0
  dict for {kind master_name} $spare_mix {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set core [$block getCoreArea]
  lassign $centre cx cy
  set x [expr {max([$core xMin], [dbu $cx] - $width / 2)}]
  set y [dbu $cy]
  set cells {}
  dict for {kind master_name} $spare_mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set base [spare_kind $kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {$base eq "ff" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[lsearch $spare_high_kinds $base] >= 0} {
        $iterm connect $hi
      } else {
        $iterm connect $lo
      }
    }
    if {$base eq "tiehi"} {
      [$inst findITerm H] connect $hi
    } elseif {$base eq "tielo"} {
      [$inst findITerm L] connect $lo
    }
    $inst setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr x [$master getWidth]
    lappend cells $inst
  }
  return $cells
}

# Inserts the groups and returns their number. Every register of every placement group is
# counted, the regions get groups in proportion to their cells, and a register still out of
# reach of every centre gets a group of its own at its place.
proc insert_spares {} {
  global spare_share spare_min_groups spare_reach
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk_core] getNet]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set total [expr {max($spare_min_groups, int(round($spare_share * $cell_area / [spare_group_area])))}]

  set regions {}
  set all_cells 0
  foreach group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getGroups]] {
    set count [llength [$group getInsts]]
    dict set regions [$group getName] [list $group $count]
    incr all_cells $count
  }
  # Largest remainder, at least one group a region
  set shares {}
  set given 0
  dict for {name entry} $regions {
    lassign $entry group count
    set exact [expr {double($total) * $count / $all_cells}]
    set whole [expr {max(1, int($exact))}]
    dict set shares $name $whole
    incr given $whole
    lappend remainders [list [expr {$exact - int($exact)}] $name]
  }
  foreach entry [lsort -real -decreasing -index 0 $remainders] {
    if {$given >= $total} {
      break
    }
    dict incr shares [lindex $entry 1]
    incr given
  }

  set number 0
  set bins [spare_density_bins]
  dict for {name entry} $regions {
    lassign $entry group count
    set registers [spare_registers $group]
    set centres [spare_centres $registers [dict get $shares $name]]
    # Reach: a register beyond spare_reach of every centre starts a group of its own
    set added 0
    while 1 {
      set worst -1
      set worst_d 0.0
      set i 0
      foreach r $registers {
        set d [lindex [spare_nearest [lindex $r 0] [lindex $r 1] $centres] 1]
        if {$d > $worst_d} {
          set worst_d $d
          set worst $i
        }
        incr i
      }
      if {$worst_d <= $spare_reach} {
        break
      }
      lappend centres [lrange [lindex $registers $worst] 0 1]
      incr added
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach centre $centres {
      set unit [spare_group_unit $centre $registers]
      spare_create_group $number $unit [spare_spot $centre $bins $box] $group $clock_net
      incr number
    }
    utl::info FLW 120 [format "Region %s: %d cells, %d registers, %d spare groups (%d by share, %d added for reach)." \
      $name $count [llength $registers] [llength $centres] [dict get $shares $name] $added]
  }
  return $number
}

# After legalization: every spare keeps its place from now on. FIRM is a placed status that
# the legalizer treats as fixed, and the ECO stage's lock and release of unchanged cells
# touches only PLACED ones. Gates, ties and tie nets become dont_touch here, after
# global_connect, which skips dont_touch cells and would leave their supply pins open.
proc fix_spares {} {
  set count 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {![regexp {_ff[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  foreach net [$block getNets] {
    if {[regexp {^spare[0-9]+_.+_(hi|lo)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $count
}
