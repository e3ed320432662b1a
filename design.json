{
  "top": "kittery_ce",
  "files": [
    "rtl/ce_sync.sv",
    "rtl/ce_reset_sync.sv",
    "rtl/ce_clock_gate.sv",
    "rtl/ce_spectrum_ram.sv",
    "rtl/ce_weight_ram.sv",
    "rtl/ce_booth.sv",
    "rtl/ce_csa.sv",
    "rtl/ce_cmul.sv",
    "rtl/ce_cordic.sv",
    "rtl/ce_sincos_table.sv",
    "rtl/ce_sincos.sv",
    "rtl/ce_recip.sv",
    "rtl/ce_input.sv",
    "rtl/ce_train.sv",
    "rtl/ce_phase.sv",
    "rtl/ce_sched.sv",
    "rtl/ce_lane.sv",
    "rtl/ce_width_conv.sv",
    "rtl/ce_outfifo.sv",
    "rtl/ce_east.sv",
    "rtl/ce_regs.sv",
    "rtl/kittery_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_dec", "period_ns": 1.3333, "target_ns": 1.3333},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dec_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kittery_ce_tb",
    "files": ["tb/ce_model_pkg.sv", "tb/kittery_ce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=framing,cut_pilot,cut_r1 +seed=2 +sweep=156",
      "+test=backpressure,credit_full +seed=3 +sweep=106",
      "+test=apb +seed=4 +sweep=60",
      "+test=reset_core +seed=5 +sweep=178",
      "+test=reset_dec +seed=6 +sweep=137",
      "+test=reset_apb +seed=7 +sweep=147",
      "+test=reset_min +seed=8 +sweep=196",
      "+test=reset_sweep +seed=9 +sweep=205",
      "+test=reset_sweep +seed=10 +sweep=234",
      "+test=reset_min +seed=11 +sweep=263",
      "+test=reset_core +seed=12 +sweep=272"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ce_model_pkg.sv",
  "macros": ["fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kittery_ce_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
