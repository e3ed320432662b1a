# Final layout with the last clock buffers before one west port register and one spectrum bank turned into delay cells

source [file join [file dirname [info script]] .. .. flow common.tcl]
read_views 0
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_constraints

set delay_cell HB4xp67_ASAP7_75t
set levels 4
set db [ord::get_db]
set block [ord::get_db_block]

# The nets stay as they are, so the extracted parasitics still annotate every one of them.
proc slow_branch {sink} {
  global db delay_cell levels
  set swapped 0
  set iterm $sink
  while {$swapped < $levels} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
      break
    }
    regexp {_([A-Z]+)$} [$master getName] -> vt
    set slow [$db findMaster ${delay_cell}_$vt]
    if {$slow eq "NULL" || ![$inst swapMaster $slow]} {
      error "cannot turn [$inst getName] ([$master getName]) into ${delay_cell}_$vt"
    }
    puts "[$inst getName]: [$master getName] -> [$slow getName]"
    incr swapped
    set iterm [$inst findITerm A]
  }
  if {$swapped == 0} {
    error "no clock buffer found above [[$sink getInst] getName]"
  }
}

# West port register
set paths [find_timing_paths -from [get_ports in_valid] -path_delay max -group_path_count 100 -endpoint_path_count 1]
set register ""
foreach path $paths {
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL" && [get_name [get_property $path endpoint_clock]] eq "clk_core"} {
    set register $clock_pin
    break
  }
}
if {$register eq ""} {
  error "no clk_core register behind in_valid"
}
puts "port register [get_full_name $register]"
slow_branch [sta::sta_to_db_pin $register]

# Spectrum bank
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $spectrum_master} {
    puts "spectrum bank [$inst getName]"
    slow_branch [$inst findITerm clk]
    break
  }
}

write_db $::env(BAD_DB)
