# Kittery-CE estimator slice

`kittery_ce` is one slice of the D-band backhaul modem's channel and
phase-noise estimator. It takes blocks of 960 subcarriers from the transform on
the west, learns an MMSE weight per subcarrier from each frame's training
block, tracks the common phase error from block to block with pilots and
first-pass decisions, and sends soft 64-QAM symbols to the decoder on the east
through a credit port. It is one flat ASAP7 block with four equalizer lanes
and 18 SRAM macros, built for 1.125 GHz at SS (0.63 V, 100 C).

![Routing layers of the final GDS](runs/routed/final_gds.png)

**Status: not signed off.** The RTL is frozen at commit `3647113` (declared
in `doc/plan.rst`). The first pass has now run from synthesis to GDS: scan
stitching, the clock tree with its skew schedule, repair at SS and FF,
global routing with no overflow, detailed routing with no violation, the
scripted ECO, fill and GDS. The whole sign-off run on that layout passes 24
checks and ends `SIGNOFF OPEN`: four checks (`rtl`, `crossings`, `clocks`,
`electrical`) fail, each listed in `signoff/pending` with its figure. Setup and hold are met in both
modes at SS, TT and FF. Figures below come from the RTL of `3647113`, the
layout stages of `00dc1a7` to `379364c`, and the sign-off runs recorded in
`runs/signoff.csv` (`runs/routed.rst`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at most 500 core cycles a block | 499.5 | bench `workload`, seed 1 |
| Pilot to R1 in every lane | at most 16 cycles | 16 (asserted in every run) | bench, all runs |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | routed, sign-off run |
| Macros placed | 18, 5,617.9 µm² | 18, 5,617.9 µm² | routed, sign-off run |
| Cells at synthesis | about 50,000 (estimate), sign-off ceiling 150,000 | 134,282 (13,787 flops) | first-pass |
| Cells in the final layout | | 136,033 (19,018.8 µm², no fill) | routed, sign-off run |
| Starting utilization | 53% | 53.04% (core 244.728 × 174.690 µm) | routed, `check_cells` |
| Final utilization | | 58.01% | routed, sign-off run |
| Scan chains | 10, none ending on a synchronizer | 10 (8 × 1,670 or 1,671 on clk_core, 203, 189), shift simulation passes on the final netlist | routed, `scan-sim` |
| clk_core insertion | at most 350 ps | 327.7 ps latest sink at SS | routed, `check_clocks` |
| Port registers | 280 to 350 ps | 257.9 to 323.7 ps (miss) | routed, `check_clocks` |
| Skew outside the schedule | at most 80 ps | 42.6 ps at SS, 42.1 at FF | routed, `check_clocks` |
| Scheduled offsets | within 20 ps of intent at SS, at most 120 ps | spectrum -77.5, weight -62.7, FIFO write -35.2 against -60, -60, -40 (FF -38.1, -26.3, -19.2) | routed, `check_clocks` |
| Hold buffers | under 10% of cell area | 1.35% | routed, `check_cells` |
| SLVT share | at most 28% of cells | 3.53% | routed, `check_cells` |
| Global-route overflow | 0 | 0 | routed |
| Detailed-route violations | 0 | 0 | routed, sign-off run |
| Setup, both modes | met at every corner | +17.2 ps at SS in `func` (worst) | routed, sign-off run |
| Hold, both modes | met at every corner | +1.2 ps at FF (worst) | routed, sign-off run |
| Power | | 190.2 mW (121.5 mW in the macros' Liberty) | routed, sign-off run |
| Static IR drop | 3% a rail | 2.10% (14.7 mV) | routed, sign-off run |
| DRC | clean | 0 judged markers on the deck's sampled windows | routed, sign-off run |
| Clock pin slew at TT | at most 60 ps | 63.2 ps on 2 of 13,787 pins (miss) | routed, sign-off run |
| Slew at SS | Liberty's 320 ps | 58 pins over, worst 438.7 ps (miss) | routed, sign-off run |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interfaces (`doc/interface.rst`) and the
  plan review table (`doc/design_review.rst`).
- RTL of every unit, frozen at `3647113`; our own macro models, the bit-true
  reference model and the self-checking testbench (12 runs, all passing),
  coverage (99.5% of lines, 99.1% of branches), the mutant bars, the
  four-state Icarus check, and the bench on the synthesized and final
  netlists (`gatesim`).
- Constraints for `func` and `shift` with every crossing bounded.
- The flow from synthesis to GDS, each stage a Tcl script that saves its
  database: floorplan, macros and pins, power grid, placement with ten scan
  chains, the clock tree with the skew schedule, repair at SS and FF, global
  routing, detailed routing, the timing ECO on the routed layout, fill and
  GDS (`make gds`), with `make signoff` for the whole sequence.
- A whole sign-off run of the routed block with its record in
  `runs/signoff.csv`: setup and hold in both modes at every corner, DRC,
  LVS, routing, IR drop, power, equivalence with the synthesized netlist and
  24 checks in all pass.
- The project's own checks, each shown to fail on a bad input: the floorplan
  and scan check (CI), the scan shift simulation, the clock script
  (insertion, port registers, skew, schedule) and the cell script (hold
  buffers, SLVT, utilization).

Open (`signoff/pending`):
- `crossings`: each reset synchronizer's first stage also feeds the flop
  that opens the port gate after reset (`released <= !stage1` in
  `ce_reset_sync`), so a metastable first stage could be seen two ways. This
  RTL defect was found by the first whole run after the freeze. The fix
  (`released <= !rst`) comes, as the plan's freeze rule says, as an ECO on
  the routed database with its RTL patch beside it, and has not been made.
- `rtl`: 6,408 of 11,811 registers were not shown equal to the RTL. Yosys
  widens unpacked register arrays (`group_word`, `pilot_word`, the CORDIC
  stages, `v_re` and others) into memories and maps them to flops named by
  memory word, so the netlist's `u_phase.group_word[1][0]` holds the RTL's
  `group_word[4][0]`. The 53 pairs that differ are such names, and the
  6,355 unmatched registers read them. Equivalence between the synthesized
  and final netlists passes. Synthesis must keep the RTL's element names,
  which needs a new synthesis and layout.
- `electrical`: 58 pins exceed the 320 ps slew limit at SS, and 33 ports
  meet logic without a buffer. The flow inserts no port buffers, and the
  ECO stage does not repair slew yet.
- `clocks`: two clock pins at the output FIFO see 63.2 ps of slew at TT,
  against 60 ps.
- The project's port-register window: 82 port registers arrive from 257.9
  to 323.7 ps at SS, below the 280 ps floor. The sign-off's own port check
  (within 30 ps of the mean) passes with 21.5 ps.
- Tie cells are spread one a load in the routing stage, and the FIFO macros
  are moved onto the M4 track grid there; both belong in the floorplan
  stages.
- Hand-off views (Liberty) of the block.

## Using it

The tools come with the machine: `signoff` (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs`, OpenROAD, Yosys with its built-in
slang front end, KLayout, Verilator and Icarus Verilog. `build/` may be a
link to a folder elsewhere.

| Command | What it does |
|---|---|
| `signoff run signoff/kittery_ce.toml --only lock,design,bench,coverage,mutants` | The test command: locked limits, design description, the 12 bench runs, coverage and mutants |
| `make synth` | ORFS synthesis to `build/synth/kittery_ce.v` |
| `make place` | Floorplan, macros and pins, power grid, placement with the scan swap and stitching |
| `make cts`, `repair`, `grt`, `route`, `eco`, `final` | The stages after placement, each from the one before |
| `make gds` | Everything to `build/pnr/11_final.gds` |
| `make picture` | The routing layers of the GDS drawn to `build/pnr/11_final_gds.png` |
| `make signoff` | Everything to GDS, then the whole sign-off run with `--record`, the scan shift simulation and the clock and cell scripts, each with its bad-input case (hours) |
| `make check-floorplan` | The floorplan and scan-chain check on the placed database (CI) |
| `make scan-sim`, `check-clocks`, `check-cells` | The project's own checks on the final layout, and `-bad` targets that must see them fail |
| `make congestion` | The routing demand map of the global route |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | What CI runs (`.ci/run`) |
| `tests/xcheck/run.sh` | Four-state Icarus run: no control output unknown after reset |

## Known weaknesses

- Three mutants survive the draw that passes both bars, and no input reaches
  them: the training estimator taking NOISE_VAR in every cycle (a training
  block cut by data clears every valid bit first), lane 3's product valid
  inverted and lane 1's busy flag stuck high (both only open a lane's clock
  gate, and the tracker counts lane 0's products).
- Seven entries of the sine and cosine table (23, 103, 128, 129, 166, 206,
  234) are not reached by the bench; coverage is still above both bars.
- The bench drives `presetn` low from time 0 without a falling edge, so in
  Verilator the reset synchronizer's asynchronous assertion is never seen at
  power-up.
- Races of the ordered FIFO reset that need a synchronizer to resolve late
  are not reachable in simulation with ideal two-flop synchronizers.
- At three lanes the weight banks need 160 words, more than one 128-word
  macro, and `ce_weight_ram` does not stack macros. Only four lanes are built.
- Yosys merges equal registers even under `keep`, so duplicated flops meant
  to split a fanout only stay apart when their inputs differ.
- The clock tree stage balances on placement parasitics. On the routed
  layout the spectrum columns came out 17.5 ps earlier than intended, within
  the 20 ps tolerance but close to it.
- `make signoff` has not run in one piece from a clean checkout. Its stages
  ran one by one in this pass, the layout stages in a second build folder
  while the first pass's database was taken through the ECO and final stages
  to try the sign-off's layout checks (`runs/routed.rst`).
- The stage picture of the final database draws filler cells like the north
  band's cells, so `runs/routed/route.png` (before fill) and the GDS picture
  are the ones to read.
- The routing demand map counts global-route guides against tracks, so its
  percentages are a proxy (peak 62.5%) while the router reports no overflow.
- The DRC deck ran on 90 of the die's 450 windows, as the sign-off samples
  them, and the macros have no layout of their own.
- The macros have a typical-only view, so every figure that rests on their
  timing is an estimate.
