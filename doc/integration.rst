============================
Kittery-CE integration notes
============================

``kittery_ce`` is one slice of the D-band backhaul modem's channel and
phase-noise estimator, and the modem places eight of them. A slice takes
spectra from the transform on the west, sends soft 64-QAM symbols to the
decoder cluster on the east through a credit port, and is configured over
APB3 from the north. It is one flat ASAP7 block with 18 SRAM macros, built
for 1.125 GHz at SS (0.63 V, 100 C) with a scheduled clock skew on the macro
clock pins.

These notes give the chip team what it needs to place and time the block. The
function is specified in the plan (Kittery-CE estimator slice: the plan), and
the ports, registers and protocols in Kittery-CE interfaces. The block is
signed off by release 1.0's run (closure run G). Release 1.1, an ECO on
1.0's layout signed off by release run 1.1, is described under
`Release 1.1`_. What holds at the chip's
boundary is listed under `Limits of the views and figures`_, and every
measured figure is collected under `Measured figures`_.

Outline and pins
================

The outline was fixed at RTL freeze (the plan, section Floorplan). The die is
249.048 × 179.010 µm, and the core is inset 2.160 µm on every side at
244.728 × 174.690 µm. The long side runs east to west, at 1.4 to 1.

The four equalizer lanes fill the south band, lane 0 in the west, each with
its spectrum and weight macros stacked on the south edge. The north band holds
the input stage, the training estimator, the phase tracker, the scheduler and
the register file, and the two output FIFO macros stand in the north-east
corner. Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the
followpin rails and the cells' own pins, and carries no routing.

Every signal pin lies on the die edge on a 48 nm grid. The pins of a side are
spread evenly over its span in name order, so each bus keeps its bit order.

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 52 16

   * - Side
     - Layer
     - Span
     - Ports
     - Pins
   * - West
     - M4
     - Beside the north band, from the top of the lane strips to the
       north-west corner
     - ``in_valid``, ``in_ready``, ``in_data[39:0]``, ``in_first``,
       ``in_train``
     - 44
   * - East
     - M4
     - Between the top of lane 3's strip and the FIFO macros
     - ``out_valid``, ``out_data[79:0]``, ``out_first``, ``out_last``,
       ``out_credit``, ``clk_dec``, ``rst_dec_n``
     - 86
   * - North
     - M5
     - From the west end of the core to the FIFO column, with ``clk_core``
       in the middle and the rest in two halves beside it
     - ``clk_core``, ``rst_core_n``, ``pclk``, ``presetn``, ``psel``,
       ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``, ``scan_en``,
       ``scan_in[9:0]``, ``scan_out[9:0]``
     - 106
   * - Over the core
     - M7
     - Straps over the whole core height
     - ``VDD``, ``VSS``
     - 23 straps each

Signal pins are 24 × 84 nm, the long side normal to the die edge. The exact
positions are in the abstract LEF (see `Hand-off views`_).

Power grid and supply pins
==========================

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
The macros' ``VDDPE`` and ``VDDCE`` pins are joined to ``VDD`` and their
``VSSE`` pins to ``VSS``. The supply pins are the M7 straps, where the chip's
mesh lands. They run north to south over the core, 23 of each net, and a
``VDD`` strap and its ``VSS`` neighbour stand 0.544 µm apart.

========= ================== ========== ========== ========= ============
Layer     Use                Width µm   Space µm   Pitch µm  Direction
========= ================== ========== ========== ========= ============
M1, M2    Followpin rails    0.018                 0.54      East-west
M5        Core straps        0.12       0.072      5.4       North-south
M5        Macro straps       0.12       0.072      2.7       North-south
M6        Core straps        0.288      0.096      5.4       East-west
M7        Supply pins        0.544      0.544      10.8      North-south
========= ================== ========== ========== ========= ============

The macro straps cover the 18 macros with a 1.08 µm halo and join the macros'
M4 supply pins to the core grid.

Static IR drop must stay within the specification's 3% of each rail, counting
2 mW for each macro, which is 21 mV at the typical corner's 0.7 V (the plan,
section Budgets). The block's figure is taken with ideal supplies at its M7
pins, so the chip's own drop down to those pins adds to it. The measured power
of the sustained workload and the IR drop are under `Measured figures`_.

Clocks
======

The three clocks are asynchronous to each other. In the shift mode all three
run at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 11 15 18 18

   * - Clock
     - Pin
     - Period
     - Frequency
     - Source
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - North, middle
     - 888.9 ps
     - 1.125 GHz
     - Chip PLL spine
     - 27 ps
     - 8 ps
   * - ``clk_dec``
     - East
     - 1,333.3 ps
     - 750 MHz
     - Decoder cluster PLL
     - 40 ps
     - 8 ps
   * - ``pclk``
     - North
     - 10 ns
     - 100 MHz
     - System fabric
     - 300 ps
     - 8 ps

Every crossing between the clocks lies inside the block. Each goes through a
two-flop synchronizer or is qualified by a synchronized handshake (the plan,
section Clocks and resets), and the block's SDC bounds each one at one
``clk_core`` period (888.9 ps) from register to register, without clock
latency and without a hold check. Each timed port belongs to one clock;
``scan_en`` has ``clk_core``'s budget and reaches the registers of all
three (section Scan and shift mode). The reset pins belong
to none.

Insertion and the balance point
-------------------------------

The chip balances ``clk_core`` with the transform and decoder neighbours at
350 ps of insertion inside the block. The specification holds the block's
tree to that point at SS, with the SDC's 5% derates, in three limits:

* no ``clk_core`` sink is later than 350 ps,
* every port register sees its clock between 280 and 350 ps, its early
  arrival judged against the floor and its late arrival against the ceiling,
* skew outside the schedule stays within 80 ps.

The tree is built for a mean register arrival of about 310 ps. Its root is
the ``clk_core`` pin. A trunk runs east to west along the boundary between the
north band and the lane strips. The root buffer drives two buffers at the
core's quarter points, each of which drives its half of the trunk, and the
trunk has a tap for each lane strip and each shared unit. A tap drives its
unit's clock gates and one buffer for the unit's free-running registers, and a
short chain of LVT buffers brings each group's mean arrival to within about
12 ps of the latest group. The port registers (the registers that take data
from a port or drive one with no register between, the scan chains' first
and last flops among them) hang on taps of their own: a unit's free port
registers are cut into parts of at most 40 µm, each with a tap on the trunk
straight above it, a buffer and a tree, and the port registers behind a clock
gate hang on a copy of that gate. Each part's chain sets the middle of its
early and late arrivals at SS to 315 ps, the middle of the window; the repair
stage reads every part again and moves it by whole buffers, and on the routed
layout the ECO stage moves each port part and each macro column back to its
target by changing the threshold flavour of the buffers ahead of it. A leaf
net that drives registers over a wide area is split after the tree is built,
each part on a copy of its buffer. Each macro column hangs on a buffer of its own on
the trunk, behind a chain that sets its scheduled offset (see `Skew
schedule`_).
``clk_dec`` and ``pclk`` have small trees of their own from their pins, with
the FIFO read clocks levelled to the ``clk_dec`` registers.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, not
from the pin. Every input is driven by ``BUFx4_ASAP7_75t_R``, every port is
loaded with 5 fF, and the minimum delay outside is 0 on every port. Each data
port meets one ``BUFx4_ASAP7_75t_R`` of the block, placed at its pin, so the
chip's wire sees that buffer's input alone. The clock pins feed the root
buffers of their trees.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 26

   * - Interface
     - Ports
     - Clock
     - Outside the block
   * - West
     - ``in_valid``, ``in_first``, ``in_train``, ``in_data``, ``in_ready``
     - ``clk_core``
     - 355 ps
   * - East
     - ``out_valid``, ``out_first``, ``out_last``, ``out_data``,
       ``out_credit``
     - ``clk_dec``
     - 600 ps
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 5 ns
   * - Scan chains
     - ``scan_in[n]``, ``scan_out[n]``
     - The chain's clock
     - Half the period
   * - Scan enable
     - ``scan_en``
     - All three
     - Half of each period
   * - Resets
     - ``rst_core_n``, ``rst_dec_n``, ``presetn``
     - None
     - 888.9 ps from the pin to its own synchronizer

After the uncertainty this leaves 507 ps inside the block at the west inputs
and 693 ps at the east outputs (the plan, section Budgets). In the shift mode
every port has half of the 10 ns period outside.

Skew schedule
=============

The macros are clocked earlier than the registers, by a fixed offset for each
group of macro clock pins. Offsets are taken from the mean ``clk_core`` register arrival,
and a negative offset is earlier.

================ ============================================ ========== ====================================
Group            Sinks                                        Intended   Reason
================ ============================================ ========== ====================================
``spectrum_clk`` Clock pins of the 8 spectrum banks           -60 ps     Read access, wire and half select,
                                                                         and the macros' 50 ps input hold
``weight_clk``   Both clock pins of the 8 weight banks        -60 ps     Read into the lane multiply, and
                                                                         input hold
``fifo_wclk``    Write clock pins of the 2 FIFO macros        -40 ps     Input hold
================ ============================================ ========== ====================================

The schedule exists because of the macros' reads. A spectrum read spends
240 ps in the macro's access with the 10% derate, then about 30 ps of wire
back to the lane and 25 ps in the select between the two block halves, all in
an 888.9 ps cycle (the plan, section Budgets). The 18 macros keep the lanes
far from their banks, so we clock every spectrum and weight column 60 ps early
and give that time to the read. The early edge also keeps the registers'
address and data clear of the macros' 50 ps input hold, which is the only
reason for the FIFO write clock's offset. A late group's offset, its 20 ps
tolerance and its own spread would all have to fit under the 350 ps cap, so
the phase tracker's one-cycle feedback is closed by pipelining instead and has
no group. Each offset also moves hold at the FF corner, where the offsets
shrink with the tree's delays.

The scheduled groups are macro clock pins alone, so no scan flop and no port
register is in one, and nothing of the schedule is seen at the block's pins.
The table ``constraints/skew_schedule.csv`` lists each group with its intended
offset and the offsets achieved at SS and FF on the routed layout. The tree is
built to the intended column only. ``make check-clocks`` measures the achieved
offsets on the final layout, and with ``UPDATE_SCHEDULE=1`` it writes them into
the table. At SS each achieved offset must lie within 20 ps of its intent, and
every offset within 120 ps at SS and FF.

Resets
======

Each reset pin is active low and asynchronous. It asserts its own two-flop
synchronizer at once, which releases two edges of its clock after the pin
rises, and the logic behind it uses synchronous reset. Every clock gate opens
while its domain is in reset, so the clock must run through the reset.
Lengths are counted in cycles of the reset's own clock (the plan, section
Clocks and resets).

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 16 50

   * - Pin
     - Side
     - Clock
     - Minimum length
     - What it does alone
   * - ``rst_core_n``
     - North
     - ``clk_core``
     - 8 cycles (7.1 ns)
     - Every core unit returns to idle and both halves are free. The
       carried phase, the pilot weights and the status counters clear, the
       output FIFO clears in
       order and any block in it is cut. Data blocks are dropped until a
       complete training block has arrived.
   * - ``rst_dec_n``
     - East
     - ``clk_dec``
     - 8 cycles (10.7 ns)
     - The credit count returns to 16 and the output FIFO clears in order.
       The core drops the rest of the block in pass 2, and the east side
       restarts at the first beat of the next block (which blocks come out
       whole: the plan, section Clocks and resets).
   * - ``presetn``
     - North
     - ``pclk``
     - 4 cycles (40 ns)
     - The APB registers return to their defaults and any configuration
       request is dropped without a load. The core keeps running on its
       current configuration. The status registers read as the plan,
       section Clocks and resets, gives.

Four cycles clear a domain (two for the synchronizer, one for a clock gate's
latch and one for the registers). The specification asks for eight on the core
and dec resets.

Each reset may be asserted alone or with the others, and the plan sets no
order between them. The output FIFO clears itself in order whichever side is
reset, and when both are reset together each side reopens only when both
exchanges are complete (the plan, section Output FIFO reset). The SDC times
each reset pin only to its own synchronizer, so the chip may drive the resets
from any clock or from none. Three rules follow from the protocols:

* ``in_ready`` stays low until the core has loaded the configuration held on
  the ``pclk`` side, for at most the cycles that Kittery-CE interfaces,
  section West port, gives. The load is served from the ``pclk`` side, so ``pclk`` must run
  and ``presetn`` must be released before the west port opens.
* After ``presetn`` alone the configuration registers read their defaults
  while the core keeps the configuration it loaded last. Software writes the
  configuration again if the two must agree.
* In the shift mode every reset is held released.

Start-up at the ports
=====================

West port
---------

A beat moves on a rising edge of ``clk_core`` with ``in_valid`` and
``in_ready`` high, and ``in_ready`` never depends on ``in_valid`` in the same
cycle. The transform should hold ``in_valid`` high through a block, because
gaps lengthen the slot. After a core reset the first block must be a training
block. Data blocks before it are taken and dropped, and each counts in
``STAT_ERRORS`` (Kittery-CE interfaces, section West port).

East port and credits
---------------------

The east port sends a beat when the output FIFO holds one and its credit count
is above zero, and each beat spends one credit. ``rst_dec_n`` sets the count
to 16, and the decoder sends no credit for those 16. Each ``clk_dec`` cycle
with ``out_credit`` high returns one credit, also while the core is in reset
or the FIFO is being cleared, but not while the dec side is in reset. A credit
that arrives while the count is 16 is ignored.

The decoder's receive buffer must therefore have room for 16 beats whenever
``rst_dec_n`` is released. Because only ``rst_dec_n`` sets the count, a
decoder that empties its buffer for another reason must assert ``rst_dec_n``
with it. After a dec reset the first beat sent is always an ``out_first``. An
``out_first`` that arrives before the ``out_last`` of the block in progress
marks that block as cut by a reset of either side, and the decoder drops it
(Kittery-CE interfaces, section East port).

APB
---

The configuration registers start at their defaults (``CTRL`` 0x3,
``NOISE_VAR`` 0x100, ``STEP`` 0xC, ``LEAK`` 0). After each core reset the core
loads the ``pclk`` side's held copy, which keeps these defaults until software
writes them. A write to a configuration register waits with ``pready``
low while an exchange is outstanding. ``STEP``, ``LEAK`` and ``CTRL`` reach
the lanes at the next slot start, and ``NOISE_VAR`` at the next training
block's first beat (Kittery-CE interfaces, section APB registers).

Scan and shift mode
===================

The modes are ``func`` and ``shift``. The block has full scan. Every flop
with a scan twin becomes an ``SDFH`` cell, and ten chains are stitched by
placement, each within one clock. No chain ends on a synchronizer's first
stage.

The tester shifts every chain at 100 MHz with ``scan_en`` high, which selects
the scan inputs and opens every clock gate. The resets are held released
while the chains shift. In the functional mode ``scan_en`` is held low.

The shift SDC leaves ``scan_en`` free, so its rise into shift and its fall
into capture are timed at the tester's 10 ns, for setup and hold, to every
SE pin and every clock gate's test enable, at SS and FF with the 5% derates.
The tester drives the three shift clocks from one 100 MHz clock, which the
shift SDC declares as three synchronous clocks, so the enable has one
budget, half the period from ``clk_core``'s mean arrival, and is timed from
it to the registers of all three clocks. The functional SDC
holds it at 0. 2.0's Liberty models carry its setup and hold arcs to all
three clocks; 1.1's and 1.2's carry its hold arcs only, and 1.0's none.

========== ============ =====================================
Chains     Clock        Ports
========== ============ =====================================
0 to 7     ``clk_core`` ``scan_in[7:0]``, ``scan_out[7:0]``
8          ``clk_dec``  ``scan_in[8]``, ``scan_out[8]``
9          ``pclk``     ``scan_in[9]``, ``scan_out[9]``
========== ============ =====================================

The chain lengths of the release run are under `Measured figures`_. ``make
scan-sim`` shifts a pattern through every chain of the final netlist and
compares it at ``scan_out``.

Hand-off views
==============

``make views`` writes the hand-off views of the final layout into
``build/views/``. The abstract LEF and the three Liberty models are also
committed under ``views/``, and the constraints are the committed files under
``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - View
     - In the repository
     - Notes
   * - GDS
     - No
     - The macros are empty cells.
   * - Abstract LEF
     - ``views/``
     -
   * - Liberty at SS, TT and FF, functional mode
     - ``views/``
     - Arcs through the macros rest on their typical view.
   * - Logical netlist
     - No
     -
   * - Physical netlist
     - No
     -
   * - SPEF
     - No
     - The kit's extraction rules hold one process corner, so one SPEF
       serves SS, TT and FF.
   * - SDC of the ``func`` and ``shift`` modes
     - ``constraints/``
     - The tree's clocks are propagated once it is built.
   * - Skew schedule table
     - ``constraints/skew_schedule.csv``
     - Intended and achieved offsets.

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's libraries loaded, and without the SDC's port drivers and loads,
so that the chip counts its own. The models carry no OCV and the functional
mode only, so shift timing at the chip level follows the budgets of the shift
mode's SDC. Each clock-to-output table is the latest path, also for hold:
at FF the earliest path to ``out_valid`` is about 28 ps shorter than the
table and to ``in_ready`` about 24 ps, so the chip's hold on those pins reads
better than the block's own. The other targets that the
chip team may run are these:

============================ ======================================================
Command                      What it does
============================ ======================================================
``make gds``                 Everything from synthesis to
                             ``build/pnr/11_final.gds``
``make views``               The views above, in ``build/views/``
``make check-clocks``        Insertion, port registers, skew and the schedule on
                             the final layout
``make scan-sim``            The shift simulation through every chain
``make signoff``             All three releases to GDS, 1.2's sign-off run, every
                             release's own checks and the comparison of 1.0 and 1.1
                             with their release run (hours)
``make signoff-1.0``         1.0's sign-off run and own checks on a built layout
============================ ======================================================

Release 1.1
===========

Release 1.1 is built on 1.0's routed layout by a scripted ECO (the plan,
section Release 1.1 ECO). For the chip three things change, and nothing
else: the outline, the pins and their order, the abstract LEF but for its
first line, the clock tree's cells and the port budgets are 1.0's.

* Function: in a sent beat, a component of ``out_data`` that would be -512
  goes out as -511, because the decoder reads -512 as an erasure mark. The
  decoder sees no -512 from 1.1.
* Hold: the ECO repaired hold inside the block to at least 10 ps at SS and
  FF in both modes, against 5.0 ps in 1.0, so that the few picoseconds that a
  flat chip run reads worse than the block's own still leave margin. It
  added 2,586 hold buffers and 32 cells for the erasure mark, moved no cell of
  1.0, and kept setup at +24.5 ps at SS. Clock arrivals moved by at most
  2 ps, because the router rerouted parts of six clock nets.
* Views: each corner has two Liberty models, below, in place of one.

1.1's views are built by ``make eco-views`` into ``build/eco/views/``: the
GDS, the abstract LEF, the setup and hold models at SS, TT and FF, the
logical and physical netlists, the SPEF, both SDCs and 1.1's skew schedule
table. The LEF and the models are committed under ``views/1.1/``, and the
table is ``constraints/skew_schedule_1_1.csv``. It has 1.0's groups and
intended offsets and the offsets achieved on 1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Model
     - Read with
     - Clock-to-output tables
   * - ``kittery_ce_<corner>_setup.lib``
     - ``read_liberty -max``
     - The latest path from the clock pin to each output
   * - ``kittery_ce_<corner>_hold.lib``
     - ``read_liberty -min``
     - The earliest path

Both models of a corner hold the same arcs. The input constraints are the
same in both: setup from the latest data and the earliest clock, and hold
from the earliest data and the latest clock. Every arc carries the block's
own derates as its SDC sets them, 0.95 early and 1.05 late on cells and
nets, and 0.90 and 1.10 on the macros. The chip applies no derate of its
own to this cell, and adds its clock uncertainty. The arcs count from the
block's pins, at the slew of the SDC's input driver (``BUFx4_ASAP7_75t_R``).
The output pins have no capacitance of their own, since the port's wire is
folded into the tables, which are read at the chip's load. This differs
from 1.0's models. Each model's header lists the derates it carries.

Each port's arcs were compared at SS and FF with the block's own timing on
the extracted layout (``make eco-port-arcs``), the latest path for setup and
the earliest for hold. A model arc that is optimistic by more than 0.5 ps,
or a port the block times that has no arc, fails the comparison. 1.0's FF
model fails it, by 48 to 56 ps at ``out_valid`` and ``in_ready`` for hold
with the SDC's derates. The figures are in the run record of release run
1.1 (``runs/release-1.1.rst``), which equal those of ECO run 2.

Three limits remain. The input constraints have no slew axis, and the
insertion arcs assume the SDC driver's slew at the clock pins, so a slower
chip clock edge lengthens the insertion beyond the model. Output tables are
timed at the SDC's 5 fF and moved to other loads by the output driver's own
Liberty steps. The reset pins keep a setup arc to their own clock, and the
chip still times them as section Resets says.

Release run 1.1 (``runs/release-1.1.rst``) is one clean ``make signoff``
of both releases; its sign-off run of 1.1 ended ``SIGNOFF PASS``, and
``signoff run --release`` on 1.1's configuration passed on its build. Its
worst slack by mode and corner, with the goal of at least 10 ps of hold:

.. list-table:: Worst slack of 1.1 by mode and corner (release run 1.1, sign-off run)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup ps
     - Hold ps
   * - ``func``
     - SS
     - +24.5
     - +17.8
   * - ``func``
     - TT
     - +193.6
     - +15.9
   * - ``func``
     - FF
     - +251.4
     - +11.2
   * - ``shift``
     - SS
     - +650.2
     - +17.8
   * - ``shift``
     - TT
     - +723.0
     - +15.9
   * - ``shift``
     - FF
     - +764.2
     - +11.2

Clock figures of 1.1 (release run 1.1, ``check_clocks``): latest
``clk_core`` sink 344.9 ps at SS, the 81 port registers from 288.4 to
341.2 ps, skew outside the schedule 37.2 ps at SS (41.9 at FF), offsets
-62.3, -54.8 and -37.6 ps at SS against -60, -60 and -40. Power 187.7 mW
and static IR drop 1.76% (12.3 mV), both estimates.

Release 1.2, the 1.25 GHz grade
================================

Release 1.2 is release 1.1's block for a chip that runs the clk_core spine at
1.25 GHz: the chip supplies clk_core at 800 ps, and clk_dec (750 MHz), pclk
and the scan shift clocks (100 MHz) are unchanged. It is built on 1.1's routed
layout by a scripted ECO (the plan, section Release 1.2 speed grade). 1.2 is
signed off at 1.25 GHz by release run 1.2 (``runs/release-1.2.rst``), one
clean ``make signoff`` whose sign-off run of 1.2 and ``--release`` run both
passed; its figures below come from that run, and grade ECO attempt 4
(``runs/grade-eco.rst``) built the same layout.

For the chip, 1.2 is 1.1 but for the clock and the views. Function, outline,
pins and their order, port budgets, the clock tree and the skew schedule are
1.1's; clk_core's latest sink is 345.2 ps at SS and the 81 port registers
arrive from 288.4 to 341.2 ps, as in 1.1. At 800 ps the block's own budgets
shrink: the west inputs leave 418 ps inside the block (507 at 888.9 ps), a
spectrum read about 463 ps (about 550), and the output FIFO fills to 96 of
its 128 beats in a block (80). Every crossing of the block is bounded at
800 ps, one clk_core period, including the reset pins, whose synchronizers
release on their own clocks.

1.2's views are built by ``make grade-views`` into ``build/grade/views/``
with 1.1's generators: the GDS, the abstract LEF, setup and hold models at
SS, TT and FF with the block's derates as 1.1's, the netlists, the SPEF,
1.2's SDCs and its skew schedule table
(``constraints/skew_schedule_1_2.csv``). The LEF and the models are committed
under ``views/1.2/``. They are written from 1.2's layout and replace 1.1's
for a chip at the faster grade. Each port's arcs were compared with
the block's own timing at SS and FF, 853 arcs of 233 ports, none optimistic or
missing.

.. list-table:: Worst slack of 1.2 by mode and corner (release run 1.2, sign-off run)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup ps
     - Hold ps
   * - ``func``
     - SS
     - +4.5
     - +18.1
   * - ``func``
     - TT
     - +149.2
     - +16.3
   * - ``func``
     - FF
     - +207.0
     - +13.5
   * - ``shift``
     - SS
     - +561.6
     - +18.1
   * - ``shift``
     - TT
     - +634.9
     - +16.3
   * - ``shift``
     - FF
     - +675.9
     - +13.5

Power at 1.25 GHz in the sustained workload is 203.5 mW at TT (187.7 mW for
1.1 at 1.125 GHz), of which 130.2 mW is the macros', and static IR drop is
1.95% (13.7 mV). Leakage is 2.51 mW at TT, 2.32 mW of it the macros' typical
view, and the standard cells leak 0.170 mW at TT and 1.400 mW at SS (1.1:
0.150 and 1.310), since 3.64% of the cells are now SLVT. All of these rest
on the macros' typical-only view and are estimates.

Release 2.0, the production base of the 1.25 GHz grade
=======================================================

Release 2.0 replaces 1.2 at the chip without change. It has 1.2's function
with three repairs that change no port's protocol (the plan, section Freeze
record): a data block cut in the cycle after its last pilot no longer leaves
its R1 for the next block, a credit at a count of 16 is ignored also in the
cycle of a beat, and the R1 delivery check no longer fires on legal cuts.
It has 1.2's outline, pins and pin order, macro placement, port budgets,
clock targets and schedule intent, and 1.2's SDCs but for ``scan_en`` in the
shift mode (section Scan and shift mode), and its abstract LEF has the same pins as 1.2's
(``make r2-lef-pins`` compares them). Unlike 1.2, which is an ECO on a
layout placed for 888.9 ps, 2.0 is placed, clocked, repaired and routed
afresh with clk_core at 800 ps (the plan, section Release 2.0 production
base), and it carries spare cells for metal-only fixes. 2.0 is in
development and not released: its figures for the chip come with its
release run. Development run 2 (``runs/base-2.rst``) laid out the repairs;
development run 1 (``runs/base-1.rst``) laid out 1.2's function and is no
candidate, since its west and east pins came out up to 0.29 um off 1.2's
before the macro stage kept 1.0's lane strips.

2.0's views are built by ``make r2-views`` into ``build/2.0/views/`` with
1.1's generators: the GDS, the abstract LEF, setup and hold models at SS, TT
and FF with the block's derates, the netlists, the SPEF, the SDCs (1.2's),
2.0's skew schedule table (``constraints/skew_schedule_2_0.csv``, 1.2's
groups and intended offsets with the offsets achieved on 2.0's layout) and
the spare map. The LEF and the models are committed under ``views/2.0/``.
Each model is written in a session with only its corner's libraries loaded.

Spare cells
-----------

The block holds 81 spare groups, each of two SDFHx1 flops, four inverters,
two BUFx2, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2 and an AO22 (all
LVT), with a tie-high and a tie-low of its own. The groups sit among the
registers of every unit, the lane strips included, so every register lies
within 30 um of a spare flop. ``kittery_ce_spares.csv`` lists each spare's
instance, cell, place, orientation, group, unit, region and tie nets, and is
read back from the final database by ``scripts/spare_census.tcl``.

Every spare input sits on its group's tie nets and every output is
unloaded. The spare flops are clocked by clk_core, on the free-running
branch of their unit (their own branch in each lane, where every register is
gated), with D, SI and SE tied low, so they belong to no scan chain. Spare
gates, tie cells and tie nets are ``dont_touch``, and every spare is FIRM, so
no legalization moves it. No spare flop sits on clk_dec or pclk: a fix in the
east port's or the APB side's registers cannot take a spare flop.

A metal-only ECO on 2.0 takes spares into use as ``flow2/trial.tcl`` does:

#. Read 2.0's final database and its SPEF, and start an incremental global
   route (``global_route -start_incremental``).
#. Clear ``dont_touch`` on each spare taken into use and on the tie net that
   its input leaves, disconnect that input, set ``dont_touch`` on the tie net
   again, and connect the spare to the nets of the fix.
#. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``),
   end the incremental route (``global_route -end_incremental``) and run
   ``detailed_route``. If it stops with DRT-1231 on a pin that the change did
   not touch, run again in a new session with that cell's nets routed again
   too (make allows three runs).
#. Keep the fill, extract, and judge the result with a sign-off
   configuration whose ``[frozen]`` table starts from 2.0's final database
   and keeps ``base_layers``, ports, pins, pin order and outline.

Note that such an ECO changes V1, and may change M1, as well as the layers
above. Every spare output pin is on M1 with no via, so the first net that a
spare drives adds a VIA12, and the incremental router may move the VIA12 of
other pins on the nets it routes again.

Measured figures
================

Every figure below is release 1.0's and comes from closure run G
(``runs/closure.rst``), the release run: one ``make signoff`` from a clean
clone, its whole sign-off run and the project's scripts on its final layout,
which is also runs E and F's. Release run 1.1 rebuilt that layout byte for
byte, and its sign-off run of 1.0 gave the same figures. 1.1's are under
`Release 1.1`_. Figures marked as estimates rest on the macros'
typical-only view.

.. list-table:: Worst slack by mode and corner (closure run G, sign-off run)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup ps
     - Hold ps
   * - ``func``
     - SS
     - +24.6
     - +5.5
   * - ``func``
     - TT
     - +195.2
     - +6.4
   * - ``func``
     - FF
     - +253.7
     - +5.0
   * - ``shift``
     - SS
     - +650.3
     - +5.5
   * - ``shift``
     - TT
     - +723.0
     - +6.4
   * - ``shift``
     - FF
     - +764.2
     - +5.0

Paths that touch a macro are estimates.

.. list-table:: Clock, power and layout figures (closure run G)
   :header-rows: 1
   :widths: 28 20 36 16

   * - Figure
     - Specification
     - Closure run G
     - Source
   * - Latest ``clk_core`` sink at SS
     - At most 350 ps
     - 344.7 ps
     - ``check-clocks``
   * - ``clk_core`` port registers at SS
     - 280 to 350 ps
     - All 81 from 288.4 ps (early) to 341.2 ps (late), 171.4 to 221.8 ps
       at FF
     - ``check-clocks``
   * - Port registers around their mean arrival
     - Within 44.4 ps (sign-off's bar)
     - 17.0 ps at SS, 14.1 ps at FF
     - Sign-off run
   * - ``clk_core`` skew outside the schedule
     - At most 80 ps
     - 36.9 ps at SS, 41.8 ps at FF, over 13,376 registers
     - ``check-clocks``
   * - ``spectrum_clk`` offset
     - -60 ps, within 20 ps at SS
     - -62.2 ps at SS, -34.1 ps at FF
     - ``check-clocks``
   * - ``weight_clk`` offset
     - -60 ps, within 20 ps at SS
     - -54.7 ps at SS, -27.2 ps at FF
     - ``check-clocks``
   * - ``fifo_wclk`` offset
     - -40 ps, within 20 ps at SS
     - -37.5 ps at SS, -26.9 ps at FF
     - ``check-clocks``
   * - Mean port-register arrival
     -
     - ``clk_core`` 299.9 ps, ``clk_dec`` 108.3 ps, ``pclk`` 129.1 ps at SS
     - Sign-off run
   * - Clock pin slew at TT
     - At most 60 ps (sign-off's bar)
     - 31.3 ps worst, 0 of 13,787 pins over
     - Sign-off run
   * - Slew at SS
     - Liberty's 320 ps
     - 0 pins over, worst 278.3 ps
     - Sign-off run
   * - Power, sustained workload
     -
     - 187.3 mW at TT, of which 121.5 mW in the macros' Liberty (estimate)
     - Sign-off run
   * - Static IR drop
     - 3% of each rail
     - 2.05% on VDD (14.3 mV), 1.93% on VSS (estimate)
     - Sign-off run
   * - Standard cells
     -
     - 134,850 (18,952.3 µm² without fill)
     - Final stage
   * - Final utilization
     -
     - 57.86%
     - Final stage
   * - Scan chains
     - 10
     - 1,670 flops (chains 0 to 6), 1,671 (7), 203 (8), 189 (9), all
       passing the shift simulation
     - ``scan-sim``
   * - Detailed-route violations
     - 0
     - 0
     - Sign-off run
   * - DRC
     - Clean
     - 0 judged markers on the sampled windows
     - Sign-off run

The clock arrivals are late arrivals with the SDC's derates, except where
marked early. The mean register arrivals are the sign-off's, midway between
early and late.

Limits of the views and figures
===============================

* Release 1.0 is closure run G, one clean ``make signoff`` that ended
  ``SIGNOFF PASS``, with ``signoff run --release`` passing on the same
  build. The views under ``views/`` are run G's (and runs E and F's, which
  are the same layout). Of the ``rtl`` check's compare points, 17 rest on
  random cycles rather than a proof ("Kittery-CE estimator slice", section
  "What is closed and what is open").
* The kit's SRAM macros have a typical-only view. Both SDCs derate the macro
  cells by 10% each way in place of slow and fast views, and every timing
  path, Liberty arc, power and IR figure that rests on them is an estimate.
* The macros have no layout. The GDS holds them as empty cells, and DRC and
  LVS take them as their LEF pins.
* DRC ran on 90 of the die's 450 windows, as the sign-off samples them.
  Markers in rules that stock blocks also break are not judged.
* LVS traced the GDS's metal and vias to the cells' pins, because the kit has
  no LVS deck. No device was extracted.
* The kit has no antenna rules, so antennas were not checked.
* The SDC files are written for the flow's OpenSTA. They propagate the clocks
  only when the Tcl variable ``clock_tree_built`` is set, and they take the
  mean register arrival, from which the port budgets count, from
  ``/opt/signoff/sdc.tcl``.
* One set of RC rules serves the slow, typical and fast corners, so one SPEF
  serves all three.
* 1.0's Liberty models carry no OCV, and their clock-to-output tables are
  the latest paths, also for hold, so they are optimistic for hold at the
  chip. 1.1's models carry the block's derates and give the earliest paths
  for hold (`Release 1.1`_), with the three limits given there.
* 1.1's figures in these notes come from release run 1.1
  (``runs/release-1.1.rst``), whose layout is that of the ECO's development
  runs (``runs/eco-1.rst``, ``runs/eco-2.rst``) byte for byte.
* The power activity comes from a simulation without cell delays, so glitch
  power is left out. IR drop is static only, with ideal supplies at the M7
  pins.
