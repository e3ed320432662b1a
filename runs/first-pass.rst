=====================================
First pass: scan to GDS at RTL freeze
=====================================

The frozen RTL of ``3647113`` taken through every stage once, with the flow
of ``8f25140``: scan stitching in placement, the clock tree with its
schedule, repair at SS and FF, global and detailed routing, the hold ECO,
fill, GDS and a whole sign-off run. Each stage saved its database under
``build/pnr`` and its report is kept here.

Size and outline
================

Synthesis gave 134,282 cells (17,369 µm²) with 13,787 flops, and 117,951
cells (15,930 µm²) without ABC's buffers (``cells.txt``). At 53% starting
utilization and 1.4:1 the floorplan stage derives a core of 244.728 ×
174.690 µm (42,751.5 µm², die 249.048 × 179.010 µm), with the scan twins'
growth (1,004 µm² for 13,778 flops) and 5,617.9 µm² of macros counted. The
placed netlist, with its scan flops, measures 16,932.6 µm² of standard cells
and fills 53.1% of it with taps and macros. This is the outline to fix from here on.

=============================== ============ ==========================
Stage                           Cells        Utilization
=============================== ============ ==========================
Placement (``5_place.rpt``)     117,950      53.1%
Clock tree (``6_cts.rpt``)      120,876      54.2%
Repair (``7_repair.rpt``)       129,186      57.3%
Global route (``8_grt.rpt``)    129,752      57.5%
=============================== ============ ==========================

Scan
====

Placement swaps 13,753 flops for SDFH twins and stitches ten chains by
location: chains 0 to 7 on ``clk_core`` with 1,670 or 1,671 flops, chain 8
on ``clk_dec`` with 203 and chain 9 on ``pclk`` with 189. The 25
synchronizer first stages and the nine flops of the three reset
synchronizers stay out (``build/pnr/scan_excluded.csv``). The floorplan
check walks every chain from ``scan_out`` to ``scan_in`` and passes on this
placement.

Clock tree
==========

The tree came out of three runs of the tree stage. The first hung every
branch, gated or not, on one tree below its tap, and the groups ranged from
223 to 414 ps (``u_train`` behind its gate was the latest), so the
balancing chains lifted the whole block to about 415 ps. Driving each
clock gate straight from its tap, with SLVT tree buffers and gates, brought
the groups to 179 to 299 ps from the tree alone, and the chains level them
at 294 to 311 ps (``cts_groups.txt``)::

   Group g_lane\[3\].u_lane/u_cg/u_icg: mean register arrival 285.8 ps from the tree alone.
   Group g_lane\[3\].u_lane/u_cg/u_icg: mean register arrival 310.6 ps, 1 delay buffers.
   Group clk_core_free_u_rst_core: mean register arrival 296.7 ps, 6 delay buffers.

The weight columns were the hard part. Hung straight on the long wire from
the tap they came out 24 to 37 ps late of their -60 ps target with no delay
at all, and 35 to 83 ps late when the trunk buffer drove the pins. With a
leaf buffer beside the macros they land at -6 to +45 ps from the target
(lanes 2 and 3 worst), the spectrum columns within 16 ps and the FIFO
columns within 18 ps, all with placement parasitics. The rest of the
lateness is the trunk itself: one root buffer drives all taps along
245 µm of wire, so the east end is late before any tap. Splitting the trunk
at the root into an east and a west half is the next fix. The latest sink
at this stage is 355.6 ps (``cts_latency.rpt``), just over the 350 ps cap.

Repair and routing
==================

Repair mended 1,512 nets for slew and capacitance, took setup at SS from
-1,696 ps (unrepaired, propagated clocks) to -15.6 ps with placement
parasitics, and put in 3,942 hold buffers for 2,376 endpoints at FF. Global
routing converged with no overflow after 22 extra iterations, using 45% of
M2 and 35% of M3 (``8_grt.rpt``). With global-route parasitics the setup
misses come back to -310.5 ps over 553 endpoints, now in the lane weight
update (``step`` to ``step_im``, ``v_im`` to ``w_next_im``) rather than in
the tracker (``grt_worst_setup.rpt``). Hold at FF is met with 5 ps to spare.
The demand map (``congestion.png``, drawn by ``scripts/congestion_map.tcl``
from the route guides against the tracks of M2 to M7) is hottest in the
channels where a lane's weight column meets the next lane's spectrum column.

Clock and cell figures before routing
=====================================

The routed figures need the final database. The project's scripts were run
on the global-route database instead, the clock script with placement
parasitics written by ``estimate_parasitics``, so these are estimates
(``check_clocks_grt_estimate.txt``, ``check_cells_grt.txt``,
``skew_schedule_grt_estimate.csv``)::

   PASS  clk_core latest sink arrival 349.6 ps at SS (u_outfifo/entry_data[0]$_DFF_P_/CLK), at most 350
   FAIL  clk_core port registers (81) arrive from 253.8 ps (early) to 322.3 ps (late) at SS, within 280 to 350
   PASS  clk_core skew outside the schedule 57.3 ps at SS over 13376 registers (73.3 at FF), at most 80
   FAIL  skew group spectrum_clk offset -95.5 ps at SS against -60.0 intended (within 20), -57.7 at FF, both within 120
   PASS  skew group weight_clk offset -79.6 ps at SS against -60.0 intended (within 20), -47.8 at FF, both within 120
   FAIL  skew group fifo_wclk offset -67.8 ps at SS against -40.0 intended (within 20), -38.9 at FF, both within 120
   PASS  hold buffers 1.63% of standard-cell area (4194 cells, 305.7 of 18782.4 um2), under 10%
   PASS  SLVT 2.94% of standard cells (3818 of 129752), 3.09% of their area, at most 28% of cells
   PASS  starting utilization 53.04%, target 53 +- 1

These group figures are not trusted. The tree stage put the scheduled groups
within 16 ps of their targets (45 ps for the lane 3 weight pair), and here
they read 20 to 35 ps early. The SPEF written from this database could not be
annotated on the pins of the macro columns' buffers (STA-1652), because each
column's trunk buffer shares its name with a net until the final stage
renames it apart, so those wires carry no load here. Which registers set the
port window's early end was not traced. The scan shift simulation
passed on every chain of the repaired netlist (``7_repair``), with the SLVT
clock gates and the hold buffers in place::

   PASS  chain 7  clk_core  1671 flops, 1736 bits compared after 3406 edges
   PASS  chain 8  clk_dec  203 flops, 268 bits compared after 470 edges
   SCAN SHIFT PASS

Detailed routing
================

The first attempt stopped at 20% of the router's first iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net u_outfifo/_474_ in worker of routeBox ( 223440 167580 ) ( 227430 171570 ).

That net was a single TIEHI driving all 64 write-mask pins of the western
FIFO macro from the channel on its far side. The routing stage now gives
every tie load a cell of its own (805 TIEHI and 6,523 TIELO). The second
attempt stopped the same way on another pin of the same macro edge, and the
log showed why (``route_iterations.txt`` keeps the router's lines): all 210 pins of both FIFO macros were off the routing grid
(``DRT-0418``), while no lane macro pin was. The FIFO row is measured down
from the core's top edge, which left the macros 18 nm off the M4 tracks that
the lane macros stand on. The routing stage moves them down onto the grid,
and the third attempt found every pin. The macro stage should place them
there in the next pass, and the tie cells belong in the floorplan stage.

The third attempt ran its first iteration in 12 min 50 s on eight threads
(21.4 GB) and left 64,107 violations, two thirds of them on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   2543      0   1624      0   1106      0    221
   Metal Spacing      162   1622      0   3346      0    733      0    188
   Short                0   6484    418   3658     89   2126     40    289
   eolKeepOut           0  13758      0   5304      0   6021      0   1143

M2 carries 165 mm of the 761 mm of wire, beside 782,000 M2 to M3 vias, with
45% of its derated tracks used at global route. The later iterations closed
slowly, at 9 to 15 minutes each:

========= ============
Iteration Violations
========= ============
0         64,107
1         30,777
2         28,945
3         18,956
4         16,164
========= ============

The session ended during the fifth iteration, before the router converged, so there is no routed database, and the ECO, final,
GDS and sign-off steps did not run. For the next pass: derate M2 further in
global routing (the 0.45 adjustment leaves too much on it) and check pin
access on M2 before judging placement density.

Not run: the ECO, final and GDS stages, the whole sign-off run, the scan
shift simulation and the clock and cell scripts on a final layout, and
gate-level simulation.

The pass was finished, with the placement and routing fixes it called for, in :doc:`routed`.
