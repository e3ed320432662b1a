# Floorplan with every fifth standard cell taken out, so the netlist no longer fills the core to 53%

source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(FLOORPLAN_DB)

set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed cells removed"

write_db $::env(BAD_DB)
