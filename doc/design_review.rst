=================
Plan review table
=================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the fix now in the plan (or why there is none), and the
test or run that covers it. Bench runs are named by their ``+test`` value.
Rows 12 to 14 came from a second reading of the plan. Rows 26 to 33 came from a
reading of release 2.0's plan before its first full run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The size rule picked three lanes (47,800 cells against 56,300 at four),
       which needs 660-cycle slots, 23 macros and a width converter.
     - High
     - LANES is 4, the only count that meets the block rate and 18 macros.
       The first synthesis count at four lanes becomes the planned size.
       LANES stays a parameter, with a read-side width converter.
     - First synthesis count in ``runs/``; ``workload`` prints
       ``block_cycles``.
   * - 2
     - Counting data blocks only gave 500 + 486/N cycles a block across frame
       boundaries (548.6 at N = 10).
     - High
     - The figure counts every block that the west port accepts, over whole
       frames of one training and 15 data blocks, (500N + 486)/(N + 1).
       Every data slot is held to 500 cycles.
     - ``workload`` over three frames, against the limit of 500.
   * - 3
     - The carried phase advanced at the slot start, about 34 cycles after the
       last pilot, or pass 1 ran with a stale rotation.
     - Medium
     - The carried phase advances as soon as the angle is ready, after the
       previous refinement or training reset, which the tracker asserts.
     - Top-level assertion of 16 cycles from the last pilot to R1 in every
       lane, and the tracker's order assertion, in every bench run.
   * - 4
     - The training copy pass started right after the last pass 2, so copy
       writes of j = 0 to 7 met pass-2 writes of j = 232 to 239 on one
       weight bank.
     - Medium
     - A weight-writing pass starts 16 cycles or more after the last issue of
       the previous one.
     - Lane assertion of one writer a bank a cycle, in ``workload`` and the
       runs that cross frames.
   * - 5
     - Clock gates held the synchronous reset away from their registers, so
       valid bits kept power-up values.
     - High
     - Every clock gate's enable includes its domain's reset, and each reset's
       minimum length counts the gate's cycle.
     - Four-state Icarus run (``tests/xcheck``), gate-level runs from random
       starts, reset runs at minimum length.
   * - 6
     - The configuration crossing failed under one-sided resets: defaults
       loaded by a pclk reset, parity-dependent reloads after a core reset,
       half-old captures, late noise variance.
     - High
     - Four-phase exchange with a held pclk copy, a core shadow captured on
       the request, one forced reload after a core reset, no load after a
       pclk reset alone, noise variance at a block's first beat.
     - ``apb`` and the reset runs: ``presetn`` alone, ``rst_core_n`` alone
       after one and after two writes, back-to-back writes, NOISE_VAR just
       before the first training block.
   * - 7
     - A core reset cleared the FIFO write pointer while the read side, out of
       reset, could see a jumped pointer and read a stale word.
     - High
     - Ordered FIFO reset: freeze, request, close and acknowledge, clear, reopen
       when both sides report cleared.
     - ``reset_core``, ``reset_dec``, ``reset_min`` and ``reset_sweep``: each
       reset alone in mid-traffic with the FIFO partly full and empty, at
       minimum length, swept across the exchanges, clock phase by seed.
   * - 8
     - A late +30 ps skew group on the tracker broke the 350 ps insertion cap,
       helped no path and put a scheduled flop in a scan chain.
     - Medium
     - The group is dropped. The tracker closes by pipelining, and only macro
       clock pins are scheduled.
     - The project's clock script on the routed layout (insertion, port
       window, skew, offsets).
   * - 9
     - Three CORDIC iterations a cycle come to 650 to 850 ps at SS against
       about 700 available.
     - Medium
     - If placed timing shows they do not fit, two iterations a cycle and ten
       iterations (15-cycle pilot path).
     - Placed timing at SS in the first trial netlist, and the pilot-path
       assertion.
   * - 10
     - Sizing the core from the final cell area gave 45 to 49% starting
       utilization against 53%.
     - Medium
     - The core is sized from the placed netlist with scan flops and macros at
       53%, and fixed at RTL freeze.
     - ``scripts/check_floorplan.tcl`` in CI.
   * - 11
     - The locked planned size (100,000 cells) lets a netlist of 150,000 pass
       the size check.
     - Medium
     - None in the limits: the figure is a ceiling at twice the estimate. The
       project counts cells at each synthesis and reports them in the README.
     - Cell count in ``runs/`` at each synthesis.
   * - 12
     - Credits returned right after a dec reset were lost while the east side
       was closed, or counted on top of a starting count, which hangs or
       overruns the decoder. Credits returned during a core reset were lost.
     - High
     - The dec reset loads 16 credits and the decoder sends no pulses for
       them. Every credit while the dec logic is out of reset counts, also
       during a FIFO clear or a core reset.
     - ``reset_dec`` (credit count back to 16 with no pulses) and
       ``reset_core`` (credits returned during the core reset).
   * - 13
     - After a core reset alone a training block sent at once used the reset
       noise variance, because the reload needed a pclk round trip first.
     - Medium
     - A core reload request crosses to pclk and is held until a load
       completes, and ``in_ready`` stays low until then.
     - ``reset_core``: two writes, then a core reset and a training block
       sent as soon as ``in_ready`` rises, checked against the model with
       the programmed NOISE_VAR.
   * - 14
     - After a core reset alone the decoder could not tell where the next
       block started, and joined 100 old beats to 140 new ones.
     - Medium
     - ``out_first`` marks beat 0 of every block. An ``out_first`` before an
       ``out_last`` means the earlier block was cut.
     - ``reset_core`` and ``reset_dec``: the scoreboard drops a cut block
       on ``out_first`` alone.

Release 1.1 ECO
===============

The plan's section Release 1.1 ECO, its scripts and a development run of the
stage (ECO run 1, ``runs/eco-1.rst``) were reviewed the same way before the
release run, by working concrete cases through them: each component and sign,
-512 in the first and last beat, a dec reset in mid-block, scan through the
changed cone, the new cone's timing between the width converter and the port
registers, and hold at FF on the new nets. The cases that came out right are
listed in the run record. These are the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A stage run that met DRT-1231 started the next run from inside its
       own session and waited for it with its 21 GB database loaded. With a
       second retry, two such sessions held 43 GB, and the kernel killed
       one (out of memory), so make failed while an orphaned third run
       went on to write the database.
     - High
     - The stage ends with status 3 after listing the pin's cell, and make
       starts each new run after the last one has ended. make removes the
       stage's database before the first run.
     - ECO run 2, a make run of the stage (``runs/eco-2.rst``).
   * - 16
     - ECO run 1 needed all three runs that the stage allowed (DRT-1231 on
       the ``SE`` pins of ``u_train/g_sub[1].est_i[38]`` and
       ``u_phase/theta_kept[5]``), so one more such pin would have failed
       the release.
     - Medium
     - Five runs are allowed. The router's cause is not removed: each run
       lists its pins, and the run records count them.
     - ECO run 2, its list of cleared cells and its count of runs.
   * - 17
     - The 14 ps margin was not built as the plan said. The nets that the
       ECO made had no parasitics during repair (EST-0027), and an endpoint
       that the repair never touched (``u_phase/pilot_word[626]`` scan
       input) lost 8.3 ps, twice the allowance, when a neighbouring net was
       rerouted. The result held 11.2 ps only because no endpoint between 14
       and 18 ps lost as much.
     - Medium
     - The plan now says how the estimate is built. Timing the new nets
       without wires reads their hold low, which errs towards more buffers;
       estimating them from placement read it so high that the repair
       stopped at 156 buffers instead of 2,586, so that was not taken. The
       final stage reports hold at each corner from the extracted layout,
       which agreed with the sign-off's figure to 0.01 ps, and the goal on
       ``hold_slack_ns`` gates the release. The coupling drift is not
       predicted, and the plan says so.
     - ``13_final.rpt`` against the sign-off's ``hold_slack_ns`` in ECO runs
       1 and 2.
   * - 18
     - "Every other wire stays" and "the clock tree is not touched" were
       false: 67 nets with no pin on a new cell were rerouted, six of them
       clock nets, and clock arrivals moved by -0.4 to +2.0 ps. The frozen
       check's ``clock_tree`` compares cells, places and sinks, so it cannot
       see this.
     - Medium
     - The plan states what is rerouted. The clock targets (insertion, port
       registers, skew, schedule) are measured again on 1.1's layout.
     - ``check-clocks`` on 1.1's layout in ``make eco-checks``.
   * - 19
     - Nothing ran 1.1 at 3, 5 or 6 lanes: ``make lanes`` reads 1.0's
       ``design.json``.
     - Medium
     - ``make eco-lanes`` runs the patched copy's bench at 3, 5 and 6 lanes.
     - ``eco-lanes`` in ECO run 2.


Release 1.2 speed grade
=======================

The read of release 1.1 at 800 ps (``runs/grade-read.rst``), the route
chosen from it and the first routed attempt of the ECO stage were reviewed
before any full run, by working concrete cases through them: the worst
class at 800 ps, hold at FF on cells that the setup swaps share, the clock
arrivals and port-register window after the stage, every crossing at its
800 ps bound, the macro reads and writes against their scheduled offsets,
the SLVT share and leakage at SS, and IR drop at the higher power. The
cases that came out right are in the grade's run records (hold through
swapped cells, crossings at +561 ps or more, macro reads at +408 ps or more,
SLVT near 3.5% of cells, IR drop about 2% when 1.1's is scaled by the clock
rate). These are the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The stage's own figures were optimistic. ``repair_timing`` times
       every net that a move touches on estimated wires, not only the new
       nets: a pin swap on ``u_phase/_13148_`` left the 64-load net
       ``net17090`` at 11.6 fF against 12.8 fF extracted, so the
       accumulator's endpoints read 35 ps early. The stage reported
       +6.2 ps at SS, and its routed layout read -28.4 ps with 22 failing
       endpoints once extracted. The read's swap estimate rested on the
       same kind of session.
     - High
     - The released SPEF is read again after each step and the figures
       come from that reading; pin swaps and the sizer's last pass are
       left out, so that no kept net changes; the stage stops before
       routing when setup is negative. The read's estimate was run again
       the same way. The accumulator's select tree (``acc_fresh`` through
       eight buffers, 226 ps, all SLVT already) gets a bypass buffer,
       since no swap or size can take 30 ps out of it.
     - Grade ECO attempts 2 and 4 (``runs/grade-eco.rst``), ``15_final.rpt``
       and the sign-off's setup at SS.
   * - 21
     - The weight macro write (lane 0 ``issue[46]`` to ``u_wgt0`` ``wen_in``)
       closes by about 8 ps, on the macro's typical-only setup time, and
       the read did not say so.
     - Low
     - The run records and the README mark the macro paths' slack as an
       estimate.
     - Grade run records.
   * - 22
     - The SDC gave the wrong reason for the 800 ps crossing bound: it named
       the read pointer into ``clk_core``. The read pointer is launched on
       ``clk_dec`` every 1,333 ps, so 888.9 ps bounded it already; the
       write pointer, launched on ``clk_core`` every 800 ps into
       ``clk_dec``, is the one that needs it.
     - Low
     - The comment and the plan now give the launch period of the write
       pointer. The value was right (``wr_ptr`` +672 ps against 800).
     - No test; the SDC text.
   * - 23
     - The final stage's leakage at SS (3.70 mW) was 63% the macros'
       typical-only 2.32 mW, unmarked.
     - Low
     - ``grade/final.tcl`` gives the standard cells' leakage and the
       macros' apart, the latter as an estimate.
     - ``15_final.rpt``.
   * - 24
     - The plan and the integration notes still gave 888.9 ps budgets and
       bounds for a block that 1.2 times at 800 ps (west input 507 ps, now
       418; spectrum read about 550 ps, now 463; FIFO depth 80 of 128
       beats, now 96).
     - Low
     - The plan's section Release 1.2 speed grade and the integration notes
       give 1.2's figures.
     - The documents.
   * - 25
     - 1.2's ``[frozen]`` table did not keep placement, so nothing in the
       sign-off guarded the macros and the cells of 1.1, and the step
       comment called the swaps same-size where the sizer's last pass had
       upsized 11 cells.
     - Low
     - The sizer's last pass is left out of the swap step, the comment says
       what the step does, and the table keeps placement with the three
       upsized cells that moved listed by name. The stage itself fails when
       any other cell of 1.1 moves.
     - The sign-off's ``frozen`` check on 1.2 (grade ECO attempt 4, release
       run 1.2).
   * - 26
     - Release 2.0's plan, read before the first full run. The spare flops'
       clock pins were never connected: SDFHx1's CLK is ``USE CLOCK`` and the
       insertion took signal pins only, so placement stopped with 162
       unclocked register pins (FLW-0003).
     - High
     - The insertion connects clock pins too. The placed design is then fully
       clocked for ``check_setup``.
     - ``make r2-place`` (``check_constraints``); the insertion census line
       on the flops' clock.
   * - 27
     - The metal-only trial could not disconnect a spare's input from its
       tie net, which is ``dont_touch`` (ODB-0372), and a real ECO on the base
       would meet the same.
     - High
     - The trial clears ``dont_touch`` on the spare and on its tie net for the
       change and sets it again on the tie net. The integration notes give the
       same steps for a real ECO.
     - The trial's run (``make r2-trial``; metal-only trial 1 reconnected
       ``spare57_u_outfifo_buf0`` this way).
   * - 28
     - Every lane register is gated, so the lanes had no free-running branch
       for their spares, and a north group among the east port's ``clk_dec``
       registers was named after ``u_east`` and got a ``clk_core`` branch of
       its own (42 clock cells for 100 spare flops).
     - Medium
     - A group takes the unit of its nearest ``clk_core`` registers only, so
       no ``clk_core`` branch is named after a ``clk_dec`` unit. Each lane's
       spares get a free-running branch of the lane's own, as the plan states.
       Spare flops are all on ``clk_core``, so a fix in a ``clk_dec`` or
       ``pclk`` register needs a gate-level workaround or new base layers; the
       README lists this.
     - The tree stage's branch list (FLW-0042); the final census's clock
       branch line.
   * - 29
     - The placed read times with ideal clocks, so it cannot see what the
       tree costs the core reset's fan-out: in 1.2 the path from
       ``u_rst_core/rst`` into the FIFO's free count launched 47.6 ps late,
       since the tree pads the reset's two-flop group up to the latest group.
     - Medium
     - The read gates the tree on the classes that it can see, and the reset
       class is judged after the tree, where the repair stage times it with
       the tree's clocks.
     - ``7_repair.rpt`` and the final worst paths in the 2.0 run record.
   * - 30
     - Hold at FF could end under 10 ps from the flow: the ECO stage repaired
       hold only under 10 ps, but routed nets again for setup or slew misses
       at any hold figure, and 1.1's first ECO run lost 8.3 ps on an
       untouched endpoint to rerouted neighbours.
     - Medium
     - Whenever the ECO stage routes nets again, it also repairs hold under
       15 ps, to 15 ps.
     - ``10_eco.rpt``, ``11_final.rpt`` and the sign-off's ``hold_slack_ns``.
   * - 31
     - 2.0 had no leakage figure at SS, since its final stage is 1.0's.
     - Low
     - ``make r2-final-read`` times the final layout in each mode and corner
       in sessions of their own and gives the leakage of each corner.
     - ``build/2.0/read``, in the run record.
   * - 32
     - The plan's reach (26 um) and group area (2.09 um2) were wrong: a
       group's centre could move by 8.5 um on the diagonal, and a group is
       2.114 um2.
     - Low
     - The move is held to a radius of 5 um and the plan gives the bound and
       the area. The census judges the 30 um rule by centre distance.
     - The insertion and final censuses.
   * - 33
     - The trial took side loads without looking at their slack, so a spare
       buffer could fail setup on them, and it recorded no layers.
     - Low
     - The trial takes only side loads with 50 ps of setup slack or more, and
       reports the wiring of the rerouted nets by layer before and after.
     - ``13_trial.rpt``.
