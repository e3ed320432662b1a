# Design with the flop at position 99 of chain 3 bypassed, so that chain is one flop short

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set file [open $::env(SCAN_CHAINS)]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
  lassign [split $line ,] chain position instance
  if {$chain == 3} {
    set flop($position) [$block findInst [string map {[ \\[ ] \\]} $instance]]
  }
}
close $file
foreach position {98 100} {
  if {![info exists flop($position)] || $flop($position) eq "NULL"} {
    utl::error FLW 90 "Chain 3 has no flop at position $position in the database."
  }
}
set pin [$flop(100) findITerm SI]
$pin disconnect
$pin connect [[$flop(98) findITerm QN] getNet]
if {[info exists ::env(BAD_NETLIST)]} {
  write_verilog $::env(BAD_NETLIST)
}
if {[info exists ::env(BAD_DB)]} {
  write_db $::env(BAD_DB)
}
