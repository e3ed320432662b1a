# Metal-only trial on release 2.0's final database
# Not a release: the template for a metal-only ECO. A spare buffer is taken into use and the
# changed nets are routed again, so only wires and vias may differ from 2.0's final layout.
include = ["signoff/kittery_ce.limits.toml"]
design = "build/2.0/design.json"
patience = 3

[files]
synth = "build/2.0/synth/kittery_ce.v"
odb = "build/2.0/trial/13_trial.odb"
gds = "build/2.0/trial/13_trial.gds"

[frozen]
start = "build/2.0/pnr/11_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "a metal-only change: the cells, fill and places of 2.0 stay, and M1, which carries the rails and the cells' pins, is to stay as 2.0 drew it"

# The grade
[[goal]]
figure = "period_ns"
max = 0.800

# Hold margin for the chip
# A chip timed flat reads hold inside a block a few picoseconds worse than the block's own
# run, so the layout holds 10 ps at every corner and mode.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kittery_ce_1_2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kittery_ce_1_2_shift.sdc"]

# Macros
# The kit's own models are a stub and a register file with the wrong ports.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps flops for scan flops and stitches the chains after placement, so the RTL has the scan ports with outputs tied low"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word addressed, so paddr bits 1 and 0 are ignored, and no register field lies above bit 15"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dec_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and asserts its own two-flop reset synchronizer, which releases on its clock"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_dec_n", "presetn"]
modes = ["shift"]
reason = "the shift SDC holds every reset released by case analysis while the chains shift"

# Output FIFO, core and dec
[[crossing]]
scheme = "synchroniser"
from = ["u_outfifo.wr_ptr*", "u_outfifo.rd_ptr*"]
to = ["u_outfifo.u_wr_ptr_sync.*", "u_outfifo.u_rd_ptr_sync.*"]
reason = "FIFO pointers cross in Gray code, one bit changing at a time, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_outfifo.wr_request*", "u_outfifo.wr_ack*", "u_outfifo.rd_request*", "u_outfifo.rd_ack*"]
to = ["u_outfifo.u_wr_request_sync.*", "u_outfifo.u_wr_ack_sync.*", "u_outfifo.u_rd_request_sync.*", "u_outfifo.u_rd_ack_sync.*"]
reason = "the ordered FIFO clear is a four-phase request and acknowledge each way, single bits into two-flop synchronizers"

# Configuration, pclk and core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request", "u_regs.cfg_ack", "u_regs.cfg_valid"]
reason = "configuration request and acknowledge are four-phase handshake bits, and the core's loaded flag asks pclk for a reload while low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_lms_en", "u_regs.held_refine_en", "u_regs.held_nv", "u_regs.held_step", "u_regs.held_leak"]
to = ["u_regs.cfg_lms_en", "u_regs.cfg_refine_en", "u_regs.cfg_nv", "u_regs.cfg_step", "u_regs.cfg_leak"]
reason = "the held configuration changes only while no request is outstanding, and the core shadow loads it only on the synchronized request"

# Status snapshot, core and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_request", "u_regs.snap_ack"]
reason = "snapshot request and acknowledge are four-phase handshake bits into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_blocks", "u_regs.held_train", "u_regs.held_errors", "u_regs.held_phase"]
to = ["u_regs.stat_blocks", "u_regs.stat_train", "u_regs.stat_errors", "u_regs.stat_phase"]
reason = "the held status copy changes only while request and acknowledge are both low, and pclk captures it only on the synchronized request"

# Power
[power]
workload = "test=workload,seed=1"

# Coverage exclusions
[[coverage.exclude]]
module = "ce_input"
text = ["assign lane1 = wrap ? 3'd0 : lane0 + 3'd1;", "assign index1 = wrap ? index0 + 9'd1 : index0;"]
reason = "at four lanes subcarrier 2m falls in lane 0 or 2, so its pair partner never wraps past the last lane; the wrap serves odd lane counts"

[[coverage.exclude]]
module = "ce_regs"
text = ["end else if (config_write) begin", "default: begin"]
reason = "the held copy sits behind a clock gate that opens only for the reset or a configuration write, and a configuration write names one of the four writable words, so neither the empty else nor the default of the word case is ever reached"

[[coverage.exclude]]
module = "ce_sched"
text = ["default: begin"]
reason = "the slot state is set to one of its five codes by reset and only ever moves between them, so neither case over it falls to its default"
