include = ["signoff/kittery_ce.limits.toml", "signoff/kittery_ce.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/kittery_ce.v"
odb = "build/pnr/11_final.odb"
gds = "build/pnr/11_final.gds"

# Hand-off views
# The abstract LEF and the Liberty models are committed from the run that built this
# layout, and each must equal the one that make views builds from it.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
