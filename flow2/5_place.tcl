# Release 2.0's placement stage: release 1.0's (flow/5_place.tcl), with the spare groups
# inserted after the chains are stitched and the port buffers placed, legalized once with the
# rest and then fixed in place.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage 4_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Regions
# 3_macros drew a region over each lane strip and one over the north band. Each lane's
# cells join their strip's group and all other cells the north band's.
set lane_cells 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  regsub -all {\\} [$inst getName] {} name
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane/} $name -> lane]} {
    [$block findGroup lane$lane] addInst $inst
    incr lane_cells
  } else {
    [$block findGroup north] addInst $inst
  }
}
utl::info FLW 30 "$lane_cells cells held to the lane strips."
set groups {}
foreach group [$block getGroups] {
  dict set groups [$group getName] $group
}

# Global placement
# The placer applies one target density to the core and to every region, so it is raised
# above the fullest strip's own fill when that needs more. Timing-driven placement must
# not keep its trial buffers, so the placed netlist stays the floorplan's. One timing
# reweighting, late in the spreading, keeps the stage within a few minutes.
# Without routability mode, each lane's weight update packed against its weight macros'
# pin edge at full density in a band of 8 um, although the strips are 55% full. Global
# routing then detoured round the band (-15.6 ps of setup slack at placement became -310.5
# at global route) and detailed routing was left with 16,164 violations after five
# iterations, two thirds of them in the bands. Routability mode inflates the cells where the
# estimated routing demand exceeds the supply, so the bands spread.
set padding [expr {2 * $site_width}]
set densest 0.0
dict for {name group} $groups {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set free 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
    set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free + [um $dx] * [um $dy]}]
    }
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && $x >= [$box xMin] && $x < [$box xMax] \
        && $y >= [$box yMin] && $y < [$box yMax]} {
      set free [expr {$free - [master_area [$inst getMaster]]}]
    }
  }
  set cells 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + ([um [$master getWidth]] + $padding) * [um [$master getHeight]]}]
  }
  set fill [expr {$cells / $free}]
  utl::info FLW 32 [format "Region %s: %.0f um2 of cells in %.0f um2 free, %.0f%% full." \
    [[$group getRegion] getName] $cells $free [expr {100 * $fill}]]
  set densest [expr {max($densest, $fill)}]
}
set density [expr {min(0.90, max(0.60, $densest + 0.10))}]
utl::info FLW 33 [format "Target density %.2f." $density]
routing_resources
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -keep_resize_below_overflow 0 \
  -routability_driven -density $density -pad_left 1 -pad_right 1
write_db $pnr_dir/5_1_global_place.odb

# Scan twins
# No ASAP7 scan flop is a drop-in master for DFFHQN, so each flop is rebuilt as SDFH with
# its name, nets, spot and region, and SE on scan_en. Synchronizer first stages stay plain
# flops. scan_stitch then connects every SI and writes the chain table.
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[scan_exclusion $inst] ne ""} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_net
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
utl::info FLW 31 "$swapped flops swapped for scan twins."
scan_stitch

# Port buffers
# Every data port meets one buffer at its pin, so that the chip's wire into the block sees
# a known load and the block's inputs a known drive. The clock ports keep their own trees.
# The buffers are placed at their pins. The nets between pin and buffer are marked, so that
# repair neither buffers them nor removes the buffer. Marked buffers would stop repair
# from buffering the nets that they load (RSZ-3006).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set port_buffers [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set inst
}]
set core [$block getCoreArea]
foreach inst $port_buffers {
  set pin_box ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      $net setDoNotTouch 1
    }
  }
  if {$pin_box eq ""} {
    utl::error FLW 35 "Port buffer [$inst getName] is on no port."
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # A buffer beside a region joins it, since the legalizer keeps cells of no group out.
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}
utl::info FLW 36 "[llength $port_buffers] port buffers placed at their pins."

# Spares
# After the chains and the port buffers, so that no spare flop joins a chain and every spare
# is legalized once, with the rest, in its region.
set spare_groups [insert_spares]
utl::info FLW 121 "$spare_groups spare groups inserted."
global_connect

# Detailed placement
detailed_placement
utl::info FLW 122 "[fix_spares] spare cells fixed in place."
optimize_mirroring
check_placement -verbose
check_constraints

write_db $pnr_dir/5_place.odb
stage_report 5_place 1 1
