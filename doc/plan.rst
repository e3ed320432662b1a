=====================================
Kittery-CE estimator slice: the plan
=====================================

Kittery-CE (``kittery_ce``) is one slice of the D-band backhaul modem's
channel and phase-noise estimator. The modem has eight slices, one for each
polarization and sub-band. A slice takes blocks of 960 used subcarriers from
the transform on the west, learns an MMSE weight for every subcarrier from the
training block that opens each frame, tracks the common phase error from block
to block, and sends soft 64-QAM symbols to the decoder cluster on the east. It
is one flat block in ASAP7 with 18 SRAM macros, closed at 1.125 GHz at the SS
corner (0.63 V, 100 C) with a scheduled clock skew.

This document is the specification. The RTL, the reference model in
``tb/ce_model_pkg.sv`` and the testbench follow it, and where they disagree
this document is corrected first. Port and register tables are in
:doc:`interface`, and the review of the plan is in :doc:`design_review`.

The RTL is frozen at commit ``3647113``. From there on the outline below and
the latencies in this document stay as they are, and each change is listed
in the freeze record (section Freeze record) with the report that called for
it.

Data flow
=========

A block is 960 subcarriers, k = 0 to 959, carried as 480 west beats of two
subcarriers (k = 2m and 2m+1 in beat m). The first block of a frame is a
training block, in which every subcarrier carries a known symbol. Every other
block is a data block with 60 pilots at k = 16i (i = 0 to 59) and 64-QAM data
on the rest.

Lane l of LANES owns the subcarriers with k mod LANES = l, at lane index
j = k div LANES. At four lanes, j runs from 0 to 239 and this count is called
J. A beat m writes lane (2m) mod LANES at j = (2m) div LANES and lane
(2m+1) mod LANES at j = (2m+1) div LANES, so at four lanes an even beat writes
lanes 0 and 1 and an odd beat lanes 2 and 3, both at j = m div 2. Every pilot
falls in lane 0, at j = 4i.

The spectrum banks hold two block halves. While the lanes work on the block in
one half, the input stage writes the next block into the other half. Each
complete block gets a processing slot, and slots run one after another in
arrival order.

Slot schedule
-------------

A data block's slot has two passes over its J lane indices.

============================ =========================================== ===============
Phase                        What happens                                Cycles (LANES 4)
============================ =========================================== ===============
Pass 1                       One issue a cycle, j = 0 to J-1, with the   240
                             pilot-based rotation R1. Decisions give the
                             products that refine the phase.
Refinement gap               No issue. The tracker turns the counted     20
                             pass-1 products into the rotation R2.
Pass 2                       One issue a cycle, with R2, while the       240
                             output FIFO has room. Soft symbols go to
                             the FIFO and each weight is updated.
Whole slot                                                               500
============================ =========================================== ===============

Pass 1 never waits. Pass 2 starts 21 cycles after the last pass-1 issue, or
later if R2 is not yet loaded in the lanes, and an issue of pass 2 is made only
while the FIFO has a free word for it and for every pass-2 issue still in the
lane pipelines. A training block's slot is one copy pass of J issues, which
copies the training weight of every subcarrier into both halves of its weight
word.

A slot starts when its block is complete in its half, the previous slot has
issued its last pass, and, for a data slot, R1 of the block is loaded in the
lanes. A pass that writes the weight banks (pass 2 or a copy pass) starts
only WDRAIN = 16 cycles or more after the last issue of an earlier pass that
writes them, because each weight bank has one write port. The half is
released to the input stage 3 cycles after the last issue of its slot.

In sustained traffic the input fills a half in 480 cycles and then waits for
a slot to end, so the slot sets the rate of one block per 500 core cycles.
At a frame boundary the last data block holds one half until its slot ends at
cycle E, the training block is copied from E, and the first data block of the
next frame arrives from E into the released half. Its slot starts once its
last beat is in and R1 is loaded, at about E + 492 in this design (release 3
cycles, 480 beats and R1 in the lanes 16 cycles after the last pilot, which
comes 7 beats before the last beat). Over
a frame of one training block and N data blocks the mean is
(500N + 492)/(N + 1) cycles a block, 499.5 at N = 15, which leaves 8 cycles a
frame, so every data slot must be held to 500 cycles and the overhead from a
half's release to the next slot start must stay within 20 cycles. The testbench's
sustained workload prints the measured mean as ``FIGURE block_cycles N``,
counting every block that the west port accepts, training blocks included,
over whole frames in steady state.

Number formats
==============

All values are two's complement integers. A complex value is written (I, Q).

=================== ======= ==================================================
Quantity            Bits    Meaning
=================== ======= ==================================================
Sample Y            10, 10  Sample units. 64-QAM levels are ±32, ±96, ±160,
                            ±224 (A = 32).
Training weight,    16, 16  Value × 4096 (range ±8)
weight W
Rotation R          16, 16  Value × 16384. R = exp(-jφ).
Angle, phase φ      16      Full circle = 65536, taken modulo 65536
Rotated sample u    13, 13  Sample units × 4
Equalized z         10, 10  Sample units, saturated
Decision d          9, 9    One of ±32, ±96, ±160, ±224
Error e             11, 11  d - z
Product p           19, 19  z × conj(d)
=================== ======= ==================================================

``x >>> n`` is an arithmetic shift right (floor division by 2^n).
``sat_n(x)`` clamps x to [-2^(n-1), 2^(n-1) - 1].

Training word and pilots
------------------------

The sequence x_n is x_0 to x_8 = 1 and x_n = x_(n-9) XOR x_(n-5) for n ≥ 9.
Its first 40 bits are ``1111111110000011110111110001011100110010``.

- The training symbol of subcarrier k is T_k = 128 × (s_I, s_Q), with
  s_I = +1 if x_(2k) = 0 and -1 otherwise, and s_Q the same from x_(2k+1).
- The pilot of data subcarrier k = 16i is P_i = 160 × c_i × (1, 1), with
  c_i = +1 if x_(1920+i) = 0 and -1 otherwise. Thirty of the 60 pilots are
  negative.

Training estimator
==================

On a training block's arrival the estimator handles the two subcarriers of a
beat each cycle. For each subcarrier k with sample Y and training signs s:

1. LS estimate, scaled by 256: H_I = Y_I s_I + Y_Q s_Q and
   H_Q = Y_Q s_I - Y_I s_Q (12 bits each).
2. Denominator D = H_I^2 + H_Q^2 + NV, where NV is the 16-bit noise variance
   register taken at the training block's first beat. D is 22 bits unsigned.
   If D is 0 it is taken as 1.
3. Normalization: n is the number of leading zeros of D in 22 bits, and
   Dt = (D << n) >> 6, so 2^15 ≤ Dt < 2^16.
4. Reciprocal: r = floor((2^31 - 1) / Dt), so 2^15 ≤ r < 2^16.
5. Weight W = conj(H) / (H_I^2 + H_Q^2 + σ²) in the weight format:
   if n ≤ 17, W_I = sat_16((H_I r) >>> (17 - n)) and
   W_Q = sat_16((-H_Q r) >>> (17 - n)); if n > 17, both products are shifted
   left by n - 17 instead before the saturation.

The weight replaces the sample in the spectrum word, as {W_Q, W_I}. The
weights of the pilot subcarriers (k = 16i, taken from subcarrier 2m of beats
with m mod 8 = 0) are also captured by the phase tracker as its pilot
weights, which it keeps until the next training block.

Phase tracker
=============

Angles come from one vectoring CORDIC definition, used for the pilot angle and
for the refinement.

Angle of a vector
-----------------

For a vector (X, Y) of up to 32 bits:

1. If X = Y = 0 the angle is 0.
2. Scaling: s is the least shift ≥ 0 for which X >>> s and Y >>> s both lie
   in [-16384, 16383]. x = X >>> s, y = Y >>> s.
3. If x < 0: x = -x, y = -y and a = 32768, otherwise a = 0.
4. For i = 0 to 9: if y ≥ 0, then (x, y) = (x + (y >>> i), y - (x >>> i))
   and a = a + T_i; otherwise (x, y) = (x - (y >>> i), y + (x >>> i)) and
   a = a - T_i. Both updates use the x and y from before the step. The
   variables need 18 bits.
5. The angle is a modulo 65536.

T_i = round(atan(2^-i) × 65536 / 2π), for i = 0 to 9:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20.

The CORDIC runs two iterations a cycle after a scaling stage. Each iteration
forms both candidates of x, y and a at once, and the sign of y only selects
between them, so no carry chain waits for it. The turn of step 3 is folded
into iteration 0, and the last stage, which needs only the sign of y before
iteration 9, is merged with the phase update that uses the angle.

Rotation from a phase
---------------------

For a phase φ, a = φ[15:8] and f = φ[7:0]. The table gives
Ct = round(16384 cos(2π a / 256)) and St = round(16384 sin(2π a / 256)),
rounding halves away from zero. Then

- C = clamp(Ct - ((f × 1608 × St) >>> 24))
- S = clamp(St + ((f × 1608 × Ct) >>> 24))

where clamp limits to [-16384, 16384], and the rotation is R = (C, -S).
The table comes from ``scripts/gen_sincos.py``.

Pilot correlation
-----------------

For each pilot i of a data block, on its arrival, with sample Y and pilot
weight W:

- v_I = (W_I Y_I - W_Q Y_Q) >>> 12 and v_Q = (W_I Y_Q + W_Q Y_I) >>> 12
- C_I += c_i (v_I + v_Q) and C_Q += c_i (v_Q - v_I)

C starts at 0 on the block's first beat. After the block's last pilot the
pilot angle θ_b is the angle of (C_I, C_Q).

Carried phase
-------------

The tracker keeps the carried phase φ and the last pilot angle θ_last,
both 16 bits. Three events change them, always in block order:

- Pilot update of data block b, as soon as θ_b is ready:
  φ = φ + θ_b - θ_last, θ_last = θ_b, and R1_b = rotation(φ).
- Refinement of data block b: the products of pass-1 issues with
  j ≤ JLAST = J - 9 (231 at four lanes) from all lanes are summed into
  (S_I, S_Q). If REFINE_EN is set, δ_b is the angle of S and
  φ = φ + δ_b, otherwise δ_b = 0. Then R2_b = rotation(φ).
- Start of a training block's copy pass: φ = 0 and θ_last = 0.

A core reset sets φ and θ_last to 0 and clears the pilot weights. The
previous block's refinement always precedes a block's pilot update, because
the input cannot run more than one block ahead of the slots, and the tracker
asserts this order.

The pilot update is made before the block is complete, usually while its
last beats are still arriving. Until the block's last beat the tracker keeps
the φ and θ_last that the update replaced. If the block is cut after its
last pilot, they are put back exactly, as if the update had never been made.
Its R1 is dropped wherever it is, and if it has already reached register 0
the register counts as free again. The cut block never gets a slot, so that
R1 is never used, and the next block's R1 overwrites it. A block cut before
its last pilot makes no update, and neither does a block cut by the
``in_first`` beat right after its last pilot, since that cut reaches the
tracker in the same cycle as the pilot's event and cancels it.

Each lane holds two rotation registers. Register 0 holds R1 for pass 1 and
register 1 holds R2 for pass 2. R1 of the next block is loaded only after
pass 2 of the previous block has started, and R2 only after pass 1 of its
block has started, so a rotation never meets issues of the pass before.
From the last pilot beat of a block accepted at the west port (or from the
start of the pass that frees register 0, if that is later) to R1 in every
lane takes at most 16 core cycles, which the top level asserts.

============================================== ======
Pilot path, from beat 472 at the west port      Cycles
============================================== ======
Port register                                   1
W·Y on the pilot, weight preloaded              2
Pilot sign and accumulate                       1
CORDIC scaling                                  1
CORDIC, iterations 0 to 7, two a cycle          4
Iterations 8 and 9                              1
Phase update                                    1
Cosine and sine                                 3
Tracker output register                         1
Lane rotation register                          1
Total                                           16
============================================== ======

The pilot multiplier takes its sample from the tracker's own copy of the port
register, a cycle before the beat stream marks the beat as a pilot, so the
multiplier overlaps the input stage. The pilot weight for pilot 0 is read from
the head of the weight store, and the weight of each later pilot is fetched in
two registered steps after the pilot before it, so it waits in a register when
its beat arrives. The last weight of a training block must therefore be in
the store by the time the first beat of the next data block is in the port
register, which the tracker asserts.

The refinement angle goes through the same CORDIC and phase update. From the
pass-1 issue of j = JLAST it reaches register 1 of every lane 26 cycles later,
and the first pass-2 issue is 29 cycles after that issue, which leaves 3
cycles.

Equalizer lanes
===============

Each issue reads the lane's spectrum word Y (or, in a copy pass, the training
weight) from the half in process, and the weight word (W, Wt) at address
j div 2 of the weight bank of parity j mod 2. With rotation R of the pass:

1. u_I = (C Y_I + S Y_Q) >>> 12 and u_Q = (C Y_Q - S Y_I) >>> 12, where
   R = (C, -S).
2. z_I = sat_10((W_I u_I - W_Q u_Q) >>> 14) and
   z_Q = sat_10((W_I u_Q + W_Q u_I) >>> 14).
3. Each component is sliced: d = clamp(64 (z >>> 6) + 32, -224, 224).
4. e = d - z.
5. Pass 1: p_I = z_I d_I + z_Q d_Q and p_Q = z_Q d_I - z_I d_Q go to the
   tracker when j ≤ JLAST.
6. Pass 2: z goes to the output FIFO as the soft symbol {z_Q, z_I}, and if
   LMS_EN is set the refined weight is written back:
   G_I = e_I u_I + e_Q u_Q, G_Q = e_Q u_I - e_I u_Q, and
   W' = sat_16(W + (G >>> STEP) - L), with L = (W - Wt) >>> LEAK when LEAK
   is not 0 and L = 0 when it is.

Pilot subcarriers pass through the lanes like any other. STEP, LEAK, LMS_EN
and REFINE_EN are taken at the start of each slot and hold for the slot.

Memories
========

=================== ====================== ===== ==============================================================================================================
Memory              Macro                  Count Word
=================== ====================== ===== ==============================================================================================================
Spectrum bank (l,h) ``fakeram7_256x32``    8     Word j: data {Y_Q, Y_I} in bits 19:0 (31:20 zero), or training {W_Q, W_I}
Weight bank (l,p)   ``fakeregfile_128x64`` 8     Word j div 2 for j mod 2 = p: W_I 15:0, W_Q 31:16, Wt_I 47:32, Wt_Q 63:48
Output FIFO         ``fakeregfile_128x64`` 2     128 words of 128 bits (wclk ``clk_core``, rclk ``clk_dec``): lane s symbol in [20s+19:20s], first flag 80, last flag 81
=================== ====================== ===== ==============================================================================================================

A spectrum bank is single-port. A write leaves its read data unchanged, and
a read returns the word stored before the edge. A weight bank has one read
and one write port. A read of the address being written on the same edge
returns the old word. The lanes never do this: a weight is read at issue and
written back a fixed number of cycles later, passes are over 200 cycles
apart, and the lane asserts that no bank has a read and a write of one
address, or two writes, in a cycle. Pass 2 writes only the refined half,
under the write mask. The copy pass writes the whole word with W = Wt.

Input stage
===========

The input stage accepts a beat when ``in_valid`` and ``in_ready`` are both
high. ``in_ready`` is high when a half can take a beat (one is being filled or
is free) and the core configuration has been loaded since the last core
reset. ``in_first`` marks beat 0 of a block and ``in_train`` on that beat
marks a training block. ``in_train`` on other beats is ignored.

A new block starts at a beat with ``in_first``. It is written into the next
half in turn, which must be free. Because ``in_ready`` cannot depend on
``in_train``, any new block also waits until the training estimator has
drained a training block before it (19 cycles after its last beat),
which also keeps data and weight writes to one lane apart. A block is complete at its
480th beat, and the half then waits for its slot.

Framing errors have fixed outcomes. Each counts in ``STAT_ERRORS``.

====================================== ========================================
Case                                   Outcome
====================================== ========================================
Short block: ``in_first`` before beat  The cut block is discarded and its half
480 of the current block               reused. The new beat starts a block.
Long block: beats after beat 479       Accepted and dropped, up to the next
without ``in_first``                   ``in_first``, counted once a block.
Missing first marker: the first beat   As a long block.
after a complete block or after a
core reset lacks ``in_first``
Data block before a training block     Accepted and dropped up to the next
(after a core reset or after a cut     ``in_first``. Counted once, at its
training block)                        first beat, as data before training
                                       only, whatever its length.
====================================== ========================================

Output and east port
====================

The output FIFO holds one word for each pass-2 issue. Its read side turns
LANES symbols a word into four-symbol east beats (a pass-through at four
lanes). The east port sends a beat on ``out_valid`` when the FIFO holds one
and the credit count is above zero, and spends one credit on it. At three
lanes the converter reads one FIFO word a ``clk_dec`` cycle, so in any n
cycles the east port sends at most 3n/4 + 1 beats. The credit count is
loaded with CREDITS = 16 by a dec reset, and the decoder sends no pulses for
those. Every cycle of ``out_credit`` high while ``clk_dec``'s logic
is out of reset adds one, including during a FIFO clear. A credit arriving
while the count is 16 is ignored. ``out_first`` marks beat 0 of a block and
``out_last`` beat 239. An ``out_first`` before an ``out_last`` tells the
decoder that the earlier block was cut by a reset and must be dropped.

Erasure mark (changed at release 1.1)
-------------------------------------

The decoder's soft demapper reads a component of -512 as an erasure mark.
From release 1.1, every component of a sent beat (I or Q of any of the four
symbols) that would be -512 goes out as -511, whether the lane saturated
there or not. A unit channel trained with a noise variance near 0 and a
full-scale negative sample give -512 without saturation, so the substitution
cannot be folded into ``sat_10``.
It is made on the way into the east port's data registers, after the FIFO.
The FIFO therefore stores the lane's z as before, and the slicer, the error,
the tracker's products and the LMS update all use z as defined in section
Equalizer lanes. The rule is stated for sent beats only, because
``out_data`` has no reset and holds its power-up value until the first beat.

Release 1.0 sends -512 unchanged. Release 1.1 is built as an ECO on 1.0's
routed layout, and its RTL and bench change is kept as a patch beside the
frozen sources (section Freeze record).

Clocks and resets
=================

============ ========= ============ ===================================================
Clock        Period    Relation     Logic
============ ========= ============ ===================================================
``clk_core`` 888.9 ps  main         Everything but the register file and the east side
``clk_dec``  1333.3 ps asynchronous FIFO read side, credit counter, east port
``pclk``     10 ns     asynchronous APB register file
============ ========= ============ ===================================================

Each reset pin is active low and asynchronous. It passes a two-flop reset
synchronizer in its own domain, which asserts at once and releases after two
edges, and the logic behind it uses synchronous reset. Every clock gate's
enable includes its domain's reset, so registers behind a gate see edges
during reset.

Minimum reset lengths, counted in cycles of the reset's own clock: the
synchronizer needs 2 edges, the clock gate's latch 1 more and the registers 1
more, so 4 is the least that clears the domain. The FIFO and configuration
handshakes that a reset starts run on after it ends, from the reset state, so
they add nothing. The specification sets 8 cycles for ``rst_core_n`` and
``rst_dec_n`` and 4 cycles for ``presetn``.

What each reset alone does:

- ``rst_core_n``: every core unit returns to idle, both halves are free, φ,
  θ_last, the pilot weights and the status counters clear, and data blocks are dropped until a
  complete training block has arrived. The output FIFO clears in order (below)
  and any block in it is cut. ``in_ready`` stays low until the core has
  reloaded the configuration held on the pclk side.
- ``rst_dec_n``: the credit count returns to 16, and the output FIFO clears in
  order. The core drops the rest of the block in pass 2, and the east side
  restarts at the first beat of the next block. Every block whose pass 2
  starts 30 ns or more after ``rst_dec_n`` rises comes out whole.
- ``presetn``: the APB registers return to their defaults and any
  configuration request is dropped without a load, so the core keeps running
  on its current configuration. STAT_SNAPSHOT restarts at 0, and the other
  status registers read 0 until the second snapshot after ``presetn``. The
  counters themselves are kept.

Output FIFO reset
-----------------

The output FIFO resets as a unit, in order, so that no side ever reads a
pointer that jumped:

1. The side being reset freezes its pointer and raises its request. If it
   still sees the acknowledge of an earlier exchange, it waits for that to
   fall first.
2. The other side sees the synchronized request, closes its port, clears its
   pointer, flushes the width converter and raises its acknowledge.
3. The requesting side waits for the acknowledge and for its synchronized
   copy of the other pointer to read zero, then clears its own pointer and
   drops its request.
4. The other side waits for the request to drop and for its synchronized copy
   of the requesting side's pointer to read zero, then drops its acknowledge
   and reopens.
5. The requesting side reopens when the acknowledge falls.

The zero check is made at step 3 rather than at reopening, because after a
dec reset the write side may reopen and write before the read side samples
a zero pointer. Pointers have no reset of their own, so a reset freezes them,
and a side never clears its pointer while its own reset is asserted.

When both sides are reset together each runs as a requester and as a
responder, and a side reopens only when both exchanges are complete. While the
core's write port is closed or waiting for a block's first symbol, the core
drops symbols and reports the FIFO as empty to the scheduler, so pass 2 keeps
its pace and the weights are still updated.

Configuration crossing
----------------------

The pclk side holds a copy of NOISE_VAR, STEP, LEAK and CTRL. It changes that
copy only while no request is outstanding, so an APB write that arrives while
one is outstanding is held with ``pready`` low until the exchange ends. After
a write, or while the core asks for a reload, the pclk side raises a request
(four-phase). The core captures the whole held copy into its shadow while it
sees the synchronized request and has not acknowledged, then acknowledges.
The pclk side drops the request on the synchronized acknowledge, and the core
drops the acknowledge when it sees the request drop. A core reset sets the
core's reload request, which is synchronized to pclk and held until a load
completes, so it survives a pclk reset. After its reset the core loads only
from a request that it has seen low since the reset ended, because until then
its synchronizer may show a request left from power-up or from an exchange that
the reset cut. A request that is already high when the reset ends is
acknowledged without a load, and the pclk side then serves the reload with a
fresh exchange. After a long core reset, or one that cuts an exchange, the load
therefore comes later (the bounds are in Kittery-CE interfaces, section West
port).

Status snapshot
---------------

The core keeps the status counters and copies them into a held copy, which
changes only while its snapshot request and the synchronized acknowledge are
both low. The pclk side captures the held copy on the synchronized request and
acknowledges. An APB read never waits on another domain: it returns the latest
completed snapshot.

============================= ====================== ============================
Crossing                      Direction              Scheme
============================= ====================== ============================
FIFO write pointer, Gray      core to dec            synchronizer
FIFO read pointer, Gray       dec to core            synchronizer
FIFO reset request and ack    each way               synchronizer
Configuration held copy       pclk to core           qualified by the request
Configuration request         pclk to core           synchronizer
Configuration acknowledge     core to pclk           synchronizer
Core reload request           core to pclk           synchronizer
Status held copy              core to pclk           qualified by the request
Status request and ack        each way               synchronizer
============================= ====================== ============================

Modes, scan and clock gating
============================

The modes are ``func`` and ``shift``. Synthesis maps flops that have scan
twins, and the project's scan stage swaps them for ``SDFH`` cells and stitches
ten chains by placement, each within one clock: chains 0 to 7 on
``clk_core``, 8 on ``clk_dec`` and 9 on ``pclk``. No chain ends on a
synchronizer's first stage. Clock gates sit behind ``ce_clock_gate`` (an
``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``), one for each lane's
pipeline, the training estimator, the pilot correlator and the register
file's write path. The scan ports stand in the RTL with ``scan_out`` tied low.

Unit boundaries
===============

=============== ======= =========================================================
Unit            Clock   Function
=============== ======= =========================================================
``ce_input``    core    West handshake, framing, half state, beat stream, bank
                        write steering for data and training words
``ce_train``    core    LS estimate and MMSE weight, two subcarriers a cycle
``ce_phase``    core    Pilot correlation, carried phase, refinement, rotations
``ce_sched``    core    Slot state machine, issue counters, FIFO room, slot
                        configuration
``ce_lane``     core    Spectrum and weight banks of one lane, rotate, weight,
                        slice, products, LMS update, soft symbols
``ce_outfifo``  both    Two-clock FIFO on two macros, ordered reset, width
                        converter
``ce_east``     dec     Credit counter and output registers, erasure mark
                        (from 1.1)
``ce_regs``     pclk    APB slave, configuration crossing, status snapshot
=============== ======= =========================================================

Internal buses between the units are registered at both ends where they cross
the die: the spectrum write bus, the issue bus and the rotation broadcast.

Size
====

The first synthesis at four lanes (``runs/trial-1``) gave 128,933 cells with
13,345 flops, and that count is the planned size. It is about 2.3 times the
56,000 of the first estimate, and every unit grew alike: a lane has four
complex multipliers of 16 by 13 bits or more and its pipeline registers, and
the training estimator has two pipelined 16-bit reciprocals. Four lanes stay
the only count that meets the block rate and the 18 macros, so nothing was
cut or padded. The sign-off ceiling is 1.5 times the locked 100,000.

Other lane counts
-----------------

The RTL takes ``LANES`` from 3 to 6, and the built block has four. At
another count each lane holds J = 960 / ``LANES`` subcarriers, a slot takes
2J + 20 cycles, and the banks follow. ``make lanes`` runs the bench against
the model at 3, 5 and 6 lanes, outside CI. Those counts are neither
synthesized nor timed.

======= ===== ================ ====================== =========================== ======
Lanes   J     Slot (cycles)    Data block spacing     Macros                      ID
======= ===== ================ ====================== =========================== ======
3       320   660              660, set by the slot   26 (every bank stacks two)  ...03
4       240   500              500                    18                          ...04
5       192   404              480, set by the input  22                          ...05
6       160   340              480, set by the input  26                          ...06
======= ===== ================ ====================== =========================== ======

At three lanes a spectrum bank holds two blocks of 320 samples in two
``fakeram7_256x32`` selected by address bit 8, and a weight bank holds 160
words in two ``fakeregfile_128x64`` selected by bit 7, with one flop that
selects the read data. Each output FIFO word holds ``LANES`` symbols of 20
bits, with the first flag at bit 20 × ``LANES`` and the last flag above it,
and the ID register reads ``0x4B43_0000`` plus the lane count. The frame mean
of the section Slot schedule holds at four lanes; at three it is
(660N + 492) / (N + 1). The table holds with ``clk_core`` at 888.9 ps, and the
1.25 GHz grade is specified at four lanes only. At five and six lanes a frame
of a training block and N data blocks takes 480(N + 1) + 19 cycles.

Floorplan
=========

The core is sized from the synthesized cell area without ABC's buffers, plus
the growth of the scan flops, the macros and the taps, at 53% starting
utilization and 1.4 to 1. At the frozen netlist (``runs/first-pass``) this
is:

======================================== ==============
Item                                     Area µm²
======================================== ==============
Standard cells without ABC's buffers     15,930
Scan flop growth (13,778 flops)          1,004
Macros (8 × 351.1 + 10 × 280.9)          5,618
Tap cells                                123
Core at 53%                              42,752
Core outline                             244.728 × 174.690 µm
======================================== ==============

The outline follows the netlist until RTL freeze and is fixed then at the
figure above. The
south band holds the four lane strips, lane 0 in the west. It is 116.6 µm
high rather than the 84 µm of the macro columns, so that the strips and the
north band fill alike (60% each, with the global placer's two-site padding)
with the lane size that synthesis gave. Each
strip has its spectrum pair stacked at its west side with pins facing east,
its weight pair stacked at its east side with pins facing west, both flush
with the south edge and each upper macro two M4 pitches (96 nm) above the
lower one, so that the wire into its lowest pin, 48 nm above its edge, keeps
the 72 nm wide-metal space from the macro below, and the lane's cells between them in a placement region
that stops at the columns' halos. The global placer reads a region as one
box and does not count the macros inside it, so a region drawn over the
columns left 7,581 cells on the macros, which the legalizer then packed
against the pin edges at full density. The north band's region stops at the
FIFO column's halo for the same reason. The space above the macro columns
and below the FIFO belongs to no region and takes the clock columns and the
repair buffers.
The weight column of one strip stands back to back with the spectrum column
of the next, so no narrow row is left between macros. The north band holds
the input stage, the training estimator, the tracker, the scheduler and the
register file, and the two FIFO macros stand side by side in the north-east
corner. West pins carry ``in_*``, east pins the ``out_*`` port with
``clk_dec`` and ``rst_dec_n`` between lane 3's strip and the FIFO, and the
north edge the clocks, resets, APB and scan ports. Signals route on M2 to M7.

Power grid
==========

Followpin rails run on M1 and M2, straps on M5 (vertical) and M6
(horizontal) over the core and the macros, and M7 straps take the chip's
mesh. The macros' M4 supply pins join M5 through a macro grid. Static IR
drop must stay within 3% of each rail, counting 2 mW for each macro.

Clocking and skew schedule
==========================

The ``clk_core`` root is the north pin. A trunk runs east to west along the
boundary between the north band and the lane strips and feeds one branch a
strip and one for each shared unit. The tree is built to a mean insertion of
about 310 ps at SS. Port registers must land between 280 and 350 ps, no sink
may exceed 350 ps, and skew outside the schedule must stay within 80 ps.

The root buffer stands on the trunk below the clock pin and drives two
buffers at the core's quarter points, each of which drives the half of the
trunk around it, so that no tap is more than a quarter of the core's width
from its driver. Each tap drives its
unit's clock gates directly and one buffer for the unit's free-running
registers, so every gate and every free group starts a tree of its own. The
trees are built with SLVT buffers, and the seven clock gates become SLVT
gates of four times the RTL cell's drive, because each one clocks between
1,600 and 2,400 registers. The trees differ in depth, so a chain of small
LVT buffers ahead of each early gate or free buffer brings its mean register
arrival to within about 12 ps of the latest group. A macro column (a lane's
spectrum pair, a lane's weight pair, or one side of the FIFO) hangs on a
buffer of its own on the trunk above it, behind a chain that sets its mean
arrival to the scheduled offset from the mean register arrival. ``clk_dec``
and ``pclk`` get one tree each from their pins, with the FIFO read clocks
levelled to the ``clk_dec`` registers.

The scheduled groups are macro clock pins alone, which are in no scan chain.
Their table, with the achieved offsets from the routed layout, is
``constraints/skew_schedule.csv``.

================ ============================================= ========== ===============================================
Group            Sinks                                         Offset     Reason
================ ============================================= ========== ===============================================
``spectrum_clk`` Clock pins of the 8 spectrum banks            -60 ps     Read access, wire and half select, and the
                                                                          macros' 50 ps input hold
``weight_clk``   Both clock pins of the 8 weight banks         -60 ps     Read into the lane multiply, and input hold
``fifo_wclk``    Write clock pins of the 2 FIFO macros         -40 ps     Input hold
================ ============================================= ========== ===============================================

A late group's intent, its 20 ps tolerance and its own spread must together
stay at or below the 350 ps cap, which is why the tracker closes by
pipelining and has no group of its own. ``clk_dec`` and ``pclk`` have small
trees of their own in the east and north.

Budgets
=======

=================== ============================================================ ==========
Budget              Derivation                                                   Figure
=================== ============================================================ ==========
Spectrum read       888.9 less 27 uncertainty, 240 access with the 10% derate,   about
                    about 30 wire, 25 half select and 15 setup                   550 ps
West input          888.9 less 355 outside and 27 uncertainty                    507 ps
East output         1333.3 less 600 outside and 40 uncertainty                   693 ps
FIFO depth          240 beats written in 240 core cycles (213 ns) while 160      80 beats
                    drain at 750 MHz                                             of 128
Static IR           3% of 0.7 V at the typical corner                            21 mV
=================== ============================================================ ==========

Figures that rest on the macros' Liberty are estimates, because the kit ships
a typical-only abstract view of them.

Release 1.1 ECO
===============

Release 1.1 adds the erasure mark (section Erasure mark) to release 1.0's
routed layout, and gives the chip more hold margin. We keep 1.0's RTL,
constraints, flow scripts, views and skew schedule table as released, so
that 1.0's database still rebuilds byte for byte. The RTL and bench change
is ``eco/soft_symbol_rtl.patch`` and ``eco/soft_symbol_bench.patch``, which
make applies to a copy in ``build/eco/src``. That copy is synthesized only
for the equivalence check. The layout is changed by one scripted stage,
``eco/soft_symbol.tcl``, on 1.0's ``11_final.odb``, and ``eco/final.tcl``
puts the fill back and extracts.

Logic
-----

In 1.0's netlist each component's lowest data register
(``u_east/out_data[10k]``, k = 0 to 7) loads FIFO bit ``rd_data[10k]``
through the port's enable mux, an AND3 and an AO21 ahead of the scan flop.
The ECO cuts the AND3's data input from the FIFO bit and feeds it from four
new cells:

=========================== ============ =================================
Cell                        Kind         Function
=========================== ============ =================================
``soft_symbol_k_low``       OR4x1        bits 1 to 4 of the component
``soft_symbol_k_high``      OR4x1        bits 5 to 8
``soft_symbol_k_clear``     NOR2x1       bits 1 to 8 all zero
``soft_symbol_k_bit0``      AO21x1       bit 0, or bit 9 with bits 1 to 8 zero
=========================== ============ =================================

So the register takes 1 in bit 0 exactly when the component is -512
(``10'h200``) and the FIFO bit otherwise, and the other nine bits are
untouched. The 32 cells are all RVT. Each component's four start on its
register's site and are legalized into the nearest free sites, which lie in
the east port's register columns by the east edge. Every register keeps its
name, and the scan chain through ``out_data`` is unchanged, since only the
functional data input's cone changes.

The new cone lies between the width converter's output registers
(``u_outfifo/u_width_conv/out_data``) and the port registers, both on
``clk_dec``. At its 1.333 ns period these paths had close to a nanosecond of
setup slack at SS in 1.0, so three more cells ahead of the enable mux cost
nothing that matters, and on the hold side they only add delay.

Hold margin
-----------

Release 1.0 held by 5.0 ps at FF. A chip timed flat reads hold inside a
block a few picoseconds worse than the block's own run, so the ECO repairs
hold to a margin whatever the slack is, at SS and FF together with
``scan_en`` free, so that the shift paths are repaired too. The margin is
14 ps on the estimate, 4 ps above the 10 ps asked of the layout, to allow
for the difference between the estimate and the routed wires. The estimate
is 1.0's extracted parasitics, and the nets that the ECO makes or splits
are timed without wires, which reads their hold low and errs towards more
buffers. Placement estimates for those nets read hold so high that the
repair stopped at 156 buffers instead of 2,586, so they are not used. The
estimate cannot see the coupling that rerouted wires take from their
untouched neighbours: in ECO run 1 one endpoint that the repair never
touched lost 8.3 ps that way, and the worst hold came out at 11.2 ps.
1.0's final reading agreed with the sign-off's to 0.02 ps, so the final
stage's extracted reading is judged directly against the goal of 10 ps on
the sign-off's ``hold_slack_ns``.

Placement and routing
---------------------

Fill is taken out, and every cell of 1.0 whose master is unchanged is
locked while the new cells are legalized, so that no cell of 1.0 moves.
Every net on a new cell loses its wires and is routed again, globally and
then in detail. The detailed router also rips up and reroutes stretches of
neighbouring nets where it clears violations, clock nets among them: in ECO
run 1, 67 nets with no pin on a new cell, six of them clock nets, which
moved clock arrivals by -0.4 to +2.0 ps. No clock cell or sink changes, and
1.0's clock trim is not run, so the clock targets are measured again on
1.1's layout rather than carried over. When the router stops with DRT-1231
(a pin without an access point, on a cell that the ECO did not touch), the
stage runs again in a new session with every net of that cell routed again
too, five runs at most. Fill goes back in after routing. The
sign-off configuration ``signoff/kittery_ce_1_1.toml`` compares the result
with 1.0's final database: ports, pins, pin order, outline, clock tree and
the placement of every cell of 1.0 must be unchanged.

Hand-off views
--------------

1.0's Liberty models give each output's clock-to-output table as the latest
path, also for hold, which is optimistic for hold at the chip. 1.1's models
give the earliest path where hold is checked and the latest where setup is
(``eco/views.tcl``). They are committed under ``views/1.1``, and 1.1 has its
own skew schedule table, ``constraints/skew_schedule_1_1.csv``, with 1.0's
groups and intended offsets and the offsets achieved on 1.1's layout.

Release 1.2 speed grade
=======================

Release 1.2 is release 1.1's block for a faster modem product, whose chip runs
the clk_core spine at 1.25 GHz (800 ps). Function, outline, pins, macros,
port budgets, clock targets and hold margin are 1.1's. clk_dec, pclk and scan
shift do not change. As for 1.1, the released sources, constraints, scripts,
views and schedule tables stay as they are. 1.2's sources are 1.1's patched
copy, whose synthesis serves the equivalence check, and its design
description (``build/grade/design.json``, written by
``grade/grade_design.py``) gives clk_core a period and target of 0.8 ns, so
that every bench run and the power check run at the grade.

Constraints
-----------

1.2 has SDCs of its own, ``constraints/kittery_ce_1_2_func.sdc`` and
``kittery_ce_1_2_shift.sdc``. They differ from 1.1's in two lines:

=============================== ============ ======== ==============================================
Line                            1.1          1.2      Reason
=============================== ============ ======== ==============================================
clk_core period (``func``)      888.9 ps     800 ps   the grade
Crossing bound (both modes)     888.9 ps     800 ps   one clk_core period, as before
=============================== ============ ======== ==============================================

The crossing bound stays one clk_core period. The bits of one Gray value
must land within one launch period of each other, so that ``clk_dec`` never
samples bits of two successive values, and the FIFO's write pointer is now
launched every 800 ps, so 888.9 ps would no longer bound it. The other
crossings keep the same rule and only get tighter. Every crossing path has
over 500 ps to spare at 800 ps.

Read at 800 ps and route
------------------------

Timed at 800 ps, 1.1's layout misses setup at SS on 690 endpoints by up to
64.4 ps, all inside the datapath units, and nowhere else
(``runs/grade-read.rst``). The paths are 8 to 27 cells deep, with 95% of
their delay in the cells and 82% of that in LVT and RVT cells, so the grade
is closed by an ECO on 1.1's routed database, ``grade/speed_grade.tcl``:

#. Flavour swaps. ``repair_timing`` with only its flavour move swaps LVT and
   RVT cells on paths under an 8 ps setup margin to their SLVT twins, and
   swaps the inputs of a cell where that helps. The twins have the same
   footprint and pins, so the cells stay where they are.
#. Register swaps. The sizer keeps away from the scan flops, so a launching
   or capturing flop of a path still under the margin is swapped to its SLVT
   twin by the script. Its clock pin is 0.014 fF heavier, which moves no
   clock arrival measurably.
#. Sizing, without rebuffering, on what is left.
#. Hold repair to 14 ps at SS and FF with ``scan_en`` free, as in 1.1's ECO.

No cell of 1.1 is removed, and no clock net, clock buffer or sink is
changed, so the clock tree and the skew schedule are 1.1's. New and resized
cells are legalized around the locked layout. The nets of new and resized
cells, and of kept cells whose pins changed nets (pin swaps, and drivers of
nets that a hold buffer split), are routed again, and a DRT-1231 stop runs
the stage again as in 1.1's ECO. ``grade/final.tcl`` puts the fill back,
extracts, and reports hold at each corner and leakage at SS.

Hand-off views
--------------

1.2's views are built with 1.1's generators from 1.2's final database and
SDC into ``build/grade/views``. The abstract LEF and the Liberty models are
committed under ``views/1.2``, and 1.2's schedule table,
``constraints/skew_schedule_1_2.csv``, keeps 1.1's groups and intended
offsets with the offsets achieved on 1.2's layout. The sign-off
configuration ``signoff/kittery_ce_1_2.toml`` has the specification's
limits, goals on ``period_ns`` (at most 0.800) and ``hold_slack_ns`` (at
least 0.010), and a ``[frozen]`` table against 1.1's final database that
keeps ports, pins, pin order, outline and clock tree.

Release 2.0 production base
===========================

Release 2.0 is the production base of the 1.25 GHz grade. 1.2 reached
800 ps as an ECO on a layout placed for 888.9 ps, with 4.5 ps of setup
margin at SS and no spare cells, so any later fix of 1.2 needs new base
layers. 2.0 places, clocks, repairs and routes 1.1's function afresh with
clk_core at 800 ps, and puts spare groups into the base so that later fixes
can be made in metal only. At the chip it replaces 1.2 without change: the
same outline, pins, pin order, macro placement, SDCs (1.2's), port budgets,
clock targets and schedule intent.

2.0 has its own build folder (``build/2.0``), design description
(``build/2.0/design.json``, clk_core period and target 0.8 ns), sign-off
configuration ``signoff/kittery_ce_2_0.toml`` and schedule table
``constraints/skew_schedule_2_0.csv``. Releases 1.0, 1.1 and 1.2 keep
building from their own files, and ``make check-release-inputs`` holds the
75 files that they build from to their hashes at 1.2's commit.

Source and synthesis
--------------------

The source is 1.1's patched copy, made again in ``build/2.0/src``. It is
synthesized with 1.0's settings (``flow/config.mk``: LVT and RVT, adders
through ABC, hierarchy kept) and 1.2's SDC, so ABC is given 800 ps. The
netlist is 1.1's gate for gate: only the source-path attributes differ from
the synthesis at 888.9 ps, since ABC's delay mapping already meets what it
can see of either period. It starts at 52.87% of the core, and the spares
add about 0.45 points.

=========================== ============== ============== ==================
Netlist                     Cells          LVT / RVT      SLVT
=========================== ============== ============== ==================
1.1 synthesis (888.9 ps)    131,133        57.0% / 43.0%  0
2.0 synthesis (800 ps)      131,133        57.0% / 43.0%  0
1.2 final netlist           137,511                       3.64%
=========================== ============== ============== ==================

Offering SLVT to ABC was not tried again. At 888.9 ps it made 44% of the
cells SLVT, against the limit of 28%, for the same worst slack before
repair, and with ABC's area script it grows the area by far more than the
one point of starting utilization that the frozen outline leaves. SLVT is
left to the repair stages, as in 1.0.

Flow
----

Each stage runs 1.0's script where it serves unchanged and 2.0's own where
2.0 differs.

============ ============================ ==========================================
Stage        Script                       Difference from 1.0
============ ============================ ==========================================
Floorplan    ``flow/2_floorplan.tcl``     none (the outline is fixed in the script)
Macros, pins ``flow2/3_macros.tcl``       the lane strips keep 1.0's height
Grid         ``flow/4_pdn.tcl``           none
Placement    ``flow2/5_place.tcl``        spare groups after the chains
Placed read  ``flow2/5_read.tcl``         new: repaired timing at SS before the tree
Tree         ``flow2/6_cts.tcl``          spare flops on their unit's free branch
Repair       ``flow2/7_repair.tcl``       a flavour pass after the setup repair
Global route ``flow2/8_grt.tcl``          a flavour pass after the setup repair
Route        ``flow/9_route.tcl``         none
ECO          ``flow2/10_eco.tcl``         hold to 15 ps below 10 ps; reruns by make
Final        ``flow/11_final.tcl``        none
============ ============================ ==========================================

The macro stage and the tree stage are 1.0's files run with one line and
one procedure replaced, so that a change to 1.0's would show in 2.0's as
well. 1.0's macro stage sizes the lane strips from the netlist's cell areas,
and the west and east pins start at the strips' top. 1.1's netlist came out
one row shorter (115.8 um against 116.1), which moved 118 west and east pins
by up to 0.29 um in development run 1, so 2.0's strips keep 1.0's 430 rows
and its pins equal 1.2's. The placed database's pins are compared with
1.2's abstract LEF in CI (``make r2-placed-pins``). The placed read times the
placed database at SS in functional mode with ideal clocks, after the tie
split and the repairs that 2.0's tree and repair stages make, and sorts the
misses by start and end unit. It feeds nothing, and make goes on to the
tree only when its worst slack is within 40 ps (5%) of the period.

With 1.0's repairs the read missed by 67.6 ps on 421 endpoints, in the
classes that 1.2's read found: the lanes' weight-to-product multipliers, the
training unit's twiddle paths, the pilot multiplier (from ``pilot_word`` and
``sample_first``), the CORDIC's carries and the accumulator's select from
``acc_fresh``. Their cells were half RVT, and the sizer buffers and resizes
before it changes a flavour. A pass of flavour swaps alone after the setup
repair, to a 20 ps margin (10 ps after global routing), closed the same read
at +17.4 ps for 1,011 more SLVT cells, 2.5% of all. The repair and global
route stages of 2.0 therefore end their setup repair with that pass. Run
before the setup repair instead, the pass left 142 ps for the other moves,
which ended at -8.1 ps. The core reset's fan-out into the FIFO's free count
depends on the tree (the reset synchronizer's group is padded to the latest
group), so it is judged after the tree, where the repair stage sees the
tree's clocks.

Spare cells
-----------

A spare group holds two SDFHx1 LVT flops (the design's scan flop), four
inverters (two x1, two x2), two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1,
one OAI22x1, one XOR2x1 and one AO22x1, all LVT, and its own TIEHIx1 and
TIELOx1: 18 cells in a row of 7.83 um, 2.114 um2. The NAND2, AOI22 and AO22 inputs sit on the
group's tie-high net, every other input on its tie-low net, so no tie net
leaves its group. The flops' D, SI and SE are tied low, so they belong to no
chain and never shift.

The number of groups is 1% of the standard-cell area over the group's area,
and at least 80. The placement regions (the four lane strips and the north
band) get groups in proportion to their cells, and inside a region the
groups go to the centres of its registers (k-means from farthest-first
seeds), and a register more than 20 um from every centre gets a group of its
own. Each centre then moves by at most 5 um to the emptiest spot nearby,
since a group dropped on a crowded register cluster left the legalizer
without a site in reach (DPL-0017). The flops lie within 4 um of their
group's centre, so every register lies within 30 um of a spare flop, centre
to centre.

Groups are inserted in the placement stage after global placement, the scan
swap and stitching, and the port buffers, and are legalized once with the
rest. Their gates, tie cells and tie nets are then ``dont_touch``, so the
tree stage's ``repair_tie_fanout`` and every repair pass leave them alone.
The flops stay free, since a ``dont_touch`` flop stops the tree builder
(ODB-0370). Every spare is set FIRM after legalization, a placed status that
every later legalization treats as fixed, since ``dont_touch`` does not hold
a place. The ECO stage locks and releases only PLACED cells, so FIRM spares
stay FIRM.

A spare is named ``spareNN_UNIT_KIND``, with UNIT the unit whose
``clk_core`` registers lie nearest (``lane0`` to ``lane3`` in the strips).
Every lane register is gated, so each lane's spares get a free-running
branch of the lane's own. Its flops' clock pins go
on clk_core at insertion, so the placed design is fully clocked, and the
tree stage hangs them on that unit's free-running branch, so an ECO that
takes one into use changes no tree. The clock script counts them as sinks.

``scripts/spare_census.tcl`` takes a census at insertion and on the final
database (groups and cells by type and region, tie connections, unloaded
outputs, no spare in a chain, the flops' clock branches, the 30 um rule),
and the final census must equal the insertion map in every cell, master,
place and orientation. The views carry the spare map (instance, cell, place,
group, tie nets) generated from the final database.

Hold
----

1.0's ECO stage repaired hold on extracted parasitics only when it was
negative, to a 5 ps margin, and its runs ended at +1.2 to +5.0 ps at FF. 2.0's
ECO stage repairs hold at FF whenever the extracted figure is under the
10 ps goal, or under 15 ps when it routes nets again anyway, to a margin of
15 ps, in two passes. The second pass starts in a new session from the
first one's result, extracted again, and gives each endpoint that reads
under the goal there a buffer of its own at its pin, since the resizer times
the nets that it touches on estimates (development run 1 read a scan input
at 13.6 ps in the stage and 8.9 ps routed). Setup under 10 ps gets a flavour
pass, and cells that only change flavour keep their wires. A DRT-1231 stop of its detailed router
ends the run with status 3 and make runs the stage again in a new session,
three runs at most, as 1.1's and 1.2's stages do.

Passes 3 and 4 read as the sign-off does, one corner a session with the
extracted wires loaded before the SDC, since the port budgets' reference
pins follow the arrivals loaded when the SDC is read: hold at FF, register
clock pin slew at TT and setup at SS at each hold endpoint. Each endpoint
under 13 ps of hold with 30 ps of setup gets a buffer at its pin, and the
pins of a clock leaf over 50 ps of slew move to a new buffer of the leaf's
cell at their centre. Pass 4 reads pass 3's result the same way, since a
moved register clocks later and loses hold, and a pass with nothing to mend
keeps its input (development run 2: 46 endpoints and one leaf in pass 3, 4
endpoints in pass 4).

Metal-only trial
----------------

A metal-only change is tried on 2.0's final database in a build folder of
its own: spare cells are put on a net of one of 2.0's worst paths without a
change in function, with ``dont_touch`` cleared on them, and the changed
nets are routed with the incremental router. The trial's own sign-off
configuration keeps 2.0's base layers, ports, pins, pin order and outline,
and M1 as 2.0 drew it.
It is a template for a real metal-only ECO and is not a release.

The M1 item cannot pass once a spare is taken into use. A spare's output
pin is on M1 and has no via in 2.0, so the new net reaches it through a new
VIA12, and the check counts vias on M1. The router may also reach other pins
of the nets it routes again at access points other than 2.0's (five in
metal-only trial 1). The item stands in ``signoff/pending`` with its figure.

Freeze record
=============

Release 1.1's erasure mark is not a change of the frozen RTL and is not in
this record: the RTL stays as released, and the change is a patch applied to
a copy (section Release 1.1 ECO).

The routed pass of the frozen RTL (``runs/routed.rst``) ended with two
faults that only a new netlist could mend, so the first two changes below
went through a new synthesis and layout of the whole block rather than an ECO
on the old routed database. A functional ECO on that database would have patched the
reset synchronizers and still left every register array named by memory
word, which the ``rtl`` check cannot match. The outline stays at its frozen
size.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15

   * - Change
     - Called for by
     - Commit
   * - ``ce_reset_sync``: the ``released`` flop follows ``rst`` instead of
       ``stage1``, so the first stage feeds one flop only. ``in_ready`` opens
       one core cycle later and still falls as soon as ``rst_core_n`` is low.
     - The ``crossings`` report of the routed pass's whole sign-off run:
       each reset synchronizer's first stage fed two flops.
     - ``503cbbf``
   * - Synthesis reads unpacked arrays as registers, not memories
       (``--no-implicit-memories``), so every array element keeps its RTL
       array's name (with a flattened index, as the fourth change below
       found).
     - The ``rtl`` report of the same run: 6,408 of 11,811 registers
       unmatched, since flops were named by widened memory word.
     - ``503cbbf``
   * - ``ce_weight_ram`` stacks a second macro above 128 words, and the
       lane's weight addresses take their width from the bank depth. At four
       lanes the logic and every register name are unchanged.
     - The specification's lane range of 3 to 6: at three lanes a weight
       bank holds 160 words, and words 128 to 159 overwrote 0 to 31.
     - ``28d96f1``
   * - Every register array but ``ce_phase``'s ``pilot_word`` is declared
       packed (``logic [0:N-1][W-1:0]``, or an array of a signed element
       type), in ``ce_cordic``, ``ce_input``, ``ce_lane``, ``ce_phase``,
       ``ce_recip`` and ``ce_train``, and so is ``ce_input``'s next-state
       array of the half states. ``pilot_word`` stays unpacked because the
       four-state Icarus run cannot elaborate its reset clear (a bit select
       under a variable index) on a packed array, and a clear written
       otherwise changed the synthesized ``u_phase`` by 215 cells. Synthesis
       names such a register by its flattened bit (``pair_re[38]`` holds
       ``pair_re[1][18]``) whether the array is packed or unpacked; declared
       packed, the RTL's register bit carries that flattened name too. The
       synthesized netlist is unchanged but for its source-line attributes.
     - The ``rtl`` report of closure runs E and F: 12 registers of
       ``u_phase`` left unproved, and on one build a verdict that changed
       from stage to stage (30 registers of ``u_train`` after placement).
       Every register the check could not pair sat in an unpacked array or
       was merged into one. With the arrays packed (in probes the five
       that held those registers, and all of them here), the check proves
       every register on run F's final netlist, and with the five on its
       placement and global-route databases too.
     - ``e10f11d``, ``a7e3e64``
   * - ``ce_phase``: a cut (``bt_abort``) in the cycle of the last pilot's
       ``pilot_done`` drops that pilot event, so neither ``angle_wanted`` nor
       the pilot bookkeeping is set by it, and the cut block's R1 is never
       loaded (section Carried phase).
     - The bench run ``cut_pilot``: a data block cut in the cycle after its
       last pilot left its R1 in the lanes, and every later block's pass 1
       took the R1 of the block before it.
     - ``277c1ce``
   * - ``ce_east``: a credit counts only if the count before the beat on
       ``out_valid`` is below 16 (the interface, section East port).
     - The bench run ``credit_full``: a credit at a count of 16 in the cycle
       of a beat was counted, and 17 beats went out on 16 credits.
     - ``277c1ce``
   * - The top level's R1 delivery check keeps, for the pending R1 and for
       the R1 in rotation register 0, whether its block is still open, as
       the tracker does; a cut withdraws only an R1 of the block that it
       cuts, also one loaded in the same cycle. Its rules are unchanged.
     - The bench run ``cut_r1``: the check fired on a short block cut right
       after a complete one, and on a cut that met the R1 load of the block
       that it cut.
     - ``277c1ce``

After each change the bench, coverage, the mutant bars and the four-state
run passed again. The layout of the closure pass (``runs/closure.rst``) was
synthesized from the RTL with the first three changes, and closure run G from
the RTL with all four; its ``rtl`` check compares that RTL with the final
netlist. The last three changes came after release 1.2, which carries the
faults that they mend; release 2.0's flow (section Release 2.0 production
base) lays them out, with 1.1's erasure mark, in development run 2.

The new synthesis has 131,103 cells, against 134,282 at the freeze, with the
same 13,787 flops.

========================================== ================= ===================== ==========
Unit                                       Module            Cells                 Flops
========================================== ================= ===================== ==========
``g_lane[0..3]``                           ``ce_lane``       20,310 to 20,312 each 1,660 each
``u_phase``                                ``ce_phase``      26,093                3,640
``u_train``                                ``ce_train``      18,840                2,391
``u_regs``                                 ``ce_regs``       1,785                 426
``u_outfifo``                              ``ce_outfifo``    1,051                 258
``u_input``                                ``ce_input``      979                   231
``u_sched``                                ``ce_sched``      666                   104
``u_east``                                 ``ce_east``       408                   88
``u_rst_core``, ``u_rst_dec``, ``u_rst_p`` ``ce_reset_sync`` 8 each                3 each
Top level                                                    11                    0
Total                                                        131,103               13,787
========================================== ================= ===================== ==========

