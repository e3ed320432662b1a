# Final layout with a hold buffer ahead of most flop D pins and every second cell swapped to SLVT

source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(FINAL_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx8_ASAP7_75t_R]
set hold_share 0.12

# Standard cells
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# SLVT
set swapped 0
set index 0
foreach inst $cells {
  if {[incr index] % 2 || [$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped of [llength $cells] cells swapped to SLVT"

# Hold buffers
# Each goes between a flop's D pin and its net, as repair_timing -hold places them.
set buffer_area [master_area $buffer]
set inserted 0
set number 1
foreach inst $cells {
  if {$inserted * $buffer_area >= $hold_share * ($cell_area + $inserted * $buffer_area)} {
    break
  }
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] isDoNotTouch] || [$inst isDoNotTouch]} {
    continue
  }
  while {[$block findInst hold$number] ne "NULL" || [$block findNet hold_net$number] ne "NULL"} {
    incr number
  }
  incr inserted
  set hold [odb::dbInst_create $block $buffer hold$number]
  set net [odb::dbNet_create $block hold_net$number]
  [$hold findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$hold findITerm Y] connect $net
  $hold setLocation {*}[$inst getLocation]
  $hold setPlacementStatus PLACED
}
if {$inserted * $buffer_area < $hold_share * ($cell_area + $inserted * $buffer_area)} {
  error "only $inserted flops to take a hold buffer"
}
puts "$inserted hold buffers inserted"

write_db $::env(BAD_DB)
