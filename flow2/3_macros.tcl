# Release 2.0's macro and pin stage: release 1.0's (flow/3_macros.tcl), run as it stands but
# for the lane strips' height. 1.0 sized the strips from its netlist's cell areas, and the west
# and east pins start at the strips' top. 1.1's netlist, with the erasure mark's cells in the
# north band, came out one row shorter (115.8 um against 116.1), which moved 118 west and
# east pins by up to 0.29 um. The strips keep 1.0's 430 rows, so the pins keep 1.0's places,
# as the chip expects of a replacement for 1.2. The stage stops if 1.0's line is no longer
# found as written.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set handle [open $flow_dir/3_macros.tcl]
set stage [read $handle]
close $handle

set released {set lane_top [expr {$core_y0 + round($strip_height / $row_height) * $row_height}]}
set frozen {set lane_top [expr {$core_y0 + 430 * $row_height}]}
if {[string first $released $stage] < 0} {
  puts stderr "flow/3_macros.tcl no longer sets lane_top as release 1.0 wrote it."
  exit 1
}
set stage [string map [list $released $frozen] $stage]

info script $flow_dir/3_macros.tcl
eval $stage
