====================================================
Metal-only trial 1 (release 2.0, on a clean 2.0 build)
====================================================

The first run of the metal-only trial (``make r2-trial``'s parts) on 2.0's
final database. Not a release run and not ``make signoff`` in one piece:
2.0's build and the trial's parts ran as separate makes, and 2.0's own
sign-off run (round 3 of ``make signoff``) was not run. Tools: OpenROAD 26Q2,
Yosys 0.69, KLayout 0.30.8, signoff 1.6d. Eight threads for every flow
stage, four for the project's scripts.

2.0's build
===========

``make r2-build`` from a clean clone of ``24d908d`` into an empty build
folder, in one piece: 2.0 from synthesis to the final layout, its GDS and
picture, and its views (``stage_times.txt``, 3 h 51 min of stages). The
final stage read what development run 2's did (``runs/base-2.rst``):
139,800 cells, 58.84%, setup WNS 7.2 ps at SS, 0 slew and capacitance
misses, and every one of the seven views (LEF and the setup and hold Liberty
at SS, TT and FF) equals the committed ``views/2.0`` byte for byte. The
commits after ``24d908d`` change no input of this build.

The trial
=========

At ``8fd2565`` (the trial script reads each path's pins through its points),
on the same build folder: ``make r2-trial-layout``, then
``r2-trial-signoff`` beside ``r2-trial-timing`` and ``r2-trial-clocks``, and
``make r2-checks`` beside all of them.

The trial took a spare buffer into use on the worst setup path at SS
(``13_trial.rpt``, one routing run, 1,291 s)::

   Net u_phase/u_cordic/net20300 of the path to u_phase/u_cordic/up_stage[9]$_DFF_P_/D, path slack 7.2 ps at SS before
   Spare spare57_u_outfifo_buf0 (BUFx2_ASAP7_75t_L) drives 2 side loads on spare57_u_outfifo_buf0_out, 14.8 um from their middle
   Nets routed again: 3 (u_phase/u_cordic/net20300, spare57_u_outfifo_buf0_out, spare57_u_outfifo_lo)

The incremental router left 6 violations after its 0th iteration and none
after the 1st. The tie net's ``dont_touch`` was cleared for the change and
set again (review row 27).

The trial's sign-off run (``signoff run signoff/kittery_ce_2_0_trial.toml
--only frozen,equiv,rtl,timing``, ``signoff_verdicts.txt``) ended
``SIGNOFF FAIL`` on one item::

   FAIL  frozen       5 of 6 items passed, 273 s
           fail layer/M1: 2 changes: spare57_u_outfifo_buf0_out (VIA12 new at 204.525 152.865), u_phase.u_cordic.net20300 (VIA12 new at 199.593 153.315)
   SIGNOFF FAIL kittery_ce_2_0_trial (not signed off): 10 passed; failed: frozen; ...

The two new VIA12 lie on the M1 pins of a side load
(``u_phase/u_cordic/_8787_/A1``, now on the spare's output net) and of the
path's driver (``u_phase/u_cordic/load_slew20311/Y``): the trial removes
the routing of the nets it touches, and the router reached these two pins
at access points other than 2.0's, so each new via's M1 landing differs
from 2.0's M1. The configuration keeps M1 as 2.0 drew it, so this is a
miss. Everything else passed: base layers, ports, pins, pin order and
outline; ``equiv`` 6 of 6 against 2.0's synthesis; ``rtl`` 7 of 7; setup
+6.5 ps at SS and hold +11.4 ps across the timing groups; clock pin slew
and the other clock items 22 of 22.

Timing before and after, each mode and corner in a session of its own
(``grade/read_timing.tcl``, ``reads_summary.txt``): the trial costs the path
0.7 ps at SS (setup 7.16 ps on 2.0, 6.49 ps on the trial in ``func``); every
other reading is the same on both, hold 13.32 ps at FF at worst.

The clock script on the trial's layout (``make r2-trial-clocks``,
``clocks.txt``) passed every target with 2.0's figures: latest clk_core sink
348.7 ps at SS, the 82 port registers from 287.5 to 341.2 ps, skew outside
the schedule 57.2 ps at SS, offsets -59.4, -53.6 and -37.7 ps.

``make r2-checks`` on the same build, beside the trial: every check and
bad case passed ("The project's own checks passed on 2.0").

.. image:: trial-metal-1/trial_gds_spares.png

The trial's GDS with the spare groups marked (red in the lane strips, blue in
the north band); the change itself is a few wires near (205, 153) um.
