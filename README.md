# Kittery-CE estimator slice

`kittery_ce` is one slice of the D-band backhaul modem's channel and
phase-noise estimator. It takes blocks of 960 subcarriers from the transform on
the west, learns an MMSE weight per subcarrier from each frame's training
block, tracks the common phase error from block to block with pilots and
first-pass decisions, and sends soft 64-QAM symbols to the decoder on the east
through a credit port. It is one flat ASAP7 block with four equalizer lanes
and 18 SRAM macros, built for 1.125 GHz at SS (0.63 V, 100 C) with a scheduled
clock skew on the macro clock pins.

![Routing layers of the final GDS](runs/closure/final_gds_small.png)

**Status: not signed off.** One `make signoff` from a clean clone of
`27fa11f` into an empty build folder (closure run A, `runs/closure.rst`)
built the block from synthesis to GDS and the hand-off views. Its whole
sign-off run passed 24 checks, among them crossings, `rtl` and electrical,
which the routed pass left open, and setup and hold in both modes at SS, TT
and FF. One check stays open: 6 of 13,787 clock pins see 62.7 ps of slew at
TT against 60. One of the project's own figures is missed: 15 of the 81 port
registers (the scan chains' last flops) arrive from 258.7 ps against the
280 ps floor. Both are listed in `signoff/pending` with their causes. A whole sign-off
run of that build at `77374b9`, with only these items pending, ends
`SIGNOFF OPEN`: 29 passed, open: clocks. `signoff run --release` cannot pass
while they are open. The RTL of these
figures is `28d96f1` and the flow `27fa11f`, which is also the flow of every
later commit.

## Targets and results

Figures from the closure run (`runs/closure.rst`): one `make signoff` from a
clean clone of `27fa11f` into an empty build folder, with the sign-off
figures recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at most 500 core cycles a block | 499.5 | bench `workload`, seed 1 |
| Pilot to R1 in every lane | at most 16 cycles | 16 (asserted in every run) | bench, all runs |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | closure A, sign-off run |
| Mutants | both bars | 30 of 30, control draw 17 of 20 | closure A, sign-off run |
| Macros placed | 18, 5,617.9 µm² | 18, 5,617.9 µm² | closure A, sign-off run |
| Cells at synthesis | about 50,000 (estimate), sign-off ceiling 150,000 | 131,103 (13,787 flops) | closure A |
| Cells in the final layout | | 134,447 (18,908.0 µm², no fill) | closure A, sign-off run |
| Die area | 44,560 to 44,600 µm² (outline frozen) | 44,582.1 µm² (core 244.728 × 174.690 µm) | closure A, sign-off run |
| Starting utilization | 53% | 52.86% (core 244.728 × 174.690 µm) | closure A, `check_cells` |
| Final utilization | | 57.75% | closure A, sign-off run |
| Scan chains | 10, none ending on a synchronizer | 10 (8 × 1,670 or 1,671 on clk_core, 203, 189), shift simulation passes on the final netlist | closure A, `scan-sim` |
| clk_core insertion | at most 350 ps | 345.3 ps latest sink at SS | closure A, `check_clocks` |
| Port registers | 280 to 350 ps | the 66 in the port groups 282.0 to 345.3 ps; 15 chain-end flops from 258.7 ps (miss) | closure A, `check_clocks` |
| Skew outside the schedule | at most 80 ps | 58.1 ps at SS, 42.7 at FF | closure A, `check_clocks` |
| Scheduled offsets | within 20 ps of intent at SS, at most 120 ps | spectrum -59.7, weight -58.3, FIFO write -38.8 against -60, -60, -40 (FF -31.6, -23.8, -22.7) | closure A, `check_clocks` |
| Hold buffers | under 10% of cell area | 1.55% | closure A, `check_cells` |
| SLVT share | at most 28% of cells | 2.58% of cells | closure A, `check_cells` |
| Global-route overflow | 0 | 0 | closure A |
| Detailed-route violations | 0 | 0 | closure A, sign-off run |
| Setup, both modes | met at every corner | +25.3 ps at SS in `func` (worst) | closure A, sign-off run |
| Hold, both modes | met at every corner | +3.2 ps at FF (worst) | closure A, sign-off run |
| Power | | 186.3 mW (121.5 mW in the macros' Liberty, estimate) | closure A, sign-off run |
| Static IR drop | 3% a rail | 2.03% (14.2 mV, estimate) | closure A, sign-off run |
| DRC, LVS | clean | 0 judged markers on the deck's sampled windows; LVS traced clean | closure A, sign-off run |
| Clock pin slew at TT | at most 60 ps | 62.7 ps on 6 of 13,787 pins (miss) | closure A, sign-off run |
| Slew at SS | Liberty's 320 ps | 0 pins over, worst 271.1 ps | closure A, sign-off run |
| Port buffers | every port | 214 data ports, each on one buffer at its pin | closure A, sign-off run |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, with its freeze record and the other lane
  counts), interfaces (`doc/interface.rst`), the plan review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- RTL of every unit, frozen at `3647113` and changed since only as the
  freeze record lists: the reset synchronizer's `released` flop (`503cbbf`)
  and the stacked weight banks of the lane range (`28d96f1`). The bit-true
  reference model, the self-checking testbench (12 runs, all passing, with
  resets that fall after power-up, late reset release and clock drift),
  coverage, the mutant bars, the four-state Icarus check, and the bench on
  the synthesized and final netlists (`gatesim`). The bench also passes at
  3, 5 and 6 lanes (`make lanes`).
- Synthesis that keeps every register array's element names, so the
  sign-off's `rtl` check proves the final netlist equal to the RTL.
- Constraints for `func` and `shift` with every crossing bounded.
- The flow from synthesis to GDS, each stage a Tcl script that saves its
  database: floorplan at the frozen outline, macros on the M4 track grid and
  pins, power grid, placement with ten scan chains and a buffer at every data
  port, tie cells and the clock tree with the skew schedule and the port
  register groups, repair at SS and FF, global routing, detailed routing, the
  ECO on the routed layout (clock trim, design rules, setup and hold), fill and GDS, and the hand-off views (`make views`).
- The crossings, `rtl` and electrical checks, which the routed pass left
  open, pass.
- The project's own checks, each shown to fail on a bad input: the floorplan
  and scan check (CI), the scan shift simulation, the clock script
  (insertion, port registers, skew, schedule) and the cell script (hold
  buffers, SLVT, utilization).

Open:
- `clocks` (sign-off): 6 of 13,787 clock pins see 62.7 ps of slew at TT
  against 60, all on one leaf net of the output FIFO's write registers that
  the tree builder spread over 75 µm. Three attempts missed it: smaller leaf
  clusters in the tree stage (run A), and a split of that leaf in the ECO
  stage, which cost setup when the port groups' leaves were split too (run
  B), then hold behind the new buffer (run C), then the ECO route with
  15 ps of hold margin (run D, DRT-1231). The flow is back to run A's, which
  built this layout. A split belongs in the tree stage, before routing.
- Port-register window (own check): the 66 registers in the port groups
  land within 282.0 to 345.3 ps at SS, but the tree stage did not count the
  `scan_out` pins as ports, so the 15 scan-chain ends that drive them stay in
  their units' trees, from 258.7 ps. The fix is to count them in the tree
  stage's port search, which needs a new layout from the tree on.
- Release 1.0 is commit `77374b9`, cut from this layout, the best routed
  database, without `SIGNOFF PASS`, since the two items above remain.
  `signoff run --release` cannot pass while they are open, and was not run.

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
| `make signoff` | Everything to GDS and the views, then the whole sign-off run with `--record`, the floorplan check, the scan shift simulation and the clock and cell scripts, each with its bad-input case (about three hours) |
| `make check-floorplan` | The floorplan and scan-chain check on the placed database (CI) |
| `make scan-sim`, `check-clocks`, `check-cells` | The project's own checks on the final layout, and `-bad` targets that must see them fail |
| `make lanes` | The bench at 3, 5 and 6 lanes against the model (outside CI) |
| `make congestion` | The routing demand map of the global route |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | What CI runs (`.ci/run`) |
| `tests/xcheck/run.sh` | Four-state Icarus run: no control output unknown after reset |

The abstract LEF and the Liberty models of the closure run are committed in
`views/`, and `doc/integration.rst` tells the chip team how to place and
time the block.

## Known weaknesses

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
- Seven entries of the sine and cosine table (23, 103, 128, 129, 166, 206,
  234) are not reached by the bench; coverage is still above both bars.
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
- Yosys merges equal registers even under `keep`, so duplicated flops meant
  to split a fanout only stay apart when their inputs differ.
- The derates spread one port register's early and late arrivals at SS over
  about 45 ps, so a port group's arrivals span 45 to 62 ps of the 70 ps
  window, and its margins are a few ps at each end.
- The tree stage's flavour trim drops the placement estimate of the nets of
  each cell it tries, so its figures for the groups it trims read a few ps
  off (the `u_rst_core` port group 14 ps). The ECO stage trims again on
  extracted parasitics, which a flavour change keeps.
- The weight column of lane 2 comes out 8 ps later than its offset and
  cannot be made earlier, since its two buffers are already SLVT and it has
  no delay chain.
- The routing demand map counts global-route guides against tracks, so its
  percentages are a proxy while the router reports no overflow.
- The DRC deck ran on 90 of the die's 450 windows, as the sign-off samples
  them, and LVS traced the GDS's metal to the cells' pins, since the kit has
  no LVS deck and the macros have no layout of their own.
- The macros have a typical-only view, so every timing, power and IR figure
  that rests on them is an estimate.
- The Liberty models carry no OCV, and each clock-to-output table is the
  latest path, also for hold (`doc/integration.rst`).
- The stage picture of the final database draws filler cells like the north
  band's cells, so `runs/closure/route.png` (before fill) and the GDS picture
  are the ones to read.
