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

Run E is a ``make signoff`` from a clean clone of ``f89950a`` into an empty
build folder, with a new tree stage and a second reading of the clock groups
in the repair stage. Its ECO stage stopped on DRT-1231 and was changed, and
make went on in the same folder; its sign-off run and the project's scripts
then ran side by side on that build.

Run F is one ``make signoff`` from a clean clone of ``6565447`` into an
empty build folder, in one piece. It builds run E's layout again, byte for
byte, and its sign-off run ends ``SIGNOFF OPEN`` with ``rtl`` alone open,
as a limit of the sign-off command (a pending row that starts with
``tool:``), with the project's stand-in proof passing.

Run G is one ``make signoff`` from a clean clone of ``a7e3e64`` into an
empty build folder, in one piece, with the RTL's register arrays declared
packed. Its synthesized netlist and layout are run F's, and its sign-off run
ends ``SIGNOFF PASS``; ``signoff run --release`` passes on the same build.

Run A's layout left the clock pin slew at TT open, and 15 scan-chain ends
missed the port-register window. Run E closes both; its sign-off run and
run F's fail ``rtl`` alone, where the check does not prove 12 registers of
``u_phase`` on a netlist that is proved equal to run A's, which it passed.
Run G closes ``rtl`` in the RTL's declarations (section Run G). Release 1.0
is cut from run G, and the block is signed off.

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

Run E
=====

Run E is one ``make signoff`` from a clean clone of ``f89950a`` into an
empty build folder. Its RTL and its flow up to placement are run A's; the
tree and repair stages changed as below, each for a miss of run A.

* **Port search** (``flow/6_cts.tcl``): the tree stage's search for port
  registers left out every port whose name starts with ``scan_``. In the
  functional mode a chain's first flop still takes ``scan_in`` at its scan
  input and its last flop drives ``scan_out``, so the clock script counts
  both, and run A's 15 such flops on ``clk_core`` stayed in their units'
  trees, from 258.7 ps. Only ``scan_en`` is left out now, since it is free
  in the flow and reaches every scan flop. The search finds 81 port
  registers on ``clk_core``, 19 of them (on all clocks) reached only from a
  scan port.
* **Port parts**: one tree over a unit's free port registers spread the 44
  of ``u_input``, which lie along 127 µm of the edge, over 70 ps at SS
  (a trial of the tree stage), as wide as the window. A unit's free port
  registers are now cut in halves across their longer side until each part
  spans at most 40 µm, and each part has its own buffer, tree and delay
  chain: 21 parts and one copied clock gate. Each part also has its own
  tap on the trunk straight above it. With one tap a unit, the wire from
  the tap to a part's buffer ran up to 160 µm with 198 ps of slew at its
  end, and its estimated delay swung by 50 to 100 ps from one session to
  the next, so no balance held.
* **Leaf split**: the tree builder's clusters bound only its lowest level,
  and a net one level up that drives registers directly can spread far (the
  output FIFO's leaf over 75 µm in run A, 62.7 ps at TT). After the tree is
  built, a leaf whose slowest register sees more than 50 ps at SS on
  placement parasitics is cut in halves until each part spans at most
  40 µm, each part beyond the first on a copy of the leaf's buffer driven
  from the same net. In run E that is the same FIFO leaf (73.0 ps, four
  parts); the worst register clock slew then reads 39.2 ps at SS.
* **Chains in rounds**: the port groups' delay chains grow in rounds with
  one parasitics estimate a round, which took the tree stage from 38 to 9
  minutes with 22 port groups.
* **Clock groups read again** (``flow/clock_steps.tcl``, run by the repair
  stage): on placement parasitics a flavour change drops the estimate of
  the cell's nets until the next estimate. In a trial, the tree stage's
  flavour trim of one port part took the shared tap's wire out of the
  estimate, and the other parts of that unit read up to 100 ps early. The
  tree stage no longer trims by flavour. The repair stage reads each port
  group and each scheduled macro column once, in a session of its own,
  moves it by whole BUFx2 of its chain (16.8 ps each at SS) to within half
  a buffer of its target, and legalizes; the ECO stage trims by flavour on
  the extracted layout, as in run A, with the same code, now in
  ``flow/common.tcl``.

Stage times (eight threads): synthesis 270 s, floorplan 25, macros 17, power
grid 90, placement 568, tree 537, repair 393, global route 655, detailed
route 1,359. The placement and the stages before it are the same as run A's
by content. Global routing ended with no overflow (peak layer use 53.2% on
M2) and setup at -2.4 ps on one endpoint; detailed routing with no
violation after 2,324 in the first iteration.

The repair stage's reading of the clock groups (``7_repair_steps.log``)::

    Port group clk_core_free_ports_u_phase_6: 11.6 ps off the window's middle, -1 delay buffers
    Port group clk_core_free_ports_u_input_8: 14.8 ps off the window's middle, -1 delay buffers
    Port group clk_core_free_ports_u_rst_core_0: 20.7 ps off the window's middle, -1 delay buffers
    Macro column weight_clk_lane1: 16.7 ps off its offset of -60 ps, +0 delay buffers

Of the 22 port groups, 15 were within half a buffer (8.4 ps) and kept their
chains; seven lost one buffer. The nine macro columns kept theirs.

On the routed layout, before the ECO, the worst register clock pin slew at
TT is 31.3 ps (``clknet_3_3__leaf_clk_core_u_sched_free``, read with
OpenSTA at TT on the ECO stage's extraction of the routed database), against
62.7 ps in run A. The ECO stage's trim on the extracted layout then brought
every port group within 2.8 ps of the window's middle, the 81 port
registers together within 288.6 to 341.4 ps at SS, and every macro column
within 5.8 ps of its offset::

    Routed: setup WNS 21.3 ps at SS, hold WNS -5.3 ps at FF, 50 slew misses.
    Port group clk_core_free_ports_u_input_1: -22.3 ps off the window's middle, then -0.1 (290.0 to 339.7 ps), 4 flavour changes
    Port group clk_core_free_ports_u_input_2: -21.0 ps off the window's middle, then 1.4 (291.3 to 341.4 ps), 4 flavour changes
    Port group clk_core_free_ports_u_input_0: -7.6 ps off the window's middle, then -2.0 (288.6 to 337.4 ps), 1 flavour changes
    Macro column spectrum_clk_lane3: -22.7 ps off its offset of -60 ps, then -4.1, 3 flavour changes
    Macro column weight_clk_lane1: -16.8 ps off its offset of -60 ps, then 5.8, 2 flavour changes
    Trimmed clocks: setup WNS 24.6 ps at SS, hold WNS -5.4 ps at FF.
    [INFO RSZ-0032] Inserted 96 hold buffers.
    [INFO FLW-0091] 104 cells new or resized, 208 nets routed again.

The ECO's detailed routing then stopped in its second iteration::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/step_im\[2\]$_DFF_P_/SI does not have access point

the scan input of a lane 1 flop, whose net the ECO had not touched. A retry
in the same session (``d15919c``), which destroyed the wires of that cell's
nets and routed again, started from the first routing's half-done wires and
ended with 122 shorts after 64 iterations; that layout was not judged. The
stage now writes the cell to a list and runs again in a new session that
also clears every listed cell's nets (``f08d86d``).

In a new session the stage then cleared the nets of that cell with the 208
touched ones (212 in all), and its detailed routing ended clean after six
iterations (154, 6, 4, 1, 1, 0 violations). The final stage read setup
+24.6 ps at SS and hold +5.0 ps at FF on the extracted layout, with no slew
or capacitance miss; 134,850 cells, 57.86% utilization.

The commit ``7242ba5`` adds the views built from this layout and empties
the pending list. The whole sign-off run at ``7242ba5`` on this build, with
``--record`` (the tool's lines in ``closure_e/signoff_run_e.txt``), ended::

    PASS  clocks       22 of 22 items passed, 1351 s
    FAIL  rtl          5 of 6 items passed, 1126 s
            fail registers: 12 of 14512 registers' next states differ from the RTL: u_phase.acc_re[21], u_phase.acc_re[22], u_phase.acc_re[23], u_phase.acc_re[24], u_phase.acc_re[25] and 7 more
            note: 2 registers of the RTL have no partner: u_phase.total_re[21], u_phase.pair_re[1][18]
    SIGNOFF FAIL kittery_ce (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

Every other check passed: setup +24.6 ps at SS and hold +5.0 ps at FF (the
worst of both modes and every corner), the worst register clock pin slew at
TT 31.3 ps, skew at the port registers 17.0 ps, no pin over the slew or
capacitance limit, IR 2.05%, power 187.3 mW, DRC and LVS clean, and the
committed LEF and Liberty models equal to the ones built (``rebuilt``).
The ``rtl`` miss is new: the synthesized netlist is the same as run A's,
where this check proved every register (14,497 by proof and 17 by 20,000
random cycles), and the bench on run E's final netlist passes (``gatesim``,
24 of 24). The two RTL registers lie where synthesis merged equal
registers, and the check pairs them no longer; the 12 registers behind
them are those it cannot prove. What in run E's tree, repair or ECO stage
changed that is not found. ``signoff/pending`` now lists ``rtl`` with this
reason; the run with that row was not repeated.

``signoff run --release`` was started beside it with its own output
folder. The machine's memory limit killed the first attempt, and the second
was stopped by hand once ``rtl`` had failed, since the release bars cannot
pass with an open item.

The project's scripts, run side by side on the same build (``make -k`` of
the floorplan, clock and cell checks with their bad cases, and of the scan
shift simulation with its bad case), all passed, and every bad case failed
as it must (``closure_e/check_clocks_e.txt``, ``closure_e/check_cells_e.txt``,
``closure_e/scan_shift_e.txt``)::

    PASS  clk_core latest sink arrival 344.7 ps at SS (u_phase/pilot_word[1733]$_DFF_P_/CLK), at most 350
    PASS  clk_core port registers (81) arrive from 288.4 ps (early) to 341.2 ps (late) at SS, within 280 to 350
    PASS  clk_core skew outside the schedule 36.9 ps at SS over 13376 registers (41.8 at FF), at most 80
    PASS  skew group spectrum_clk offset -62.2 ps at SS against -60.0 intended (within 20), -34.1 at FF, both within 120
    PASS  skew group weight_clk offset -54.7 ps at SS against -60.0 intended (within 20), -27.2 at FF, both within 120
    PASS  skew group fifo_wclk offset -37.5 ps at SS against -40.0 intended (within 20), -26.9 at FF, both within 120
    PASS  hold buffers 1.61% of standard-cell area (4186 cells, 305.2 of 18952.3 um2), under 10%
    PASS  SLVT 2.46% of standard cells (3320 of 134850), 2.70% of their area, at most 28% of cells
    SCAN SHIFT PASS

How run E was run, plainly: ``make signoff`` from a clean clone of
``f89950a`` into an empty build folder stopped in the ECO stage; after the
ECO changes (``d15919c``, whose in-session retry left 122 shorts and was
not judged, then ``f08d86d``), ``make views picture congestion`` went on in
the same build folder, redoing the ECO stage and what follows it. The
stages before the ECO read the same files by content, so their databases
are those a clean run at ``f08d86d`` builds. The sign-off run and the
project's scripts then ran as separate commands, side by side, rather than
through ``make signoff``, to fit the session.

================================ ================================ ================================
Figure                           Closure run A                    Closure run E
================================ ================================ ================================
Sign-off checks failing          clocks (slew at TT)              rtl (12 registers not proved)
Cells in the final layout        134,447                          134,850
Setup, worst                     +25.3 ps (SS)                    +24.6 ps (SS)
Hold, worst                      +3.2 ps (FF)                     +5.0 ps (FF)
Clock pin slew at TT             62.7 ps on 6 pins                31.3 ps worst, none over
Latest clk_core sink             345.3 ps                         344.7 ps
Port registers at SS             258.7 to 345.3 ps (81)           288.4 to 341.2 ps (81)
Skew outside the schedule        58.1 ps                          36.9 ps
Spectrum, weight, FIFO offsets   -59.7, -58.3, -38.8 ps           -62.2, -54.7, -37.5 ps
Hold buffers, SLVT               1.55%, 2.58%                     1.61%, 2.46%
Power                            186.3 mW                         187.3 mW
IR drop                          2.03%                            2.05%
================================ ================================ ================================

Run F: one clean make signoff, and the rtl item
===============================================

The ``rtl`` miss of run E was read before run F (``closure_e/rtl_probe``):

* Run A's final netlist and run E's are equal. ``equal_netlists.sh`` cuts
  every flip-flop, clock gate and macro into inputs and outputs named by
  instance and pin (their scan and clock pins aside) and proves the miter
  with ABC: 27,757 cut points of the same names in each, ``UNSATISFIABLE``.
  The same script on run E's netlist with one XNOR2 of ``u_phase`` made an
  XOR2 finds the difference. The D-pin cone of ``u_phase/pair_re[18]``,
  the flip-flop holding the RTL's ``pair_re[1][18]``, has the same 36 cells
  in both.
* ``signoff run --only rtl`` on each stage's database of run E's build gives
  three verdicts: the floorplan database proves every register; placement,
  tree and repair leave 30 registers of ``u_train`` (``tw_w1``) with seven
  shift-register flops of ``u_train.g_sub[1]`` unpaired; global routing,
  detailed routing, the ECO and the final database leave the 12 of
  ``u_phase``. The stages add buffers, resize cells and swap like pins;
  none changes a register's next state, as the equal netlists show.

So the check's pairing of registers that synthesis merged or renamed
depends on netlist structure that no register's function depends on. This
is a limit of the sign-off command, not a design miss: ``rtl`` stays open in
``signoff/pending`` with a reason that starts with ``tool:``. The project's
stand-in, ``make check-phase-equiv`` (``scripts/phase_equiv``), proves the
344 register bits of ``u_phase``'s adder tree and accumulator (the 12 and
every register they read) equal between the RTL and the synthesized
netlist, by induction over their fan-in alone; the sign-off's ``equiv``
check, which passes, carries the synthesized netlist to the layout. The
stand-in fails as it must when one flip-flop of the synthesized netlist
reads the wrong bit of the sum. Synthesis itself is unchanged: the merge of
``total_re[21]`` into ``total_re[20]`` is Yosys's width reduction of a
register whose top bits are equal by sign extension. In a trial on a small
module, ``keep`` on the register did not stop it; ``keep`` on every
single-bit flip-flop did, but also kept a flip-flop that nothing reads, and
the synthesis scripts have no setting for either. Run A's check paired
these two registers on the same synthesized netlist.

Run F is one ``make signoff`` from a clean clone of ``6565447`` into an
empty build folder, started at 00:53 and not touched until it ended:
synthesis to GDS, the views, the whole sign-off run with ``--record``, and
the project's checks with their bad cases, the phase-register proof among
them. Its flow is run E's: every stage report, the views, the layout
pictures, the final netlist and DEF and the recorded figures came out byte
for byte the same as run E's (the synthesized netlist differs only in its
source-path attributes, the GDS only in its libraries' and cells' time
stamps),
including the ECO stage's second session after DRT-1231 on the same lane 1
flop. Stage times (eight threads): synthesis 290 s, floorplan 25, macros 16,
power grid 95, placement 577, tree 495, repair 348, global route 593,
detailed route 1,333, ECO 1,862 (both sessions), final 198.

Its sign-off run (``closure_f/signoff_run_f.txt``) ended::

    OPEN  rtl          5 of 6 items passed, 807 s
            fail registers: 12 of 14512 registers' next states differ from the RTL: u_phase.acc_re[21], u_phase.acc_re[22], u_phase.acc_re[23], u_phase.acc_re[24], u_phase.acc_re[25] and 7 more [open: tool: ...]
            note: 2 registers of the RTL have no partner: u_phase.total_re[21], u_phase.pair_re[1][18]
    SIGNOFF OPEN kittery_ce (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

Every other check passed, with run E's figures to the last digit: setup
+24.6 ps at SS and hold +5.0 ps at FF, worst clock pin slew at TT 31.3 ps,
IR 2.05%, power 187.3 mW, DRC and LVS clean, the committed views equal to
the ones built (``rebuilt``), and ``runs/signoff.csv`` unchanged by
``--record``. The worst setup and hold path of each mode and corner are in
``closure_f/worst_paths.txt`` (``scripts/worst_paths.py``).

The project's checks in the same make all passed, and every bad case failed
as it must (``closure_f/check_clocks_f.txt``, ``check_cells_f.txt``,
``scan_shift_f.txt``, ``phase_equiv_f.txt``); make ended "Sign-off and the
project's own checks passed"::

    PASS  clk_core latest sink arrival 344.7 ps at SS (u_phase/pilot_word[1733]$_DFF_P_/CLK), at most 350
    PASS  clk_core port registers (81) arrive from 288.4 ps (early) to 341.2 ps (late) at SS, within 280 to 350
    PASS  clk_core skew outside the schedule 36.9 ps at SS over 13376 registers (41.8 at FF), at most 80
    PASS  hold buffers 1.61% of standard-cell area (4186 cells, 305.2 of 18952.3 um2), under 10%
    PASS  SLVT 2.46% of standard cells (3320 of 134850), 2.70% of their area, at most 28% of cells
    SCAN SHIFT PASS
    PASS  every bit of the compared registers is proved equal to the RTL

The check script rewrote ``constraints/skew_schedule.csv`` with the same
offsets; only its header's commit changed.

``signoff run --release`` then ran on the same build with its own output
folder (``closure_f/signoff_release_f.txt``), beside the project's checks.
It passed 29 checks, ``record`` among them, and failed ``rtl``, since the
release bars take no open item::

    FAIL  rtl          5 of 6 items passed, 757 s
    SIGNOFF FAIL kittery_ce (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

Release 1.0 is cut from run F's layout: the best routed database, with
``rtl`` open for the reason above and every other check passing. Runs A to
F are the closure's attempts at ``SIGNOFF PASS``; E and F
each ended on this item alone.

Run G: packed register arrays, and SIGNOFF PASS
===============================================

Run F's reading of the ``rtl`` miss, a limit of the sign-off command alone,
was incomplete. The probes in ``closure_g/rtl_probe`` (``results.txt``) ran
the check on run F's own databases with the RTL changed, so that only the
RTL that the check reads differed:

* Every register that the check could not pair, in runs E and F and in the
  probes, sat in an unpacked array (``pair_re[1][18]``,
  ``u_train.g_sub[1].shift[15][4]``) or had been merged into one
  (``total_re[21]``). Synthesis (``read_slang --no-implicit-memories``)
  names such a flop by its flattened bit, ``pair_re[38]`` for the RTL's
  ``pair_re[1][18]``, while the check names the RTL's register by element.
* Giving the adder tree's total its exact width (21 bits at four lanes), so
  that no register copies another, moved the miss to 30 registers of
  ``u_train``, a unit the change does not touch.
* Declaring the five arrays that held unpaired registers packed made the
  check prove every register on run F's final, placement and global-route
  databases. With run E's RTL the same layout had given two different
  misses there: 30 registers of ``u_train`` after placement, the 12 of
  ``u_phase`` from global routing on.

The RTL now declares its register arrays packed (``e10f11d``), as arrays of
a signed element type where the elements are signed. A packed array is one
vector, so the RTL's register carries the netlist's flattened name. The
four-state Icarus run could not elaborate ``pilot_word``'s reset clear on a
packed array, so ``pilot_word`` stays unpacked (``a7e3e64``); a clear
written as a mask instead changed the synthesized ``u_phase`` by 215 cells.
Both commits leave the synthesized netlist as it was, line for line but for
its source attributes, and the bench, coverage, mutants, the lane counts 3,
5 and 6 (``closure_g/lanes.txt``) and the four-state run pass on them. The
plan's freeze record lists the change. The ``rtl`` row left
``signoff/pending``, which is now empty.

Run G is one ``make signoff`` from a clean clone of ``a7e3e64`` into an
empty build folder, started at 05:48 and not touched until it ended:
synthesis to GDS, the views, the whole sign-off run with ``--record``, and
the project's checks with their bad cases. Its layout is run F's: every
stage report, the final netlist and DEF, the views and the recorded
figures are byte for byte the same (the SPEF differs in its date line), with
the same ECO second session after DRT-1231. Stage times (eight threads):
synthesis 258 s, floorplan 24, macros 17, power grid 95, placement 582,
tree 425, repair 299, global route 518, detailed route 1,270, ECO 1,811
(both sessions), final 185, GDS 16, views 244.

Its sign-off run (``closure_g/signoff_run_g.txt``) ended::

    PASS  rtl          7 of 7 items passed, 892 s
            note: not a full proof: 17 of 43933 compare points rest on 20000 random cycles (u_phase.acc_im[0], u_phase.acc_im[1], u_phase.acc_im[2] and 14 more)
    SIGNOFF PASS kittery_ce: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure equals run F's: setup +24.6 ps at SS and hold +5.0 ps at FF,
worst clock pin slew at TT 31.3 ps, IR 2.05%, power 187.3 mW, DRC and LVS
clean, the committed views equal to the ones built, and
``runs/signoff.csv`` unchanged by ``--record``. The 17 compare points that
rest on random cycles are listed in ``closure_g/rtl_undecided.txt``: ten of
them, ``acc_re[0..4]`` and ``acc_im[0..4]``, are proved by the project's
phase-register proof; the other seven (``phi_kept[0]``, ``rot_phase[0]``,
``theta_kept[0]``, three of ``u_sincos``, ``u_regs.held_phase[0]``) are
proved by no check. The worst setup and hold paths of each mode and corner
are in ``closure_g/worst_paths.txt``.

The project's checks in the same make all passed, and every bad case failed
as it must (``closure_g/check_clocks_g.txt``, ``check_cells_g.txt``,
``scan_shift_g.txt``, ``phase_equiv_g.txt``); make ended "Sign-off and the
project's own checks passed", with run F's figures::

    PASS  clk_core latest sink arrival 344.7 ps at SS (u_phase/pilot_word[1733]$_DFF_P_/CLK), at most 350
    PASS  clk_core port registers (81) arrive from 288.4 ps (early) to 341.2 ps (late) at SS, within 280 to 350
    PASS  clk_core skew outside the schedule 36.9 ps at SS over 13376 registers (41.8 at FF), at most 80
    PASS  hold buffers 1.61% of standard-cell area (4186 cells, 305.2 of 18952.3 um2), under 10%
    PASS  SLVT 2.46% of standard cells (3320 of 134850), 2.70% of their area, at most 28% of cells
    SCAN SHIFT PASS
    PASS  every bit of the compared registers is proved equal to the RTL

The check script rewrote ``constraints/skew_schedule.csv`` with the same
offsets; only its header's commit changed. The layout, route and congestion
pictures in ``closure_g`` are byte for byte run F's, as is the small
picture that the README shows.

``signoff run --release`` then ran on the same build with its own output
folder (``closure_g/signoff_release_g.txt``), beside the project's checks,
started at 07:52 and ended at 08:24::

    PASS  rtl          7 of 7 items passed, 807 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kittery_ce: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is cut from run G. The block is signed off.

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
  (``closure/lanes.txt``) and again on the RTL of ``a7e3e64``
  (``closure_g/lanes.txt``), and the four-state Icarus run passed on both.
* The tree stage's flavour trim reads its groups a few ps off, since a
  flavour change drops the placement estimate of the cell's nets; the ECO
  stage trims again on extracted parasitics, which a flavour change keeps.
* The make of run A was stopped by mistake after ``check-clocks``; its last
  three targets (``check-clocks-bad``, ``check-cells`` and
  ``check-cells-bad``) then ran by hand on the same build.

