# Liberty models of the ECO layout for the chip

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {VIEW VIEW_MODEL VIEW_DB VIEW_SPEF VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    utl::error FLW 160 "$name is not set."
  }
}
set corner $::env(VIEW)
set model $::env(VIEW_MODEL)
if {$corner ni {ss tt ff}} {
  utl::error FLW 161 "VIEW must be ss, tt or ff, not '$corner'."
}
if {$model ni {setup hold}} {
  utl::error FLW 162 "VIEW_MODEL must be setup or hold, not '$model'."
}
foreach file [list $::env(VIEW_DB) $::env(VIEW_SPEF)] {
  if {![file exists $file]} {
    utl::error FLW 163 "$file is missing."
  }
}
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/logs

# Form of the models
# OpenSTA keeps one delay per arc and takes the early and late values of a cell from two
# libraries, read with read_liberty -min and -max, so each corner has a setup model and a
# hold model with the same arcs. They differ only in the clock-to-output tables, the latest
# path in the one and the earliest in the other. Both carry the setup and hold constraints of
# the inputs, which come from the latest data and earliest clock for setup, and the earliest
# data and latest clock for hold.
set model_side [expr {$model eq "setup" ? "max" : "min"}]

# Only this corner's Liberty is loaded, as for release 1.0's models.
read_views 0 $corner
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Constraints
# scan_en is left free, as the flow times the routed layout, and SCAN_EN_SETUP keeps its
# setup as well, so that the model carries its setup and hold arcs to each of the three
# clocks. The arcs hold at any period, and the chip times them in shift mode. The derates
# are recorded as the SDC sets them, for the models' header.
set constraint_derates {}
rename ::set_timing_derate ::sdc_set_timing_derate
proc ::set_timing_derate {args} {
  set words {}
  foreach word $args {
    if {[string match _*_p_* [lindex $word 0]]} {
      lappend words [join [lsort -unique [lmap object $word { get_name $object }]] " "]
    } else {
      lappend words $word
    }
  }
  lappend ::constraint_derates [concat set_timing_derate $words]
  uplevel 1 [list ::sdc_set_timing_derate {*}$args]
}
set ::clock_tree_built 1
set ::env(SCAN_EN_SETUP) 1
read_constraints 1

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Ports
set block [ord::get_db_block]
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  }
}
set clock_of_port {}
set port_of_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
    dict set port_of_clock [get_name $clock] [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $supply_ports && ![dict exists $clock_of_port $name]} {
    lappend data_inputs $name
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]

# The stock file's header, buses, pins and arcs
# The header keeps the units, thresholds and bus types, and leaves out the table templates.
proc read_stock {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set stock [dict create header {} items {} area "" arcs {}]
  set depth 0
  set in_cell 0
  set template_depth -1
  set bus ""
  set bus_depth -1
  set pin ""
  set pin_depth -1
  set related ""
  set table ""
  foreach line $lines {
    set opened [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[regexp {^\s*cell \(} $line]} {
      set in_cell 1
    } elseif {[regexp {^\s*lu_table_template\(} $line]} {
      set template_depth $depth
    } elseif {!$in_cell && $template_depth < 0 && $depth >= 1} {
      dict lappend stock header $line
    } elseif {[regexp {^\s*area : (\S+)} $line -> area]} {
      dict set stock area $area
    } elseif {[regexp {^\s*bus\("(.+)"\) \{} $line -> bus]} {
      set bus_depth $depth
      dict lappend stock items [list bus $bus]
      dict set stock bus $bus members {}
    } elseif {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
      set pin_depth $depth
      if {$bus eq ""} {
        dict lappend stock items [list pin $pin]
      } else {
        dict set stock bus $bus members [concat [dict get $stock bus $bus members] [list $pin]]
      }
    } elseif {[regexp {^\s*bus_type : (\S+);} $line -> type]} {
      dict set stock bus $bus type $type
    } elseif {[regexp {^\s*direction : (\S+);} $line -> direction]} {
      if {$pin ne ""} {
        dict set stock pin $pin direction $direction
      } elseif {$bus ne ""} {
        dict set stock bus $bus direction $direction
      }
    } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      dict lappend stock arcs [list $pin $related $type]
      set related ""
    } elseif {[regexp {^\s*(\w+)\(\S*\) \{} $line -> table]} {
    } elseif {[regexp {^\s*(index_1|values)\("(.+)"\);} $line -> axis numbers] && $pin ne ""} {
      dict set stock table $pin $table $axis [lmap number [split $numbers ,] { string trim $number }]
    }
    incr depth $opened
    if {$template_depth >= 0 && $depth <= $template_depth} {
      set template_depth -1
    }
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
    if {$bus ne "" && $depth <= $bus_depth} {
      set bus ""
    }
  }
  return $stock
}

# Clock pins
# Arcs count from the pins, that is from the arrival at a path's first load after the port,
# as report_checks shows it on the port's line. The SDC's driving cell stands outside the
# block, and OpenSTA puts its delay on the wires from the port to its loads. The arrivals at
# the clock ports' loads are read before any path search, since reading an arrival drops the
# filtered search behind the paths that find_timing_paths -from returns.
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
set clock_loads {}
dict for {clock port} $port_of_clock {
  set pin [sta::get_port_pin [get_ports $port]]
  foreach load [port_loads $port] {
    foreach side {min max} {
      foreach edge {rise fall} {
        dict set clock_loads [get_full_name $load] $side $edge [expr {[get_property $load arrival_${side}_$edge] \
          - [get_property $pin arrival_${side}_$edge]}]
      }
    }
  }
}
proc clock_pin_arrival {path side} {
  if {$path eq "NULL"} {
    utl::error FLW 177 "A path has no clock path, which the models do not carry."
  }
  set load [get_full_name [lindex [$path pins] end-1]]
  if {![dict exists $::clock_loads $load]} {
    utl::error FLW 178 "A clock path starts at $load, which is no load of a clock port."
  }
  dict get $::clock_loads $load $side rise
}

# Input constraints
# The worst path of each clock at each edge sets the constraint, setup from the latest data
# against the earliest clock and hold from the earliest data against the latest clock, with
# the SDC's derates.
proc input_checks {port} {
  set checks {}
  foreach path_side {max min} kind {setup hold} clock_side {min max} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_side \
        -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_output_delay]} {
          utl::error FLW 164 "$port reaches an output without a register, which the models do not carry."
        }
        set clock [get_name [get_property $end endpoint_clock]]
        if {[[$end target_clk_edge] transition] ne "^"} {
          utl::error FLW 165 "$port is checked on a falling edge of $clock, which the models do not carry."
        }
        set points [get_property $end points]
        set data [expr {[ps [$end data_arrival_time]] - [get_property [lindex $points 1] arrival]}]
        set latency [expr {[ps [$end target_clk_delay]] - [clock_pin_arrival [$end target_clk_path] $clock_side]}]
        set margin [ps [$end margin]]
        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        set key [list $clock $kind $edge]
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
          dict set checks $key $value
        }
      }
    }
  }
  return $checks
}

set input_arcs {}
foreach port $data_inputs {
  dict set input_arcs $port [input_checks $port]
}

# Clock insertion
# The earliest and latest arrival at the clock's register and macro pins, counted from the
# latest arrival at a load of the port for the earliest and from the earliest for the latest
proc insertion {port clock side edge} {
  set drive [tcl::mathfunc::[expr {$side eq "min" ? "max" : "min"}] {*}[lmap load [port_loads $port] {
    dict get $::clock_loads [get_full_name $load] $side $edge
  }]]
  set at_port [get_property [sta::get_port_pin [get_ports $port]] arrival_${side}_$edge]
  set period [get_property [get_clocks $clock] period]
  set times {}
  foreach sink [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $sink arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    set time [expr {$arrival - $at_port - $drive}]
    if {$time < 0 || $time > $period / 2.0} {
      utl::error FLW 166 "[get_full_name $sink] sees $clock [format %.1f $time] ps after its pin, which the\
        models do not carry."
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    utl::error FLW 167 "$clock reaches no register."
  }
  tcl::mathfunc::$side {*}$times
}

set insertion_arcs {}
dict for {port clock} $clock_of_port {
  foreach side {min max} {
    foreach edge {rise fall} {
      dict set insertion_arcs $port $side $edge [insertion $port $clock $side $edge]
    }
  }
}

# Clock-to-output times
# Each output is timed at the SDC's load, from the clock pin, with the derates. Only paths
# launched and captured on rising edges of the one clock are carried. The cell that drives
# the port is kept for its derate.
proc output_arrival {port side edge} {
  set arrivals {}
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set clock [get_name [get_property $end endpoint_clock]]
    set launch [$end target_clk_edge]
    if {![$end is_output_delay] || [get_name [get_property $end startpoint_clock]] ne $clock
        || [$launch transition] ne "^"} {
      utl::error FLW 168 "$port is timed from another clock, an input or a falling edge, which the models\
        do not carry."
    }
    set driver [get_property [lindex [get_property $end points] end-1] pin]
    dict set arrivals $clock [list [expr {[ps [$end data_arrival_time]] - [ps [$launch time]] \
      - [clock_pin_arrival [$end path] $side]}] [get_property [get_cells -of_objects $driver] ref_name]]
  }
  return $arrivals
}

set output_times {}
set output_loads {}
foreach port $outputs {
  dict set output_loads $port [expr {[sta::port_ext_pin_cap [get_ports $port] $model_side] * 1e15}]
  foreach edge {rise fall} {
    dict for {clock time} [output_arrival $port $model_side $edge] {
      dict set output_times $port $clock $edge [concat $time [get_property [get_ports $port] slew_${model_side}_$edge]]
    }
  }
}

# Stock model
# write_timing_model gives the pins, the buses and the library's
# header. Its own arcs leave out the derates, and its clock-to-output tables are the latest
# paths, so the arcs are the ones measured above, and its arcs serve as a check at the end.
set stock_file $views_dir/logs/kittery_ce_${corner}_${model}_stock.lib
write_timing_model -library_name stock -cell_name kittery_ce $stock_file
set stock [read_stock $stock_file]

# Pin capacitance
# A pin's capacitance is its net's, pins and wires, less the SDC's load on the port.
# write_timing_model counts that load into an input pin whose net has parasitics, since it
# stays in the reduced parasitics, so the stock figures are not used.
set pin_capacitance {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {$port in $supply_ports} {
    dict set pin_capacitance $port 0.0
    continue
  }
  set net [get_nets [[$bterm getNet] getName]]
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
  dict set pin_capacitance $port [expr {[$net capacitance [sta::cmd_scene] max] * 1e15 - $load}]
}

# Clock-to-output tables
# set_load on a port leaves OpenSTA's reduced parasitics of its net as they were, so the
# tables are not timed load by load. Each is the time at the SDC's load, moved along the load
# axis by the steps of the stock model's table for the port, which are the driver's Liberty
# delays, scaled by the driver's derate. The SDC's load is added to the axis, so that a table
# gives the block's own time there exactly. The port's own wire counts into the steps, so the
# output pins have no capacitance of their own and a table is read at the chip's load alone.
proc cell_derate {cell side} {
  set option [expr {$side eq "min" ? "-early" : "-late"}]
  set every 1.0
  set own ""
  foreach words $::constraint_derates {
    set words [lrange $words 1 end]
    if {$option ni $words || "-cell_delay" ni $words} {
      continue
    }
    foreach other {-rise -fall -clock -data -cell_check -net_delay} {
      if {$other in $words} {
        utl::error FLW 175 "The derate '[join $words " "]' is not carried into the output tables."
      }
    }
    set factor [lindex $words [expr {[lsearch $words $option] + 1}]]
    set objects [lmap word $words {
      if {[string match -* $word] || $word eq $factor} continue
      set word
    }]
    if {[llength $objects] == 0} {
      set every $factor
    } elseif {$cell in [join $objects " "]} {
      set own $factor
    }
  }
  expr {$own ne "" ? $own : $every}
}

# Linear inside the axis and beyond its ends, as OpenSTA reads a table
proc table_value {index values load} {
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] load0 load1
  lassign [lrange $values $segment [expr {$segment + 1}]] value0 value1
  expr {$value0 + ($value1 - $value0) * ($load - $load0) / ($load1 - $load0)}
}

set output_arcs {}
set load_axis ""
foreach port $outputs {
  set clocks [dict keys [dict get $output_times $port]]
  set stock_arcs [lsearch -all -inline -exact -index 0 [dict get $stock arcs] $port]
  if {[llength $clocks] != 1 || [llength $stock_arcs] != 1} {
    utl::error FLW 176 "$port is timed from [llength $clocks] clocks, and the models carry one."
  }
  set own [dict get $pin_capacitance $port]
  set anchor [expr {[dict get $output_loads $port] + $own}]
  dict for {edge time} [dict get $output_times $port [lindex $clocks 0]] {
    lassign $time arrival driver slew
    set derate [cell_derate $driver $model_side]
    set delay [dict get $stock table $port cell_$edge]
    set transition [dict get $stock table $port ${edge}_transition]
    set stock_axis [dict get $delay index_1]
    set index [lsort -real -unique [concat $stock_axis [format %.5f [dict get $output_loads $port]]]]
    if {$load_axis eq ""} {
      set load_axis $index
    }
    set delays [lmap load $index {
      expr {$arrival + $derate * ([table_value $stock_axis [dict get $delay values] [expr {$load + $own}]] \
        - [table_value $stock_axis [dict get $delay values] $anchor])}
    }]
    set slews [lmap load $index {
      expr {$slew + [table_value $stock_axis [dict get $transition values] [expr {$load + $own}]] \
        - [table_value $stock_axis [dict get $transition values] $anchor]}
    }]
    dict set output_arcs $port [lindex $clocks 0] $edge [list $index $delays $slews]
  }
}

# Liberty
proc number {value} {
  format %.5f $value
}
proc values {list} {
  join [lmap value $list { number $value }] ","
}

proc write_pin {stream pin indent} {
  global stock input_arcs insertion_arcs output_arcs
  set info [dict get $stock pin $pin]
  set direction [dict get $info direction]
  set capacitance [expr {$direction eq "output" ? 0.0 : [dict get $::pin_capacitance $pin]}]
  puts $stream "${indent}pin(\"$pin\") \{"
  puts $stream "$indent  direction : $direction;"
  puts $stream "$indent  capacitance : [format %.4f $capacitance];"
  if {[dict exists $insertion_arcs $pin]} {
    puts $stream "$indent  clock : true;"
    foreach side {min max} {
      puts $stream "$indent  timing() \{"
      puts $stream "$indent    timing_sense : positive_unate;"
      puts $stream "$indent    timing_type : ${side}_clock_tree_path;"
      foreach edge {rise fall} {
        puts $stream "$indent    cell_$edge\(scalar) \{"
        puts $stream "$indent      values(\"[number [dict get $insertion_arcs $pin $side $edge]]\");"
        puts $stream "$indent    \}"
      }
      puts $stream "$indent  \}"
    }
  }
  if {[dict exists $input_arcs $pin]} {
    set checks [dict get $input_arcs $pin]
    set groups [lsort -unique [lmap key [dict keys $checks] { lrange $key 0 1 }]]
    foreach group $groups {
      lassign $group clock kind
      puts $stream "$indent  timing() \{"
      puts $stream "$indent    related_pin : \"[dict get $::port_of_clock $clock]\";"
      puts $stream "$indent    timing_type : ${kind}_rising;"
      foreach edge {rise fall} {
        if {[dict exists $checks [list $clock $kind $edge]]} {
          puts $stream "$indent    ${edge}_constraint(scalar) \{"
          puts $stream "$indent      values(\"[number [dict get $checks [list $clock $kind $edge]]]\");"
          puts $stream "$indent    \}"
        }
      }
      puts $stream "$indent  \}"
    }
  }
  if {[dict exists $output_arcs $pin]} {
    dict for {clock edges} [dict get $output_arcs $pin] {
      puts $stream "$indent  timing() \{"
      puts $stream "$indent    related_pin : \"[dict get $::port_of_clock $clock]\";"
      puts $stream "$indent    timing_type : rising_edge;"
      dict for {edge tables} $edges {
        lassign $tables index delays slews
        foreach group [list cell_$edge ${edge}_transition] table [list $delays $slews] {
          puts $stream "$indent    $group\(external_load) \{"
          puts $stream "$indent      index_1(\"[values $index]\");"
          puts $stream "$indent      values(\"[values $table]\");"
          puts $stream "$indent    \}"
        }
      }
      puts $stream "$indent  \}"
    }
  }
  puts $stream "$indent\}"
}

set library kittery_ce_${corner}_$model
set other [expr {$model eq "setup" ? "hold" : "setup"}]
set reading [expr {$model eq "setup" ? "-max" : "-min"}]
set other_reading [expr {$model eq "setup" ? "-min" : "-max"}]
set paths [expr {$model eq "setup" ? "latest" : "earliest"}]
set lib_file $views_dir/$library.lib
set stream [open $lib_file w]
puts $stream "/* Generated by eco/views.tcl from $::env(VIEW_DB) and $::env(VIEW_SPEF), [string toupper $corner],\
  model for $model */"
puts $stream "/* Read with read_liberty $reading, and kittery_ce_${corner}_$other.lib with $other_reading. The\
  clock-to-output tables are the $paths paths. */"
puts $stream "/* Arcs count from the block's pins, at the slews of the SDC's input driver, with the block's\
  own derates as its SDC sets them: */"
foreach derate $constraint_derates {
  puts $stream "/*   [join $derate " "] */"
}
puts $stream "/* The chip applies none of its derates to this cell. Clock uncertainty is not included. */"
puts $stream "library ($library) \{"
foreach line [dict get $stock header] {
  puts $stream $line
}
puts $stream "  lu_table_template(external_load) \{"
puts $stream "    variable_1 : total_output_net_capacitance;"
puts $stream "    index_1(\"[values $load_axis]\");"
puts $stream "  \}"
puts $stream "  cell (\"kittery_ce\") \{"
puts $stream "    area : [dict get $stock area];"
puts $stream "    is_macro_cell : true;"
foreach item [dict get $stock items] {
  lassign $item kind name
  if {$kind eq "pin"} {
    write_pin $stream $name "    "
    continue
  }
  set bus [dict get $stock bus $name]
  puts $stream "    bus(\"$name\") \{"
  puts $stream "      bus_type : [dict get $bus type];"
  puts $stream "      direction : [dict get $bus direction];"
  foreach member [dict get $bus members] {
    write_pin $stream $member "      "
  }
  puts $stream "    \}"
}
puts $stream "  \}"
puts $stream "\}"
close $stream

# Arcs against the stock model
# Every arc that write_timing_model finds must be in the model as well.
set arcs {}
dict for {port checks} $input_arcs {
  foreach key [dict keys $checks] {
    lassign $key clock kind
    lappend arcs [list $port [dict get $port_of_clock $clock] ${kind}_rising]
  }
}
dict for {port clocks} $output_arcs {
  foreach clock [dict keys $clocks] {
    lappend arcs [list $port [dict get $port_of_clock $clock] rising_edge]
  }
}
dict for {port sides} $insertion_arcs {
  foreach side {min max} {
    lappend arcs [list $port "" ${side}_clock_tree_path]
  }
}
set arcs [lsort -unique $arcs]
set missing {}
foreach arc [lsort -unique [dict get $stock arcs]] {
  if {$arc ni $arcs} {
    lappend missing [join $arc " "]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 172 "[llength $missing] arcs of write_timing_model are not in the model: [join $missing {, }]."
}
utl::info FLW 173 "[llength $arcs] arcs written to $lib_file, [expr {[llength $arcs] \
  - [llength [lsort -unique [dict get $stock arcs]]]}] more than write_timing_model gives."
