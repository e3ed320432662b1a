#!/usr/bin/env tclsh
# Bench runs of the top at another lane count; arguments: lane count, work folder

if {[llength $argv] != 2} {
  puts stderr "usage: lanes_bench.tcl LANES WORK"
  exit 2
}
lassign $argv lanes work
set root [file dirname [file dirname [file normalize [info script]]]]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
}
cd $root
file delete -force $work
file mkdir $work

proc fail {message} {
  puts "FAIL  $message"
  puts "LANES BENCH FAIL"
  exit 1
}

# Sources
if {[catch {exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}} rtl] ||
    [catch {exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))}} bench]} {
  fail "the file lists of design.json could not be read"
}
set cells $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
foreach path [list {*}$rtl {*}$bench $cells] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Build
# CE_LANES sets the model's lane count, and the bench passes it on to the design.
set start [clock seconds]
if {[catch {exec verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -DCE_LANES=$lanes \
    --top-module kittery_ce_tb --Mdir $work/obj -o bench -j 4 --output-groups 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $cells {*}[glob models/*.v] {*}$rtl {*}$bench > $work/build.log 2>@1}]} {
  puts [exec tail -20 $work/build.log]
  fail "verilator could not build the bench at $lanes lanes"
}
puts "Built at $lanes lanes in [expr {[clock seconds] - $start}] s."

# Runs
# A run passes when the bench ends on BENCH PASS with no error or failed assertion.
set failed 0
foreach run {{+test=framing,cut_pilot,cut_r1 +seed=2 +sweep=156} {+test=workload +seed=1} {+test=backpressure,credit_full +seed=3 +sweep=106}
             {+test=apb +seed=4 +sweep=60}} {
  set name [string map {+ "" " " ,} $run]
  set log $work/$name.log
  set start [clock seconds]
  set status [catch {exec timeout 600 $work/obj/bench +verilator+seed+1 {*}$run +period_ns=0.8889 > $log 2>@1}]
  if {![file exists $log]} {
    fail "the bench did not start for $name"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set bench_lines [regexp -all -inline -line {^(?!- ).*$} $text]
  set verdict [lindex [lsearch -all -inline -regexp $bench_lines {\S}] end]
  set errors [regexp -all -line {ERROR|%Error|Assertion failed|BENCH FAIL} $text]
  foreach line [split $text "\n"] {
    if {[regexp {^(FIGURE|frames|data block spacing|west beats|east beats|symbol errors|BENCH)} $line]} {
      puts "  $line"
    }
  }
  if {$status == 0 && $errors == 0 && $verdict eq "BENCH PASS"} {
    puts "PASS  $lanes lanes $name ([expr {[clock seconds] - $start}] s)"
  } else {
    foreach line [lrange [lsearch -all -inline -regexp [split $text "\n"] {ERROR|%Error}] 0 4] {
      puts "  $line"
    }
    puts "FAIL  $lanes lanes $name"
    incr failed
  }
}

if {$failed > 0} {
  puts "LANES BENCH FAIL"
  exit 1
}
puts "LANES BENCH PASS"
