# Hand-off views of the final layout

source [file join [file dirname [info script]] common.tcl]

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
if {$view ni {layout ss tt ff}} {
  utl::error FLW 98 "VIEW must be layout, ss, tt or ff, not '$view'."
}
set views_dir $build_dir/views
file mkdir $views_dir

# Abstract and netlists
# Each used layer is one obstruction over the whole block, so the top routes across it only
# above M7. The logical netlist leaves out fill and taps, and the physical one keeps every
# cell with its supply pins.
if {$view eq "layout"} {
  read_db $pnr_dir/11_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/kittery_ce.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views_dir/kittery_ce.v
  write_verilog -include_pwr_gnd $views_dir/kittery_ce_physical.v
  exit
}

# Timing model
# Only this corner's Liberty is loaded, because with several corners in one session
# write_timing_model gives the fast model the slow corner's clock-to-output delays.
read_views 0 $view
read_db $pnr_dir/11_final.odb
read_spef $pnr_dir/11_final.spef

# Port drivers and loads
# write_timing_model counts a port's driving cell into every arc from that port, and an
# output's set_load into its clock-to-output delay, while the top adds its own drivers and
# loads to the model's pins. The SDC's set_driving_cell and set_load are skipped while it
# is read, so that every arc starts and ends at the block's pins.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
rename ::set_load {}
proc ::set_load {args} {}
set ::clock_tree_built 1
read_constraints

write_timing_model -library_name kittery_ce_$view -cell_name kittery_ce $views_dir/kittery_ce_$view.lib
