# Placed 2.0 design with the spare flop nearest chain 3's position 5 stitched in after it

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set file [open $::env(SCAN_CHAINS)]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
  lassign [split $line ,] chain position instance
  if {$chain == 3 && $position in {5 6}} {
    set flop($position) [$block findInst [string map {[ \\[ ] \\]} $instance]]
  }
}
close $file
foreach position {5 6} {
  if {![info exists flop($position)] || $flop($position) eq "NULL"} {
    utl::error FLW 96 "Chain 3 has no flop at position $position in the database."
  }
}
set shift_net [[$flop(5) findITerm QN] getNet]
if {[[$flop(6) findITerm SI] getNet] ne $shift_net} {
  utl::error FLW 97 "Position 6 of chain 3 does not shift from position 5 directly."
}

lassign [$flop(5) getLocation] x5 y5
set spare ""
set nearest 1e30
foreach inst [$block getInsts] {
  if {![regexp {^spare[0-9]+_.+_ff[0-9]+$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {hypot($x - $x5, $y - $y5) < $nearest} {
    set nearest [expr {hypot($x - $x5, $y - $y5)}]
    set spare $inst
  }
}
if {$spare eq ""} {
  utl::error FLW 98 "No spare flop in the database."
}

# The spare's SI and SE sit on its group's dont_touch tie-low net, which odb will not
# disconnect from while the mark is set.
set tie [[$spare findITerm SI] getNet]
$tie setDoNotTouch 0
foreach pin {SI SE} {
  [$spare findITerm $pin] disconnect
}
$tie setDoNotTouch 1
[$spare findITerm SI] connect $shift_net
[$spare findITerm SE] connect [[$block findBTerm scan_en] getNet]
set link [odb::dbNet_create $block [$spare getName]_scan]
[$spare findITerm QN] connect $link
[$flop(6) findITerm SI] disconnect
[$flop(6) findITerm SI] connect $link
utl::info FLW 99 "[$spare getName] stitched into chain 3 after position 5."
write_db $::env(BAD_DB)
