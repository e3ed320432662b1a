==================================================
ECO run 1: release 1.1 on closure run G's layout
==================================================

ECO run 1 was the first run of release 1.1's ECO stage, a development run
on a copy of closure run G's build (1.0's final database, byte for byte the
released layout). The stage script ran from a working copy that became
``769e536``, except that a run meeting DRT-1231 started the next run from
inside its own session. The final stage, the GDS, the views, the sign-off
run of ``signoff/kittery_ce_1_1.toml`` and most of the project's checks then
ran from ``45daa9b`` to ``6f3e89c``. It is not the release run: release 1.1
is signed off only by one clean ``make signoff`` of both releases.

What the stage did
==================

The stage cut the data input of each ``out_data[10k]`` register's enable mux
from FIFO bit ``rd_data[10k]`` and fed it from four new RVT cells (an OR4 on
bits 1 to 4, an OR4 on bits 5 to 8, a NOR2 and an AO21 with bit 9 and bit 0),
so that -512 is loaded as -511. The 32 cells were legalized next to their
registers in the east port's columns, at x 214 to 222 µm and y 120 to 151 µm
(``12_soft_symbol.rpt``, red in the picture below). We put them there
because the registers, their enable muxes and the width converter's
output registers that drive ``rd_data`` all sit by the east edge, so the
new wires are a few microns long.

Hold was then repaired to a 14 ps margin on 1.0's SPEF at SS and FF
together, with ``scan_en`` free::

   [INFO FLW-0120] Release 1.0: setup WNS 24.6 ps at SS, hold WNS 5.0 ps at FF.
   [INFO RSZ-0046] Found 2591 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2586 hold buffers.
   [INFO FLW-0126] After repair: setup WNS 24.6 ps at SS, hold WNS 14.0 ps at FF (estimate).
   [INFO FLW-0128] 2618 cells new or resized (2618 new), 5256 nets routed again.

All 2,586 buffers are ``BUFx2_ASAP7_75t_R``. They drive 1,973 scan inputs,
183 gate inputs, 5 flop data inputs and 460 other hold buffers, spread over
the four lanes (333 to 360 each), ``u_train`` (339), ``u_phase`` (296) and
the small units (blue in the picture). The repair put each one where the
resizer chose, next to its load, and legalization moved no cell of 1.0.

Detailed routing stopped twice with DRT-1231 on pins of cells that the ECO
did not touch, and the third run finished with no violation
(``stage_lines.txt``)::

   [ERROR DRT-1231] Pin u_train/g_sub\[1\].est_i\[38\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_phase/theta_kept\[5\]$_DFFE_PP_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 0.

The first two runs each waited, with their database loaded, for the run they
had started, and the kernel killed the second (out of memory, 43 GB in two
routers). The third run went on alone and wrote the database. The stage is
now driven by make, one run after another (review row 15).

.. image:: eco-1/final_gds_marked.png
   :width: 100%

Results
=======

The sign-off run of ``kittery_ce_1_1`` on this layout, with the views built
from it (``signoff_run.txt``)::

   PASS  frozen       6 of 6 items passed, 367 s
   PASS  rtl          7 of 7 items passed, 1158 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kittery_ce_1_1: 30 passed; not applicable: antenna, levels, faults, record

The ``frozen`` figures: 2,618 cells added, 0 removed, 0 resized, 0 moved and
5,318 nets rerouted. An earlier sign-off run of the same layout, before the
bench patch and the views were in place, failed only the bench checks and
``rebuilt``, as it had to.

========================================= ==================== ====================
Figure                                    Run G (1.0)          ECO run 1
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

The figures come from the two sign-off runs and from ``check_clocks`` and
``check_cells`` (``own_checks.txt``). The final stage's own reading of hold
on the extracted layout was 11.2 ps at FF and 17.8 ps at SS
(``13_final.rpt``), the sign-off's 11.158 and 17.777. The IR drop fell by
2 mV although no supply changed. We did not find out why.

The worst paths through the new cells (``new_cone_paths.txt``) run from
the width converter's output registers to ``out_data``: 968.8 ps of setup
slack at SS and 55.2 ps of hold at FF.

The project's own checks on this layout (``own_checks.txt``): the clock
script (insertion, port registers, skew and schedule) and its bad cases, the
cell script and its bad cases, the scan shift simulation through all ten
chains, the four-state run of the patched RTL, the phase-register proof on
the patched synthesis and its bad case, and the schedule comparison and its
bad case passed or failed as they must. The bad scan case and the port
comparison did not run: their make targets tried to run the ECO stage again,
because its script had changed since, and that run was stopped. ECO run 2
runs them.

The bench patch's evidence is in ``bench_evidence.txt``: with both patches
every bench run passes, and the new case in the ``apb`` run puts -512 and
+511, exact and saturated, on I and Q, into beats 0 and 239; with the bench
patch alone (1.0's RTL) the ``apb`` run fails and the other eleven pass.
Coverage (99.54% of lines, 99.05% of branches) and mutants (30 of 30, 17 of
20 in control logic, the same three survivors as 1.0) pass on the patched
copy, and both outcomes of the new select are covered.

Not checked here
================

- The port comparison of 1.1's Liberty models against the block's timing
  (``make eco-port-arcs``) and the bad scan case did not run on this layout.
- The models were compared with the block's timing on 1.0's layout while they
  were written, not on this one.
- 1.1 at 3, 5 and 6 lanes (``make eco-lanes``) did not exist yet.
- As for 1.0: macros with typical-only views, sampled DRC, LVS by tracing,
  and no antenna rules in the kit.
