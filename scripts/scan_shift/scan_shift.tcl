#!/usr/bin/env tclsh
# Scan shift simulation of a gate netlist; arguments: netlist, chain table, work folder

if {[llength $argv] != 3} {
  puts stderr "usage: scan_shift.tcl NETLIST CHAINS WORK"
  exit 2
}
lassign $argv netlist chain_table work
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
}
file mkdir $work

proc fail {message} {
  puts "FAIL  $message"
  puts "SCAN SHIFT FAIL"
  exit 1
}

foreach path [list $netlist $chain_table] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Chain table
set clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core 8 clk_dec 9 pclk}
set file [open $chain_table]
set lines [split [string trim [read $file]] "\n"]
close $file
if {[lindex $lines 0] ne "chain,position,instance,clock"} {
  fail "$chain_table does not start with chain,position,instance,clock"
}
set table {}
set chain_of {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    fail "chain table line '$line' does not have four fields"
  }
  lassign $fields chain position instance clock
  if {![dict exists $clocks $chain]} {
    fail "chain table names chain $chain"
  }
  if {$clock ne [dict get $clocks $chain]} {
    fail "chain table puts $instance on $clock in chain $chain, which shifts on [dict get $clocks $chain]"
  }
  if {[dict exists $chain_of $instance]} {
    fail "chain table lists $instance twice"
  }
  dict set chain_of $instance $chain
  dict set table $chain $position $instance
}
set lengths {}
dict for {chain clock} $clocks {
  if {![dict exists $table $chain]} {
    fail "chain table has no chain $chain"
  }
  set length [dict size [dict get $table $chain]]
  for {set position 0} {$position < $length} {incr position} {
    if {![dict exists $table $chain $position]} {
      fail "chain $chain has no position $position of $length"
    }
  }
  dict set lengths $chain $length
}

# Scan flops of the netlist
# Every SDFH instance must sit in exactly one chain of the table.
set file [open $netlist]
set text [read $file]
close $file
set scan_flops {}
foreach {match master name} [regexp -all -inline -line {^\s*(SDFH\w+)\s+(\S+)\s} $text] {
  dict set scan_flops [string trimleft $name \\] $master
}
# Spare flops of a spare map (SPARE_MAP, release 2.0) are kept out of every chain, and must
# not sit in one.
set spares {}
if {[info exists env(SPARE_MAP)]} {
  if {![file exists $env(SPARE_MAP)]} {
    fail "spare map $env(SPARE_MAP) is missing"
  }
  set map [open $env(SPARE_MAP)]
  foreach line [split [read $map] "\n"] {
    set fields [split $line ,]
    if {[string match #* $line] || [lindex $fields 0] eq "instance" || [llength $fields] < 2} {
      continue
    }
    if {[string match SDFH* [lindex $fields 1]]} {
      dict set spares [lindex $fields 0] 1
    }
  }
  close $map
  if {[dict size $spares] == 0} {
    fail "spare map $env(SPARE_MAP) lists no spare flop"
  }
  set chained [lmap name [dict keys $spares] { expr {[dict exists $chain_of $name] ? $name : [continue]} }]
  if {[llength $chained] > 0} {
    fail "[llength $chained] spare flops are in a chain, such as [lindex $chained 0]"
  }
  puts "[dict size $spares] spare flops of the map kept out of the chains"
}
set outside [lmap name [dict keys $scan_flops] {
  expr {[dict exists $chain_of $name] || [dict exists $spares $name] ? [continue] : $name}
}]
set absent [lmap name [dict keys $chain_of] { expr {[dict exists $scan_flops $name] ? [continue] : $name} }]
if {[llength $outside] > 0} {
  fail "[llength $outside] scan flops of the netlist are in no chain, such as [lindex $outside 0]"
}
if {[llength $absent] > 0} {
  fail "[llength $absent] flops of the chain table are no scan flops of the netlist, such as [lindex $absent 0]"
}
set physical [lsort -unique [lmap {match master} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} $text] { set master }]]
unset text

# Cell models
# The kit's Liberty gives every cell's function. The clock gate's statetable is beyond
# yosys, so its model is our own, and cells without function (taps, fillers) get empty modules.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set script [join [lmap library $libraries { string cat "read_liberty -ignore_miss_func $library" }] "; "]
if {[catch {exec yosys -q -l $work/cells.log -p "$script; write_verilog -noattr $work/cells.v"} message]} {
  fail "yosys could not build the cell models: $message"
}
set stubs [open $work/physical_cells.v w]
foreach master $physical {
  puts $stubs "module $master;\nendmodule\n"
}
close $stubs

set header [open $work/chain_lengths.svh w]
puts $header "function automatic int table_length(input int chain);"
puts $header "  case (chain)"
dict for {chain length} $lengths {
  puts $header "    $chain: return $length;"
}
puts $header "    default: return 0;"
puts $header "  endcase"
puts $header "endfunction"
close $header

# Simulation
set start [clock seconds]
set sources [list $here/scan_shift_tb.sv $work/cells.v $here/clock_gates.v $work/physical_cells.v \
  {*}[glob $root/models/*.v] $netlist]
if {[catch {exec iverilog -g2012 -s scan_shift_tb -I $work -o $work/scan_shift.vvp {*}$sources \
    > $work/build.log 2>@1}]} {
  puts [exec tail -20 $work/build.log]
  fail "iverilog could not build the simulation"
}
set built [clock seconds]
catch {exec vvp -n $work/scan_shift.vvp > $work/run.log 2>@1}
set file [open $work/run.log]
set log [read $file]
close $file
set passes [regexp -all -line {^PASS  chain} $log]
set failures [regexp -all -line {^FAIL} $log]
foreach line [split $log "\n"] {
  if {[regexp {^(PASS|FAIL|SCAN SHIFT)} $line]} {
    puts $line
  }
}
puts "Built in [expr {$built - $start}] s, shifted in [expr {[clock seconds] - $built}] s."
if {$passes != [dict size $lengths] || $failures > 0 || ![regexp -line {^SCAN SHIFT PASS$} $log]} {
  if {$failures == 0} {
    puts [exec tail -20 $work/run.log]
    fail "the simulation did not judge every chain"
  }
  exit 1
}
