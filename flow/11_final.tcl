source [file join [file dirname [info script]] common.tcl]

read_views 0 {ss ff}
read_db $pnr_dir/10_eco.odb
set ::clock_tree_built 1
read_constraints 1

# Names
# The tree stage named each macro column's trunk buffer after the net it drives, and a
# Verilog netlist cannot hold a cell and a net of one name, so such cells are renamed.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_driver"
    incr renamed
  }
}
utl::info FLW 95 "$renamed cells renamed apart from nets of the same name."

# Fill
# Only filler cells, whose layout holds the rails alone: the decap cells carry M1
# obstructions, and placed beside routed pins after routing they can break spacing to the
# wires' via landings. The placer fills each gap with the threshold flavour of its
# neighbours, so every flavour in use needs its fillers.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $pnr_dir/11_final.odb
write_def $pnr_dir/11_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $pnr_dir/11_final.v
write_abstract_lef -bloat_occupied_layers $pnr_dir/11_final.lef

# Parasitics and final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/11_final.spef
read_spef -corner ss $pnr_dir/11_final.spef
read_spef -corner ff $pnr_dir/11_final.spef
report_clock_latency > $pnr_dir/11_final.latency.rpt
stage_report 11_final 0 0 "extracted parasitics"
