==============================================================
Release run 1.2: one clean make signoff of the 1.25 GHz grade
==============================================================

Release run 1.2 is the run that signs release 1.2 off. It was one
``make signoff GRADE_RUN="release run 1.2"`` from a clean clone of
``9d2b562``, with ``build/`` linked to an empty folder, run in one piece on
2026-12-27 from 11:33 to 15:59 UTC (4 h 26 min), in the four rounds that the
Makefile describes: release 1.0 from synthesis to GDS and its views; 1.1's
patched copy, synthesis, ECO, final stage, GDS and views beside 1.0's own
checks; 1.2's ECO (``grade/speed_grade.tcl``), final stage, GDS and views
beside 1.1's own checks, then ``check-releases`` and its bad case; 1.2's
sign-off run of ``signoff/kittery_ce_1_2.toml`` with ``--record`` beside
``make grade-checks``. Threads: eight for every flow and ECO stage, four for
the project's scripts. After it, ``signoff run signoff/kittery_ce_1_2.toml
--release`` ran on the same build, with its own output folder so that the
make's sign-off reports stay.

Rounds
======

Each round under ``scripts/round.sh`` (``rounds.txt``); the peak counts
the machine's memory in use (MemTotal less MemAvailable, every 5 s):

.. list-table::
   :header-rows: 1

   * - Round
     - Wall time
     - Peak memory in use
     - Result
   * - 1: 1.0 build
     - 8,650 s
     - 42.7 GiB
     - 1.0 to GDS, picture, congestion map and views
   * - 2: 1.1 build, 1.0's own checks
     - 3,965 s
     - 25.6 GiB
     - every part passed
   * - 3: 1.2 build, 1.1's own checks, ``check-releases``
     - 1,786 s
     - 26.8 GiB
     - every part passed
   * - 4: 1.2's sign-off run, 1.2's own checks
     - 1,565 s
     - 31.9 GiB
     - ``SIGNOFF PASS``, every check passed

``build/logs/failed.txt`` stayed empty, and the make's last line was::

   Release 1.2: sign-off and the project's own checks passed; releases 1.0 and 1.1 rebuilt as released

The machine ran this make about 1.45 times slower than release run 1.1's in
the flow stages of round 1 (synthesis 390 s against 269, detailed routing
1,885 s against 1,265, 1.0's ECO stage 2,671 s against 1,811); 1.1's views
took the same time as there. Round 1's peak of 42.7 GiB was not traced to a
stage, since the sampler keeps only the peak. In that round 1.0's ECO stage
ran its detailed routing twice, after DRT-1231 on
``g_lane[1].u_lane/step_im[2]$_DFF_P_/SI`` as in run G and release run 1.1,
and its rerun starts from inside the first run's session; two such sessions
held 43 GB once before (README, Known weaknesses), so that rerun is the
likely place, not a measured one. Nothing else of the project ran
during rounds 1 to 3; the two reads of 1.2 below ran at the start of round 4
(four threads each, into a folder of their own), which costs the round time
only.

Verdicts
========

The sign-off run of the make (``signoff_run.txt``)::

   PASS  frozen       7 of 7 items passed, 314 s
   PASS  slack        39 of 39 items passed, 905 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kittery_ce_1_2: 29 passed; not applicable: lock, antenna, levels, faults, record

The clone lay in a folder with no locked copy of the limits beside it, so the
``lock`` check of the make's run had nothing to compare. The ``--release``
run was made from the same clone moved beside the locked copy, on the same
build (``signoff_release.txt``), where ``lock`` passed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 348 s
   PASS  slack        39 of 39 items passed, 904 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kittery_ce_1_2: 31 passed; not applicable: antenna, levels, faults

Its figures equal the make's run (``setup_slack_ns=0.004501``,
``hold_slack_ns=0.01347``, ``period_ns=0.8``, ``power_mw=203.49``), and
``record`` found its 16 main figures within 2% of 1.2's rows in
``runs/signoff.csv``. The
run took 25 minutes (16:04 to 16:29 UTC).

Releases 1.0 and 1.1
====================

1.0's and 1.1's final databases and netlists came out equal to release run
1.1's, byte for byte, and a copy of 1.1's netlist with one character changed
failed the comparison (``check_releases.txt``)::

   pnr/11_final.odb: OK
   pnr/11_final.v: OK
   eco/pnr/13_final.odb: OK
   eco/pnr/13_final.v: OK
   1.0's and 1.1's final databases and netlists equal those of release run 1.1
   eco/pnr/13_final.v: FAILED
   the release comparison failed on the changed netlist, as it must

1.1's ECO stage ran three times again (3,433 s in all), stopped twice by
DRT-1231 at the same two untouched pins as in release run 1.1
(``u_train/g_sub[1].est_i[38]`` and ``u_phase/theta_kept[5]``, scan enable
pins), and its third run routed clean. Both releases' own checks passed with
every bad case failing (``own_checks_1.0.txt``, ``own_checks_1.1.txt``).
1.0's: floorplan, scan shift through all ten chains, clock targets,
comparison with 1.0's schedule table, cell mix and phase-register proof.
1.1's: clock targets, cell mix, scan shift, four-state run, phase-register
proof, schedule intent, comparison with 1.1's schedule table and the port
comparison of 1.1's models. 1.0 and 1.1 were not signed
off again in this make (their sign-off runs stay in ``make signoff-1.0`` and
``signoff-1.1``); they are signed off by release run 1.1.

Release 1.2: the ECO
====================

The grade stage ran once (``grade_speed_grade 1213 s``) and routed with no
violation. Its report (``14_speed_grade.rpt``)::

   Release 1.1 at 800 ps      setup WNS   -64.4 ps, TNS  -19034.0 ps,  690 failing at SS; hold WNS   11.2 ps at FF
   After the flavour swaps    setup WNS   -48.2 ps, TNS    -266.6 ps,   21 failing at SS; hold WNS   11.2 ps at FF
   After register swaps (59)  setup WNS   -32.3 ps, TNS     -59.5 ps,    4 failing at SS; hold WNS    9.7 ps at FF
   After 2 chain bypasses     setup WNS   -16.5 ps, TNS     -16.8 ps,    2 failing at SS; hold WNS    9.7 ps at FF
   After sizing               setup WNS     8.1 ps, TNS       0.0 ps,    0 failing at SS; hold WNS    9.7 ps at FF
   After hold repair          setup WNS     8.1 ps, TNS       0.0 ps,    0 failing at SS; hold WNS   14.0 ps at FF

   Flavour swaps: 1681
   Resized: 8, new: 43, removed: 0

Its database, final database, final netlist and stage report are those of
grade ECO attempt 4 (``runs/grade-eco.rst``), byte for byte; the final SPEF
differs only in its date line, and so the views, the port tables, the marked
picture and the achieved offsets are attempt 4's too. The final stage's
extracted figures (``15_final.rpt``): setup WNS +4.5 ps at SS, hold +18.1 ps
at SS and +13.5 ps at FF, standard-cell leakage at SS 1.400 mW.

The ``frozen`` check against 1.1's final database (``signoff_excerpt.txt``)::

   pass  ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   pass  listed: 0 frozen.except names that match no change
   cells_added = 43, cells_removed = 0, cells_resized = 1689, cells_moved = 3, nets_rerouted = 3224
   note: placement: frozen.except allows 3 changes

The 43 added cells are 41 hold buffers and 2 bypass buffers; the 1,689
resized are the 1,681 flavour swaps (59 end registers among them) and 8
upsized cells, of which the 3 that moved are the ``[frozen]`` exceptions.

.. image:: release-1.2/final_gds_marked.png
   :width: 100%

The routed GDS with the swapped (green), resized (red) and added (blue)
cells marked (``final_gds_marked.png``, ``grade/marked_picture.py``).

Before and after
================

Release run 1.1's column is that run's (``runs/release-1.1.rst``); the 1.2
column is this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 1.1 (1.1)
     - Release run 1.2 (1.2)
   * - Setup at SS, ``func``, clk_core at 888.9 ps
     - +24.5 ps (sign-off)
     - +87.9 ps (``read_888_ss.txt``)
   * - Setup at SS, ``func``, clk_core at 800 ps
     - -64.4 ps, 690 failing (``runs/grade-read.rst``)
     - +4.5 ps (sign-off)
   * - Setup at TT / FF, ``func``; ``shift`` at SS
     - +193.6 / +251.4 ps; +650.2 ps (at 888.9 ps)
     - +149.2 / +207.0 ps; +561.6 ps
   * - Hold at SS / TT / FF, both modes
     - +17.8 / +15.9 / +11.2 ps
     - +18.1 / +16.3 / +13.5 ps
   * - clk_core latest sink at SS
     - 344.9 ps
     - 345.2 ps
   * - Port registers at SS (81)
     - 288.4 to 341.2 ps
     - 288.4 to 341.2 ps
   * - Skew outside the schedule, SS (FF)
     - 37.2 (41.9) ps
     - 37.4 (42.5) ps
   * - Offsets at SS (intent -60, -60, -40)
     - -62.3, -54.8, -37.6 ps
     - -62.4, -54.9, -37.7 ps
   * - Hold buffers, share of cell area
     - 2.58%
     - 2.59%
   * - SLVT, share of cells
     - 2.42% (3,320 of 137,468)
     - 3.64% (5,007 of 137,511)
   * - Leakage, standard cells, TT / SS
     - 0.150 / 1.310 mW
     - 0.170 / 1.400 mW
   * - Leakage with the macros, TT (sign-off)
     - 2.49 mW
     - 2.51 mW
   * - Power, TT, workload at the SDC's clock
     - 187.7 mW at 888.9 ps
     - 203.5 mW at 800 ps
   * - Static IR drop, worst rail
     - 1.76% (12.3 mV)
     - 1.95% (13.7 mV)
   * - Cells (no fill), cell area
     - 137,468, 19,143.8 µm²
     - 137,511, 19,147.6 µm²
   * - Utilization
     - 58.31%
     - 58.31%
   * - Bench, core cycles a block
     - 499.5
     - 499.5

The 1.2 timing figures come from the make's sign-off run
(``signoff_excerpt.txt``: ``setup_slack_func_SS_ns=0.004501``,
``hold_slack_func_FF_ns=0.01347``, ``hold_slack_ns=0.01347`` against the goal
of at least 0.010, ``period_ns=0.8`` against at most 0.800); clock and cell
figures from ``check_clocks`` and ``check_cells`` (``own_checks_1.2.txt``);
the standard cells' leakage at TT and SS and the setup at 888.9 ps from
``grade/read_timing.tcl`` on the final database and SPEF (``read_800_tt.txt``,
``read_888_ss.txt``), each corner in a session of its own. 1.1's TT, FF and
``shift`` setup figures are release run 1.1's sign-off
(``runs/release-1.1/report_1_1.txt``), and its standard-cell leakage is the
read of 1.1 in ``runs/grade-eco.rst``. Power, IR drop, the
leakage with the macros and every macro path's slack rest on the macros'
typical-only view and are estimates.

Worst paths at 800 ps
=====================

From the sign-off run's timing reports (``worst_paths.txt``,
``scripts/worst_paths.py``), ``func`` at SS::

   setup   +4.5 ps  u_rst_core/rst$_DFF_PN1_/QN -> u_outfifo/wr_free[6]$_SDFF_PP0_/D
   hold   +18.1 ps  u_phase/pilot_word[1055]$_SDFF_PP0_/QN -> u_train/nv_delay[16]$_DFF_P_/SI

and at FF, hold +13.5 ps from ``g_lane[0].u_lane/u_product/out_re[0]`` to
``u_phase/entry_re[62]``. The next setup paths are the weight macros' write
masks in lane 1 (+6.0 ps, on the macros' typical view, ``15_final.rpt``).
The file holds each mode and corner's worst setup and hold path with both
clock paths.

Checks of 1.2
=============

``make grade-checks`` in round 4 passed (``own_checks_1.2.txt``): the clock
script on 1.2's layout (insertion 345.2 ps, port registers 288.4 to
341.2 ps, skew 37.4 ps, each offset within 20 ps of intent) and its bad
cases, the cell script (hold buffers 2.59% of cell area, SLVT 3.64% of
cells) and its bad case, the scan shift simulation through all ten chains of
the final netlist and its bad case, the four-state run, the schedule-intent
comparison and its bad case, and the port comparison of 1.2's models and its
bad case on 1.0's FF model::

   PASS  853 arcs of 233 ports compared at SS, 0 optimistic or missing
   PASS  853 arcs of 233 ports compared at FF, 0 optimistic or missing
   port_arcs failed on release 1.0's FF model, as it must

(594 lines of 1.0's FF model fail against 1.2, such as hold at ``out_valid``
168.9 ps in the model against 120.4 ps in the block). The tables are
``port_arcs_ss.txt`` and ``port_arcs_ff.txt``.

In the sign-off run: ``rebuilt`` 7 of 7 (the views that the make built equal
``views/1.2``), ``equiv`` 6 of 6, ``rtl`` 7 of 7 (17 of 43,930 compare
points rest on 20,000 random cycles, as in 1.0 and 1.1), ``bench`` 17 of 17,
``coverage`` 99.67% of lines and 99.32% of branches, ``mutants`` 30 of 30 and
17 of 20 in control logic, ``gatesim`` 24 of 24 on the final netlist,
``drc``, ``lvs``, ``routing``, ``grid``, ``ir``, ``power`` and the timing
groups all passed, ``goals`` 6 of 6.

1.2's schedule table
====================

The clock script wrote ``constraints/skew_schedule_1_2.csv`` again in the
clone. Its achieved offsets came out as committed; only the header changed,
to name release run 1.2 and ``9d2b562``. It is committed as the script wrote
it. The clone's tree had no other change (``git status`` after the make:
this table only).

Not checked here
================

- 1.0 and 1.1 were not signed off in this make; their final databases and
  netlists were compared with release run 1.1's, which signed them off.
- The make's own sign-off run had no locked copy of the limits to compare
  (``lock`` not applicable); the ``--release`` run compared it.
- 1.2's models were compared with the block at the SDC's 5 fF load only, and
  the inputs have no slew axis.
- As for 1.0 and 1.1: the macros have typical-only timing views, the deck
  ran on its sampled windows, LVS traced metal to pins without an extracted
  device, and the kit has no antenna rules.
- Flat timing of 1.2 in a chip was not run.
- The empty-path fallback of the clock and cell scripts was fixed after this
  run (``edba88c``); the run itself passed every path explicitly. The
  changed scripts and their new bad cases then ran on this run's build
  (``empty_path_checks.txt``): the good checks gave this run's figures, each
  bad case failed as it must, the new one with ``input FINAL_DB is set but
  empty``.
