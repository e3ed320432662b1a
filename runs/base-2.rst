==============================================================
Release 2.0 development run 2 (the repairs of 277c1ce laid out)
==============================================================

The second development run of release 2.0 lays out the RTL of ``277c1ce``:
1.1's function with three repairs (a cut in the cycle of the last pilot, the
east port's credit at a count of 16, the R1 delivery check) and, in the
sign-off, the shift mode's timing of ``scan_en``. It ran in ``build/2.0`` of a
development build, from synthesis to the final layout and views at
``00e03d9``; the shift SDC of ``10cde4b`` and the ECO stage's passes 3 and 4
of ``e16b49a`` were then run on that build, from pass 2's database on. Each
stage's script is as it stood when make reached it. Tools: OpenROAD 26Q2,
Yosys 0.69, Verilator 5.046, KLayout 0.30.8, signoff 1.6d. Eight threads for
every flow stage, four for the project's scripts. The figures come from the
stage reports in ``runs/base-2/`` and from the sign-off runs named below.

In short: the layout routed clean with setup met at SS by 7.2 ps. Its first
sign-off run failed clock pin slew at TT and read hold at FF at 7.1 ps
against the goal of 10; the ECO stage's new passes 3 and 4 mended both, and
the sign-off run on their result passed every check, the hold goal at
11.4 ps among them (the third sign-off run below, ``SIGNOFF PASS``). The
project's own checks passed on the same layout (``make r2-checks``).

Synthesis and placement
=======================

The patched copy of ``277c1ce`` synthesized with the grade's SDC to 130,791
cells and 17,075.1 um2 with the same 13,787 flops as before
(``synth_cells.txt``): ``u_phase`` has 25,745 cells, 348 fewer than at
``d90337f``, and ``u_east`` 444, 36 more. Synthesis took 360 s.

Placement put 82 spare groups (12, 12, 13 and 12 in the lane strips, 33 in
the north band; 1,476 cells, 164 spare flops), one more than development run
1, since the insertion follows the placement, and reached 53.34% with the
port buffers (``5_place.rpt``, 735 s). The placed read passed its gate at
-30.4 ps on 13 endpoints, 12 of them the fan-out of ``u_phase/from_acc`` into
the CORDIC's first stage as in run 1 (``5_read.rpt``).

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
     - 572 s
     - 57.39%
     - -696.7 ps
     - -56.0 ps
     - before repair
   * - Repair
     - 972 s
     - 58.23%
     - -29.0 ps, 26 endpoints
     - +10.0 ps
     - placement parasitics; the CORDIC
   * - Global route
     - 935 s
     - 58.27%
     - -8.8 ps, 5 endpoints
     - +10.0 ps
     - no overflow (``congestion.png``)
   * - Detailed route
     - 1,799 s
     -
     -
     -
     - 0 violations

ECO and final layout
====================

Passes 1 and 2 (``10_eco.rpt``, 5,851 s together) read the routed layout at
+7.1 ps of setup at SS and -2.8 ps of hold at FF with 50 slew misses. Pass 1
inserted 3,271 hold buffers (3,281 cells new or resized, 6,472 nets routed
again); its detailed routing stopped twice on DRT-1231, on
``u_phase/pilot_word[1504]$_DFF_P_/SE`` and then ``spare52_u_phase_ff1/SE``,
and the third run routed clean. Pass 2 read +7.2 ps and +11.6 ps and added 13
hold buffers (34 nets routed again). The final stage then read +7.2 ps of
setup at SS (``u_phase/u_cordic/x_stage[72]`` to ``up_stage[9]``) and
14.6 ps of hold at FF, 139,749 cells and 58.83%.

The first sign-off run on that layout (``signoff run
signoff/kittery_ce_2_0.toml --record``, 33 minutes) ended ``SIGNOFF FAIL``:
27 checks passed, ``clocks`` failed and the hold goal stayed open::

   FAIL  clocks       20 of 22 items passed, 1696 s
           fail slew/func/TT: 109.17 ps (at most 60), u_outfifo/entry_data[10]$_DFF_P_/CLK; 3 of 13951 pins over
           fail slew/shift/TT: 109.17 ps (at most 60), u_outfifo/entry_data[10]$_DFF_P_/CLK; 3 of 13951 pins over
   OPEN  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.007107 (at least 0.01)
   pass  hold/func/FF: 0.007107 ns (at least 0), in_data[0] to u_phase/sample[0]$_DFF_P_/D

Both misses came from readings that the ECO stage does not make as the
sign-off does. The slew misses sit on one leaf of ``u_outfifo``'s free clock,
``clknet_4_1__leaf_clk_core_u_outfifo_free``: a BUFx12f at x = 183.5 um
drives seven registers from x = 60.4 to 208.7 um, and the three far ones read
109.2, 101.9 and 62.4 ps at TT. The stage reports judge slew against
Liberty's limits only. The hold miss is a port budget: the SDC's
``at_mean_arrival`` picks each port budget's reference pin from the clock
arrivals loaded when the SDC is read, and passes 1 and 2 read the SDC before
the extracted wires. Read after the wires in an FF session of its own, 46
endpoints lay under 13 ps, 45 of them behind ``in_data`` and one behind
``scan_en``, from 7.1 ps up.

Passes 3 and 4 (``flow2/10_eco_late.tcl``) make those readings one corner a
session, with the wires loaded first: hold at FF, register clock pin slew at
TT and setup at SS at each hold endpoint. A first trial of pass 3 alone
buffered the 46 endpoints and moved the leaf's three far pins onto a new
BUFx12f at their centre, (102.2, 118.8) um (47 cells, 82 nets routed again,
0 violations); its final stage read hold at FF at -0.1 ps on
``u_outfifo/entry_data[20]``, whose clock the split had delayed. So pass 4
reads pass 3's result in the same way and mends what pass 3 moved.

The committed passes (``e16b49a``, 2,219 s for both) then ran from pass 2's
database. Pass 3 came out as the trial had: the same 46 endpoints buffered
and the same leaf split, 47 cells new and 82 nets routed again, 0
violations. Pass 4 read 4 endpoints under 13 ps at FF and no clock pin over
50 ps at TT, and buffered all four (``10_eco.rpt``)::

   u_outfifo/entry_data[20]$_DFF_P_/D -0.06
   u_outfifo/entry_data[20]$_DFF_P_/SI 7.41
   u_phase/u_cordic/a_stage[23]$_DFF_P_/SE 12.12
   u_phase/u_cordic/a_stage[21]$_DFF_P_/SE 12.84

The final stage (179 s) read +7.2 ps of setup at SS and 13.3 ps of hold at
FF, with 0 slew and capacitance misses, 139,800 cells and 58.84%
(``11_final.rpt``)::

   Stage 11_final
   Standard cells      19371.5 um2 (139800 cells)
   Utilization           58.84 %
   WNS 7.2 ps, TNS 0.0 ps, 0 failing endpoints
        7.2  u_phase/u_cordic/x_stage[72]$_DFF_P_/QN -> u_phase/u_cordic/up_stage[9]$_DFF_P_/D
   Hold WNS 13.3 ps, TNS 0.0 ps, 0 failing endpoints

Against development run 1 (+4.1 ps, 8.9 ps at FF in sign-off, 140,145 cells,
58.93%) and release 1.2 (+4.5 ps, 13.5 ps, 137,511 cells, 58.31%), setup at
SS is 3 ps better, on the same CORDIC carry paths.

.. image:: base-2/final_gds_spares.png

The routed layout with the spare groups (red in the lane strips, blue in the
north band).

Sign-off run and checks
=======================

Three whole sign-off runs of ``signoff/kittery_ce_2_0.toml``, each with
``--record`` into a folder of its own, beside other work:

#. On the layout of passes 1 and 2 (33 minutes): ``SIGNOFF FAIL``, above.
#. On the layout of passes 3 and 4 (39 minutes): every check passed but
   ``goals``, which failed only because nothing failed any more under the
   pending row of the hold goal::

      PASS  clocks       22 of 22 items passed, 1998 s
      FAIL  goals        6 of 7 items passed, 0 s
              fail pending/hold_slack_ns: nothing fails under the pending row kittery_ce_2_0:goals:hold_slack_ns: remove the row
      SIGNOFF FAIL kittery_ce_2_0 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

#. On the same layout with the row removed (50 minutes), at ``e16b49a``
   with that row gone: ``SIGNOFF PASS`` (``signoff_verdicts.txt``)::

      PASS  goals        6 of 6 items passed, 0 s
      N/A   record       14 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS kittery_ce_2_0: 29 passed; not applicable: frozen, antenna, levels, faults, record

   Its 14 recorded figures are in ``runs/signoff.csv``.

Figures of the last two runs (``signoff_excerpt.txt``): setup +7.2 ps at SS
(the CORDIC's ``x_stage[72]`` to ``up_stage[9]``), +161.3 ps at TT,
+213.4 ps at FF, ``shift`` +578.5 ps at SS; hold +11.4 ps at SS
(``scan_in[2]`` to ``u_regs/count_train[30]`` SI), +12.4 ps at TT, +13.0 ps
at FF in ``func`` and +12.3 ps in ``shift``; clock pin slew at TT 34.6 ps
at worst; port skew 28.4 ps at SS on ``clk_core`` (at most 40); power
204.4 mW at TT (130.2 of it the macros', an estimate); IR drop 1.75%
(12.3 mV); coverage 100% of lines and branches; mutants 30 of 30 and 17 of
20; 0 router violations and 0 judged DRC markers.

``scan_en`` in the shift mode: the sign-off's timing table
(``timing/shift/*/sta.tsv`` of the run) holds 13,761 endpoints from
``scan_en``, each with a setup and a hold slack, at every corner
(``scan_en_shift.txt``).

``make r2-checks R2_RUN="development run 2"`` on the same layout, its
schedule table written (``constraints/skew_schedule_2_0.csv``):

- clocks: latest sink 348.7 ps at SS (``u_outfifo/entry_data[20]``, one
  of the three registers that pass 3 moved to a new leaf buffer), at most
  350; the 82 port registers from 287.5 to 341.2 ps; skew outside the
  schedule 57.2 ps at SS (46.8 at FF); offsets -59.4, -53.6 and -37.7 ps
  against -60, -60 and -40;
- cells: hold buffers 2.78% of the cell area (7,397 cells), SLVT 5.38% of
  the cells, starting utilization 52.79%;
- scan: all ten chains shift on the final netlist (8 of 1,670 or 1,671 on
  ``clk_core``, 203 on ``clk_dec``, 189 on ``pclk``), with the 164 spare
  flops and 34 synchronizer stages kept out;
- spares: the final census passed, every spare of the map in the database;
- the models: 859 arcs of 233 ports at SS and at FF, none optimistic or
  missing against the block's own timing (1.2's models had 853; the six more
  are ``scan_en``'s setup arcs);
- the abstract LEF matches 1.2's on all 238 pins, their directions, uses
  and 282 port shapes;
- the floorplan and scan check, the spare census, the schedule intent, the
  phase-register proof and the four-state run passed;
Each bad case failed as it must. In that make, the cell script's bad case
stopped on ODB-0373 (its hold buffers reached a spare flop's dont_touch D
net); after ``930c1c7`` it was run again alone on the same layout and
passed. An earlier ``make r2-checks`` on the layout of passes 1 and 2 had
shown that and a second bad case that counted run 1's 162 spare flops.

Not run on this layout: the metal-only trial (``make r2-trial``), ``make
signoff`` as 2.0's release run from a clean checkout, and ``signoff run
--release``. The bench at 3, 5 and 6 lanes ran on the RTL and the patched copy
(the bench commit ``babe9af``), not through ``make lanes``.
