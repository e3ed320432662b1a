=========================================================
Release run 1.1: one clean make signoff of both releases
=========================================================

Release run 1.1 is the run that signs release 1.1 off. It was one
``make signoff ECO_RUN="release run 1.1"`` from a clean clone of ``f57f157``,
with ``build/`` linked to an empty folder, run in one piece on 2026-12-26
from 17:58 to 21:26 UTC (3 h 28 min): release 1.0 from synthesis to GDS
and its views, then the patched copy, its synthesis, the ECO stage, the
final stage, the GDS and 1.1's views, the project's own checks on both
layouts with their bad cases, and the sign-off runs of
``signoff/kittery_ce.toml`` and ``signoff/kittery_ce_1_1.toml`` with
``--record``, in the three rounds that the Makefile describes. Threads: eight
for every flow and ECO stage, four for the project's scripts. After it,
``signoff run signoff/kittery_ce_1_1.toml --release`` ran on the same build.

Verdicts
========

Both sign-off runs of the make (``signoff_run_1_0.txt``,
``signoff_run_1_1.txt``) and the make's last line::

   SIGNOFF PASS kittery_ce: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS kittery_ce_1_1: 30 passed; not applicable: antenna, levels, faults, record
   Releases 1.0 and 1.1: sign-off and the project's own checks passed

The release bars on 1.1's configuration, after the make
(``signoff_release.txt``)::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kittery_ce_1_1: 31 passed; not applicable: antenna, levels, faults

The rows that both sign-off runs wrote to ``runs/signoff.csv`` equal the
committed ones (run G's for ``kittery_ce``, ECO runs 1 and 2's for
``kittery_ce_1_1``): the file is unchanged by the run.

Release 1.0 rebuilt
===================

Every database of 1.0 came out as closure run G's, byte for byte: the
floorplan, placement, tree, repair, global-route, detailed-route, ECO and
final databases (``.odb``) and the final netlist. The final SPEF differs only
in its ``*DATE`` line and the GDS only in the dates of its library and
structure records (same size, every other record equal). 1.0's ECO stage
ran its detailed routing twice, as in run G, after DRT-1231 on
``g_lane[1].u_lane/step_im[2]$_DFF_P_/SI``. Its sign-off figures are run
G's: setup +24.555 ps at SS, hold +4.983 ps at FF, 134,850 cells, 187.3 mW,
IR drop 2.05% (``report_1_0.txt``). Its own checks all passed and each
failed on its bad input (``own_checks_1_0.txt``).

The clock script, run by ``make own-checks`` with ``UPDATE_SCHEDULE=1`` as
in 1.0's release run, wrote 1.0's schedule table again in the clone. Its
achieved offsets came out as released; only its header line changed, to
name ``f57f157`` in place of ``a7e3e64``. That change is not committed: 1.0's
table stays as released. The same rewrite left the clone's tree modified
when 1.1's checks ran, so 1.1's table names ``f57f157-dirty``; it is
committed as the script wrote it. The clone's tree had no other change
(``git status`` after the make: these two tables only).

After the release, ``make own-checks`` was changed to leave 1.0's table
alone and compare it (``make check-schedule-1.0``, with a bad case that
moves one achieved offset by 0.1 ps). ``make own-checks`` at ``af4c939``
then ran in full on this run's build: every check passed, each bad case
failed as it must, the comparison passed, and the working tree stayed clean
(``own_checks_1_0_after.txt``).

Release 1.1: the ECO
====================

The ECO stage ran three times, each run a session of its own after the last
had ended (``eco_soft_symbol 2980 s``, ``stage_lines.txt``)::

   [WARNING FLW-0130] Run 1: u_train/g_sub\[1\].est_i\[38\]$_DFF_P_/SE has no access point; the stage must run again.
   [WARNING FLW-0130] Run 2: u_phase/theta_kept\[5\]$_DFFE_PP_/SE has no access point; the stage must run again.

The same two untouched pins stopped the router as in ECO runs 1 and 2, and
the third run routed with no violation. The stage's database, the final
DEF and netlist are those of ECO runs 1 and 2, byte for byte, and so are the
views, the port comparison tables, the marked picture and the achieved
offsets of 1.1's schedule table.

What was added, where and why (``12_soft_symbol.rpt``): the stage cut the
data input of each ``out_data[10k]`` register's enable mux from FIFO bit
``rd_data[10k]`` and fed it from four new RVT cells (an OR4 on bits 1 to 4,
an OR4 on bits 5 to 8, a NOR2 and an AO21 with bit 9 and bit 0), so that a
component of -512 is loaded as -511. The 32 cells sit next to their
registers in the east port's columns, at x 214 to 222 µm and y 120 to
151 µm, because those registers, their enable muxes and the width
converter's output registers that drive ``rd_data`` all sit by the east
edge, so the new wires are a few microns long. Hold repair to a 14 ps margin
on 1.0's SPEF at SS and FF together, with ``scan_en`` free, added 2,586
``BUFx2_ASAP7_75t_R``, each next to its load (1,973 on scan inputs). Every
cell of 1.0 was locked during legalization.

.. image:: release-1.1/final_gds_marked.png
   :width: 100%

The routed GDS, the new erasure-mark cells in red and the hold buffers in
blue (``final_gds_marked.png``, drawn by ``eco/marked_picture.py``).

The ``frozen`` check (``report_1_1.txt``, from the report of the
``--release`` run on the same build, since each sign-off run empties its
folder)::

   pass  ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   cells_added = 2618, cells_removed = 0, cells_resized = 0, cells_moved = 0, nets_rerouted = 5318

No cell of 1.0 was moved, so ``[frozen]`` lists no exception.

Worst paths through the new cells (``new_cone_paths.txt``, from the final
stage on the extracted layout)::

   setup    968.8  u_outfifo/u_width_conv/out_data[26]$_DFFE_PP_/QN -> u_east/out_data[20]$_DFFE_PP_/D
   hold      55.2  u_outfifo/u_width_conv/out_data[70]$_DFFE_PP_/QN -> u_east/out_data[70]$_DFFE_PP_/D

Before and after
================

Run G is release 1.0; this run's 1.0 sign-off gave the same figures. The 1.1
column is this run's.

========================================= ==================== ====================
Figure                                    Run G (1.0)          Release run 1.1
========================================= ==================== ====================
Setup, worst, SS                          +24.6 ps             +24.5 ps
Hold at SS, ``func`` and ``shift``        +5.5 ps              +17.8 ps
Hold at TT                                +6.4 ps              +15.9 ps
Hold at FF, ``func`` and ``shift``        +5.0 ps              +11.2 ps
clk_core latest sink at SS                344.7 ps             344.9 ps
Port registers at SS (81)                 288.4 to 341.2 ps    288.4 to 341.2 ps
Skew outside the schedule, SS (FF)        36.9 ps (41.8)       37.2 ps (41.9)
Offsets at SS: spectrum, weight, FIFO     -62.2, -54.7, -37.5  -62.3, -54.8, -37.6
Hold buffers, share of cell area          1.61%                2.58%
SLVT, share of cells                      2.46%                2.42%
Power                                     187.3 mW             187.7 mW
Static IR drop, worst rail                2.05% (14.3 mV)      1.76% (12.3 mV)
Cells (no fill), cell area                134,850, 18,952 µm²  137,468, 19,144 µm²
Utilization                               57.86%               58.31%
Clock pin slew at TT, worst               31.3 ps              31.4 ps
========================================= ==================== ====================

Timing figures come from the sign-off runs (``report_1_0.txt``,
``report_1_1.txt``: hold 0.017777 ns at SS, 0.015853 at TT, 0.011158 at FF
in both modes, against the goal of at least 0.010), the clock and cell
figures from ``check_clocks`` and ``check_cells`` (``own_checks_1_0.txt``,
``own_checks_1_1.txt``). The IR drop fell by 2 mV although no supply
changed; the cause was not found.

Checks of 1.1
=============

``make eco-checks`` passed (``own_checks_1_1.txt``): the clock script on
1.1's layout (insertion, port registers, skew, schedule) and its three bad
cases, the cell script and its bad case, the scan shift simulation through
all ten chains of the final netlist and its bad case, the four-state run of
the patched RTL, the phase-register proof on the patched synthesis and its
bad case, the schedule comparison (1.1's groups and intended offsets equal
1.0's) and its bad case, and the port comparison of 1.1's models and its bad
case on 1.0's FF model::

   PASS  853 arcs of 233 ports compared at SS, 0 optimistic or missing
   PASS  853 arcs of 233 ports compared at FF, 0 optimistic or missing
   FAIL  853 arcs of 233 ports compared at FF, 588 optimistic or missing

(the last is 1.0's FF model on 1.1's layout, ``port_arcs_release_1_0_ff.txt``:
hold at ``out_valid`` 168.9 ps in the model against 120.4 ps in the block).
The tables (``port_arcs_ss.txt``, ``port_arcs_ff.txt``) hold the first
ports' arcs and the worst difference of each port group.

In the sign-off run of 1.1: ``equiv`` 6 of 6 (final netlist against the
patched RTL's synthesis), ``rtl`` 7 of 7 (every register paired; 17 of
43,930 compare points rest on random cycles, as in 1.0), ``bench`` 17 of
17 on the patched copy, ``coverage`` 99.54% of lines and 99.05% of branches,
``mutants`` 30 of 30 and 17 of 20 in control logic (the same three
survivors as 1.0), ``gatesim`` 24 of 24 on the final netlist, ``rebuilt``
7 of 7 (the views built by the run equal ``views/1.1``), ``goals`` 5 of 5.

Not checked here
================

- The models' output tables were compared with the block at the SDC's 5 fF
  only, and the inputs have no slew axis.
- As for 1.0: the macros have typical-only timing views, the deck ran on
  its sampled windows (90 of 450), LVS traced metal to pins without an
  extracted device, and the kit has no antenna rules.
- The bench evidence that the new case fails on 1.0's RTL and passes on the
  patched RTL, with every other run unchanged, was taken in ECO run 1
  (``eco-1/bench_evidence.txt``) and not repeated here; this run ran the
  patched bench only.
- 1.1 at 3, 5 and 6 lanes (``make eco-lanes``) is not part of
  ``make signoff``; it passed at ``395f7ed`` (``eco-2/lanes.txt``).
