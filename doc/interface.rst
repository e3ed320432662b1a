=====================
Kittery-CE interfaces
=====================

``kittery_ce`` has three clock domains and three interfaces: the west
spectrum input on ``clk_core``, the east symbol output on ``clk_dec`` and the
north APB3 port on ``pclk``. This page gives what is seen at each port and
register, fully enough to write a testbench from it. The arithmetic behind
the symbols is in :doc:`plan`.

Ports
=====

============== ===== ======== ========== ===================================================
Port           Dir   Width    Clock      Function
============== ===== ======== ========== ===================================================
``clk_core``   in    1                   Spine clock, 1.125 GHz
``rst_core_n`` in    1        async      Core reset, active low, at least 8 ``clk_core`` cycles
``clk_dec``    in    1                   Decoder cluster clock, 750 MHz
``rst_dec_n``  in    1        async      Decoder-side reset, active low, at least 8 ``clk_dec`` cycles
``pclk``       in    1                   APB clock, 100 MHz
``presetn``    in    1        async      APB reset, active low, at least 4 ``pclk`` cycles
``in_valid``   in    1        clk_core   Beat offered
``in_ready``   out   1        clk_core   Beat taken when ``in_valid`` and ``in_ready`` are high
``in_data``    in    40       clk_core   Subcarrier 2m in [19:0], 2m+1 in [39:20], each {Q, I}
``in_first``   in    1        clk_core   Beat 0 of a block
``in_train``   in    1        clk_core   With ``in_first``: the block is a training block
``out_valid``  out   1        clk_dec    Beat sent this cycle
``out_data``   out   80       clk_dec    Four soft symbols, symbol s in [20s+19:20s] as {Q, I};
                                         from 1.1 never -512 in a sent beat
``out_first``  out   1        clk_dec    Beat 0 of a block
``out_last``   out   1        clk_dec    Beat 239 of a block
``out_credit`` in    1        clk_dec    One credit returned for each cycle high
``psel``       in    1        pclk       APB3 select
``penable``    in    1        pclk       APB3 access phase
``pwrite``     in    1        pclk       APB3 write
``paddr``      in    12       pclk       Byte address, bits 1:0 ignored
``pwdata``     in    32       pclk       Write data
``prdata``     out   32       pclk       Read data
``pready``     out   1        pclk       Transfer ends
``pslverr``    out   1        pclk       Error response
``scan_en``    in    1                   Scan shift enable, 0 in functional mode
``scan_in``    in    10                  Chain inputs: 0 to 7 ``clk_core``, 8 ``clk_dec``, 9 ``pclk``
``scan_out``   out   10                  Chain outputs, same clocks
============== ===== ======== ========== ===================================================

Timing budgets count from the mean clock arrival at the registers: 355 ps
outside the block on the west ports, 600 ps on the east ports, 5 ns each way
on APB and half the clock period on the scan ports. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

West port
=========

A beat moves when ``in_valid`` and ``in_ready`` are high at a rising edge of
``clk_core``. ``in_ready`` does not depend on ``in_valid`` or the data in the
same cycle. A block is 480 beats, beat m carrying subcarriers 2m and 2m+1.
The source should hold ``in_valid`` high through a block, because a half is
filled at one beat a cycle at best and gaps lengthen the slot.

``in_ready`` is low:

- while ``rst_core_n`` is low, and after it rises until the core has loaded
  the configuration held on the APB side (at most 60 ``clk_core`` cycles
  after an 8-cycle core reset that cuts no configuration exchange, and at
  most 120 after any other, counted from the later of ``rst_core_n`` and
  ``presetn`` rising);
- when both block halves hold complete blocks waiting for or in their slots
  (the west beat then waits, whatever it carries);
- at the start of any block while the training estimator is still writing
  the training block before it (19 cycles).

Framing outcomes are in the plan's input stage section. In short, a short
block is discarded, beats past 479 and beats without a leading ``in_first``
are dropped up to the next ``in_first``, and data blocks are dropped until a
complete training block has arrived after a core reset or a cut training
block. Dropped beats are still taken (``in_ready`` high), and each case counts
in ``STAT_ERRORS``.

East port
=========

The east port sends a beat in a ``clk_dec`` cycle when the output FIFO holds
one and the credit count is above zero. At three lanes the converter reads one
FIFO word a ``clk_dec`` cycle, so in any n cycles the east port sends at most
3n/4 + 1 beats. Beats of a block come in order, 240 a block, ``out_first``
on beat 0 and ``out_last`` on beat 239. Beat j holds the soft symbols of
subcarriers 4j to 4j+3. The flags belong to a sent beat, so both are low in
every cycle without ``out_valid``, except in the cycle in which ``rst_dec_n``
falls.

Each component of a sent beat is the lane's z, a 10-bit two's complement
value, with one change at release 1.1: a component that would be -512 is
sent as -511, because the decoder reads -512 as an erasure mark (see the
plan, section Erasure mark). So from 1.1 a sent component lies between -511
and +511, and -512 and -511 in the lane both go out as -511. Release 1.0 sends
-512 unchanged. ``out_data`` has no reset and holds its power-up value until
the first beat, so the rule covers sent beats only.

============================================ =========================================
Event                                        Credit count
============================================ =========================================
``rst_dec_n`` low                            Set to 16. The decoder sends no pulses for
                                             these.
A beat sent                                  Minus 1
A cycle with ``out_credit`` high             Plus 1, also while the core is in reset or
                                             the FIFO is being cleared
Both in one cycle                            Unchanged
``out_credit`` high while the count is 16    Ignored, also when a beat is sent in
                                             that cycle
============================================ =========================================

An ``out_first`` that arrives before the ``out_last`` of the block in progress
means that block was cut by a reset, and the decoder drops it. This happens
after ``rst_core_n`` alone (the FIFO is cleared) and after ``rst_dec_n`` alone
(the rest of the block in pass 2 is dropped). After a dec reset the first beat
sent is always an ``out_first``.

APB registers
=============

Transfers are APB3. Reads never wait. A write to a configuration register
waits (``pready`` low) while a configuration exchange is outstanding. Unmapped
reads return 0 with ``pslverr`` high. Writes to read-only or unmapped
addresses change nothing, never wait and end with ``pslverr`` high. An
exchange ends, with LOAD_BUSY 0, within 100 ns of the end of the write that
starts it.

======= ================== ===== =========== ================================================================================
Offset  Register           Type  Reset       Fields
======= ================== ===== =========== ================================================================================
0x000   ``ID``             RO    0x4B430004  [31:16] 0x4B43, [15:0] LANES
0x004   ``CTRL``           RW    0x00000003  [0] LMS_EN, [1] REFINE_EN
0x008   ``NOISE_VAR``      RW    0x00000100  [15:0] noise variance, units of H^2 × 65536
0x00C   ``STEP``           RW    0x0000000C  [4:0] LMS step shift
0x010   ``LEAK``           RW    0x00000000  [4:0] leakage shift, 0 for none
0x014   ``CFG_STATUS``     RO    0x00000000  [0] LOAD_BUSY: an exchange or a core reload is pending
0x020   ``STAT_BLOCKS``    RO    0           Data blocks whose slot has ended (at the last pass-2 issue), also when a dec reset dropped their output, wraps
0x024   ``STAT_TRAIN``     RO    0           Training blocks whose copy pass has ended, wraps
0x028   ``STAT_ERRORS``    RO    0           [7:0] short, [15:8] long, [23:16] data before training, each saturating at 255
0x02C   ``STAT_PHASE``     RO    0           [15:0] carried phase after the last update
0x030   ``STAT_SNAPSHOT``  RO    0           [15:0] completed snapshots, wraps
======= ================== ===== =========== ================================================================================

The configuration registers read back the pclk-side held copy. STEP, LEAK and
CTRL reach the lanes at the next slot start after the core has loaded them,
and NOISE_VAR at the next training block's first beat. The status registers
read the latest completed snapshot. A snapshot completes about every 60 ns,
so a read shows counts at most 150 ns old.

Where requests meet
===================

============================================== ==============================================
Case                                           Outcome
============================================== ==============================================
Weight read and write on one address in one    Never happens: a weight is written back a fixed
cycle                                          11 or so cycles after its read and the next read
                                               of that address is over 200 cycles later. The
                                               macro model returns the old word. Asserted in
                                               the lane.
Two weight writes on one bank in one cycle     Never happens: a pass that writes the weight
                                               banks starts 16 cycles or more after the last
                                               issue of the previous one. Asserted in the lane.
Spectrum write to the half being read          Never happens: a half is written only while it
                                               is free or filling. Asserted in the lane.
West beat while both halves are busy           ``in_ready`` is low and the beat waits.
Credit while the count is at its maximum (16)  The credit is ignored.
Credit in the same cycle as a beat             Count unchanged.
Credit during a FIFO clear or a core reset     Counted.
APB write while a configuration exchange is    The write waits with ``pready`` low and then
outstanding                                    completes, and starts a new exchange.
APB write and a core reload pending together   The write completes first. One exchange then
                                               carries the new held copy.
Configuration load and a slot start in one     The slot keeps the previous values. The new
cycle                                          ones apply from the next slot.
Configuration load and a training block's      The block uses the previous NOISE_VAR.
first beat in one cycle
APB read while a snapshot is in flight         Returns the previous complete snapshot. All
                                               fields of one read come from one snapshot.
Short block (``in_first`` before beat 480)     The cut block is discarded and its half reused.
                                               ``STAT_ERRORS`` short plus 1.
Long block (beats past 479)                    Dropped up to the next ``in_first``. Long plus 1
                                               for each block.
Missing first marker: the first beat after a   As a long block.
complete block or after a core reset lacks
``in_first``
Data block before a training block             Accepted and dropped up to the next
                                               ``in_first``. Counted once, at its first
                                               beat, as data before training only, whatever
                                               its length.
Cut training block                             As a short block, and data blocks are dropped
                                               until the next complete training block.
============================================== ==============================================
