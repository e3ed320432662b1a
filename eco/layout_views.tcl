# Abstract and netlists of release 1.1's final layout
# As 1.0's: each used layer is one obstruction over the whole block, the logical netlist
# leaves out fill and taps, and the physical one keeps every cell with its supply pins.

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {VIEW_DB VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    utl::error FLW 170 "$name is not set."
  }
}
file mkdir $::env(VIEWS_DIR)
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/kittery_ce.lef
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(VIEWS_DIR)/kittery_ce.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/kittery_ce_physical.v
