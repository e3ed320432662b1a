# Port arcs of the Liberty models against the block's own timing

foreach name {PORT_ARCS_SIDE PORT_ARCS_CORNER PORT_ARCS_FIGURES} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set side $::env(PORT_ARCS_SIDE)
set corner $::env(PORT_ARCS_CORNER)
set figures_file $::env(PORT_ARCS_FIGURES)

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Times at the pins
# Every figure counts from the pins, that is from the arrival at a path's first load after
# the port, as report_checks shows it on the port's line. The block's ports carry the SDC's
# driving cells, whose delay OpenSTA puts on the wires from a port to its loads, and the
# wrapper's ports carry none. The arrivals at the clock ports' loads are read before any path
# search, since reading an arrival drops the filtered search behind the paths that
# find_timing_paths -from returns.
proc port_loads {port} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set loads {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    lappend loads [[$edges next] to_pin]
  }
  $edges finish
  return $loads
}

proc read_clock_loads {clock_ports} {
  set loads {}
  foreach port $clock_ports {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach load [port_loads $port] {
      foreach path_side {min max} {
        dict set loads [get_full_name $load] $path_side [expr {[get_property $load arrival_${path_side}_rise] \
          - [get_property $pin arrival_${path_side}_rise]}]
      }
    }
  }
  return $loads
}

proc clock_pin_time {path path_side} {
  if {$path eq "NULL"} {
    error "a path without a clock path"
  }
  set load [get_full_name [lindex [$path pins] end-1]]
  if {![dict exists $::clock_loads $load]} {
    error "a clock path from $load, which is no load of a clock port"
  }
  dict get $::clock_loads $load $path_side
}

# An input's setup and hold at each clock and data edge, the worst path of each: the time
# before the clock edge at its pin by which the data must arrive, and the time after it for
# which the data must hold.
proc input_figures {port} {
  set figures {}
  foreach path_side {max min} kind {setup hold} clock_side {min max} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_side \
          -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $end endpoint_clock]]
        set data [expr {[ps [$end data_arrival_time]] - [get_property [lindex [get_property $end points] 1] arrival]}]
        set latency [expr {[ps [$end target_clk_delay]] - [clock_pin_time [$end target_clk_path] $clock_side]}]
        set margin [ps [$end margin]]
        lappend figures [list $clock $kind $edge [expr {$kind eq "setup" ? $data - $latency + $margin \
          : $latency - $data + $margin}]]
      }
    }
  }
  return $figures
}

# An output's latest and earliest arrival after the clock edge at its pin
proc output_figures {port} {
  set figures {}
  foreach path_side {max min} kind {setup hold} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_side \
          -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $end endpoint_clock]]
        lappend figures [list $clock $kind $edge [expr {[ps [$end data_arrival_time]] \
          - [ps [[$end target_clk_edge] time]] - [clock_pin_time [$end path] $path_side]}]]
      }
    }
  }
  return $figures
}

# Worst figure of each clock, kind and edge, which is the smallest only for an output's
# earliest arrival
proc worst_figures {figures direction} {
  set worst {}
  foreach figure $figures {
    lassign $figure clock kind edge value
    set key [list $clock $kind $edge]
    set sign [expr {$direction eq "output" && $kind eq "hold" ? -1 : 1}]
    if {![dict exists $worst $key] || $sign * $value > $sign * [dict get $worst $key]} {
      dict set worst $key $value
    }
  }
  return $worst
}

# The block's own timing
# The extracted layout with the functional SDC as the flow times it from the tree on, with
# scan_en free and its setup kept, so that it is timed to the three clocks as in the models.
if {$side eq "block"} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  foreach name {PORT_ARCS_DB PORT_ARCS_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      puts "FAIL  $name is not set or its file is missing"
      exit 1
    }
  }
  read_views 0 $corner
  read_db $::env(PORT_ARCS_DB)
  read_spef $::env(PORT_ARCS_SPEF)
  set ::clock_tree_built 1
  set ::env(SCAN_EN_SETUP) 1
  read_constraints 1

  set figures [open $figures_file w]
  set clock_ports {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lappend clock_ports $port
    puts $figures [list clock [get_name $clock] $port [get_property $clock period]]
  }
  set ::clock_loads [read_clock_loads $clock_ports]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    set load [format %.3f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]]
    puts $figures [list port $port $direction $load]
    set found [expr {$direction eq "output" ? [output_figures $port] : [input_figures $port]}]
    dict for {key value} [worst_figures $found $direction] {
      puts $figures [list arc $port {*}$key [format %.3f $value]]
    }
  }
  close $figures
  puts "Block figures at [string toupper $corner] written to $figures_file"
  exit 0
}

# The models read back
# A wrapper holds one instance of the model, with a port for each of its pins, the SDC's
# clocks and loads, and no driving cells. The setup model is read for the latest arcs and the
# hold model for the earliest. Its figures come from the same path searches as the block's.
foreach name {PORT_ARCS_MAX_LIB PORT_ARCS_MIN_LIB PORT_ARCS_TABLE PORT_ARCS_WORK} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach file [list $::env(PORT_ARCS_MAX_LIB) $::env(PORT_ARCS_MIN_LIB) $figures_file] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}
file mkdir $::env(PORT_ARCS_WORK)

# Block figures
set clocks {}
set ports {}
set block_arcs {}
set stream [open $figures_file]
foreach line [split [read $stream] "\n"] {
  switch -- [lindex $line 0] {
    clock { dict set clocks [lindex $line 1] [lrange $line 2 3] }
    port { dict set ports [lindex $line 1] [lrange $line 2 3] }
    arc { dict set block_arcs [lrange $line 1 4] [lindex $line 5] }
    "" {}
    default {
      puts "FAIL  unparsed line in $figures_file: $line"
      exit 1
    }
  }
}
close $stream
if {[dict size $clocks] == 0 || [dict size $ports] == 0 || [dict size $block_arcs] == 0} {
  puts "FAIL  $figures_file holds no clocks, no ports or no arcs"
  exit 1
}

# Pins, buses and related clocks of the model
set model_pins {}
set buses {}
set types {}
set model_clocks {}
set related {}
set stream [open $::env(PORT_ARCS_MAX_LIB)]
set type ""
set bus ""
set pin ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*type \("?([^")]+)"?\)} $line -> type]} {
  } elseif {[regexp {^\s*bit_from : (\d+);} $line -> from] && $type ne ""} {
    dict set types $type from $from
  } elseif {[regexp {^\s*bit_to : (\d+);} $line -> to] && $type ne ""} {
    dict set types $type to $to
  } elseif {[regexp {^\s*bus\("(.+)"\)} $line -> bus]} {
    set pin ""
  } elseif {[regexp {^\s*bus_type : (\S+);} $line -> bus_type]} {
    dict set buses $bus $bus_type
  } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*direction : (\S+);} $line -> direction] && $pin ne ""} {
    dict set model_pins $pin $direction
  } elseif {[regexp {^\s*clock : true;} $line] && $pin ne ""} {
    lappend model_clocks $pin
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> clock_pin] && $pin ne ""} {
    dict lappend related $pin $clock_pin
  }
}
close $stream
if {[dict size $model_pins] == 0} {
  puts "FAIL  $::env(PORT_ARCS_MAX_LIB) holds no pins"
  exit 1
}

# Wrapper
set names {}
set declarations {}
set connections {}
dict for {bus bus_type} $buses {
  set range "\[[dict get $types $bus_type from]:[dict get $types $bus_type to]\]"
  set member [lindex [dict keys $model_pins "$bus\\\[*"] 0]
  lappend names $bus
  lappend declarations "  [dict get $model_pins $member] $range $bus;"
  lappend connections ".$bus\($bus\)"
}
dict for {pin direction} $model_pins {
  if {[regexp {^(.+)\[\d+\]$} $pin -> bus] && [dict exists $buses $bus]} {
    continue
  }
  lappend names $pin
  lappend declarations "  $direction $pin;"
  lappend connections ".$pin\($pin\)"
}
set wrapper $::env(PORT_ARCS_WORK)/kittery_ce_wrapper.v
set stream [open $wrapper w]
puts $stream "module kittery_ce_wrapper([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  kittery_ce u_block([join $connections {, }]);"
puts $stream "endmodule"
close $stream

if {$::env(PORT_ARCS_MAX_LIB) eq $::env(PORT_ARCS_MIN_LIB)} {
  read_liberty $::env(PORT_ARCS_MAX_LIB)
} else {
  read_liberty -max $::env(PORT_ARCS_MAX_LIB)
  read_liberty -min $::env(PORT_ARCS_MIN_LIB)
}
read_verilog $wrapper
link_design kittery_ce_wrapper

# Constraints of the wrapper
set clock_of_port {}
dict for {clock source} $clocks {
  lassign $source port period
  create_clock -name $clock -period $period [get_ports $port]
  dict set clock_of_port $port $clock
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] { list -group $clock }]]
set port_clocks {}
dict for {key value} $block_arcs {
  dict set port_clocks [lindex $key 0] [lindex $key 1] 1
}
dict for {pin clock_pins} $related {
  foreach clock_pin $clock_pins {
    if {[dict exists $clock_of_port $clock_pin]} {
      dict set port_clocks $pin [dict get $clock_of_port $clock_pin] 1
    }
  }
}
dict for {port info} $ports {
  lassign $info direction load
  if {![dict exists $port_clocks $port]} {
    continue
  }
  set add {}
  foreach clock [dict keys [dict get $port_clocks $port]] {
    if {$direction eq "output"} {
      set_output_delay 0 -clock $clock {*}$add [get_ports $port]
    } else {
      set_input_delay 0 -clock $clock {*}$add [get_ports $port]
    }
    set add -add_delay
  }
  if {$direction eq "output"} {
    set_load $load [get_ports $port]
  }
}
set ::clock_loads [read_clock_loads [dict keys $clock_of_port]]

set model_arcs {}
dict for {port info} $ports {
  if {![dict exists $model_pins $port]} {
    continue
  }
  set found [expr {[lindex $info 0] eq "output" ? [output_figures $port] : [input_figures $port]}]
  dict for {key value} [worst_figures $found [lindex $info 0]] {
    dict set model_arcs [list $port {*}$key] $value
  }
}

# Comparison
# A model is optimistic where it lets the chip see a later hold or an earlier setup than the
# block's own timing: a smaller input setup or hold time, an earlier latest or a later
# earliest output arrival. Differences within 0.5 ps are taken as rounding.
set tolerance 0.5
set rows {}
set failures {}
dict for {port info} $ports {
  lassign $info direction load
  set timed [lsearch -all -inline -exact -index 0 [dict keys $block_arcs] $port]
  set modeled [lsearch -all -inline -exact -index 0 [dict keys $model_arcs] $port]
  if {[llength $timed] == 0} {
    lappend rows [list $port - - - - - - "not timed in the block"]
    continue
  }
  foreach key $timed {
    lassign $key - clock kind edge
    set block [dict get $block_arcs $key]
    if {![dict exists $model_arcs $key]} {
      lappend rows [list $port $clock $kind $edge [format %.1f $block] - - "NO ARC"]
      lappend failures "$port has no $kind arc to $clock for a $edge edge"
      continue
    }
    set model [dict get $model_arcs $key]
    set difference [expr {$model - $block}]
    if {$direction eq "output" && $kind eq "hold"} {
      set optimistic [expr {$difference > $tolerance}]
    } else {
      set optimistic [expr {$difference < -$tolerance}]
    }
    set status [expr {$optimistic ? "OPTIMISTIC" : "ok"}]
    lappend rows [list $port $clock $kind $edge [format %.1f $block] [format %.1f $model] \
      [format %+.1f $difference] $status]
    if {$optimistic} {
      lappend failures [format "%s %s %s %s: model %.1f ps, block %.1f ps" $port $clock $kind $edge $model $block]
    }
  }
  foreach key $modeled {
    if {$key ni $timed} {
      lassign $key - clock kind edge
      lappend rows [list $port $clock $kind $edge - [format %.1f [dict get $model_arcs $key]] - \
        "not timed in the block"]
    }
  }
}
foreach port [dict keys $clock_of_port] {
  if {$port ni $model_clocks} {
    lappend failures "$port is no clock pin in the model"
  }
}

# Port groups
proc port_group {port} {
  switch -glob -- $port {
    scan_* { return scan }
    rst_* - presetn { return reset }
    in_* { return west }
    out_* { return east }
    p* { return APB }
  }
  return other
}

set stream [open $::env(PORT_ARCS_TABLE) w]
set header [format "%-14s %-6s %-9s %-6s %-5s %9s %9s %11s  %s" port corner clock kind edge "block ps" \
  "model ps" "difference" status]
puts $stream "# Model arcs against the block's own timing at [string toupper $corner]"
puts $stream "# Models: $::env(PORT_ARCS_MAX_LIB) (latest), $::env(PORT_ARCS_MIN_LIB) (earliest)"
puts $stream "# Inputs: setup and hold time at the pin. Outputs: latest (setup) and earliest (hold) arrival."
puts $stream $header
foreach row $rows {
  lassign $row port clock kind edge block model difference status
  puts $stream [format "%-14s %-6s %-9s %-6s %-5s %9s %9s %11s  %s" $port [string toupper $corner] $clock \
    $kind $edge $block $model $difference $status]
}

# Worst difference of each group, kind and direction, on the side that would be optimistic
set worst {}
foreach row $rows {
  lassign $row port clock kind edge block model difference status
  if {![string is double -strict $difference]} {
    continue
  }
  set direction [lindex [dict get $ports $port] 0]
  set key [list [port_group $port] $direction $kind]
  set margin [expr {$direction eq "output" && $kind eq "hold" ? -$difference : $difference}]
  if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $margin $port $edge]
  }
}
puts $stream ""
puts $stream "# Worst margin of each group (model against block, positive is pessimistic)"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] margin port edge
  set line [format "%-6s %-7s %-6s %+7.1f ps at %s %s" {*}$key $margin $port $edge]
  puts $stream $line
  puts $line
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
foreach failure $failures {
  puts $stream "FAIL  $failure"
  puts "FAIL  $failure"
}
set compared [llength [lsearch -all -inline -index end -regexp $rows {^(ok|OPTIMISTIC|NO ARC)$}]]
set summary "$verdict  $compared arcs of [dict size $ports] ports compared at [string toupper $corner],\
  [llength $failures] optimistic or missing"
puts $stream $summary
close $stream
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
