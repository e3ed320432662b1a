# Spare cell census of a placed or finished release 2.0 database


# The mix of a group, as the plan states it
set spare_mix {
  ff0 SDFHx1_ASAP7_75t_L ff1 SDFHx1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L inv3 INVx2_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L buf1 BUFx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
  aoi0 AOI22x1_ASAP7_75t_L oai0 OAI22x1_ASAP7_75t_L xor0 XOR2x1_ASAP7_75t_L ao0 AO22x1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}
set spare_min_groups 80
proc spare_kind {kind} {
  regsub {[0-9]+$} $kind {} base
  return $base
}

set failures 0
set verdicts {}
proc verdict {ok what} {
  global failures verdicts
  set line [expr {$ok ? "pass  $what" : "FAIL  $what"}]
  if {!$ok} {
    incr failures
  }
  puts $line
  lappend verdicts $line
}

# A few names of a list, for a verdict line
proc sample {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 3] ", "]
  if {[llength $items] > 4} {
    append shown ", ..."
  }
  return ": $shown"
}

# Inputs
# An input that is missing or empty stops the census before it reads anything, so that no
# default path can stand in for it.
proc input {name {required 1}} {
  if {![info exists ::env($name)]} {
    if {!$required} {
      return ""
    }
    puts "FAIL  input $name is not given"
    exit 1
  }
  if {$::env($name) eq ""} {
    puts "FAIL  input $name is set but empty"
    exit 1
  }
  return $::env($name)
}
proc input_file {name path} {
  if {$path ne "" && ![file readable $path]} {
    puts "FAIL  input $name $path does not exist"
    exit 1
  }
}

set database [input SPARE_DB]
set map_path [input SPARE_MAP]
set census_path [input SPARE_CENSUS]
set start_path [input SPARE_START_MAP 0]
set chains_path [input SCAN_CHAINS 0]
set stage [input SPARE_STAGE 0]
if {$stage eq ""} {
  set stage [expr {$start_path ne "" ? "final" : "insertion"}]
}
if {$stage ni {insertion final}} {
  puts "FAIL  input SPARE_STAGE is $stage, not insertion or final"
  exit 1
}
# The regions are gone after the tree stage, so a final census reads them from the map
# written at insertion.
if {$stage eq "final" && $start_path eq ""} {
  puts "FAIL  input SPARE_START_MAP is not given, and the final stage takes its regions from it"
  exit 1
}
input_file SPARE_DB $database
input_file SPARE_START_MAP $start_path
input_file SCAN_CHAINS $chains_path

# Limits
set minimum_groups $spare_min_groups
set share_goal 1.0
set share_low 0.8
set share_high 1.5
set reach_limit 30.0
set map_header instance,cell,x_um,y_um,orient,status,group,unit,region,tie_hi_net,tie_lo_net

# Insertion map
proc read_map {path} {
  global map_header
  set rows {}
  set handle [open $path]
  set header_seen 0
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    if {!$header_seen} {
      if {$line ne $map_header} {
        puts "FAIL  input $path line $number is not the map header"
        exit 1
      }
      set header_seen 1
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 11} {
      puts "FAIL  input $path line $number has [llength $fields] fields, not 11"
      exit 1
    }
    dict set rows [lindex $fields 0] $fields
  }
  close $handle
  if {!$header_seen} {
    puts "FAIL  input $path holds no map header"
    exit 1
  }
  return $rows
}
set start_rows {}
if {$start_path ne ""} {
  set start_rows [read_map $start_path]
}

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares by name
# Every instance named spare* must read spareNN_UNIT_KIND with KIND from the mix.
set kinds [dict keys $spare_mix]
set spares {}
set groups {}
set unparsed {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![string match spare* $name]} {
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + [area $master]}]
    }
    continue
  }
  set spare_area [expr {$spare_area + [area $master]}]
  if {![regexp "^spare(\[0-9\]{2,})_(.+)_([join $kinds |])\$" $name -> number unit kind]} {
    lappend unparsed $name
    continue
  }
  set key spare${number}_$unit
  if {$stage eq "insertion"} {
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  } elseif {[dict exists $start_rows $name]} {
    set region [lindex [dict get $start_rows $name] 8]
  } else {
    set region ""
  }
  set ties {hi {} lo {}}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare[0-9]+_.+_(hi|lo)$} [$net getName] -> side]} {
      if {[$net getName] ni [dict get $ties $side]} {
        dict lappend ties $side [$net getName]
      }
    }
  }
  lassign [$inst getLocation] x y
  dict set spares $name [dict create inst $inst kind $kind base [spare_kind $kind] key $key \
    number [scan $number %d] unit $unit region $region cell [$master getName] \
    x [format %.4f [um $x]] y [format %.4f [um $y]] orient [$inst getOrient] \
    status [$inst getPlacementStatus] hi [lsort [dict get $ties hi]] lo [lsort [dict get $ties lo]]]
  dict lappend groups $key $name
}
set order [lsort -command {apply {{a b} {
  upvar #0 spares spares
  set by_number [expr {[dict get $spares $a number] - [dict get $spares $b number]}]
  if {$by_number != 0} {
    return $by_number
  }
  expr {[lsearch [dict keys $::spare_mix] [dict get $spares $a kind]] \
    - [lsearch [dict keys $::spare_mix] [dict get $spares $b kind]]}
}}} [dict keys $spares]]
set group_order [lsort -unique [lmap name $order { dict get $spares $name key }]]
set group_order [lsort -command {apply {{a b} {
  regexp {^spare([0-9]+)_} $a -> first
  regexp {^spare([0-9]+)_} $b -> second
  expr {[scan $first %d] - [scan $second %d]}
}}} $group_order]

# Map
set handle [open $map_path w]
puts $handle "# Generated by scripts/spare_census.tcl from $database"
puts $handle $map_header
foreach name $order {
  set spare [dict get $spares $name]
  puts $handle [join [list $name {*}[lmap field {cell x y orient status} { dict get $spare $field }] \
    [format %02d [dict get $spare number]] [dict get $spare unit] [dict get $spare region] \
    [join [dict get $spare hi] " "] [join [dict get $spare lo] " "]] ,]
}
close $handle

# Groups and their mix
set group_count [dict size $groups]
verdict [expr {$group_count >= $minimum_groups}] "$group_count spare groups, at least $minimum_groups"

set off_mix $unparsed
set numbers {}
dict for {key members} $groups {
  regexp {^spare([0-9]+)_} $key -> number
  dict lappend numbers [scan $number %d] $key
  set present {}
  set regions {}
  foreach name $members {
    set spare [dict get $spares $name]
    dict set present [dict get $spare kind] [dict get $spare cell]
    if {[dict get $spare region] ni $regions} {
      lappend regions [dict get $spare region]
    }
  }
  set faults {}
  dict for {kind master} $spare_mix {
    if {![dict exists $present $kind]} {
      lappend faults "lacks $kind"
    } elseif {[dict get $present $kind] ne $master} {
      lappend faults "$kind is [dict get $present $kind]"
    }
  }
  if {[llength $regions] != 1 || [lindex $regions 0] eq ""} {
    lappend faults "regions {$regions}"
  }
  if {[llength $faults] > 0} {
    lappend off_mix "$key [join $faults {, }]"
  }
}
dict for {number keys} $numbers {
  if {[llength $keys] > 1} {
    lappend off_mix "number $number taken by [join $keys { and }]"
  }
}
verdict [expr {[llength $off_mix] == 0}] \
  "every spare group holds the mix of [dict size $spare_mix] cells in one region ([llength $off_mix] off)[sample $off_mix]"

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
verdict [expr {$share >= $share_low && $share <= $share_high}] \
  [format "spare cells %.2f%% of the standard-cell area (%.1f of %.1f um2), goal %.0f%%, limits %.1f%% to %.1f%%" \
    $share $spare_area $cell_area $share_goal $share_low $share_high]

# Ties
# Each group's inputs stay on its own tie nets, each tie net has its group's tie cell as its
# one driver, and nothing outside the group is reached from it, directly or through a spare
# whose output has been connected.
set tie_faults {}
set foreign_inputs {}
set flop_inputs {}
set loaded {}
set touch_faults {}
set not_firm {}
foreach name $order {
  set spare [dict get $spares $name]
  set inst [dict get $spare inst]
  set key [dict get $spare key]
  set base [dict get $spare base]
  if {($base eq "ff") == [$inst isDoNotTouch]} {
    lappend touch_faults $name
  }
  if {[dict get $spare status] ne "FIRM"} {
    lappend not_firm "$name [dict get $spare status]"
  }
  if {$base in {tiehi tielo}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded "$name/$pin"
      }
      continue
    }
    if {$base eq "ff" && $pin eq "CLK"} {
      continue
    }
    if {$net_name ni [list ${key}_hi ${key}_lo]} {
      lappend foreign_inputs "$name/$pin on [expr {$net_name eq "" ? "no net" : $net_name}]"
    }
    if {$base eq "ff" && $net_name ne "${key}_lo"} {
      lappend flop_inputs "$name/$pin on [expr {$net_name eq "" ? "no net" : $net_name}]"
    }
  }
}

set escapes {}
foreach key $group_order {
  foreach side {hi lo} {
    set net [$block findNet ${key}_$side]
    if {$net eq "NULL"} {
      lappend tie_faults "${key}_$side missing"
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend touch_faults ${key}_$side
    }
    set drivers [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      [$iterm getInst] getName
    }]
    if {$drivers ne [list ${key}_tie$side] || [llength [$net getBTerms]] > 0} {
      lappend tie_faults "${key}_$side driven by {$drivers}"
    }

    # Walk through every load, and on through the outputs of the group's own cells
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      if {[llength [$current getBTerms]] > 0} {
        lappend escapes "${key}_$side reaches a port on [$current getName]"
      }
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        set load_name [$load getName]
        if {![dict exists $spares $load_name] || [dict get $spares $load_name key] ne $key} {
          lappend escapes "${key}_$side reaches [string map {\\ {}} $load_name]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$load getITerms] {
          set next [$output getNet]
          if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
}
verdict [expr {[llength $foreign_inputs] == 0}] \
  "every spare input on its own group's tie nets ([llength $foreign_inputs] not)[sample $foreign_inputs]"
verdict [expr {[llength $tie_faults] == 0}] \
  "every tie net driven by its own group's tie cell alone ([llength $tie_faults] not)[sample $tie_faults]"
verdict [expr {[llength $escapes] == 0}] \
  "no tie net leaves its group ([llength $escapes] loads outside)[sample $escapes]"
verdict [expr {[llength $loaded] == 0}] "every spare output unloaded ([llength $loaded] loaded)[sample $loaded]"
verdict [expr {[llength $touch_faults] == 0}] \
  "dont_touch on every spare gate, tie cell and tie net, and on no spare flop ([llength $touch_faults] wrong)[sample $touch_faults]"
verdict [expr {[llength $not_firm] == 0}] "every spare FIRM ([llength $not_firm] not)[sample $not_firm]"

# Scan
set flops [lmap name $order {
  if {[dict get $spares $name base] ne "ff"} continue
  set name
}]
verdict [expr {[llength $flop_inputs] == 0}] \
  "every spare flop's D, SI and SE on its tie-low net ([llength $flop_inputs] not)[sample $flop_inputs]"
if {$chains_path ne ""} {
  set handle [open $chains_path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 0] ne "chain,position,instance,clock"} {
    puts "FAIL  input $chains_path does not start with the chain table header"
    exit 1
  }
  set listed {}
  foreach line [lrange $lines 1 end] {
    if {[llength [split $line ,]] != 4} {
      puts "FAIL  input $chains_path holds an unparsed line: $line"
      exit 1
    }
    lassign [split $line ,] chain position instance
    if {[dict exists $spares $instance] || [regexp {^spare[0-9]+_.+_ff[0-9]+$} $instance]} {
      lappend listed "$instance in chain $chain at $position"
    }
  }
  verdict [expr {[llength $listed] == 0}] \
    "no spare flop in the chains of [file tail $chains_path] ([llength $listed] listed)[sample $listed]"
}

# Clock
# At insertion every spare flop sits on the clk_core port net. After the tree stage the
# walk up from its clock pin may pass buffers and inverters only and must end at the free
# buffer of the unit in its name.
set clock_faults {}
set depths {}
set port_net [[$block findBTerm clk_core] getNet]
foreach name $flops {
  set net [[dict get $spares $name inst] findITerm CLK]
  set net [$net getNet]
  if {$stage eq "insertion"} {
    if {$net eq "NULL" || $net ne $port_net} {
      lappend clock_faults "$name on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    continue
  }
  set root clk_core_free_[dict get $spares $name unit]
  set depth 0
  set inverters 0
  set fault "no driver"
  while {$net ne "NULL" && $depth < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      set fault [expr {[llength $ports] > 0 ? "reaches port $ports above $root" : "[$net getName] has no driver"}]
      break
    }
    set master [[$driver getMaster] getName]
    if {[$driver getName] eq $root} {
      set fault ""
      break
    }
    if {[string match ICG* $master]} {
      set fault "through clock gate [$driver getName]"
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set fault "through [$driver getName] ($master)"
      break
    }
    if {[string match *INV* $master]} {
      incr inverters
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  if {$fault eq "" && $inverters % 2 == 1} {
    set fault "inverted by $inverters inverters"
  }
  if {$fault ne ""} {
    lappend clock_faults "$name $fault"
  } else {
    lappend depths $depth
  }
}
if {$stage eq "insertion"} {
  verdict [expr {[llength $flops] > 0 && [llength $clock_faults] == 0}] \
    "every spare flop on the clk_core port net ([llength $clock_faults] not)[sample $clock_faults]"
} else {
  set span none
  if {[llength $depths] > 0} {
    set span [lsort -unique -integer [list [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]]
    set span [join $span " to "]
  }
  verdict [expr {[llength $flops] > 0 && [llength $clock_faults] == 0}] \
    "every spare flop below its unit's clk_core_free buffer through buffers alone, $span cells deep\
      ([llength $clock_faults] not)[sample $clock_faults]"
}

# Reach
set flop_centres [lmap name $flops { centre [dict get $spares $name inst] }]
set worst 0.0
set worst_name ""
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [dict exists $spares [$inst getName]]} {
    continue
  }
  incr registers
  lassign [centre $inst] x y
  set nearest 1e30
  foreach point $flop_centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [string map {\\ {}} [$inst getName]]
  }
}
verdict [expr {$registers > 0 && [llength $flop_centres] > 0 && $worst <= $reach_limit}] \
  [format "every one of %d registers within %.0f um of a spare flop (worst %.1f um, %s)" \
    $registers $reach_limit $worst $worst_name]

# Against the insertion map
if {$start_path ne ""} {
  set removed {}
  set added {}
  set resized {}
  set moved {}
  set retied {}
  dict for {name row} $start_rows {
    if {![dict exists $spares $name]} {
      lappend removed $name
      continue
    }
    set spare [dict get $spares $name]
    lassign $row instance cell x y orient
    lassign [lrange $row 9 10] hi lo
    if {$cell ne [dict get $spare cell]} {
      lappend resized "$name $cell to [dict get $spare cell]"
    }
    if {round($x * $dbu) != round([dict get $spare x] * $dbu) || round($y * $dbu) != round([dict get $spare y] * $dbu) \
        || $orient ne [dict get $spare orient]} {
      lappend moved "$name ($x, $y) $orient to ([dict get $spare x], [dict get $spare y]) [dict get $spare orient]"
    }
    if {$hi ne [join [dict get $spare hi] " "] || $lo ne [join [dict get $spare lo] " "]} {
      lappend retied $name
    }
  }
  foreach name $order {
    if {![dict exists $start_rows $name]} {
      lappend added $name
    }
  }
  set changes [concat $removed $added $resized $moved $retied]
  verdict [expr {[llength $changes] == 0}] \
    "spares as in [file tail $start_path]: [llength $removed] removed, [llength $added] added,\
      [llength $resized] resized, [llength $moved] moved, [llength $retied] retied[sample $changes]"
}

# Census
set handle [open $census_path w]
puts $handle "Spare census of $database at the $stage stage"
puts $handle ""
set regions [lsort -unique [lmap name $order { dict get $spares $name region }]]
set cells {}
dict for {kind master} $spare_mix {
  if {$master ni $cells} {
    lappend cells $master
  }
}
puts $handle "Cells by type and region"
puts $handle [format "%-22s %s %7s" cell [join [lmap region $regions { format %7s $region }] " "] total]
foreach cell $cells {
  set counts [lmap region $regions {
    llength [lmap name $order {
      if {[dict get $spares $name cell] ne $cell || [dict get $spares $name region] ne $region} continue
      set name
    }]
  }]
  puts $handle [format "%-22s %s %7d" $cell [join [lmap count $counts { format %7d $count }] " "] \
    [tcl::mathop::+ 0 {*}$counts]]
}
set group_counts [lmap region $regions {
  llength [lmap key $group_order {
    if {[dict get $spares [lindex [dict get $groups $key] 0] region] ne $region} continue
    set key
  }]
}]
puts $handle [format "%-22s %s %7d" groups [join [lmap count $group_counts { format %7d $count }] " "] \
  [tcl::mathop::+ 0 {*}$group_counts]]
puts $handle ""
puts $handle "Groups by unit"
set units {}
foreach key $group_order {
  dict incr units [dict get $spares [lindex [dict get $groups $key] 0] unit]
}
foreach unit [lsort -dictionary [dict keys $units]] {
  puts $handle [format "%-22s %7d" $unit [dict get $units $unit]]
}
puts $handle ""
puts $handle "Groups"
puts $handle [format "%-24s %-8s %9s %9s %5s" group region x_um y_um cells]
foreach key $group_order {
  set first [dict get $spares [lindex [dict get $groups $key] 0]]
  puts $handle [format "%-24s %-8s %9.3f %9.3f %5d" $key [dict get $first region] [dict get $first x] \
    [dict get $first y] [llength [dict get $groups $key]]]
}
puts $handle ""
puts $handle [join $verdicts "\n"]
close $handle

puts ""
if {$failures > 0} {
  puts "spare_census: $failures failed on $database"
  exit 1
}
puts "spare_census: all passed on $database"
