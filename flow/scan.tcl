# Scan chains

# Chains by clock, each list running west to east like its ports on the north edge
set scan_chains {clk_core {0 1 2 3 4 5 6 7} clk_dec {8} pclk {9}}

# Flops kept out of the chains
# A synchronizer's first stage samples another clock, so it must never end a chain and
# is left out of every chain as a plain DFFHQN. The reset synchronizers also have an
# asynchronous set, for which ASAP7 has no scan flop.
proc scan_exclusion {inst} {
  regsub -all {\\} [$inst getName] {} name
  set master [[$inst getMaster] getName]
  set reasons {}
  if {[regexp {(^|/)u_[A-Za-z0-9_]+_sync/stage1(\[[0-9]+\])?\$} $name]} {
    lappend reasons "synchronizer first stage"
  }
  if {[regexp {(^|/)u_rst_[a-z]+/stage1\$} $name]} {
    lappend reasons "reset synchronizer first stage"
  }
  if {[regexp {^DFFASRHQN} $master]} {
    lappend reasons "asynchronous set and reset with no scan twin"
  }
  join $reasons "; "
}

# Clock port behind a clock pin
# The walk goes back through buffers, inverters and clock gates (their CLK pin) and
# returns the input port it reaches, or an empty string at any other driver.
proc scan_clock_port {net} {
  global scan_clock_memo
  set visited {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists scan_clock_memo($key)]} {
      set port $scan_clock_memo($key)
      break
    }
    lappend visited $key
    set port ""
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {[$pin getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
          lappend inputs $pin
        }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set next [$driver findITerm CLK]
      } elseif {[llength $inputs] == 1 && ![[$driver getMaster] isSequential]} {
        set next [lindex $inputs 0]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  foreach key $visited {
    set scan_clock_memo($key) $port
  }
  return $port
}

# Order by sweeping bands
# Flops are {inst x y} in DBU. Bands of the given height are visited from the top down
# or from the bottom up, and each band is crossed in the other direction from the one
# before it.
proc scan_sweep {flops band downward} {
  set buckets {}
  foreach flop $flops {
    dict lappend buckets [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set rows [lsort -integer [dict keys $buckets]]
  if {$downward} {
    set rows [lreverse $rows]
  }
  set order {}
  set eastward 1
  foreach row $rows {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $buckets $row]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Stitching
# Each chain takes one stretch in x of its clock's flops and splits it at the median x. It
# runs down the western half and back up the eastern half, so that both ends sit near the
# north edge where its ports are. Bands of about sqrt(2 / density) keep both the sweeps and the
# vertical steps between neighbours in a band short.
proc scan_stitch {} {
  global pnr_dir scan_chains
  set block [ord::get_db_block]
  set scan_net [[$block findBTerm scan_en] getNet]
  if {$scan_net eq "NULL"} {
    utl::error FLW 40 "scan_en has no net."
  }

  # Clock gates open in shift
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm SE]
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne [$scan_net getName]} {
        utl::error FLW 41 "Clock gate [$inst getName] does not take scan_en on SE."
      }
    }
  }

  # Flops by clock
  array unset ::scan_clock_memo
  set flops {}
  set excluded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $port]} {
      utl::error FLW 42 "Clock pin of [$inst getName] does not trace back to a clock port."
    }
    if {[string match SDFH* [$master getName]]} {
      set se [[$inst findITerm SE] getNet]
      if {$se eq "NULL" || [$se getName] ne [$scan_net getName]} {
        utl::error FLW 43 "Scan flop [$inst getName] does not take scan_en on SE."
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend flops $port [list $inst $x $y]
    } else {
      set reason [scan_exclusion $inst]
      if {$reason eq ""} {
        utl::error FLW 44 "Flop [$inst getName] ([$master getName]) has no scan twin and no reason to stay out."
      }
      regsub -all {\\} [$inst getName] {} name
      lappend excluded [list $name [$master getName] $port $reason]
    }
  }

  # Direct crossings
  # A scan flop whose D is driven, through buffers and inverters alone, by a flop of another
  # clock is a synchronizer first stage that the exclusion rules missed.
  dict for {port members} $flops {
    foreach flop $members {
      set inst [lindex $flop 0]
      set net [[$inst findITerm D] getNet]
      for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set master [$driver getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          set source [scan_clock_port [[$driver findITerm CLK] getNet]]
          if {$source ne $port} {
            utl::error FLW 45 "[$inst getName] on $port samples [$driver getName] on $source directly."
          }
          break
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }

  # Chains
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set table [open $pnr_dir/scan_chains.csv w]
  puts $table "chain,position,instance,clock"
  set lengths {}
  dict for {port chains} $scan_chains {
    if {![dict exists $flops $port]} {
      utl::error FLW 46 "No scan flops on $port."
    }
    set members [lsort -integer -index 1 [dict get $flops $port]]
    set count [llength $members]
    set start 0
    foreach chain $chains {
      set index [lsearch $chains $chain]
      set end [expr {($index + 1) * $count / [llength $chains]}]
      set stretch [lsort -integer -index 1 [lrange $members $start [expr {$end - 1}]]]
      set start $end

      set half [expr {[llength $stretch] / 2}]
      set order {}
      foreach part [list [lrange $stretch 0 [expr {$half - 1}]] [lrange $stretch $half end]] downward {1 0} {
        set xs [lmap flop $part { lindex $flop 1 }]
        set ys [lmap flop $part { lindex $flop 2 }]
        set area [expr {max($row, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
          * max($row, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set band [expr {max($row, int(sqrt(2.0 * $area / [llength $part])))}]
        lappend order {*}[scan_sweep $part $band $downward]
      }

      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set position 0
      foreach flop $order {
        set inst [lindex $flop 0]
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "scan_${chain}_$position"]
          $output connect $net
        }
        set previous [$output getNet]
        regsub -all {\\} [$inst getName] {} name
        puts $table "$chain,$position,$name,$port"
        incr position
      }

      # The port leaves the tie cell of the RTL for the last flop's output.
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      set old [$out_port getNet]
      $out_port disconnect
      $out_port connect $previous
      if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set ties [lmap pin [$old getITerms] { $pin getInst }]
        if {[llength [lsearch -all -not -glob [lmap inst $ties { [$inst getMaster] getName }] TIE*]] == 0} {
          foreach inst $ties {
            odb::dbInst_destroy $inst
          }
          odb::dbNet_destroy $old
        }
      }
      dict set lengths $chain $position
    }
  }
  close $table

  # Excluded flops
  set report [open $pnr_dir/scan_excluded.csv w]
  puts $report "instance,master,clock,reason"
  foreach entry [lsort -index 0 -dictionary $excluded] {
    puts $report [join $entry ,]
  }
  close $report

  set core [lmap chain {0 1 2 3 4 5 6 7} { dict get $lengths $chain }]
  if {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core] > 1} {
    utl::error FLW 47 "clk_core chains differ by more than one flop: $core."
  }
  dict for {chain length} $lengths {
    utl::info FLW 48 "Scan chain $chain: $length flops."
  }
  utl::info FLW 49 "[llength $excluded] flops left out of the chains, listed in scan_excluded.csv."
}
