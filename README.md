# Kittery-CE estimator slice

`kittery_ce` is one slice of the D-band backhaul modem's channel and
phase-noise estimator. It takes blocks of 960 subcarriers from the transform on
the west, learns an MMSE weight per subcarrier from each frame's training
block, tracks the common phase error from block to block with pilots and
first-pass decisions, and sends soft 64-QAM symbols to the decoder on the east
through a credit port. It is one flat ASAP7 block with four equalizer lanes
and 18 SRAM macros, built for 1.125 GHz at SS (0.63 V, 100 C).

![Placed layout after the clock tree](runs/first-pass/cts.png)

**Status: not signed off.** The RTL is frozen at commit `3647113` (declared
in `doc/plan.rst`). The first pass has taken it through scan stitching, the
clock tree with its skew schedule, repair at SS and FF and global routing
with no overflow. Detailed routing of that pass did not finish in the
session: after five iterations 16,164 violations remained (64,107 after the
first), mostly end-of-line keep-outs and shorts on M2, so there is no routed database, ECO, GDS or whole sign-off run
yet, and every layout, timing and deck check of the sign-off stays open in
`signoff/pending` with its current figure. Figures below come from the RTL of
`3647113` and the flow of `85f360c`, in the runs named in `runs/index.rst`.
The project's own clock and cell figures were taken on the global-route
database and are marked as estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at most 500 core cycles a block | 499.5 | bench `workload`, seed 1 |
| Pilot to R1 in every lane | at most 16 cycles | 16 (asserted in every run) | bench, all runs |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | `signoff --only coverage` |
| Macros placed | 18, 5,617.9 µm² | 18, 5,617.9 µm² | first-pass |
| Cells at synthesis | about 50,000 (estimate), sign-off ceiling 150,000 | 134,282 (13,787 flops) | first-pass |
| Starting utilization | 53% | 53.04% (core 244.728 × 174.690 µm) | first-pass, `check_cells` |
| Scan chains | 10, none ending on a synchronizer | 10 (8 × 1,670 or 1,671 on clk_core, 203, 189), shift simulation passes on the repaired netlist | first-pass |
| clk_core insertion | at most 350 ps | 349.6 ps latest sink at SS | first-pass, global route, placement parasitics (estimate) |
| Port registers | 280 to 350 ps | 253.8 to 322.3 ps (miss) | same (estimate) |
| Skew outside the schedule | at most 80 ps | 57.3 ps at SS, 73.3 at FF | same (estimate) |
| Scheduled offsets | within 20 ps of intent at SS, at most 120 ps | spectrum -95.5 (miss), weight -79.6, FIFO write -67.8 (miss) against -60, -60, -40; not trusted, see the run | same (estimate) |
| Hold buffers | under 10% of cell area | 1.63% | first-pass, global route |
| SLVT share | at most 28% of cells | 2.94% | first-pass, global route |
| Global-route overflow | 0 | 0 | first-pass |
| Setup at SS, global route | met | -310.5 ps, 553 endpoints | first-pass |
| Hold at FF, global route | met | +5.0 ps | first-pass |
| Setup and hold, routed, every mode and corner | met | not measured (detailed routing unfinished) | |
| Static IR drop | 3% a rail | not measured (no sign-off run yet) | |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interfaces (`doc/interface.rst`) and the
  plan review table (`doc/design_review.rst`).
- RTL of every unit, frozen at `3647113`; our own macro models, the bit-true
  reference model and the self-checking testbench (12 runs, all passing),
  coverage (99.5% of lines, 99.1% of branches), the mutant bars, and the
  four-state Icarus check.
- Constraints for `func` and `shift` with every crossing bounded.
- Synthesis, floorplan, macros and pins, power grid, placement with ten scan
  chains, the clock tree with the skew schedule, repair at SS and FF and
  global routing, each a Tcl stage that saves its database and has run on
  the frozen netlist. The detailed routing, ECO, final and GDS stages are
  written, and only detailed routing has run (unfinished).
- The project's own checks, each shown to fail on a bad input: the floorplan
  and scan check (CI), the scan shift simulation, the clock script
  (insertion, port registers, skew, schedule) and the cell script (hold
  buffers, SLVT, utilization).

Open:
- Detailed routing (M2 crowding, see `runs/first-pass.rst`), the ECO, final
  and GDS stages on this database, the whole sign-off run with its record in
  `runs/signoff.csv`, and the routed figures of every target.
  `signoff/pending` lists each check that waits for them.
- Port registers land from 253.8 ps at SS, below the 280 ps floor
  (placement-parasitic estimate on the global-route database). The scheduled
  groups read 8 to 36 ps early in the same estimate, which is not trusted
  (see `runs/first-pass.rst`). In the tree stage's own figures the lane 3
  weight pair is 45 ps late, because one root buffer drives the whole trunk;
  splitting the trunk at the root is the next change to the tree stage.
- Setup at SS misses by 310 ps with global-route parasitics, now in the lane
  weight update; the tracker's CORDIC paths follow.
- The FIFO macros are moved onto the M4 track grid in the routing stage; the
  macro stage should place them there.
- Tie cells are spread one a load in the routing stage; this belongs in the
  floorplan stage.
- Gate-level simulation, hand-off views (Liberty) and the outline fixed in
  the floorplan script.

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
- The clock tree stage balances on placement parasitics, and the routed
  offsets have not been measured yet.
- The ECO, final and GDS stages and the `make signoff` target are written
  but have not run, since the pass stopped in detailed routing. Of their
  parts only the shift simulation (on the repaired netlist) and the clock and
  cell scripts (on the global-route database) have been run.
- The routing demand map counts global-route guides against tracks, so its
  percentages are a proxy (peak 121%) while the router reports no overflow.
- The macros have a typical-only view, so every figure that rests on their
  timing is an estimate.
