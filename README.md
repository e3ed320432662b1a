# Kittery-CE estimator slice

`kittery_ce` is one slice of the D-band backhaul modem's channel and
phase-noise estimator. It takes blocks of 960 subcarriers from the transform on
the west, learns an MMSE weight per subcarrier from each frame's training
block, tracks the common phase error from block to block with pilots and
first-pass decisions, and sends soft 64-QAM symbols to the decoder on the east
through a credit port. It is one flat ASAP7 block with four equalizer lanes
and 18 SRAM macros, built for 1.125 GHz at SS (0.63 V, 100 C) with a scheduled
clock skew on the macro clock pins.

![Routing layers of the final GDS](runs/closure_g/final_gds_small.png)

**Status.** Releases 1.0 and 1.1 are both signed off at 1.125 GHz. Release
1.2, the same block with clk_core at 1.25 GHz, is signed off at that clock by
release run 1.2. Releases 1.0 to 1.2 stay as released and carry three faults
of the function (a data block cut in the cycle after its last pilot leaves its
R1 for the next block, the east port counts a credit at 16 in the cycle of a
beat, the R1 delivery check fires on legal cuts) and a sign-off that times
`scan_en` in no mode. The repairs (`277c1ce`, `10cde4b`) are carried by
release 2.0 alone, the 1.25 GHz grade laid out at speed with spare cells,
with clk_core at 800 ps: development run 2 laid them out, and 2.0 is in
development and not released. Figures of 2.0 below come from development
run 2, at the commits from `00e03d9` to `e16b49a`.

- **Release 1.0, signed off.** Commit `f4ff724`. Closure run G
  (`runs/closure.rst`, Run G) is one `make signoff` from a clean clone of
  `a7e3e64` into an empty build folder, run in one piece: synthesis to GDS,
  the views, the whole sign-off run with `--record` and every project check
  with its bad case. Its sign-off run ended `SIGNOFF PASS` (29 checks passed;
  `frozen`, `antenna`, `levels`, `faults` and `record` have nothing to judge
  here), every project script passed, and `signoff run --release` on the
  same build passed. The figures below come from run G's build at
  `a7e3e64`; later commits change no flow stage, RTL, constraint or view
  file of 1.0. Release run 1.1 rebuilt 1.0 byte for byte and signed it off
  again. Since 1.2, `make signoff` rebuilds 1.0 and compares its final
  database and netlist with release run 1.1's, and `make signoff-1.0` runs
  its sign-off (the same holds for 1.1).
- **Release 1.1, signed off.** Commit `a154da8`. An ECO on 1.0's routed layout:
  a soft symbol component of -512 (the decoder's erasure mark) is sent as
  -511, hold inside the block is repaired to at least 10 ps at SS and FF,
  and the Liberty models give the earliest paths for hold (`eco/`, the
  plan's section Release 1.1 ECO). Release run 1.1 (`runs/release-1.1.rst`)
  is one `make signoff` from a clean clone of `f57f157` into an empty build
  folder, in one piece (3 h 28 min): 1.0 rebuilt and signed off
  (`SIGNOFF PASS`, 29 checks), 1.1's ECO, views and sign-off run
  (`SIGNOFF PASS`, 30 checks), every project check of both releases with its
  bad case. `signoff run --release` on 1.1's configuration then passed on
  the same build (31 checks). The figures below come from that build; ECO
  runs 1 and 2 built the same layout byte for byte.
- **Release 1.2, signed off with clk_core at 1.25 GHz.** Commit `b00481e`.
  Release 1.1's block for a faster modem product:
  1.1's function, outline, pins and macros with clk_core at 800 ps
  (`grade/`, the plan's section Release 1.2 speed grade). An ECO on 1.1's
  routed layout swaps 1,681 cells to SLVT, bypasses two buffer chains,
  upsizes 8 cells and adds 41 hold buffers. Release run 1.2
  (`runs/release-1.2.rst`) is one `make signoff` from a clean clone of
  `9d2b562` into an empty build folder, in one piece (4 h 26 min, four
  rounds): 1.0 and 1.1 rebuilt byte for byte as release run 1.1 built them
  (`check-releases`), their own checks, 1.2's ECO, views and sign-off run
  (`SIGNOFF PASS`, 29 checks; `lock` had no locked copy beside the clone to
  compare), and every project check of 1.2 with its bad case.
  `signoff run --release` on 1.2's configuration then passed on the same
  build, `lock` compared (31 checks). The figures below come from
  that build; grade ECO attempt 4 built the same layout byte for byte.
- **Release 2.0, in development, not released.** The production base of
  the 1.25 GHz grade: 1.1's function with the three repairs of `277c1ce`,
  synthesized, placed, clocked, repaired and routed afresh with clk_core at
  800 ps on 1.0's outline, pins and macro placement, with 82 spare groups for
  metal-only fixes (`flow2/`, the plan's section Release 2.0 production
  base). Development run 2 (`runs/base-2.rst`) laid out the RTL of `277c1ce`
  with clk_core at 800 ps and routed it clean; after the ECO stage's passes
  3 and 4, its sign-off run of `signoff/kittery_ce_2_0.toml` ended
  `SIGNOFF PASS` (29 checks) with setup met at SS by 7.2 ps and hold at
  11.4 ps, and the project's own checks passed (`make r2-checks`; the
  cell script's bad case was run again alone after a fix). It is a
  development build, made stage by stage at the commits from `00e03d9` to
  `e16b49a`, not a release run.
  Development run 1 (`runs/base-1.rst`) laid out 1.1's function before the
  repairs, and its pins were not 1.2's. Its release run (`make signoff`)
  has not run in one piece. Metal-only trial 1 (`runs/trial-metal-1.rst`)
  rebuilt 2.0 from a clean clone of `24d908d` (its views equal `views/2.0`
  byte for byte) and ran the trial at `8fd2565`: one spare buffer taken into
  use and routed, its timing and clock reads unchanged but for 0.7 ps on
  the changed path, and its own sign-off run `SIGNOFF FAIL` on one item,
  `frozen`'s M1 (two nets with new VIA12). That item cannot pass once a
  spare is used, and it stands in `signoff/pending`. `make signoff` at
  `1cecf37` (`runs/signoff-2.0-1.rst`), run on that build with the trial
  laid out again, ended with exit 0: 2.0's sign-off run `SIGNOFF PASS`
  (29 checks), its own checks passed, and the trial's sign-off run
  `SIGNOFF PARTIAL` with only that item open.

## Targets and results

### Release 1.0

Figures from closure run G (`runs/closure.rst`), the clean `make signoff`
at `a7e3e64`: its sign-off run, recorded in `runs/signoff.csv`, and the
project's own scripts in the same make. Runs E and F built the same layout
and gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at most 500 core cycles a block | 499.5 | bench `workload`, seed 1 |
| Pilot to R1 in every lane | at most 16 cycles | 16 (asserted in every run) | bench, all runs |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | closure G, sign-off run |
| Mutants | both bars | 30 of 30, control draw 17 of 20 | closure G, sign-off run |
| Macros placed | 18, 5,617.9 µm² | 18, 5,617.9 µm² | closure G, sign-off run |
| Cells at synthesis | about 50,000 (estimate), sign-off ceiling 150,000 | 131,103 (13,787 flops) | closure G |
| Cells in the final layout | | 134,850 (18,952.3 µm², no fill) | closure G, sign-off run |
| Die area | 44,560 to 44,600 µm² (outline frozen) | 44,582.1 µm² (core 244.728 × 174.690 µm) | closure G, sign-off run |
| Starting utilization | 53% | 52.86% (core 244.728 × 174.690 µm) | closure G, `check_cells` |
| Final utilization | | 57.86% | closure G, sign-off run |
| Scan chains | 10, none ending on a synchronizer | 10 (8 × 1,670 or 1,671 on clk_core, 203, 189), shift simulation passes on the final netlist | closure G, `scan-sim` |
| clk_core insertion | at most 350 ps | 344.7 ps latest sink at SS | closure G, `check_clocks` |
| Port registers | 280 to 350 ps | all 81 within 288.4 to 341.2 ps at SS (171.4 to 221.8 at FF) | closure G, `check_clocks` |
| Skew outside the schedule | at most 80 ps | 36.9 ps at SS, 41.8 at FF | closure G, `check_clocks` |
| Scheduled offsets | within 20 ps of intent at SS, at most 120 ps | spectrum -62.2, weight -54.7, FIFO write -37.5 against -60, -60, -40 (FF -34.1, -27.2, -26.9) | closure G, `check_clocks` |
| Hold buffers | under 10% of cell area | 1.61% | closure G, `check_cells` |
| SLVT share | at most 28% of cells | 2.46% of cells | closure G, `check_cells` |
| Global-route overflow | 0 | 0 | closure G |
| Detailed-route violations | 0 | 0 | closure G, sign-off run |
| Setup, both modes | met at every corner | +24.6 ps at SS in `func` (worst) | closure G, sign-off run |
| Hold, both modes | met at every corner | +5.0 ps at FF (worst) | closure G, sign-off run |
| Power | | 187.3 mW (121.5 mW in the macros' Liberty, estimate) | closure G, sign-off run |
| Static IR drop | 3% a rail | 2.05% (14.3 mV, estimate) | closure G, sign-off run |
| DRC, LVS | clean | 0 judged markers on the deck's sampled windows; LVS traced clean | closure G, sign-off run |
| Clock pin slew at TT | at most 60 ps | 31.3 ps worst, 0 of 13,787 pins over | closure G, sign-off run |
| Equivalence to the RTL | every register proved | sign-off `rtl` passes 7 of 7 items with every register paired; 43,916 of 43,933 compare points proved, 17 resting on 20,000 random cycles (the check's note), 10 of those (`u_phase.acc_re[0..4]`, `acc_im[0..4]`) proved by `check-phase-equiv` | closure G, sign-off run and `check-phase-equiv` |
| Port buffers | every port | 214 data ports, each on one buffer at its pin | closure G, sign-off run |

### Release 1.1

Figures from release run 1.1 (`runs/release-1.1.rst`), the clean
`make signoff` at `f57f157`: the sign-off run of
`signoff/kittery_ce_1_1.toml`, recorded in `runs/signoff.csv`, and the
project's own checks in the same make. The bench evidence against 1.0's RTL
comes from ECO run 1 (`runs/eco-1.rst`) and the lane counts from
`make eco-lanes`. The targets are 1.0's, and hold has a goal of its own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Erasure mark | no component of -512 in a sent beat | -512 sent as -511 on I and Q of every symbol, exact and saturated, beats 0 and 239 (`apb` run); all 12 runs pass, and the `apb` run fails on 1.0's RTL | release run 1.1, sign-off `bench`; 1.0's RTL: ECO run 1 |
| Hold, both modes | at least +10 ps at SS and FF (goal `hold_slack_ns`) | +11.2 ps at FF, +15.9 at TT, +17.8 at SS, in `func` and `shift` | release run 1.1, sign-off run |
| Setup, both modes | met at every corner | +24.5 ps at SS in `func` (worst) | release run 1.1, sign-off run |
| What 1.0 keeps | ports, pins, pin order, outline, clock tree, placement | all six unchanged; 2,618 cells added, none removed, resized or moved, 5,318 nets rerouted | release run 1.1, sign-off `frozen` |
| Equivalence | final netlist to the patched RTL's synthesis and to the patched RTL | `equiv` 6 of 6, `rtl` 7 of 7 | release run 1.1, sign-off run |
| Coverage, mutants | 90%; both bars | 99.54% of lines, 99.05% of branches; 30 of 30, control draw 17 of 20 | release run 1.1, sign-off run |
| clk_core insertion | at most 350 ps | 344.9 ps latest sink at SS | release run 1.1, `check_clocks` |
| Port registers | 280 to 350 ps | all 81 within 288.4 to 341.2 ps at SS | release run 1.1, `check_clocks` |
| Skew outside the schedule | at most 80 ps | 37.2 ps at SS, 41.9 at FF | release run 1.1, `check_clocks` |
| Scheduled offsets | within 20 ps of intent at SS | -62.3, -54.8, -37.6 against -60, -60, -40 | release run 1.1, `check_clocks` |
| Hold buffers | under 10% of cell area | 2.58% | release run 1.1, `check_cells` |
| SLVT share | at most 28% of cells | 2.42% | release run 1.1, `check_cells` |
| Power | | 187.7 mW (estimate) | release run 1.1, sign-off run |
| Static IR drop | 3% a rail | 1.76% (12.3 mV, estimate) | release run 1.1, sign-off run |
| DRC, LVS, routing | clean | as 1.0 | release run 1.1, sign-off run |
| Scan chains | shift through every chain | all 10 pass on the final netlist | release run 1.1, `scan-sim` |
| Timing models | no better than the block's own timing for setup or hold | 853 arcs of 233 ports at SS and at FF, none optimistic or missing (1.0's FF model fails on 588, hold at `out_valid` by 48 ps) | release run 1.1, `eco-port-arcs` |
| Other lane counts | bench passes at 3, 5 and 6 lanes | all 12 runs pass | `make eco-lanes` at `395f7ed` |

### Release 1.2 (signed off, clk_core at 1.25 GHz)

Figures from release run 1.2 (`runs/release-1.2.rst`), the clean
`make signoff` at `9d2b562`: its sign-off run of
`signoff/kittery_ce_1_2.toml`, recorded in `runs/signoff.csv`, and
`make grade-checks` in the same make; grade ECO attempt 4
(`runs/grade-eco.rst`) gave the same figures on the same layout. The targets
are 1.1's, with clk_core at 800 ps in the functional mode and goals on
`period_ns` and `hold_slack_ns`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | at most 800 ps (goal `period_ns`) | 800 ps | release run 1.2, sign-off run |
| Setup, both modes | met at every corner | +4.5 ps at SS in `func` (worst); +87.9 ps at 888.9 ps | release run 1.2, sign-off run; `read_timing.tcl` |
| Hold, both modes | at least +10 ps at SS and FF | +13.5 ps at FF, +16.3 at TT, +18.1 at SS | release run 1.2, sign-off run |
| Sustained throughput | at most 500 core cycles a block (400 ns) | 499.5 | release run 1.2, sign-off `bench` |
| Function | 1.1's, the locked bench unchanged | all 12 runs pass; `equiv` 6 of 6, `rtl` 7 of 7; gate-level bench 24 of 24 | release run 1.2, sign-off run |
| Coverage, mutants | 90%; both bars | 99.67% of lines, 99.32% of branches; 30 of 30, control draw 17 of 20 | release run 1.2, sign-off run |
| What 1.1 keeps | ports, pins, pin order, outline, clock tree, placement | unchanged but for 3 upsized cells moved; 43 cells added, 1,689 resized, 3,224 nets rerouted | release run 1.2, sign-off `frozen` |
| clk_core insertion | at most 350 ps | 345.2 ps latest sink at SS | release run 1.2, `check_clocks` |
| Port registers | 280 to 350 ps | all 81 within 288.4 to 341.2 ps at SS | release run 1.2, `check_clocks` |
| Skew outside the schedule | at most 80 ps | 37.4 ps at SS, 42.5 at FF | release run 1.2, `check_clocks` |
| Scheduled offsets | within 20 ps of intent at SS | -62.4, -54.9, -37.7 against -60, -60, -40 | release run 1.2, `check_clocks` |
| Hold buffers | under 10% of cell area | 2.59% | release run 1.2, `check_cells` |
| SLVT share | at most 28% of cells | 3.64% | release run 1.2, `check_cells` |
| Leakage | reported at TT and SS | 2.51 mW at TT (sign-off, 2.32 of it the macros' typical view); standard cells 0.170 mW at TT, 1.400 mW at SS | release run 1.2, sign-off run; `read_timing.tcl` |
| Power | at the workload at 800 ps | 203.5 mW (estimate) | release run 1.2, sign-off run |
| Static IR drop | 3% a rail | 1.95% (13.7 mV, estimate) | release run 1.2, sign-off run |
| DRC, LVS, routing | clean | as 1.0 | release run 1.2, sign-off run |
| Scan chains | shift through every chain | all 10 pass on the final netlist | release run 1.2, `scan-sim` |
| Timing models | no better than the block's own timing | 853 arcs of 233 ports at SS and at FF, none optimistic or missing | release run 1.2, `grade-port-arcs` |

### Release 2.0 (development run 2, not released)

Figures from development run 2 (`runs/base-2.rst`): the sign-off runs of
`signoff/kittery_ce_2_0.toml` on its final layout after the ECO stage's
passes 3 and 4, recorded in `runs/signoff.csv`, and `make r2-checks` on the
same layout, at the commits from `00e03d9` to `e16b49a`. The targets are
1.2's, with the three repairs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period | at most 800 ps (goal `period_ns`) | 800 ps | development run 2, sign-off run |
| Setup, both modes | met at every corner | +7.2 ps at SS in `func` (worst) | development run 2, sign-off run |
| Hold, both modes | at least +10 ps at every corner (goal `hold_slack_ns`) | +11.4 ps at SS, +12.4 at TT, +12.3 at FF (`shift`) | development run 2, sign-off run |
| `scan_en` in `shift` | setup and hold timed at the shift clock to every SE pin and clock-gate test enable | 13,761 endpoints at each corner; worst hold +45.7 ps at SS, +12.3 at FF; worst setup +1,988 ps at SS | development run 2, sign-off run (`runs/base-2/scan_en_shift.txt`) |
| Function | 1.1's with the three repairs | all 12 runs pass with `cut_pilot`, `cut_r1` and `credit_full`; `equiv` 6 of 6, `rtl` 7 of 7; gate-level bench 24 of 24 | development run 2, sign-off run |
| Coverage, mutants | 90%; both bars | 100% of lines and branches; 30 of 30, control draw 17 of 20 | development run 2, sign-off run |
| Cells | | 130,791 at synthesis, 139,800 in the final layout (19,371.5 µm², no fill), 58.84% | development run 2, sign-off run |
| Spares | | 82 groups, 1,476 cells, 164 flops | development run 2, spare census |
| clk_core insertion | at most 350 ps | 348.7 ps latest sink at SS | development run 2, `check_clocks` |
| Port registers | 280 to 350 ps | all 82 within 287.5 to 341.2 ps at SS | development run 2, `check_clocks` |
| Skew outside the schedule | at most 80 ps | 57.2 ps at SS, 46.8 at FF | development run 2, `check_clocks` |
| Scheduled offsets | within 20 ps of intent at SS | -59.4, -53.6, -37.7 against -60, -60, -40 | development run 2, `check_clocks` |
| Clock pin slew at TT | at most 60 ps | 34.6 ps worst | development run 2, sign-off run |
| Hold buffers | under 10% of cell area | 2.78% | development run 2, `check_cells` |
| SLVT share | at most 28% of cells | 5.38% | development run 2, `check_cells` |
| Power | at the workload at 800 ps | 204.4 mW (estimate) | development run 2, sign-off run |
| Static IR drop | 3% a rail | 1.75% (12.3 mV, estimate) | development run 2, sign-off run |
| DRC, LVS, routing | clean | 0 router violations, 0 judged DRC markers, LVS 7 of 7 | development run 2, sign-off run |
| Scan chains | shift through every chain | all 10 pass on the final netlist | development run 2, `scan-sim` |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, with its freeze record and the other lane
  counts), interfaces (`doc/interface.rst`), the plan review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- RTL of every unit, frozen at `3647113` and changed since only as the
  freeze record lists: the reset synchronizer's `released` flop (`503cbbf`),
  the stacked weight banks of the lane range (`28d96f1`) and the packed
  register arrays (`e10f11d`, `a7e3e64`). The bit-true
  reference model, the self-checking testbench (12 runs, all passing, with
  resets that fall after power-up, late reset release and clock drift),
  coverage, the mutant bars, the four-state Icarus check, and the bench on
  the synthesized and final netlists (`gatesim`). The bench also passes at
  3, 5 and 6 lanes (`make lanes`).
- Synthesis that names every register after its RTL register, and RTL
  that declares its register arrays packed, so that both name an array's
  register by the same flattened bit (`pilot_word` aside, see Known
  weaknesses).
- `rtl` (sign-off): every register paired and the check passed, on run G's
  final netlist (and on run F's, which is the same) and, in probes with
  the five arrays that held its misses packed, on run F's placement and
  global-route databases (`runs/closure_g/rtl_probe`). Runs E and F had
  left 12 registers of `u_phase` open under a pending row that called it a
  limit of the command; that reading was incomplete, and the row is gone.
- Constraints for `func` and `shift` with every crossing bounded.
- The flow from synthesis to GDS, each stage a Tcl script that saves its
  database: floorplan at the frozen outline, macros on the M4 track grid and
  pins, power grid, placement with ten scan chains and a buffer at every data
  port, tie cells and the clock tree with the skew schedule, port-register
  parts on taps of their own and wide leaves split, a second reading of the
  clock groups in the repair stage, repair at SS and FF, global routing,
  detailed routing, the ECO on the routed layout (clock trim, design rules,
  setup and hold, a new session after DRT-1231), fill and GDS, and the
  hand-off views (`make views`).
- The clock pin slew at TT (`clocks` passes, 22 of 22 items) and the
  port-register window (all 81 within 288.4 to 341.2 ps), the two items run
  A left open, each fixed in the tree stage.
- The project's own checks, each shown to fail on a bad input: the floorplan
  and scan check (CI), the scan shift simulation, the clock script
  (insertion, port registers, skew, schedule), the cell script (hold
  buffers, SLVT, utilization) and the phase-register proof (CI), which
  stood in for `rtl` while it was open and proves the ten accumulator
  points that the check rests on random cycles.
- One clean `make signoff` in one piece (closure run G, at `a7e3e64`):
  synthesis to GDS, the views, the whole sign-off run with `--record`
  (`SIGNOFF PASS`) and every project check. It rebuilt runs E and F's
  layout byte for byte, so the flow repeats at eight threads.
- `signoff run --release` on run G's build passed.
- Release 1.0 (the commit is named at the top), cut from run G's layout.
  The earlier cuts built run A's layout (`77374b9`, clock pin slew at TT
  and the port-register window open) and run F's (`d440c5e`, `rtl` open).
- Release 1.1's change, built as an ECO that leaves 1.0's sources, scripts,
  views and schedule table as released: the specification and interface page
  state the erasure mark and mark it as changed at 1.1; the RTL, model and
  bench change is a patch in `eco/` that make applies to a copy
  (`build/eco/src`), whose synthesis serves the `equiv` check; the ECO stage
  (`eco/soft_symbol.tcl`) edits 1.0's final database, repairs hold to a
  margin, legalizes around the locked layout and routes incrementally, and
  `eco/final.tcl` puts the fill back and extracts; 1.1's own sign-off
  configuration with the same limits, a `[frozen]` table against 1.0's final
  database and a goal on `hold_slack_ns`; setup and hold Liberty models at
  each corner with the block's derates, compared port by port with the
  block's timing (`eco/views.tcl`, `eco/port_arcs.tcl`); 1.1's schedule table
  (`constraints/skew_schedule_1_1.csv`) and views (`views/1.1`).
- On ECO run 1's layout, 1.1's sign-off run passed (`SIGNOFF PASS`, 30
  checks), and so did the clock, cell, scan, four-state, phase-register and
  schedule checks. The review of the ECO plan found five faults (review
  rows 15 to 19), each now fixed or stated. ECO run 2, one
  `make signoff-1.1` on run G's build with those fixes, rebuilt the same
  layout, passed every 1.1 project check with its bad case (the port
  comparison of the models among them) and ended `SIGNOFF PASS`;
  `signoff run --release` of 1.1 passed on its build.
- CI runs 1.1's `lock`, `design` and `bench` on the patched copy.
- Release run 1.1 (`runs/release-1.1.rst`): one clean `make signoff` of both
  releases at `f57f157`, in one piece. 1.0 came out as run G's layout byte
  for byte and ended `SIGNOFF PASS` again; 1.1 came out as ECO runs 1 and
  2's layout byte for byte and ended `SIGNOFF PASS`; every project check of
  both passed with its bad case, and `signoff run --release` on 1.1's
  configuration passed on that build.
- Release 1.1 (the commit is named at the top), cut from release run 1.1.
- 1.0's schedule table is compared, not written: in release run 1.1,
  `make signoff` ran 1.0's clock script with `UPDATE_SCHEDULE=1`, as 1.0's
  own release run did, and rewrote the table's header to name the commit it
  ran at (its offsets came out as released; that change was not
  committed). Since the commit after `a154da8`, `make own-checks` leaves
  the table alone and `check-schedule-1.0` compares the offsets achieved on
  the rebuilt layout with it, with a bad case of one offset moved by
  0.1 ps. `make own-checks` at `af4c939` ran in full on release run 1.1's
  build: every check passed with its bad case, and the table was not
  written (`runs/release-1.1/own_checks_1_0_after.txt`). A whole
  `make signoff` has not run since.

- Release 1.2's groundwork: the read of 1.1 at 800 ps
  (`runs/grade-read.rst`: 690 endpoints failing by up to 64.4 ps at SS,
  sorted by unit and class) and the route chosen from it; 1.2's own SDCs
  (clk_core and the crossings' bound at 800 ps, each difference listed in
  the plan), design description, sign-off configuration with goals on
  `period_ns` and `hold_slack_ns` and a `[frozen]` table against 1.1's final
  database; the ECO stage (`grade/speed_grade.tcl`) and final stage; 1.2's
  views (`views/1.2`), schedule table (`constraints/skew_schedule_1_2.csv`)
  and own checks (`make grade-checks`, with the port comparison of its
  models). The review of the read and the route found six faults (review
  rows 20 to 25), each fixed or stated; the first, optimistic figures in the
  stage, cost attempt 2.
- 1.1's own checks compare 1.1's schedule table with the offsets achieved
  on the rebuilt layout (`check-schedule-1.1`, with a bad case) and no
  longer write it; only 1.2's table is written.
- `make signoff` now rebuilds 1.0, 1.1 and 1.2 in four rounds, with each
  round's wall time and peak memory, signs off 1.2, and checks that 1.0's and
  1.1's final databases and netlists equal release run 1.1's
  (`check-releases`, with a bad case). The three sign-off runs together would
  take about five hours, so 1.0's and 1.1's stay in `make signoff-1.0` and
  `signoff-1.1`. Rounds 3 and 4 first ran on attempt 4's build
  (`runs/grade-eco.rst`).
- Release run 1.2 (`runs/release-1.2.rst`): the whole `make signoff` at
  `9d2b562` from a clean clone into an empty build folder, in one piece
  (8,650 s, 3,965 s, 1,786 s and 1,565 s for the four rounds; peak memory in
  use 42.7 GiB in round 1). 1.0 and 1.1 came out equal to release run 1.1's
  final databases and netlists, 1.2 came out as attempt 4's layout byte for
  byte and ended `SIGNOFF PASS`, and every project check of the three
  releases passed with its bad case. `signoff run --release` on 1.2's
  configuration passed on that build.
- Release 1.2 (the commit is named at the top), cut from release run 1.2.
- After release 1.2: the clock and cell scripts stop on a layout path that
  is given empty, and `check-clocks-bad` and `check-cells-bad` show it
  (`runs/release-1.2/empty_path_checks.txt`, on release run 1.2's build).

- Release 2.0's groundwork (`flow2/`, the plan's section Release 2.0
  production base): its own build folder, design description, sign-off
  configuration and schedule table; synthesis of 1.1's patched copy with the
  grade's SDC (the same gates as 1.1's); spare groups inserted, legalized
  once and fixed in the placement stage; a placed read that gates the tree;
  the tree with the spare flops on their units' free branches; a flavour
  pass after the setup repair; the ECO stage in two passes with hold to
  15 ps and make-driven reruns; the spare census with its bad case, the
  floorplan and scan check with the spare map and a stitched-spare bad case,
  the pin comparison with 1.2's LEF with its bad case, 2.0's views with the
  spare map, the metal-only trial as make targets with its own sign-off
  configuration, and `make signoff` as 2.0's release run in four rounds.
  `check-release-inputs` holds the 75 files that 1.x build from to their
  hashes at `b00481e`, with a bad case (it passes up to `d90337f`, since the
  repairs changed the RTL and SDCs that 1.x build from); the clock, cell and floorplan scripts
  that 1.x share changed, and 1.0's, 1.1's and 1.2's own checks passed
  again with them on release run 1.2's build
  (`runs/base-1/recheck_1x_on_release_run_1.2.txt`). The review of 2.0's
  plan found eight faults (review rows 26 to 33), each fixed or stated.
- CI places 2.0 with its spares in place of 1.0 and runs its `--early`, its
  spare census, floorplan and scan check, pin comparison and phase-register
  proof, each with its bad case, and 2.0's bench beside 1.0's.
- The repairs, in the RTL of `277c1ce` (the plan's freeze record): a cut in
  the cycle of the last pilot drops that pilot event in `ce_phase`, so the
  cut block's R1 is never loaded; `ce_east` judges a credit against the
  count before the beat on `out_valid`; the R1 delivery check keeps which
  block each pending or loaded R1 belongs to. Each has a bench run that
  fails on the RTL of `d90337f` at 3, 4, 5 and 6 lanes and passes on
  `277c1ce` at the same lane counts and on 2.0's patched copy
  (`cut_pilot`, `credit_full`, `cut_r1`, in the framing and backpressure
  runs, so the bench keeps twelve runs; commit `babe9af` says how each was
  shown to fail). With only `ce_phase` unmended and assertions off,
  `cut_pilot` fails on the data; with only the check's old priority of the
  load over the cut, `cut_r1` fails.
- The shift SDCs time `scan_en` (`10cde4b`): one budget from `clk_core`'s
  mean arrival, setup and hold at the shift clock to every SE pin and
  clock-gate test enable of all three clocks, with no exception; 2.0's
  models carry its setup and hold arcs (`eco/views.tcl`).
- Release 2.0 development run 2 (`runs/base-2.rst`): the repairs laid out
  at 800 ps, the ECO stage's passes 3 and 4 (`flow2/10_eco_late.tcl`),
  2.0's sign-off run (`SIGNOFF PASS`, its figures in `runs/signoff.csv`,
  the hold goal met, so its pending row went), `make r2-checks` with
  every bad case, 2.0's views (`views/2.0`) and schedule table.
- The east port's rate at three lanes: the plan (section Output and east
  port) and the interface (section East port) state the bound that the
  design keeps (`61daf4d`, documents only).
- The metal-only trial runs: the trial script reads each path's pins
  through its points and copies them out before other timing queries
  (`8fd2565`), so `make r2-trial-layout` and the reads, clock script and
  sign-off run after it complete (`runs/trial-metal-1.rst`). Its one miss
  is listed under Open.
- The trial's M1 miss stands in `signoff/pending`, so the trial's sign-off
  run is open on it rather than failed, and `make signoff` ends by listing
  the open rows when there are any (`1cecf37`). `make signoff` at `1cecf37`
  ran through its four rounds with exit 0 (`runs/signoff-2.0-1.rst`).
- A bad case's FAIL lines, which it shows after checking them, are printed
  as "bad case, failing as it must: FAIL ..." in `make signoff`,
  `r2-checks` and CI, so they no longer read as failures of the run
  (`2d8de7f`; 1.x's `eco/views.mk` and `grade/views.mk` are left as
  released).

Open:
- Release 2.0 is not released: development run 2 is a development build.
  `make signoff` has run in one piece only on a build that an earlier
  `make r2-build` made from a clean clone (`runs/signoff-2.0-1.rst`).
  Next: `make signoff` from a clean checkout into an empty build folder
  and `signoff run --release` on 2.0.
- The metal-only trial misses its sign-off's `frozen` item on M1, and the
  miss stands in `signoff/pending` (`kittery_ce_2_0_trial:frozen:layer/M1`):
  in metal-only trial 1 (`runs/trial-metal-1.rst`) two nets changed on M1,
  with 6 new VIA12 and 5 gone. One new VIA12 sits on the spare's output
  pin, which has no via in 2.0, so any use of a spare changes M1 and this
  item cannot pass. The other five are on pins of the nets routed again
  (among them `u_phase/u_cordic/_8787_/A1` and
  `u_phase/u_cordic/load_slew20311/Y`), where the incremental router chose
  other access points than 2.0's. The trial script does not hold the router
  to the old ones. Every other item of the trial's sign-off passed.
- No sign-off item of 1.0. What the checks leave out or rest on estimates is
  listed under Known weaknesses.
- No sign-off item of 1.1.
- No sign-off item of 1.2: it is signed off at 1.25 GHz. Its setup margin
  at SS is 4.5 ps (Known weaknesses).
- 1.2's `rtl` check, like 1.0's and 1.1's, rests 17 of its 43,930 compare
  points on 20,000 random cycles (release run 1.2).
- 7 of the `rtl` check's 43,933 compare points (`u_phase.phi_kept[0]`,
  `rot_phase[0]`, `theta_kept[0]`, three of `u_phase.u_sincos`,
  `u_regs.held_phase[0]`) rest on its 20,000 random cycles and are proved
  by no check (`runs/closure_g/rtl_undecided.txt`).

## Using it

The project needs these tools, which come with the machine: `signoff` (the
project's sign-off; only its `SIGNOFF PASS` signs the block off),
OpenROAD-flow-scripts in `/opt/orfs`, OpenROAD, Yosys with its built-in
slang front end, KLayout, Verilator and Icarus Verilog. `build/` may be a
link to a folder elsewhere.

| Command | What it does |
|---|---|
| `signoff run signoff/kittery_ce.toml --only lock,design,bench,coverage,mutants` | The test command: locked limits, design description, the 12 bench runs, coverage and mutants |
| `make synth` | ORFS synthesis to `build/synth/kittery_ce.v` |
| `make place` | Floorplan, macros and pins, power grid, placement with the scan swap, the stitching and the port buffers |
| `make cts`, `repair`, `grt`, `route`, `eco`, `final` | The stages after placement, each from the one before |
| `make gds` | Everything to `build/pnr/11_final.gds` |
| `make views` | The hand-off views in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, both SDCs and the skew schedule |
| `make picture` | The routing layers of the GDS drawn to `build/pnr/11_final_gds.png` |
| `make signoff` | Release 2.0's release run from a clean checkout in four rounds: 2.0 from synthesis to GDS, its views and picture; 2.0's own checks beside the metal-only trial's layout; 2.0's sign-off run with `--record` beside the trial's timing and clock reads; the trial's sign-off run (round times and peak memory in `build/logs/rounds.txt`) |
| `make release-run-1.2` | Release run 1.2's make, which rebuilds the releases as released only from a checkout of `b00481e`, since the RTL and SDCs have changed since: all three 1.x releases built from a clean checkout in four rounds: 1.0 to GDS and its views, 1.1's ECO and views, 1.2's ECO and views; 1.0's and 1.1's own checks, `check-releases` against release run 1.1, and 1.2's sign-off run with `--record` and own checks. It shares no database with 2.0's run, and the two together take longer than a session |
| `make r2-place`, `r2-read`, `r2-final` | 2.0's source, synthesis and stages in `build/2.0` (`flow2/flow2.mk`): placement with the spares, the placed read that gates the tree, and the stages to the final database |
| `make r2-build`, `r2-views` | 2.0's layout, GDS, marked picture and views in `build/2.0/views`, the spare map among them |
| `make r2-checks` | The project's checks on 2.0's layout with their bad cases: clocks, cells, scan shift, spare censuses, floorplan and scan with spares, schedule intent, port comparison of the models, LEF pins against 1.2's, the phase-register proof, the four-state run and the timing of each mode and corner |
| `make r2-trial` | The metal-only trial on 2.0's final database in `build/2.0/trial`, with its timing, clock and sign-off runs |
| `signoff run signoff/kittery_ce_2_0.toml --only lock,design,bench` | 2.0's bench on its patched copy, after `make r2-src` (CI) |
| `make check-release-inputs` | The 75 files that 1.0, 1.1 and 1.2 build from, against their hashes at `b00481e`; `check-release-inputs-bad` must see a changed file fail. It passes at commits up to `d90337f` only, and is not in CI |
| `make signoff-1.0`, `signoff-1.1`, `signoff-1.2` | One release's sign-off run and own checks |
| `make grade-read` | 1.1's final layout timed under 1.2's SDCs, each mode and corner in a session of its own, and the misses at SS sorted (`grade/read.py`) |
| `make grade-layout`, `grade-views` | 1.2's ECO stage, final stage, GDS and marked picture in `build/grade/pnr`, and its views in `build/grade/views` |
| `make grade-checks` | The project's checks on 1.2's layout with their bad cases, 1.2's schedule table, the port comparison of 1.2's models and the four-state run |
| `make check-releases` | 1.0's and 1.1's final databases and netlists against release run 1.1's hashes; `check-releases-bad` must see a changed netlist fail |
| `signoff run signoff/kittery_ce_1_1.toml --only lock,design,bench` | 1.1's bench on the patched copy, after `make eco-src` |
| `make eco-src`, `eco-synth` | The patched copy in `build/eco/src` and its synthesis |
| `make eco-layout` | 1.1's ECO stage, final stage, GDS and the marked layout picture in `build/eco/pnr` |
| `make eco-views` | 1.1's views in `build/eco/views`: GDS, abstract LEF, setup and hold Liberty at SS, TT and FF, netlists, SPEF, both SDCs and 1.1's schedule table |
| `make eco-checks` | The project's checks on 1.1's layout, with their bad cases, the port comparison of 1.1's models and the four-state run of the patched RTL |
| `make eco-lanes` | 1.1's bench at 3, 5 and 6 lanes (outside CI) |
| `make check-floorplan` | The floorplan and scan-chain check on 1.0's placed database; CI runs 2.0's, `r2-check-floorplan`, with the spare map, and `r2-spare-census` |
| `make scan-sim`, `check-clocks`, `check-schedule-1.0`, `check-cells`, `own-checks` | The project's own checks on the final layout, and `-bad` targets that must see them fail |
| `make check-phase-equiv` | `u_phase`'s adder tree and accumulator, RTL against the synthesized netlist, proved by induction; `check-phase-equiv-bad` must see it fail (`r2-phase-equiv` on 2.0's synthesis in CI) |
| `make lanes` | The bench at 3, 5 and 6 lanes against the model (outside CI) |
| `make congestion` | The routing demand map of the global route |
| `make early`, `r2-early` | `signoff run --early` on 1.0's or 2.0's placed database (2.0's in CI) |
| `make ci` | What CI runs (`.ci/run`) |
| `tests/xcheck/run.sh` | Four-state Icarus run: no control output unknown after reset |
| `python3 scripts/report_excerpt.py REPORT CHECK...` | Copies a sign-off report's verdict, figures and named checks' items into a run record's excerpt; judges nothing |

The abstract LEF and the Liberty models of 1.0 are committed in `views/`,
1.1's in `views/1.1`, 1.2's in `views/1.2` and 2.0's, from development run 2, in `views/2.0`. `doc/integration.rst` tells the chip team how to
place and time the block, and what 1.1 changes.

## Known weaknesses

- Releases 1.0, 1.1 and 1.2 carry the three faults that `277c1ce` mends and
  time `scan_en` in no mode: their SDCs hold it by case analysis, 1.1's and
  1.2's models carry its hold arcs only and 1.0's none. They stay as
  released, and their make targets (`make release-run-1.2`,
  `signoff-1.0` to `signoff-1.2`, `eco-*`, `grade-*`) rebuild them as
  released only from a checkout of `b00481e`, where also every ECO script
  and patch that they use runs; from `277c1ce` on they build the repaired
  RTL.
- The models are written from the functional SDC, whose
  `set_driving_cell` also drives the clock ports, and `write_timing_model`
  counts that driver into every arc; the chip's own timing of hold at the
  block's pins can read a few picoseconds worse than the models give.
- The ECO stage's passes 1 and 2 and the final stage read the SDC before
  the extracted wires and load SS and FF together, so their figures for the
  port budgets' hold are not the sign-off's (development run 2: 14.6 ps
  read in the final stage, 7.1 ps in the sign-off, before passes 3 and 4).
  Passes 3 and 4 read one corner a session with the wires first, but they
  cover hold at FF and clock pin slew at TT only.
- Pass 3's new leaf buffer in development run 2 clocks three registers of
  `u_outfifo` later, and the latest sink of `clk_core` is one of them, at
  348.7 ps at SS against the limit of 350; no pass checks the insertion
  limit before it adds a clock buffer.

- Three mutants survive the draw that passes both bars, and each was rebuilt
  by hand and passes every bench run, because none changes what the
  specification defines. The training estimator taking NOISE_VAR on every
  beat adds loads only where the estimator's output is thrown away (a
  training block cut by data, or a core reset), and the next training block
  loads the value again. Lane 3's product valid inverted and lane 1's busy
  flag stuck high only hold a lane's clock gate open: every register behind
  the gate has its own enable, and the specification states no rule that a
  gate is closed while its lane is idle. The bench may not reach inside the
  design (the sign-off's `bench/inside` item), so no bench check can see the
  gate.
- Seven entries of the sine and cosine table (23, 103, 128, 129, 152, 234,
  252) are not reached by the bench; coverage is still above both bars.
- The output FIFO's ordered reset has a race that needs one synchronizer of
  a pair to resolve a cycle late against the other on the same clocks. The
  bench holds each reset a cycle longer half the time and lets `clk_dec` and
  `pclk` drift by 0.05% to 0.2%, but a monitor counted that race 0 times in
  the reset runs: no timing at the pins produces it, and forcing a first
  stage would reach inside the design.
- The RTL assertion of `ce_spectrum_ram` on its address is not held off
  during reset, so a run from an all-ones start state with assertions on
  fails at time 0. The sign-off's runs leave assertions out.
- The lane counts 3, 5 and 6 pass the bench against the model (`make
  lanes`), but are neither synthesized nor timed. At three lanes every bank
  stacks two macros, which adds a select to the spectrum and weight reads.
- The sign-off's `rtl` check paired the registers of unpacked arrays, which
  synthesis names by flattened bit, in a way that changed with edits no
  register depends on (layout buffers and sizes in runs E and F, an RTL edit
  in another unit in a probe). The RTL's register arrays are now packed, but
  `ce_phase`'s `pilot_word` stays unpacked, since the four-state Icarus run
  cannot elaborate its reset clear on a packed array; it paired in every
  run and probe so far, but a layout change could bring the miss back
  there, and any new unpacked register array could too.
- The phase-register proof (`check-phase-equiv`) covers only `u_phase`'s
  adder tree and accumulator (344 bits), against the synthesized netlist,
  by induction from equal start states as the sign-off's check does;
  `u_phase`'s other units are cut at their boundaries and their outputs
  left free.
- Yosys merges equal registers even under `keep`, so duplicated flops meant
  to split a fanout only stay apart when their inputs differ.
- The derates spread one port register's early and late arrivals at SS over
  about 45 ps, so a port part's arrivals span 44 to 50 ps of the 70 ps
  window; in runs E to G the margins are 8.4 ps at the early end and 8.8 ps at
  the late one.
- On placement parasitics a flavour change drops the estimate of the cell's
  nets until the next estimate, so the tree stage no longer trims by
  flavour, the repair stage moves the clock groups by whole buffers from one
  reading in a session of its own, and only the ECO stage trims by flavour,
  on extracted parasitics. Single macro columns stay up to 5.8 ps off their
  offset after that trim (runs E to G).
- The ECO stage's recovery from DRT-1231 runs the whole stage again in a new
  session, about 20 minutes more; it was needed in runs E to G, on the same
  flop.
- The routing demand map counts global-route guides against tracks, so its
  percentages are a proxy while the router reports no overflow.
- The DRC deck ran on 90 of the die's 450 windows, as the sign-off samples
  them, and LVS traced the GDS's metal to the cells' pins, since the kit has
  no LVS deck and the macros have no layout of their own.
- The macros have a typical-only view, so every timing, power and IR figure
  that rests on them is an estimate.
- 1.0's Liberty models carry no OCV, and each clock-to-output table is the
  latest path, also for hold (`doc/integration.rst`), which is optimistic
  for hold at the chip. 1.1's models mend this for 1.1 only; 1.0's stay as
  released.
- 1.0's ECO stage starts its rerun after DRT-1231 from inside its own
  session. With a second rerun two such sessions held 43 GB on this machine
  and one was killed; 1.0 needed one rerun in runs E to G, and its script
  stays as released. 1.1's stage is rerun by make instead.
- 1.1's ECO stage needed three runs of its detailed routing in ECO runs 1
  and 2 and in release run 1.1 (DRT-1231 on the same two scan-enable pins
  of flops that the ECO did not touch), about 17 minutes each; five are allowed, and the cause in the router is
  not removed.
- 1.1's hold margin is 14 ps on an estimate that times the new nets without
  wires and cannot see the coupling that rerouted wires take from their
  neighbours; in ECO run 1 an untouched endpoint lost 8.3 ps that way, and
  the worst hold came out at 11.2 ps against the 10 ps asked. The final
  stage reads hold from extraction, as the sign-off does, and the goal gates
  the release, but no second repair round follows it.
- The detailed router of the ECO reroutes stretches of untouched nets, six
  clock nets among them in ECO run 1 (clock arrivals moved by -0.4 to
  +2.0 ps). The sign-off's `frozen` check compares the clock tree's cells
  and sinks, not its wires, so only the clock script's figures show this.
- 1.1's Liberty models were compared with the block's timing at the SDC's
  5 fF load; other loads rest on the output driver's Liberty steps, and the
  inputs have no slew axis.
- 1.2 holds setup at SS by 4.5 ps (the core reset's fan-out into the output
  FIFO's free count) and the weight macros' write masks by 6.0 ps on the
  macros' typical view. The stage repairs to an 8 ps margin on the released
  SPEF, read again after each step, but the nets that it makes are timed
  without wires until they are routed.
- 1.2's `[frozen]` table names the three upsized cells that moved, taken
  from attempt 4 (release run 1.2 moved the same three); a rebuild that
  moves other cells fails the check until the list follows it.
- The clock, cell and floorplan scripts stop on a layout path given empty
  or not at all (the clock and cell scripts since the commit after release
  1.2's, the 'not at all' case since release 2.0's work); before that, a
  path left out timed 1.0's layout.
- 2.0's setup margin at SS was 4.1 ps in development run 1 and 7.2 ps in
  development run 2, on the CORDIC's carry paths, whose cells are SLVT
  already; the ECO's flavour pass to 10 ps found nothing more to swap there.
- 2.0's spare flops are all on clk_core, so a fix in a clk_dec or pclk
  register (the east port, the APB side) cannot take a spare flop; each lane
  strip's spare flops have a free-running branch of their own (every lane
  register is gated). The spares are 0.89% of the final cell area, since the
  tree and repair add cells after the insertion's 1.01%.
- The resizer times every net that it touches on estimated wires, so its
  hold figures after a repair on an extracted layout can be optimistic by
  several ps on nets next to its buffers (development run 1: 13.6 ps read,
  8.9 ps routed); only the final stage's extracted reading and the
  sign-off's count.
- 2.0's macro and tree stages run 1.0's scripts with one line and one
  procedure replaced by text; each stops if 1.0's text is no longer found.
- The stage picture of the final database draws filler cells like the north
  band's cells, so `runs/closure/route.png` (before fill) and the GDS picture
  are the ones to read.
