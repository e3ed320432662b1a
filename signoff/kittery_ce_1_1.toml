# Release 1.1: the erasure-mark ECO on release 1.0's routed layout
include = ["signoff/kittery_ce.limits.toml", "signoff/kittery_ce.common.toml"]
design = "build/eco/design.json"
patience = 3

# The patched RTL's synthesis serves only the equivalence check. The layout is 1.0's,
# changed by the ECO stage.
[files]
synth = "build/eco/synth/kittery_ce.v"
odb = "build/eco/pnr/13_final.odb"
gds = "build/eco/pnr/13_final.gds"

# What the ECO keeps of 1.0
# Filler cells are taken out and put back, and the check leaves them out.
[frozen]
start = "build/pnr/11_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Hold margin for the chip
# A chip timed flat reads hold inside a block a few picoseconds worse than the block's own
# run, so the ECO holds 10 ps at every corner and mode.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Hand-off views of 1.1
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco/views/*.lib"
