# Kittery-CE scan shift mode of release 1.2, the 1.25 GHz speed grade (ps, fF)
# Release 1.1's shift SDC with the crossings' functional bound of 800 ps, as the functional SDC
# of 1.2 has it. The shift clocks stay at 100 MHz. Nothing else differs.

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks
# The tester shifts every chain at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_dec -period 10000 [get_ports clk_dec]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_dec]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# scan_en is not held by case analysis, since OpenSTA starts no path at a constant. Left free,
# its rise into shift and its fall into capture are timed at the tester's 10 ns to every SE pin
# and every clock gate's test enable, and the functional paths are timed at 10 ns beside the
# chains.
# The resets stay released while the chains shift, so they are timed in functional mode only.
set_case_analysis 1 [get_ports {rst_core_n rst_dec_n presetn}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Clock domain crossings
# Every crossing below keeps its functional bound of 800 ps from register to register, without
# clock latency, and has no hold check, because the far side may sample it at any phase. They stand
# ahead of the port budgets, since at_mean_arrival times the design once the tree is built.
set crossing_delay 800

# Output FIFO, core to dec
# The write pointer crosses in Gray code, so its bits must arrive within one capture period of each
# other. Synthesis merges the top Gray bit with the binary one, hence wr_ptr* on the launch side.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_outfifo/wr_ptr*] -to [get_pins u_outfifo/u_wr_ptr_sync/stage1*/D]
set_false_path -hold -from [get_cells u_outfifo/wr_ptr*] -to [get_pins u_outfifo/u_wr_ptr_sync/stage1*/D]
# The write side's clear request and its acknowledge of a read side clear are single synchronized bits.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_outfifo/wr_request*] -to [get_pins u_outfifo/u_wr_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_outfifo/wr_request*] -to [get_pins u_outfifo/u_wr_request_sync/stage1*/D]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_outfifo/wr_ack*] -to [get_pins u_outfifo/u_wr_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_outfifo/wr_ack*] -to [get_pins u_outfifo/u_wr_ack_sync/stage1*/D]

# Output FIFO, dec to core
# The read pointer crosses in Gray code like the write pointer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_outfifo/rd_ptr*] -to [get_pins u_outfifo/u_rd_ptr_sync/stage1*/D]
set_false_path -hold -from [get_cells u_outfifo/rd_ptr*] -to [get_pins u_outfifo/u_rd_ptr_sync/stage1*/D]
# The read side's clear request and acknowledge mirror the write side's.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_outfifo/rd_request*] -to [get_pins u_outfifo/u_rd_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_outfifo/rd_request*] -to [get_pins u_outfifo/u_rd_request_sync/stage1*/D]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_outfifo/rd_ack*] -to [get_pins u_outfifo/u_rd_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_outfifo/rd_ack*] -to [get_pins u_outfifo/u_rd_ack_sync/stage1*/D]

# Configuration, pclk to core
# The configuration request is a four-phase handshake bit into a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_regs/cfg_request*] -to [get_pins u_regs/u_cfg_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_regs/cfg_request*] -to [get_pins u_regs/u_cfg_request_sync/stage1*/D]
# The held copy changes only while no request is outstanding, and the core shadow loads it only
# after the synchronized request, so it has settled long before it is taken.
set cfg_held [get_cells {u_regs/held_lms_en* u_regs/held_refine_en* u_regs/held_nv* u_regs/held_step* u_regs/held_leak*}]
set cfg_shadow [get_pins {u_regs/cfg_lms_en*/D u_regs/cfg_refine_en*/D u_regs/cfg_nv*/D u_regs/cfg_step*/D u_regs/cfg_leak*/D}]
set_max_delay -ignore_clock_latency $crossing_delay -from $cfg_held -to $cfg_shadow
set_false_path -hold -from $cfg_held -to $cfg_shadow

# Configuration, core to pclk
# The core's acknowledge and its loaded flag, which is low while the core asks for a reload, are
# single synchronized bits.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_regs/cfg_ack*] -to [get_pins u_regs/u_cfg_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_regs/cfg_ack*] -to [get_pins u_regs/u_cfg_ack_sync/stage1*/D]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_regs/cfg_valid*] -to [get_pins u_regs/u_reload_sync/stage1*/D]
set_false_path -hold -from [get_cells u_regs/cfg_valid*] -to [get_pins u_regs/u_reload_sync/stage1*/D]

# Status snapshot, core to pclk
# The snapshot request is a four-phase handshake bit into a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_regs/snap_request*] -to [get_pins u_regs/u_snap_request_sync/stage1*/D]
set_false_path -hold -from [get_cells u_regs/snap_request*] -to [get_pins u_regs/u_snap_request_sync/stage1*/D]
# The held status copy changes only while request and acknowledge are both low, and pclk captures
# it only after the synchronized request, so it is stable when taken.
set status_held [get_cells {u_regs/held_blocks* u_regs/held_train* u_regs/held_errors* u_regs/held_phase*}]
set status_copy [get_pins {u_regs/stat_blocks*/D u_regs/stat_train*/D u_regs/stat_errors*/D u_regs/stat_phase*/D}]
set_max_delay -ignore_clock_latency $crossing_delay -from $status_held -to $status_copy
set_false_path -hold -from $status_held -to $status_copy

# Status snapshot, pclk to core
# The snapshot acknowledge is a four-phase handshake bit into a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_regs/snap_ack*] -to [get_pins u_regs/u_snap_ack_sync/stage1*/D]
set_false_path -hold -from [get_cells u_regs/snap_ack*] -to [get_pins u_regs/u_snap_ack_sync/stage1*/D]

# Port budgets count from the mean clock arrival at the registers.
# Every port has half its clock's period outside.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set dec_clock [at_mean_arrival clk_dec]
set apb_clock [at_mean_arrival pclk]
set core_half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set dec_half [expr {[get_property [get_clocks clk_dec] period] / 2.0}]
set apb_half [expr {[get_property [get_clocks pclk] period] / 2.0}]

# West spectrum input
set west_in [get_ports {in_valid in_first in_train in_data*}]
set_input_delay {*}$core_clock -max $core_half $west_in
set_input_delay {*}$core_clock -min 0 $west_in
set_output_delay {*}$core_clock -max $core_half [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# East symbol output
set east_out [get_ports {out_valid out_first out_last out_data*}]
set_output_delay {*}$dec_clock -max $dec_half $east_out
set_output_delay {*}$dec_clock -min 0 $east_out
set_input_delay {*}$dec_clock -max $dec_half [get_ports out_credit]
set_input_delay {*}$dec_clock -min 0 [get_ports out_credit]

# North APB3
set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max $apb_half $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max $apb_half $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# Scan chains
foreach {clock chains half} [list $core_clock {0 1 2 3 4 5 6 7} $core_half $dec_clock {8} $dec_half $apb_clock {9} $apb_half] {
  set chain_in [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
  set chain_out [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
  set_input_delay {*}$clock -max $half $chain_in
  set_input_delay {*}$clock -min 0 $chain_in
  set_output_delay {*}$clock -max $half $chain_out
  set_output_delay {*}$clock -min 0 $chain_out
}

# Scan enable
# The tester drives the three shift clocks from its one 100 MHz clock, which this SDC declares
# as three synchronous clocks, and moves the enable once for all of them. Its budget counts from
# clk_core's mean arrival, and its rise into shift and fall into capture are timed for setup and
# hold at the shift period to the SE pins and clock-gate test enables of all three clocks.
set_input_delay {*}$core_clock -max $core_half [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
