# Release 2.0's tree stage: release 1.0's (flow/6_cts.tcl), run as it stands but for one
# procedure. branch_of gives each clock sink the branch of its unit; in 2.0 it also gives
# each spare flop the branch of the unit that its name carries (flow2/spares.tcl), so that
# the spare flops hang on their unit's free-running branch, where a later ECO that takes one
# into use changes no tree. The stage stops if 1.0's procedure is no longer found as written.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set handle [open $flow_dir/6_cts.tcl]
set stage [read $handle]
close $handle

set released {proc branch_of {inst} {
  regsub -all {\\} [$inst getName] {} name
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  return [lindex [split $name /] 0]
}}
set with_spares {proc branch_of {inst} {
  regsub -all {\\} [$inst getName] {} name
  if {[regexp {^spare[0-9]+_(.+)_[a-z]+[0-9]*$} $name -> unit]} {
    return $unit
  }
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  return [lindex [split $name /] 0]
}}
if {[string first $released $stage] < 0} {
  puts stderr "flow/6_cts.tcl no longer holds branch_of as release 1.0 wrote it."
  exit 1
}
set stage [string map [list $released $with_spares] $stage]

# The stage finds its neighbours beside its own file.
info script $flow_dir/6_cts.tcl
eval $stage
