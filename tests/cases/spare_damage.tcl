# Placed 2.0 design with four spare groups damaged: an inverter removed, a NAND2 moved, a
# buffer driving another group's inverter, and a spare flop stitched into chain 3

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Odb refuses to change the connections of a dont_touch instance or net, so each change
# lifts the mark and puts it back after.
proc untouched {objects script} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects {
    $object setDoNotTouch 1
  }
}
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 91 "Spare $name is not in the database."
  }
  return $inst
}

# The four lowest groups
set keys {}
foreach inst [$block getInsts] {
  if {[regexp {^spare([0-9]+)_(.+)_tielo$} [$inst getName] -> number unit]} {
    lappend keys [list [scan $number %d] spare${number}_$unit]
  }
}
lassign [lmap entry [lsort -integer -index 0 $keys] { lindex $entry 1 }] removed moved driving driven
if {$driven eq ""} {
  utl::error FLW 92 "Fewer than four spare groups in the database."
}

# Inverter removed
set inverter [spare ${removed}_inv1]
$inverter setDoNotTouch 0
untouched [list [$block findNet ${removed}_lo]] {
  odb::dbInst_destroy $inverter
}

# NAND2 moved by 2 um
set nand [spare ${moved}_nand0]
lassign [$nand getLocation] x y
$nand setPlacementStatus PLACED
$nand setLocation [expr {$x + 2 * $dbu}] $y

# Buffer of one group driving the inverter of the next
set buffer [spare ${driving}_buf0]
set inverter [spare ${driven}_inv0]
untouched [list $buffer $inverter [$block findNet ${driven}_lo]] {
  set link [odb::dbNet_create $block ${driving}_buf0_y]
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $link
  [$buffer findITerm Y] connect $link
}

# Spare flop in chain 3
# The spare flop nearest the flop at position 5 takes that flop's output on SI and drives
# the SI of position 6, with SE on scan_en, so that it shifts as one more chain member.
set file [open $::env(SCAN_CHAINS)]
set table [split [string trim [read $file]] "\n"]
close $file
foreach line [lrange $table 1 end] {
  lassign [split $line ,] chain position instance
  if {$chain == 3 && $position in {5 6}} {
    set flop($position) [$block findInst [string map {[ \\[ ] \\]} $instance]]
  }
}
foreach position {5 6} {
  if {![info exists flop($position)] || $flop($position) eq "NULL"} {
    utl::error FLW 93 "Chain 3 has no flop at position $position in the database."
  }
}
set shift_net [[$flop(5) findITerm QN] getNet]
if {[[$flop(6) findITerm SI] getNet] ne $shift_net} {
  utl::error FLW 94 "Position 6 of chain 3 does not shift from position 5 directly."
}
lassign [$flop(5) getLocation] x5 y5
set nearest ""
set nearest_distance 1e30
foreach inst [$block getInsts] {
  if {![regexp {^(spare[0-9]+_.+)_ff0$} [$inst getName] -> key] || $key in [list $removed $moved $driving $driven]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $x5, $y - $y5)}]
  if {$distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
regexp {^(spare[0-9]+_.+)_ff0$} [$nearest getName] -> key
untouched [list [$block findNet ${key}_lo]] {
  foreach pin {SI SE} {
    [$nearest findITerm $pin] disconnect
  }
  [$nearest findITerm SI] connect $shift_net
  [$nearest findITerm SE] connect [[$block findBTerm scan_en] getNet]
  set link [odb::dbNet_create $block [$nearest getName]_scan]
  [$nearest findITerm QN] connect $link
  [$flop(6) findITerm SI] disconnect
  [$flop(6) findITerm SI] connect $link
}

set file [open $::env(BAD_CHAINS) w]
puts $file [lindex $table 0]
foreach line [lrange $table 1 end] {
  lassign [split $line ,] chain position instance clock
  if {$chain == 3 && $position == 6} {
    puts $file "3,6,[$nearest getName],$clock"
  }
  if {$chain == 3 && $position >= 6} {
    incr position
  }
  puts $file "$chain,$position,$instance,$clock"
}
close $file
utl::info FLW 95 "Removed ${removed}_inv1, moved ${moved}_nand0, linked ${driving}_buf0 to ${driven}_inv0,\
  stitched [$nearest getName] into chain 3."
write_db $::env(BAD_DB)
