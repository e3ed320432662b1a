# Clock tree targets of the final Kittery-CE layout

source [file join [file dirname [info script]] .. flow common.tcl]

# Every path is given by make. One that is missing, or given empty as a make variable that
# expanded to nothing, stops the check, since it must never time another layout in place of
# the one that was meant.
proc input_path {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL  input $name is not given"
    puts "check_clocks: cannot run"
    exit 1
  }
  if {$::env($name) eq ""} {
    puts "FAIL  input $name is set but empty"
    puts "check_clocks: cannot run"
    exit 1
  }
  return $::env($name)
}
set final_db [input_path FINAL_DB]
set spef_files [dict create \
  ss [input_path SPEF_SS] \
  ff [input_path SPEF_FF]]
set schedule_file [input_path SKEW_SCHEDULE]
set schedule_report [input_path SCHEDULE_REPORT]
set sink_report [input_path SINK_REPORT]
set update_schedule [expr {[info exists ::env(UPDATE_SCHEDULE)] && $::env(UPDATE_SCHEDULE) eq "1"}]

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}
proc cannot_run {what} {
  puts "FAIL  $what"
  puts "check_clocks: cannot run"
  exit 1
}

foreach file [list $final_db {*}[dict values $spef_files] $sdc_file $schedule_file] {
  if {![file readable $file]} {
    cannot_run "input $file is missing"
  }
}

# Limits (ps)
set insertion_limit 350.0
set port_earliest 280.0
set port_latest 350.0
set skew_limit 80.0
set offset_limit 120.0
set offset_tolerance 20.0
set corners {ss ff}
set judged_corner ss

# Views
# The macros have a typical view only, so both corners read the same file.
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/$spectrum_master.lib
  read_liberty -corner $corner $lib_dir/$weight_master.lib
}

read_db $final_db
dict for {corner file} $spef_files {
  read_spef -corner $corner $file
}
set ::clock_tree_built 1
read_constraints
sta::worst_slack_cmd max

# Clock sinks
# A sink is the clock pin of a register or a macro. A clock gate passes the clock on,
# so it belongs to the tree.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
# The pin property is_clock is Liberty's clock attribute, while sta::is_clock tells
# whether a pin is on a clock network.
set sinks {}
set unclocked {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1 && direction==input"] {
  set drives_clock 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction==output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
  }
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] $pin
  }
}
if {[llength $unclocked] > 0} {
  cannot_run "no clock reaches [llength $unclocked] clock pins, such as [join [lrange $unclocked 0 2] {, }]"
}
foreach clock {clk_core clk_dec pclk} {
  if {![dict exists $sinks $clock]} {
    cannot_run "no sinks found on $clock"
  }
}

# Parasitics
# Every net of the clock trees must carry the extracted parasitics at both corners. The
# tree's dummy loads drive nothing, so their outputs have no net to annotate.
set tree_drivers {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    lappend tree_drivers $pin
  }
}
foreach port {clk_core clk_dec pclk} {
  lappend tree_drivers [sta::find_pin $port]
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set missing [lmap pin $tree_drivers {
    if {[sta::parasitics_annotated $pin $scene]} continue
    get_full_name $pin
  }]
  if {[llength $missing] > 0} {
    cannot_run "[llength $missing] clock nets without parasitics at $corner, such as [join [lrange $missing 0 2] {, }]"
  }
}
puts "[llength $tree_drivers] clock nets carry parasitics at [join $corners { and }]"

# Arrivals
# Each sink gets the early and the late arrival of its active edge at every corner,
# with the SDC's derates. Insertion, skew and offsets use the late arrival, and the
# earliest a port register may see its clock is checked against the early one.

proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {corner {min ps max ps}}
proc sink_arrivals {pin clock} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      if {[dict exists $found $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

# Sink lists
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc times {clock names corner side} {
  global arrivals
  lmap name $names { dict get $arrivals $clock $name $corner $side }
}
proc registers_of {clock} {
  global arrivals macro_sinks
  lmap name [dict keys [dict get $arrivals $clock]] {
    if {[dict exists $macro_sinks $clock $name]} continue
    set name
  }
}
proc ports_of {clock} {
  global arrivals port_pins
  lmap name [dict keys [dict get $arrivals $clock]] {
    if {![dict exists $port_pins $name]} continue
    set name
  }
}

set arrivals {}
set macro_sinks {}
foreach clock [dict keys $sinks] {
  set unmeasured {}
  foreach pin [dict get $sinks $clock] {
    set name [get_full_name $pin]
    set times [sink_arrivals $pin $clock]
    foreach corner $corners {
      if {![dict exists $times $corner max] || ![dict exists $times $corner min]} {
        lappend unmeasured $name
        break
      }
    }
    dict set arrivals $clock $name $times
    if {[[[$pin instance] cell] name] in $macro_masters} {
      dict set macro_sinks $clock $name 1
    }
  }
  if {[llength $unmeasured] > 0} {
    cannot_run "no propagated $clock arrival at [llength $unmeasured] sinks, such as [join [lrange $unmeasured 0 2] {, }]"
  }
  if {[llength [registers_of $clock]] == 0} {
    cannot_run "no register sinks found on $clock"
  }
}

# Port registers
# A port register takes data from an input port, or drives an output port, with no
# register between. Its clock pin is the start or end of a timed path at a port.
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  if {[dict exists $async_pins [get_full_name [get_property $path endpoint]]]} {
    continue
  }
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
# Every register behind an output needs a path of its own, so each output port takes
# many, and a cone that fills the count could hide some.
set output_path_count 10000
set output_paths {}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count $output_path_count -unique_paths_to_endpoint] {
  set end [get_full_name [get_property $path endpoint]]
  dict incr output_paths $end
  if {[dict get $output_paths $end] >= $output_path_count} {
    cannot_run "more than $output_path_count paths reach $end"
  }
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [$start instance] -filter "is_clock==1 && direction==input"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}

# Figures
puts ""
puts "Clock arrivals in ps, late with the SDC's derates unless marked early"
puts [format "%-9s %-6s %6s %6s %9s %8s %8s %8s %6s %11s %8s" \
  Clock Corner Sinks Macros "Earliest" Mean Latest "Reg skew" Ports "Port early" "Port late"]
foreach clock {clk_core clk_dec pclk} {
  set all [dict keys [dict get $arrivals $clock]]
  set registers [registers_of $clock]
  set ports [ports_of $clock]
  foreach corner $corners {
    set late [times $clock $all $corner max]
    set register_late [times $clock $registers $corner max]
    set port_text [list "-" "-"]
    if {[llength $ports] > 0} {
      set port_text [list \
        [format %.1f [tcl::mathfunc::min {*}[times $clock $ports $corner min]]] \
        [format %.1f [tcl::mathfunc::max {*}[times $clock $ports $corner max]]]]
    }
    puts [format "%-9s %-6s %6d %6d %9.1f %8.1f %8.1f %8.1f %6d %11s %8s" \
      $clock $corner [llength $all] [expr {[llength $all] - [llength $registers]}] \
      [tcl::mathfunc::min {*}[times $clock $all $corner min]] [mean $register_late] \
      [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$register_late] - [tcl::mathfunc::min {*}$register_late]}] \
      [llength $ports] {*}$port_text]
  }
}
puts "Earliest and latest are over every sink, mean and skew over the registers alone."

# Sink table
file mkdir [file dirname $sink_report]
set handle [open $sink_report w]
puts $handle "clock,pin,kind,port,[join [lmap corner $corners {string cat ${corner}_early_ps,${corner}_late_ps}] ,]"
foreach clock [dict keys $arrivals] {
  foreach name [lsort [dict keys [dict get $arrivals $clock]]] {
    set times [lmap corner $corners {
      format "%.1f,%.1f" [dict get $arrivals $clock $name $corner min] [dict get $arrivals $clock $name $corner max]
    }]
    puts $handle [join [list $clock $name \
      [expr {[dict exists $macro_sinks $clock $name] ? "macro" : "register"}] \
      [dict exists $port_pins $name] {*}$times] ,]
  }
}
close $handle

# Insertion
set core_sinks [dict keys [dict get $arrivals clk_core]]
set latest [lindex [lsort -real -decreasing -index 1 [lmap name $core_sinks {
  list $name [dict get $arrivals clk_core $name $judged_corner max]
}]] 0]
puts ""
verdict [expr {[lindex $latest 1] <= $insertion_limit}] [format \
  "clk_core latest sink arrival %.1f ps at %s (%s), at most %.0f" \
  [lindex $latest 1] [string toupper $judged_corner] [lindex $latest 0] $insertion_limit]

# Port registers
set core_ports [ports_of clk_core]
if {[llength $core_ports] == 0} {
  verdict 0 "no clk_core port registers found"
} else {
  set early [times clk_core $core_ports $judged_corner min]
  set late [times clk_core $core_ports $judged_corner max]
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  verdict [expr {$low >= $port_earliest && $high <= $port_latest}] [format \
    "clk_core port registers (%d) arrive from %.1f ps (early) to %.1f ps (late) at %s, within %.0f to %.0f" \
    [llength $core_ports] $low $high [string toupper $judged_corner] $port_earliest $port_latest]
}

# Skew schedule
set handle [open $schedule_file]
set schedule_text [read $handle]
close $handle
set comments {}
set header {}
set rows {}
foreach line [split $schedule_text "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string index $line 0] eq "#"} {
    lappend comments $line
    continue
  }
  set fields [lmap field [split $line ","] {string trim $field}]
  if {[llength $header] == 0} {
    set header $fields
    continue
  }
  if {[llength $fields] != [llength $header]} {
    cannot_run "$schedule_file: row '$line' has [llength $fields] fields, the header [llength $header]"
  }
  lappend rows $fields
}
foreach column {group sinks intended_ps achieved_ss_ps achieved_ff_ps} {
  set column_index($column) [lsearch -exact $header $column]
  if {$column_index($column) < 0} {
    cannot_run "$schedule_file has no column $column"
  }
}
if {[llength $rows] == 0} {
  cannot_run "$schedule_file lists no group"
}

set core_registers [registers_of clk_core]
set scheduled {}
set table {}
set verdicts {}
puts ""
puts "Skew schedule, offsets from the mean clk_core register arrival in ps"
puts [format "%-14s %5s %9s %9s %9s %9s" Group Sinks Intended "At SS" "At FF" "Spread SS"]
foreach row $rows {
  set group [lindex $row $column_index(group)]
  set intended [lindex $row $column_index(intended_ps)]
  set members {}
  foreach name $core_sinks {
    foreach pattern [split [lindex $row $column_index(sinks)]] {
      if {$pattern ne "" && [string match $pattern $name]} {
        lappend members $name
        break
      }
    }
  }
  foreach name $members {
    dict lappend scheduled $name $group
  }
  if {![string is double -strict $intended]} {
    lappend verdicts [list 0 "skew group $group has no intended offset ('$intended')"]
    lappend table $row
    continue
  }
  if {[llength $members] == 0} {
    lappend verdicts [list 0 "skew group $group matches no clk_core sink"]
    lappend table $row
    continue
  }
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[mean [times clk_core $members $corner max]] \
      - [mean [times clk_core $core_registers $corner max]]}]
  }
  set spread [expr {[tcl::mathfunc::max {*}[times clk_core $members $judged_corner max]] \
    - [tcl::mathfunc::min {*}[times clk_core $members $judged_corner max]]}]
  puts [format "%-14s %5d %9.1f %9.1f %9.1f %9.1f" $group [llength $members] $intended \
    [dict get $offsets ss] [dict get $offsets ff] $spread]
  set judged [dict get $offsets $judged_corner]
  set ok [expr {abs($judged - $intended) <= $offset_tolerance}]
  foreach corner $corners {
    if {abs([dict get $offsets $corner]) > $offset_limit} {
      set ok 0
    }
  }
  lappend verdicts [list $ok [format \
    "skew group %s offset %.1f ps at SS against %.1f intended (within %.0f), %.1f at FF, both within %.0f" \
    $group $judged $intended $offset_tolerance [dict get $offsets ff] $offset_limit]]
  lset row $column_index(achieved_ss_ps) [format %.1f [dict get $offsets ss]]
  lset row $column_index(achieved_ff_ps) [format %.1f [dict get $offsets ff]]
  lappend table $row
}
set overlapping [dict keys [dict filter $scheduled script {name groups} {expr {[llength $groups] > 1}}]]
if {[llength $overlapping] > 0} {
  lappend verdicts [list 0 "[llength $overlapping] sinks are in more than one skew group, such as [lindex $overlapping 0]"]
}

# Skew outside the schedule
set free [lmap name $core_registers {
  if {[dict exists $scheduled $name]} continue
  set name
}]
puts ""
if {[llength $free] == 0} {
  verdict 0 "no clk_core register outside the schedule"
} else {
  foreach corner $corners {
    set late [times clk_core $free $corner max]
    dict set skews $corner [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  }
  verdict [expr {[dict get $skews $judged_corner] <= $skew_limit}] [format \
    "clk_core skew outside the schedule %.1f ps at %s over %d registers (%.1f at FF), at most %.0f" \
    [dict get $skews $judged_corner] [string toupper $judged_corner] [llength $free] \
    [dict get $skews ff] $skew_limit]
}
foreach line $verdicts {
  verdict {*}$line
}

# Schedule table
if {[catch {exec git -C $root describe --always --dirty --abbrev=7} commit]} {
  set commit "an unknown commit"
}
set schedule_command [expr {[info exists ::env(SCHEDULE_COMMAND)] ? $::env(SCHEDULE_COMMAND) : "make check-clocks UPDATE_SCHEDULE=1"}]
set schedule_layout [expr {[info exists ::env(SCHEDULE_LAYOUT)] ? $::env(SCHEDULE_LAYOUT) : "the routed layout"}]
set generator "# Generated by scripts/check_clocks.tcl ($schedule_command), which fills the achieved columns from $schedule_layout built at $commit"
set lines [list $generator]
foreach line $comments {
  if {![string match "# Generated by *" $line]} {
    lappend lines $line
  }
}
lappend lines [join $header ","]
foreach row $table {
  lappend lines [join $row ","]
}
set outputs [list $schedule_report]
if {$update_schedule} {
  lappend outputs $schedule_file
}
foreach output $outputs {
  file mkdir [file dirname $output]
  set handle [open $output w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "wrote $output"
}

puts ""
if {$failures > 0} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
