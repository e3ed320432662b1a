===========================================
Closure pass: clean make signoff and an ECO
===========================================

This pass fixes what the routed pass (:doc:`routed`) left open, each at the
stage where it starts, and builds the whole block with ``make signoff``.
Threads: eight for every flow stage, four for the project's scripts.

Run A is one ``make signoff`` from a clean clone into an empty build folder:
synthesis to GDS, the hand-off views, the whole sign-off run with
``--record``, the floorplan check, the scan shift simulation and the clock and
cell scripts, each with its bad-input case. The run started at ``a9fa494``,
and the two commits that followed changed only the ECO stage's script before
the run reached that stage, so its build is exactly that of ``27fa11f``. Its
sign-off run passed every check but one: the clock pin slew at TT was 62.7 ps
on six pins of one leaf net against 60.

Runs B, C and D are ``make signoff`` on copies of run A's build at later
commits, whose ECO stage also splits slow clock leaves. The stages up to
detailed routing are run A's, unchanged by content, so make started at the
ECO stage. None of them reached its sign-off run.

The block is not signed off. Run A's layout is the best routed database of
this pass and the one the release is cut from. Its sign-off leaves one check
open, the clock pin slew at TT, and one of the project's figures missed, the
port-register window of the 15 scan-chain ends.

Changes and their causes
========================

RTL and synthesis
-----------------

* ``crossings``: each reset synchronizer's first stage fed the ``released``
  flop as well as the second stage. ``released`` now follows ``rst``
  (``503cbbf``), so ``in_ready`` opens one core cycle later and still falls
  at once with ``rst_core_n``.
* ``rtl``: Yosys read unpacked register arrays as memories, widened them and
  named their flops by memory word (netlist ``u_phase.group_word[1][0]`` held
  the RTL's ``group_word[4][0]``), which left 6,408 of 11,811 registers
  unmatched. ``read_slang --no-implicit-memories`` (``503cbbf``) keeps every
  element's name. The ``rtl`` check passed on the new synthesized netlist
  before any layout (7 of 7 items, 617 s).
* Both changes went through a new synthesis and layout rather than an ECO on
  the old routed database, since the naming fix needs a new netlist anyway
  (the plan, section Freeze record). The outline stays at its frozen size.
  Synthesis gives 131,103 cells (134,282 before) with the same 13,787 flops.
* The lane range (``28d96f1``) changed ``ce_lane`` and ``ce_weight_ram``. At
  four lanes they elaborate to the same logic with the same register names,
  and this build was synthesized from them: its netlist is identical to the
  one synthesized from ``503cbbf``, and the tree stage reported the same
  figures to the 0.1 ps.

Layout
------

* **Port buffers** (``flow/5_place.tcl``): ``buffer_ports`` puts a
  ``BUFx4_ASAP7_75t_R`` on each of the 214 data ports, placed at its pin. The
  net between pin and buffer is marked so that repair keeps it. Marking the
  buffer itself stopped ``repair_design`` from buffering the nets it loads
  (RSZ-3006).
* **Slew** (``electrical``): the 58 pins over the 320 ps limit at SS in the
  routed pass lay on seven nets. Three were lane 1's symbols into the output
  FIFO and two were lane 0's held write data, each an ``INVx1`` driving a
  long wire. Two were in the training estimator, each an ``INVx1`` whose
  input is a tie cell, driving 24 loads within 30 µm: fanout on a constant
  net, which ``repair_design`` leaves alone. Repair now runs before the tree
  and keeps a fifth of the limit in hand after the tree and at global route;
  the ECO stage repairs design rules on the extracted layout and gives every
  inverter or buffer that drives a constant to more than four loads four
  times the drive (eight cells).
* **Clock slew at TT** (``clocks``): the tree's leaf clusters are held to 12
  sinks within 30 µm.
* **Port-register window**: the clk_core port registers (66 here) leave their
  units' trees for a group a unit (``u_input``, ``u_phase``,
  ``u_rst_core``), each with its own tap on the trunk, a tree below its
  buffer and a delay chain that sets the middle of its early and late SS
  arrivals to the middle of the 280 to 350 ps window. The derates alone
  spread one register's early and late arrivals over about 45 ps, so a
  group's window is about 65 ps wide against the 70 ps allowed. One strong
  buffer driving a group without a tree was worse (72 ps).
* **Skew schedule on the routed layout**: the ECO stage measures every port
  group and every scheduled macro column on the extracted layout and moves
  it back to its target by changing the threshold flavour of the buffers
  ahead of it (SLVT, LVT, RVT), which keeps every cell's footprint and every
  wire. A trial on the routed pass's database brought its spectrum column of
  lane 3 from 32.6 ps early to 3.5 ps late in four changes.
* **Tie cells and the FIFO's M4 grid**: the FIFO macros are placed on the
  lane macros' M4 track grid in the macro stage. Tie cells go in at the start
  of the tree stage, one a load, once the placement regions are off. Inside
  the placement stage the legalizer could not fit the 7,298 ties at the
  weight macros' pin edges with the regions on (DPL-0017), and with the ties
  in global placement the placer diverged (GPL-0305). The routing stage now
  only routes.
* **Outline**: the floorplan stage no longer sizes the core from the netlist
  but takes the frozen 244.728 × 174.690 µm core, whose 44,582 µm² die is now
  a locked goal.

Run A
=====

Stage times (eight threads): synthesis 357 s, floorplan 41, macros 24,
power grid 112, placement 659, tree 721, repair 361, global route 611,
detailed route 1,653, ECO 1,224, final 221, GDS 21. Global routing ended
with no overflow (peak layer use 53% on M2) and setup at -2.5 ps on five
endpoints, detailed routing with no violation after 22,905 in the first
iteration.

The ECO stage's report on the extracted layout::

    Before: setup WNS 25.4 ps at SS, hold WNS -0.8 ps at FF, 52 slew misses (extracted)
      Port group clk_core_free_ports_u_phase: -1.1 ps off the window's middle, then -1.1 (282.3 to 345.5 ps), 0 flavour changes
      Port group clk_core_free_ports_u_input: -6.6 ps off the window's middle, then -0.2 (284.3 to 345.2 ps), 1 flavour changes
      Macro column spectrum_clk_lane0: -27.9 ps off its offset of -60 ps, then -2.2, 3 flavour changes
      Macro column spectrum_clk_lane3: -35.3 ps off its offset of -60 ps, then 2.2, 4 flavour changes
      Macro column fifo_wclk_u_outfifo: 26.8 ps off its offset of -40 ps, then 1.1, 4 flavour changes
    After the trim: setup WNS 25.3 ps at SS, hold WNS -0.6 ps at FF
    [INFO FLW-0096] u_train/_17640_ drives a constant to 24 loads, now INVx4.
    [INFO FLW-0091] 80 cells new or resized, 160 nets routed again.

The sign-off run (the tool's lines in ``closure/signoff_run_a.txt``) ended
``SIGNOFF FAIL``, 24 passed. Crossings, ``rtl`` and electrical passed every
item and failed only on their pending rows, which the fixed checks no longer
need::

    FAIL  crossings    10 of 11 items passed, 232 s
            fail pending/*: nothing fails under the pending row kittery_ce:crossings: remove the row
    FAIL  rtl          7 of 8 items passed, 1043 s
            fail pending/*: nothing fails under the pending row kittery_ce:rtl: remove the row
            note: not a full proof: 17 of 43898 compare points rest on 20000 random cycles
    FAIL  electrical   13 of 14 items passed, 1107 s
            fail pending/*: nothing fails under the pending row kittery_ce:electrical: remove the row
    OPEN  clocks       20 of 22 items passed, 1729 s
            fail slew/func/TT: 62.678 ps (at most 60), u_outfifo/entry_data[30]$_DFF_P_/CLK; 6 of 13787 pins over

The six pins lie on one leaf net of the output FIFO's free-running write
registers, ``clknet_4_5__leaf_clk_core_u_outfifo_free``: a ``BUFx12f``
driving ten sinks from x = 112 to 187 µm, 17 fF of wire, 66 ps at the far
sink at SS. The tree builder's diameter bound of 30 µm did not hold for this
last cluster.

The project's scripts on the final layout::

    PASS  clk_core latest sink arrival 345.3 ps at SS (u_phase/sample_first$_DFF_P_/CLK), at most 350
    FAIL  clk_core port registers (81) arrive from 258.7 ps (early) to 345.3 ps (late) at SS, within 280 to 350
    PASS  clk_core skew outside the schedule 58.1 ps at SS over 13376 registers (42.7 at FF), at most 80
    PASS  skew group spectrum_clk offset -59.7 ps at SS against -60.0 intended (within 20), -31.6 at FF, both within 120
    PASS  skew group weight_clk offset -58.3 ps at SS against -60.0 intended (within 20), -23.8 at FF, both within 120
    PASS  skew group fifo_wclk offset -38.8 ps at SS against -40.0 intended (within 20), -22.7 at FF, both within 120

The 66 registers of the port groups land within 282.0 to 345.3 ps at SS
(174.5 to 219.6 at FF). The other 15 are the last flops of the scan chains,
which drive ``scan_out``: the tree stage's port search left the scan ports
out, and those flops stayed in their units' trees, the earliest at 258.7 ps.
The fix is to count ``scan_out`` in that search, which takes a new layout
from the tree on and did not fit in this pass.

The cell script passed (hold buffers 1.55% of cell area, SLVT 2.58% of
cells, starting utilization 52.86%), the floorplan check and the scan shift
simulation passed (``closure/scan_shift_a.txt``), and every bad-input case
of the four scripts failed as it must.

Before and after
================

================================ ================================ ================================
Figure                           Routed pass                      Closure run A
================================ ================================ ================================
Sign-off checks failing          rtl, crossings, electrical,      clocks (slew at TT)
                                 clocks
Cells at synthesis               134,282                          131,103
Cells in the final layout        136,033                          134,447
Final utilization                58.01%                           57.75%
Setup, worst of every mode and   +17.2 ps (SS)                    +25.3 ps (SS)
corner
Hold, worst                      +1.2 ps (FF)                     +3.2 ps (FF)
Slew at SS over 320 ps           58 pins, worst 438.7 ps          0 pins, worst 271.1 ps
Ports without a buffer           33                               0
Clock pin slew at TT             63.2 ps on 2 pins                62.7 ps on 6 pins
Latest clk_core sink             327.7 ps                         345.3 ps
Port registers at SS             257.9 to 323.7 ps (82)           282.0 to 345.3 ps (66 in groups),
                                                                  15 chain ends from 258.7 ps
Skew outside the schedule        42.6 ps                          58.1 ps
Spectrum, weight, FIFO offsets   -77.5, -62.7, -35.2 ps           -59.7, -58.3, -38.8 ps
Power                            190.2 mW                         186.3 mW
IR drop                          2.10%                            2.03%
================================ ================================ ================================

Runs B, C and D: the clock leaf split
=====================================

Each run split the slow leaf in the ECO stage: the sinks of a tree's leaf net
that lie over 20 µm from its driver move to a new buffer at their centre.

* Run B (``1f439af``) split every leaf whose sinks saw over 50 ps at SS. That
  caught the FIFO leaf, a root net of the FIFO tree and two nets of the port
  groups, whose sinks then came later than the trim had measured them with
  the new nets unextracted. The final stage read -9.8 ps of setup at SS on 23
  endpoints, from ``u_phase/sample_first``.
* Run C (``3d27171``) split only leaves over 60 ps outside the port groups,
  which is the FIFO leaf alone::

      [INFO FLW-0089] Leaf clknet_4_5__leaf_clk_core_u_outfifo_free: 66.0 ps at SS, 4 of 10 sinks moved to clk_leaf_split_0.

  Its final stage read setup +21.1 ps at SS but hold -6.8 ps at FF on two
  endpoints, from lane 1's ``sym_data[16]`` to
  ``u_outfifo/entry_data[36]``, a register behind the new buffer: the ECO
  repaired hold with 5 ps of margin while the new net had no extracted wire.
* Run D (``97d1292``) repaired hold with 15 ps of margin after a split. That
  added or resized 3,453 cells and reopened 6,812 nets, and the ECO's
  detailed routing stopped in its third iteration with DRT-1231, a pin
  without an access point.

None of the three reached a sign-off run, and the ECO stage is back to run
A's (``dcbc5e6``). The split belongs in the tree stage, before routing, where
its wires are estimated like every other and the repairs that follow see
them.

Final sign-off run
==================

A whole sign-off run of run A's build at ``77374b9``, whose flow is run
A's and whose pending list holds only the open items, ended
``SIGNOFF OPEN``: 29 passed, among them ``rebuilt`` (the committed LEF and
Liberty models equal the ones built from the layout) and ``record`` (every
figure within 2% of ``runs/signoff.csv``), with ``clocks`` open on the slew
at TT (the tool's lines in ``closure/signoff_final.txt``)::

    OPEN  clocks       20 of 22 items passed, 1525 s
    SIGNOFF OPEN kittery_ce (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, faults

Checked and not checked
=======================

* The Liberty models were read once against the block's own timing, on the
  routed pass's database: every input setup and hold arc equalled the data
  delay to its port register less that register's clock arrival, plus its
  setup or hold time, to 0.1 ps at SS and FF, and the clock-to-output tables
  lay 1.5 to 6.6 ps below the full design, which adds the pin's load through
  the driver's table alone. The models carry no OCV and take each
  clock-to-output as the latest path, also for hold. The closure run's
  models were built by the same script and not compared again.
* ``make lanes`` passed at 3, 5 and 6 lanes on ``27fa11f``
  (``closure/lanes.txt``), and the four-state Icarus run passed there.
* The tree stage's flavour trim reads its groups a few ps off, since a
  flavour change drops the placement estimate of the cell's nets; the ECO
  stage trims again on extracted parasitics, which a flavour change keeps.
* The make of run A was stopped by mistake after ``check-clocks``; its last
  three targets (``check-clocks-bad``, ``check-cells`` and
  ``check-cells-bad``) then ran by hand on the same build.

