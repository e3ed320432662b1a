=======================================
Routed pass: the first pass through GDS
=======================================

The frozen RTL of ``3647113`` (synthesis unchanged from :doc:`first-pass`),
taken from the floorplan to GDS and a whole sign-off run. The stages from
the floorplan to detailed routing ran with the flow of ``00dc1a7``, the ECO
stage with ``876e4da`` and the final stage with ``379364c``; the GDS, the
scripts and the sign-off run followed on the same files.
Each stage saved its database under ``build/pnr``; its report is kept in
``routed/``. Threads: eight for every flow stage, four for the project's
scripts.

What changed since the first pass, and why
==========================================

The first pass stalled in detailed routing with 16,164 violations after five
iterations. Reading the placement showed the cause: a band about 5 µm wide
at every macro column's pin edge was packed at full density (``place.png``
of :doc:`first-pass`), and the demand map peaked at 121% there.

* **Regions stop at the macro halos** (``flow/3_macros.tcl``). After global
  placement, 7,581 cells (1,030 µm²) lay on the lane macros and 643 on the
  FIFO macros: the global placer reads each region as one box and does not
  count fixed macros inside it, even with a region of three boxes (a probe
  gave the same 7,711 cells on the macros with one box or three). The
  legalizer then pushed those cells to the nearest free rows, which is the
  packed band. Each lane region now spans only the strip between its two
  columns' halos, and the north region stops at the FIFO column's halo.
  After global placement no cell lies on a macro, and no 2 × 10 µm bin is
  over 80% full (114 such bins before). The space above the macro columns
  and below the FIFO takes clock columns and repair buffers. With the
  strips narrower, the floorplan stage balances them at 116.6 µm tall, and
  every region is 60% full with the placer's two-site padding.
* **Routability-driven global placement** (``flow/5_place.tcl``), which
  inflates cells where the estimated demand exceeds the supply.
* **Routing resources** (``routing_resources`` in ``flow/common.tcl``): M2
  derated by 0.65 and M3 by 0.50, M4 to M7 by 0.15 (0.45 on M2 and 0.25
  elsewhere before), since M4 to M7 were under 14% used. A probe on the
  first pass's global-route database with these figures still converged to
  no overflow.
* **Setup repair at global route** (``flow/8_grt.tcl``), the worst tenth of
  the endpoints, as after the tree.
* **Trunk halves** (``flow/6_cts.tcl``): the root drives two buffers at the
  core's quarter points, each driving its half of the trunk. The lane 3
  weight column came from +45 ps late of its target to +20.7.
* **Stacked macros two M4 pitches apart** (``flow/3_macros.tcl``). Routed
  with abutting stacks, the router kept four M4 spacing violations to the
  last iteration, at each upper spectrum macro's ``rd_out[0]``: that pin
  lies 48 nm above the macro's edge, and the macro below is wide metal,
  which needs 72 nm. The 96 nm gap keeps the pins on the M4 tracks.
* **ECO stage** (``flow/10_eco.tcl``): setup at SS as well as hold at FF,
  by sizing and buffering only, with the nets of new and resized cells
  routed again. Extraction now runs in a session of its own
  (``flow/extract.tcl``): in the routing session it dropped the router's
  patches, and the ECO's detailed routing started from a million violations.
* **Clock nets named apart from their buffers**: the ECO's SPEF could not
  annotate over a thousand clock pins (STA-1652) where a buffer and the net
  it drives shared a name.
* **Final stage**: filler cells of every threshold flavour (fill with one
  flavour stopped with DPL-0050), no decap after routing.

Stages
======

============================== ======= ========= ========== ============== ===============
Stage                          Time    Cells     Util.      Setup WNS (SS) Hold WNS (FF)
============================== ======= ========= ========== ============== ===============
Placement (``5_place.rpt``)    632 s   117,950   53.13%     ideal clocks   
Clock tree (``6_cts.rpt``)     264 s   120,854   54.22%     unrepaired     
Repair (``7_repair.rpt``)      315 s   128,637   57.23%     -21.5 ps (1)   
Global route (``8_grt.rpt``)   577 s   128,840   57.28%     -0.9 ps (2)    +10.0 ps (2)
Detailed route (``9_route``)   1,383 s            0 violations
ECO (``10_eco.rpt``)           959 s                        +17.2 ps (3)   -4.2 ps before (3)
Final (``11_final.rpt``)       202 s   136,033   58.01%     +17.2 ps (3)   +1.2 ps (3)
============================== ======= ========= ========== ============== ===============

(1) placement parasitics, (2) global-route parasitics, (3) the flow's own
extraction. The final stage's cell count includes the tie cells that the
routing stage gives one to each constant load (805 TIEHI and 6,523 TIELO). After the tree the setup
misses with placement parasitics were -1,584 ps in the unrepaired netlist.

Global routing converged with no overflow (M2 52.4%, M3 40.8% of the
derated tracks). The demand map (``congestion.png``) now peaks at 62.5% of
the tracks of M2 to M7, against 121% in the first pass. Setup with
global-route parasitics was -66.2 ps before the stage's repair and -0.9 ps
after it, against -310.5 ps in the first pass.

Detailed routing took 23 minutes on eight threads (20.1 GB), against over
an hour for five iterations before (``route_iterations.txt``):

========= ============
Iteration Violations
========= ============
0         22,588
1         1,726
2         905
3         13
4         4
5         4
6         0
========= ============

The ECO found setup met at SS (+17.2 ps) and hold missed at FF by 4.2 ps on
28 endpoints, and mended them with 4 hold buffers and resized cells (23
cells new or resized, 46 nets routed again, ``eco.txt``). The layout of the
routing layers is ``final_gds.png`` (drawn from the GDS by
``scripts/layout_picture.py``) and the routed cells ``route.png``.

The project's scripts on the final layout
=========================================

``make check-clocks``, ``check-cells`` and ``scan-sim`` on
``build/pnr/11_final.odb`` with the final stage's SPEF
(``check_clocks.txt``, ``check_cells.txt``, ``scan_shift.txt``)::

   PASS  clk_core latest sink arrival 327.7 ps at SS (u_outfifo/entry_data[10]$_DFF_P_/CLK), at most 350
   FAIL  clk_core port registers (82) arrive from 257.9 ps (early) to 323.7 ps (late) at SS, within 280 to 350
   PASS  clk_core skew outside the schedule 42.6 ps at SS over 13376 registers (42.1 at FF), at most 80
   PASS  skew group spectrum_clk offset -77.5 ps at SS against -60.0 intended (within 20), -38.1 at FF, both within 120
   PASS  skew group weight_clk offset -62.7 ps at SS against -60.0 intended (within 20), -26.3 at FF, both within 120
   PASS  skew group fifo_wclk offset -35.2 ps at SS against -40.0 intended (within 20), -19.2 at FF, both within 120
   PASS  hold buffers 1.35% of standard-cell area (3525 cells, 257.0 of 19018.8 um2), under 10%
   PASS  SLVT 3.53% of standard cells (4800 of 136033), 3.78% of their area, at most 28% of cells
   PASS  starting utilization 53.04%, target 53 +- 1
   note  final utilization 58.01% (standard cells, taps and macros, without fill and decap)
   SCAN SHIFT PASS

``constraints/skew_schedule.csv`` now holds these achieved offsets. The
``-bad`` targets were run on the same layout and each failed as it must.
The port-register window is the one miss: 82 registers arrive from 257.9 to
323.7 ps at SS, and the early end lies 22 ps below the 280 ps floor.

Whole sign-off run
==================

``signoff run signoff/kittery_ce.toml -j 10 --record`` on the final
database and GDS took 26 minutes (``routed/signoff_run_1.txt`` keeps its
lines). It wrote ``runs/signoff.csv``. The verdict::

   SIGNOFF FAIL kittery_ce (not signed off): 24 passed; failed: rtl, crossings, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold pass in both modes at every corner, with the worst setup
slack +17.2 ps (``func``, SS) and the worst hold slack +1.2 ps (FF). DRC,
LVS (traced metal, since the kit has no LVS deck), routing (no router
marker, open or short), grid, IR drop (2.10%), power (190.2 mW, 121.5 mW of
it in the macros' Liberty), equivalence with the synthesized netlist,
gate-level simulation, structure, the SDC checks and the port skew
(21.5 ps against 30) pass. The worst setup and hold path of each mode and corner, taken from the run's
timing reports by ``scripts/worst_paths.py``, are in
``routed/worst_paths.txt``:

===== ====== ============ ============
Mode  Corner Setup ps     Hold ps
===== ====== ============ ============
func  SS     +17.2        +11.4
func  TT     +216.8       +11.0
func  FF     +270.5       +1.2
shift SS     +619.2       +11.4
shift TT     +704.8       +11.0
shift FF     +752.1       +1.2
===== ====== ============ ============

The four failures, each now a row in
``signoff/pending``::

   FAIL  crossings    9 of 10 items passed, 297 s
           fail reset/rst_core_n: presetn to u_rst_p.stage1: stage 1 of 2 (u_rst_p.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_rst_p.released, u_rst_p.rst, ...
   FAIL  electrical   10 of 13 items passed, 952 s
           fail slew/func/SS: 58 pins over; worst u_outfifo/entry_data[21]$_DFF_P_/D 0.4387 ns (at most 0.32), g_lane[1].u_lane/_3928_/Y 0.4314 ns (at most 0.32)
           fail port_buffers: 33 ports meet logic with no buffer or pad between: in_first, in_ready, in_train, out_credit, out_valid and 28 more
   FAIL  rtl          5 of 6 items passed, 980 s
           fail registers: 6408 of 11811 registers' next states differ from the RTL: u_phase.group_word[1][0], u_phase.group_word[1][10], ... and 6403 more
   FAIL  clocks       20 of 22 items passed, 1504 s
           fail slew/func/TT: 63.169 ps (at most 60), u_outfifo/entry_data[10]$_DFF_P_/CLK; 2 of 13787 pins over

The crossing failure is an RTL defect that the freeze let through: the
``released`` flop added to ``ce_reset_sync`` for ``in_ready`` takes
``!stage1``, so each synchronizer's first stage feeds two flops. It calls
for ``released <= !rst``, which under the freeze comes as an ECO on the
routed database (the flop's D taken from the ``rst`` flop's inverted
output) with its RTL patch beside it. The ``rtl`` failure comes from register names, not from a difference in
function. Yosys widens unpacked register arrays into memories
(``OPT_MEM_WIDEN`` in the synthesis log) and maps them to flops named by
memory word, so the netlist's ``u_phase.group_word[1][0]`` is driven by the
selection of pilots 32 to 39, which is the RTL's ``group_word[4][0]``, and
the check pairs the two by name. The same holds for ``pilot_word``, the
lanes' ``v_re`` and ``v_im``, the CORDIC stages, the divider's quotient and
the training rows. The 6,355 unmatched registers read these and could not be
proved. The three scalar registers among the 53 that differ
(``u_input.half_state[0]``, ``g_lane[0].u_lane.sw_valid``,
``u_phase.rot_r1``) were not traced. The fix is a synthesis step that keeps
the RTL's element names. The slew misses and
the unbuffered ports call for port buffers after the floorplan and a
``repair_design`` in the ECO stage. The two fast clock pins at the FIFO
need a stronger leaf or a smaller cluster in the FIFO's tree.

With those four rows in ``signoff/pending`` the run was repeated in full
with ``--record`` (30 minutes, ``routed/signoff_run_2.txt``). It gave the
same figures, so ``runs/signoff.csv`` is unchanged, and the verdict::

   SIGNOFF OPEN kittery_ce (not signed off): 24 passed; open: rtl, crossings, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before this run, a check of the first pass's layout (abutting stacks,
placement, macros, grid, antenna, routing, DRC and LVS only, with
``--only``) showed the same results for those checks apart from the four
M4 markers at the stacked spectrum macros, which the gap removed.

Not run or not judged here: hand-off views, which the block does not have
yet; DRC outside the 90 windows that the run sampled; the macros' own
layout, which does not exist.
