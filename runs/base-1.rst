==========================================
Release 2.0 development run 1 (production base)
==========================================

The first development run of release 2.0 took 1.1's function from synthesis
to a routed, filled and extracted layout at 800 ps with 81 spare groups, in
``build/2.0`` of a development build, at the commits between ``8e6e143`` and
``6c1145c`` (each stage's script as it stood when make reached it; the
changes are below). It decided the flavour pass of the repair stages, the
two-pass ECO and the fixed lane strips of the macro stage, and its layout
is not a candidate for release: its west and east pins are not 1.2's. The
figures come from the stage reports in ``runs/base-1/``.

Synthesis and placement
=======================

1.1's patched copy synthesized with the grade's SDC gave the same gates as
1.1's synthesis at 888.9 ps, 131,133 cells and 17,115.6 um2
(``synth_cells.txt``); only the netlists' source-path attributes differ. The
floorplan expects 52.87% at placement (``floorplan.txt``).

The first placement stopped in legalization (DPL-0017 on a lane 3 cell): each
spare group's 18 cells had been dropped at the centre of a register cluster,
where the strip was full. A group's centre now moves by up to 5 um to the
emptiest spot nearby. The second stopped in ``check_setup`` with 162
unclocked register pins: the insertion took signal pins only, and SDFHx1's
CLK is a clock pin. The same runs showed ``global_connect`` skipping
``dont_touch`` cells, so ``dont_touch`` is now set after it, when the spares
are fixed. The third placement passed: 81 groups (12 in each lane strip but
lane 3, which got one more for reach, and 32 in the north band), 1,458 cells,
1.01% of the standard-cell area, every register within 18.9 um of a spare
flop (``spares_insertion.txt``), and 53.41% utilization with the port buffers
and the spares (``5_place.rpt``).

Placed read
===========

With 1.0's repairs the read missed by 67.6 ps on 421 endpoints
(``placed_read_1.0_repair.rpt``), in the lanes' weight-to-product
multipliers, the training unit's twiddle paths, the pilot multiplier, the
CORDIC and the accumulator's select. An in-memory pass of flavour swaps alone
on that result, to a 20 ps margin, closed it at +17.4 ps for 1,011 more SLVT
cells (``flavour_pass_experiment.txt``)::

   start: WNS -67.6 TNS -8923.2 fail 421 SLVT 2369 of 135257 (1.75%) area 18236.7
   vt_swap: WNS 17.4 TNS 0.0 fail 0 SLVT 3380 of 135257 (2.50%) area 18236.7

Run ahead of the other moves, the same pass left -142.3 ps and the read ended
at -8.1 ps (``placed_read_swaps_first.rpt``). After them, on the third
placement, the read ended at -1.7 ps with one failing endpoint, the fan-out
of ``u_phase/from_acc`` into the CORDIC's first stage, and 2.49% SLVT
(``placed_read.rpt``), within the 40 ps gate.

Tree to route
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Utilization
     - Setup WNS at SS
     - Hold WNS at FF
     - Notes
   * - Tree
     - 409 s
     - 57.48%
     - -630.2 ps
     - -56.8 ps
     - before repair; every lane's spares on a free branch of their own
   * - Repair
     - 610 s
     - 58.31%
     - -20.3 ps, 4 endpoints
     - +10.0 ps
     - placement parasitics; ``from_acc`` into the CORDIC
   * - Global route
     - 588 s
     - 58.37%
     - -17.9 ps, 4 endpoints
     - +9.7 ps
     - no overflow; the CORDIC's carries
   * - Detailed route
     - 1,219 s
     -
     -
     -
     - 0 violations

ECO and final layout
====================

The routed layout read +4.2 ps of setup at SS and -1.1 ps of hold at FF on its
extraction, with 50 slew misses. The first ECO stage, as committed at
``8e6e143``, repaired hold to 15 ps on the extracted wires with the new nets on
estimates, and its final layout read +4.0 ps and 8.9 ps of hold at FF
(``eco_attempt1_11_final.rpt``), under the 10 ps goal, on the scan input of
``u_input/beat[5]``, whose new hold buffer had read 15 ps in the stage. The
resizer reported 250 hold buffers; the database held 3,221 new ones, since
its summary counts only the last pass's.

A margin of 20 ps in one pass asked for about 10,000 hold buffers, reached
the stage's buffer limit at 12.5 ps, and would have routed 20,608 nets again;
that run was stopped before routing. A flavour pass on setup under 10 ps was
added at the same time, but it found only the CORDIC's carry path at +4.2 ps,
whose cells were SLVT already, and swapped 3 cells.

The stage now runs two passes, each in sessions of its own
(``10_eco.rpt``). The second reads the first one's result extracted again,
and repaired 73 endpoints under 15 ps with 33 buffers (67 cells new or
resized, 130 nets routed again). The final layout still reads 8.9 ps at FF
on the same scan input, on the same path (``11_final_worst_hold.rpt``), which
the second pass had read at 13.6 ps after its repair without a buffer of its
own on that path. The likely cause, not traced, is that a buffer on the other
load of the launching flop's net moved that net from the extraction to the
resizer's estimate, which reads the path slower than the wires do.

::

   Stage 11_final
   Standard cells      19412.3 um2 (140145 cells)
   Utilization           58.93 %
   WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints
   Design rule misses: 0 slew, 0 capacitance
        4.1  u_phase/u_cordic/y_stage[78]$_DFF_P_/QN -> u_phase/u_cordic/y_stage[67]$_DFF_P_/D
   Hold WNS 8.9 ps, TNS 0.0 ps, 0 failing endpoints

So this run misses the hold goal at FF by 1.1 ps on one scan input, and its
setup margin at SS is 4.1 ps on the CORDIC's carries, no better than 1.2's.

The second pass now also gives a buffer of its own to each endpoint that
reads under the goal on the extracted wires before any repair, where its
setup slack is 30 ps or more, since the resizer's estimates cannot be
trusted there. It was tried on a copy, in a folder of its own, from this
run's routed database: the first pass came out as above, and the second
buffered 2 endpoints at their pins besides its 33 hold buffers (69 cells new,
134 nets routed again, 0 violations). The final stage then read +4.1 ps of
setup at SS and 11.5 ps of hold at FF (``eco_endpoint_buffers_pass2.rpt``,
``eco_endpoint_buffers_11_final.rpt``). No sign-off run was made on that
copy.

.. image:: base-1/final_gds_spares.png

The routed layout with the spare groups (red in the lane strips, blue in the
north band).

Sign-off run and checks
=======================

The whole sign-off run of ``signoff/kittery_ce_2_0.toml`` on this layout,
without ``--record``, into a folder of its own (23 minutes)::

   PASS  structure    7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  crossings    10 of 10 items passed, 174 s
   PASS  rtl          7 of 7 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 744 s
   PASS  slack        39 of 39 items passed, 890 s
   PASS  ir           2 of 2 items passed, 1363 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.008859 (at least 0.01)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kittery_ce_2_0: run once with --record, and commit it
   SIGNOFF FAIL kittery_ce_2_0 (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, levels, faults

The spare cells needed no entry: ``structure``, ``equiv`` and ``rtl`` passed
with the 162 spare flops and their constant inputs. Its figures: setup
+4.1 ps at SS, +152.2 TT, +209.2 FF (``shift`` +568.0 SS); hold +17.2 SS,
+10.4 TT, +8.9 FF; power 204.4 mW at TT (130.2 of it the macros', an
estimate); IR 1.91% (13.4 mV); leakage 2.53 mW at TT.

The clock script passed: latest sink 342.3 ps at SS, the 82 port registers
from 288.4 to 342.3 ps, skew outside the schedule 57.7 ps (49.6 at FF),
offsets -57.1, -48.6 and -40.0 ps against -60, -60 and -40. The cell script
passed: hold buffers 2.87% of the cell area (7,635 cells), SLVT 4.78% of the
cells, starting utilization 52.87%. The final spare census passed every
line and found the spares as inserted (0 removed, added, resized, moved or
retied), every spare flop 2 to 5 buffers below its unit's free branch, and
the worst register 18.9 um from a spare flop. The spares are 0.89% of the
final cell area. Standard cells leak 1.530 mW at SS (``read_timing.tcl``).

The LEF pin comparison with 1.2's abstract LEF failed on 118 of the west and
east pins, moved by 0.05 to 0.29 um: the lane strips came out one row
shorter than 1.0's (115.8 um against 116.1), and those pins start at the
strips' top. The macro stage now keeps 1.0's strips; a floorplan made so
matched 1.2's LEF on all 236 signal pins. The same comparison on the placed
database now runs in CI, and it fails on this run's placement.

The scan shift simulation first failed on the 162 spare flops, which sit
in no chain; it now reads the spare map, keeps the spare flops out and
fails if one sits in a chain. With the map, all ten chains shifted on this
layout's final netlist; without it, the run fails on the spare flops, as
``make r2-scan-sim-no-map`` expects. 1.0's, 1.1's and 1.2's scan
simulations passed again with the changed script on release run 1.2's
netlists.

Not run on this layout: the port comparison of the models, the scan shift
simulation's bypassed-flop bad case and the metal-only trial. The checks ran as direct
commands rather than through ``make r2-checks``, which would have rebuilt
the ECO stage after its script changed.
