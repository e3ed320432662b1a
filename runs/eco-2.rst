=====================================================
ECO run 2: make signoff-1.1 on closure run G's layout
=====================================================

ECO run 2 was ``make signoff-1.1 ECO_RUN="ECO run 2"`` from a clone of
``6f3e89c``, in a copy of closure run G's build: the patched copy and its
synthesis, the ECO stage, the final stage, the GDS, 1.1's views, every
project check of ``make eco-checks`` and the sign-off run of
``signoff/kittery_ce_1_1.toml`` with ``--record``, in one make. It checks
the fixes from the review of ECO run 1 (review rows 15 to 19) and that the
stage repeats. It is not the release run either: 1.0 was not rebuilt, so
this is not the clean ``make signoff`` of both releases that signs 1.1 off.

The stage
=========

make ran the ECO stage three times, each run a session of its own after the
last had ended (``eco_soft_symbol 3177 s``)::

   [WARNING FLW-0130] Run 1: u_train/g_sub\[1\].est_i\[38\]$_DFF_P_/SE has no access point; the stage must run again.
   [WARNING FLW-0130] Run 2: u_phase/theta_kept\[5\]$_DFFE_PP_/SE has no access point; the stage must run again.

The same two pins stopped the router as in ECO run 1, and the third run
routed with no violation. The final layout is ECO run 1's: its DEF and its
netlist are the same byte for byte, and so are the views, the marked picture
(``eco-1/final_gds_marked.png``) and the achieved offsets of the schedule
table, which now names this run. So every figure of ECO run 1 stands for
this run too, and the table of ``runs/eco-1.rst`` is not repeated here.

Worst paths through the new cells (``new_cone_paths.txt``, from the final
stage): setup slack at SS from 968.8 ps (``u_width_conv/out_data[26]`` to
``u_east/out_data[20]``), hold at FF from 55.2 ps (``out_data[70]`` to
``out_data[70]``).

Timing models against the block
================================

``make eco-port-arcs`` compared every port's arcs in 1.1's setup and hold
models with the block's own timing on the extracted layout, at SS and FF,
the latest path for setup and the earliest for hold (excerpts in
``port_arcs_ss.txt`` and ``port_arcs_ff.txt``)::

   PASS  853 arcs of 233 ports compared at SS, 0 optimistic or missing
   PASS  853 arcs of 233 ports compared at FF, 0 optimistic or missing

Every arc agrees with the block to the table's 0.1 ps. Ports that no register
reads (``paddr[1:0]``, ``pwdata[31:16]``) have no arc and are not counted as
missing, the resets have setup arcs only (the SDC makes their hold a false
path) and ``scan_en`` hold arcs only. 1.0's FF model, checked the same way
on this layout (``make eco-port-arcs-bad``), fails on 588 arcs, among them
hold at ``out_valid`` (model 168.9 ps, block 120.4 ps) and ``in_ready``
(373.6 ps against 321.0 ps) (``port_arcs_release_1_0_ff.txt``).

Checks
======

``make eco-checks`` passed (``own_checks.txt``): the clock script on 1.1's
layout and its three bad cases, the cell script and its bad case, the scan
shift simulation through all ten chains of the final netlist and its bad
case (chain 3 with a bypassed flop), the four-state run of the patched RTL,
the phase-register proof on the patched synthesis and its bad case, the
schedule comparison (1.1's groups and intended offsets equal 1.0's) and its
bad case, and the port comparison and its bad case.

The sign-off run of ``kittery_ce_1_1`` at the end of the make
(``signoff_run.txt``)::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  frozen       6 of 6 items passed, 410 s
   PASS  rtl          7 of 7 items passed, 1074 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kittery_ce_1_1: 30 passed; not applicable: antenna, levels, faults, record
   1.1: sign-off and the project's own checks passed

Its figures are ECO run 1's: hold 11.158 ps at FF, setup 24.475 ps at SS,
2,618 cells added, none removed, resized or moved, 5,318 nets rerouted,
187.7 mW, 1.76% IR drop, and the rows it wrote to ``runs/signoff.csv`` equal
those of ECO run 1. ``rebuilt`` compared the views that this run built with
the ones committed from ECO run 1, and they are the same. As in 1.0, 17 of
the ``rtl`` check's 43,930 compare points rest on its random cycles.

After the make, ``signoff run signoff/kittery_ce_1_1.toml --release`` on
the same build passed too (``signoff_release.txt``), with ``record``
comparing the run's figures with the rows just written::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kittery_ce_1_1: 31 passed; not applicable: antenna, levels, faults

``make eco-lanes`` at ``395f7ed`` ran the patched copy's bench at 3, 5 and
6 lanes, four tests each, and all passed (``lanes.txt``).

Not checked here
================

- 1.0 was not rebuilt: the run started from a copy of run G's build.
- As for ECO run 1: the models' output tables were compared at the SDC's
  5 fF only, the inputs have no slew axis, and the macros' typical-only
  views, sampled DRC and LVS by tracing stand as for 1.0.
