.. ---------------------------------------------------------------------------
.. plan.rst  Ubrique-MDU specification and implementation plan
.. ---------------------------------------------------------------------------

=====================================
Ubrique-MDU mode decision unit
=====================================

1. Design
=========

Ubrique-MDU is the complete mode decision of an H.264 encoder for 3840x2160
video at 60 frames per second. For every 16x16 luma macroblock (MB) it scores
the four inter partition shapes offered by motion estimation, the four intra
16x16 modes and the nine intra 4x4 modes by SATD plus a rate term, applies the
intra refresh rules and sends one 128-bit decision record. The intra 4x4
search runs inside the reconstruction loop, because each 4x4 block is
predicted from the reconstructed pixels of the blocks before it.

A 3840x2160 frame holds 240 x 135 = 32,400 MBs. At 60 frames per second and
1.0 GHz this leaves 514 cycles per MB. The block is built for 480 cycles per
MB, 7% faster than the video rate.

The block is one flat level, ``mdu``, hardened as one ASAP7 macro with seven
SRAMs. Flat timing across a hierarchy does not apply, because there is no
lower level.

The interface document (Ubrique-MDU interface, sections 2 to 6) gives every
port, field and register. This document gives the function, the schedule
and the physical plan.

2. Clocks, resets and modes
===========================

The clocks are listed below.

======== ====== ========================================== ========================================
Clock    Port   Period                                     Domain
======== ====== ========================================== ========================================
Core     clk    1.0 ns at SS, 0.63 V, 100 C; hold also FF  everything except the APB register file
APB      pclk   10 ns, asynchronous to clk                 APB slave, software and held registers
======== ====== ========================================== ========================================

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks. On-chip
variation is 5% early and late on cells and nets, and 10% on the SRAMs,
whose Liberty is typical only.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks are scan clocks at 10 ns. No scan chain mixes clocks, so no lockup
latch is needed.

Both resets (``rst_n`` for the core, ``presetn`` for the APB side) are
asynchronous and active low. ASAP7 has no scan flop with an asynchronous
reset, so each reset is synchronized by two flops in its own domain and then
applied synchronously. Each reset must be held for at least four cycles of its
clock. The synchronized core reset is ORed into the enable of every stall
group's clock gate, so that a reset during a stall reaches the gated
registers. The SRAM clock gates have no reset term (section 14.2). Registers that are
always written before they are read have no reset.

3. Processing of one MB
=======================

3.1 Order and pairing
---------------------

MBs are processed one at a time in stream order. MB number ``n`` counts the
MBs started since the last core reset, from 0. An MB is started when all of
the following hold:

* its 16 source beats are in the source buffers, five cycles after the last
  beat's transfer,
* its candidate set (64 beats) is in a predictor buffer,
* the core holds a valid configuration, captured with no commit left
  unsent (interface section 3.4),
* the previous MB has finished,
* the budget wait of section 6.3 is clear, and the global stall is low.

The MB position (x, y) is counted in the core. The first MB after a core
reset is MB (0, 0) of a frame. Each frame holds exactly W x H MBs of the
configuration selected for it, and the MB after (W-1, H-1) is MB (0, 0) of the
next frame. ``src_sof`` and ``me_sof`` are used only to find the first frame
after a core reset (interface section 3.4) and are otherwise ignored.

The configuration of a frame is the captured configuration at the moment its
MB (0, 0) is started. It is held for every MB of that frame, so a capture in
mid-frame takes effect at the next frame.

3.2 Schedule
------------

Each MB takes a fixed 480 cycles when nothing stalls:

========= ======= ============================================================
Cycles    Phase   Work
========= ======= ============================================================
0-15      setup   QP and lambda, line buffer reads, neighbor registers,
                  intra 16x16 plane parameters, refresh check starts
16-399    windows 16 block windows of 24 cycles, blocks in decoding order
400-479   tail    decision, final reconstruction of a non-intra-4x4 winner,
                  line buffer write, map bit, rate charge, decision record
========= ======= ============================================================

In each window the block is read from both source buffers in one cycle and
held in the broadcast register. The lanes then score it against the nine
intra 4x4 predictions, the four intra 16x16 predictions and the four inter
shapes, and the reconstruction loop closes on the intra 4x4 winner.

The sizing parameter ``LANES`` (2 to 5) sets how the SATD work of a window is
spread. Every value gives 480 cycles per MB, because the window length is set
by the intra 4x4 loop and not by the lane count. More intra 4x4 lanes shorten
the loop's issue phase and give it margin.

====== ============== ============ ============ =============== ============
LANES  intra 4x4      intra 16x16  inter        I4 issue cycles Cycles/MB
====== ============== ============ ============ =============== ============
2      lane 0         lane 1       lane 1       9               480
3      lane 0         lane 1       lane 2       9               480
4      lanes 0-1      lane 2       lane 3       5               480
5      lanes 0-2      lane 3       lane 4       3               480
====== ============== ============ ============ =============== ============

With ``LANES`` = 2, lane 1 scores the four intra 16x16 modes and the four
inter shapes in the same window, eight SATDs in 24 cycles. Intra 4x4 modes
are dealt to the intra 4x4 lanes in mode order: mode m goes to lane
m mod N at issue slot m div N, where N is the number of intra 4x4 lanes.

The tail starts with the decision in cycle 402. The loop's quantizer takes
a block every two cycles (section 3.3), so the final pass of a
non-intra-4x4 winner is fed at that rate. An inter winner is fed from cycle
407 and its last block is stored in cycle 448. An intra 16x16 winner first
feeds its 16 blocks at one a cycle to gather their DC coefficients
(pass 0). The DC block then passes the forward DC Hadamard, the quantizer,
the dequantizer and the inverse DC Hadamard, whose output holds every
block's DC for the final pass (pass 1). Pass 1 is released before the DC
block is complete, timed so that its first block adds its DC in the first
cycle in which the inverse is at the Hadamard output. The intra 16x16 tail,
the longer of the two, runs as follows:

============ ==============================================================
Cycle        Step
============ ==============================================================
402          decision
406-421      pass 0 fed, one block a cycle, through the forward transform
409-424      DC coefficients gathered
423          pass 1 released, two gathers before the last
424-426      forward DC Hadamard
427-428      DC block quantized, rows 0-1 then rows 2-3
429-430      DC levels dequantized into the Hadamard source
430-432      inverse DC Hadamard, at the Hadamard output from 433
427-457      pass 1 fed, one block every two cycles
430-461      pass 1 quantized, two cycles a block
433          first block of pass 1 takes its DC
468          last block stored
469          tail done
471          record ready
476          record loaded
============ ==============================================================

The record is loaded in cycle 476 whatever the winner, so the intra 16x16
tail leaves 4 cycles of margin and the inter tail 24.

3.3 Intra 4x4 loop budget
-------------------------

The loop runs from the cycle in which a block's reconstructed pixels are
in the neighbor registers to the cycle in which the next block's are. It
must close in 24 cycles, the window length. The residual of every candidate
is transformed as it issues, and the running minimum keeps the winner's
coefficients, so no forward transform follows the choice. The budget below is
for one intra 4x4 lane, as built.

============ =======================================================
Cycle        Step
============ =======================================================
0-8          nine predictions issued, one a cycle
9-12         SATD lane, with each candidate's forward transform
             alongside
13           cost (SATD plus lambda times the mode price) and running
             minimum
14-15        quantization stage 1: 16x14 multiplies in carry-save
             form, rows 0-1 then rows 2-3
15-16        quantization stage 2: final add, rounding and shift
16-17        dequantization
17-19        inverse transform row stages, prediction pairs formed in
             cycle 19
20-21        inverse transform column stages, prediction added in
             cycle 20
22           clip, store and the next block's neighbor load
23           next block's neighbors ready
============ =======================================================

The quantizer, the dequantizer and the row stages of the inverse transform
are eight coefficients wide. A block passes them as two halves, rows 0-1
and then rows 2-3, one cycle apart, so each unit serves the block in two
cycles at the cost of one cycle of the loop. The loop closes in 23 cycles
and leaves 1 cycle of margin. The 16x14 multiply takes two stages, because
a single stage was about 1.1 ns at SS in a mapped estimate. With four or
five lanes the issue phase takes 5 or 3 cycles and the loop 19 or 17.

4. Neighbors and prediction
===========================

4.1 Availability
----------------

A slice holds ``S`` whole MB rows (configuration field ``slice_rows``), and
slices start at row 0. For MB (x, y):

============== ==============================================
Neighbor MB    Available when
============== ==============================================
left (A)       x > 0
above (B)      y mod S != 0
above-right(C) B is available and x < W - 1
above-left (D) B is available and x > 0
============== ==============================================

The rules of ITU-T Rec. H.264 (section 6.4.11) then decide the
availability of neighbor blocks and pixels inside and across MBs. In
particular, within the MB the 4x4 blocks 3, 7, 11, 13 and 15 (decoding order)
have no above-right pixels, and block 5 takes its above-right pixels from MB
C.

4.2 Pixel sources
-----------------

The left MB column and the MB's own reconstructed pixels come from the
core's neighbor registers. The above row comes from the line buffer, which
holds one word (16 pixels) for each MB column: the bottom row of the last
reconstructed MB in that column. MB x reads word x + 1 (for its above-right
pixels and for MB x + 1) at its start, and has word x from the read of the
MB before. The first MB of a row reads words 0 and 1, and the last MB of a
row reads none. The above-left pixel of MB x is pixel 15 of word x - 1, kept
from the read two MBs earlier, because MB x - 1 overwrites word x - 1 at its
end. MB x writes word x in its tail.

4.3 Intra 4x4
-------------

The nine predictions and their equations are those of ITU-T Rec. H.264
section 8.3.1.2, including the substitution of p[3,-1] for unavailable
above-right pixels. A mode is allowed when the pixels that its equations use
are available: modes 0, 3 and 7 need the above pixels, modes 1 and 8 the left
pixels, modes 4, 5 and 6 the above, left and above-left pixels, and mode 2 is
always allowed.

Refresh rule. In the column x + 1 = c + R (section 7), the rightmost of the
refresh column or, with R = 0, of the clean region, block 5 may not use
modes 3 and 7 when MB C is available. Their above-right pixels lie in a MB
that is not refreshed.

The most probable mode of a block is min(mode of block A, mode of block B)
as in H.264 section 8.3.1.1, with these estimates: a neighbor block in the MB
above counts as unavailable, so every block of the top row has most probable
mode 2; a neighbor block in the left MB has its mode when that MB was coded
intra 4x4, mode 2 when it was coded otherwise, and counts as unavailable
(most probable mode 2) when MB A is unavailable.

4.4 Intra 16x16
---------------

The four modes are 0 vertical, 1 horizontal, 2 DC and 3 plane, with the
equations of H.264 section 8.3.3. Vertical needs MB B, horizontal MB A, and
plane MBs A, B and D. DC is always allowed.

5. Scores, prices and decision
==============================

5.1 SATD
--------

For a 4x4 block with residual d = source - prediction, T = H d H with
H = [[1,1,1,1],[1,1,-1,-1],[1,-1,-1,1],[1,-1,1,-1]], and

    satd = (sum of abs(T[i][j]) + 1) >> 1

An intra 16x16 mode and an inter shape are scored by the sum of the 16
block SATDs. No DC Hadamard enters the score.

5.2 Lambda
----------

Lambda is taken from the QP of the MB by this table (QP 0 to 51, in rows of
ten):

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
QP   +0   +1   +2   +3   +4   +5   +6   +7   +8   +9
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
0    1    1    1    1    1    1    1    1    1    1
10   1    1    1    1    1    1    2    2    2    2
20   3    3    3    4    4    4    5    6    6    7
30   8    9    10   11   13   14   16   18   20   23
40   25   29   32   36   40   45   51   57   64   72
50   81   91
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

5.3 Mode prices
---------------

Prices are in bits. They enter the cost as lambda times the price, and the
estimated bits of section 6.1.

===================== =====
Item                  Bits
===================== =====
P 16x16               1
P 16x8, P 8x16        3
P 8x8                 9
intra 16x16           7
intra 4x4 (MB)        5
intra 4x4 block, most
probable mode         1
intra 4x4 block,
other mode            4
===================== =====

The price of a motion vector difference d (one component, in quarter
pixels, d = vector - predictor from ``me_desc``) is the length of its
signed Exp-Golomb code: with k = 2d - 1 for d > 0 and k = -2d otherwise,
bits = 2 floor(log2(k + 1)) + 1. Each partition pays for both components.
The price is an estimate, because motion estimation cannot know this block's
decision for the MB before.

5.4 Costs
---------

All costs are unsigned 20-bit integers. Nothing saturates, because the
largest cost is below 2^20.

* intra 4x4 block with mode m: satd + lambda x (1 if m is the most probable
  mode, else 4). The block's mode is the allowed mode of least cost, the
  lower mode number on a tie.
* intra 4x4 MB: sum of the 16 block costs + 5 lambda.
* intra 16x16 mode m: sum of the 16 SATDs + 7 lambda. The MB's intra 16x16
  mode is the allowed mode of least cost, the lower mode number on a tie.
* inter shape s: sum of the 16 SATDs + lambda x (price of s + prices of the
  vector differences of its partitions).

5.5 Decision
------------

Candidates are the inter shapes that are allowed, the best intra 16x16 mode
and intra 4x4. An inter shape is not allowed when the MB lies in the refresh
column or when the refresh check (section 7.2) rejects it. The candidate of
least cost wins. On equal cost the preference is inter before intra 16x16
before intra 4x4, and the lower shape number among inter shapes.

5.6 Transform and quantization
------------------------------

The winner's residual is coded with the H.264 4x4 integer transform and
reconstructed as a decoder would, so the encoder's reconstruction matches the
decoder's.

Forward transform: W = Cf X Cf^T with Cf = [[1,1,1,1],[2,1,-1,-2],
[1,-1,-1,1],[1,-2,2,-1]].

Quantization: for QP = 6q + r and coefficient position (i, j),

    qbits = 15 + q
    level = sign(W) x ((abs(W) x MF[r][class] + f) >> qbits)

with f = 2^qbits / 3 (integer division) for intra MBs and 2^qbits / 6 for
inter MBs. The class is 0 where i and j are both even, 1 where both are odd
and 2 otherwise.

========= ===== ===== ===== ===== ===== =====
r         0     1     2     3     4     5
========= ===== ===== ===== ===== ===== =====
MF class0 13107 11916 10082 9362  8192  7282
MF class1 5243  4660  4194  3647  3355  2893
MF class2 8066  7490  6554  5825  5243  4559
V class0  10    11    13    14    16    18
V class1  16    18    20    23    25    29
V class2  13    14    16    18    20    23
========= ===== ===== ===== ===== ===== =====

Dequantization: d = (level x V[r][class]) << q, which equals H.264's
scaling with flat matrices (section 8.5.12.1). The inverse transform is that
of H.264 section 8.5.12.2, with the final (x + 32) >> 6, and the
reconstruction is clip(prediction + residual, 0, 255).

Intra 16x16 codes the 16 block DCs through the DC Hadamard:

* forward: WD[i][j] = W[0][0] of block (column i, row j); YD = (H WD H) >> 1
  (arithmetic shift), with H the SATD matrix;
* quantization: levelD = sign(YD) x ((abs(YD) x MF[r][0] + 2f) >> (qbits + 1));
* dequantization as H.264 section 8.5.10: c = H levelD H, then
  dcY = (c x 16 V[r][0]) << (q - 6) for q >= 6, else
  (c x 16 V[r][0] + 2^(5 - q)) >> (6 - q);
* each block's AC levels are dequantized as above and dcY takes position
  (0, 0) before the inverse transform.

5.7 Estimated bits
------------------

The estimated bits of an MB are the sum of:

* its mode price (section 5.3); for intra 4x4 also each block's 1 or 4;
* for inter, the vector difference prices of the chosen shape's partitions;
* the coefficient bits of its final levels: for each 4x4 block (and the DC
  block of intra 16x16), 1 + the sum over its non-zero levels of
  (1 + min(abs(level), 15)). An intra 16x16 block's position (0, 0) is not a
  level of that block.

The estimate saturates at 4095.

6. Rate estimator
=================

6.1 Row budget
--------------

The configuration gives a target of T bits per MB. The estimator keeps a
signed deficit D, which is set to 0 at the start of each MB row. When MB n is
decided, D = D + est(n) - T.

6.2 Report correction
---------------------

Each decision carries tag = n mod 256. The entropy coder reports the actual
bits of each MB in decision order (interface section 3.6). At the start of
MB n, every report of an MB m <= n - K that has not yet been applied is
applied in order of m: D = D + act(m) - est(m) when m lies in the same row as
MB n (n - m <= x), and nothing otherwise. K is the configured report lag, 2
to 8. Reports that arrive earlier wait in the intake queue, so the QP
sequence is the same whatever the timing of the reports.

6.3 Budget wait
---------------

MB n is not started until the reports of all MBs m <= n - K have arrived.
The wait always ends when the entropy coder reports. The report that ends a
wait is taken in cycle t, the stall register falls in cycle t + 1, and the
MB starts after it, so that its decision record is valid in cycle t + 481
unless its inputs or ``dec_ready`` hold it back.

6.4 QP
------

At the start of MB n, after the correction, the rate formula gives

    Q = min(max(qp_init + (D >>> shift), qp_min), qp_max)

where >>> is an arithmetic shift, and qp_min and qp_max are limited to 51.
D has 26 bits, enough for 240 MBs of 16-bit differences.

The QP of an MB differs from that of the MB before it in the same row by at
most 2. The first MB of a row (x = 0) takes QP = Q, and every other MB takes

    QP(n) = min(max(Q, P - 2), P + 2)

where P is the QP of MB n - 1. Taking QP = Q for every MB gave visible seams
between neighboring MBs at low bit rates, and the limit avoids them. QP lies
between Q and P, so it stays within qp_min and qp_max. Lambda (section 5.2),
the quantization of the winner and of the intra 4x4 loop (section 5.6) and
the QP of the decision record all use QP. The deficit and the corrections of
section 6.2 do not depend on the limit.

In ``mdu_rate`` the limit is applied in the stage that writes
``qp_clamped``, the last of the QP pipeline before ``qp`` is loaded at
``stage[5]``, and it has no register of its own. In that stage ``qp`` still
holds P, and ``lag`` holds the value written at the MB's start event. This
is 1 when x = 0, and 2 or more otherwise, because ``lag`` never falls inside
a row and K is never below 2, so ``lag`` serves as the row flag. The
registers of the stage are listed below.

============ ===== ==========================================================
Register     Bits  Role
============ ===== ==========================================================
qp_clamped   6     Q when ``lag`` is 1, else Q limited to ``qp`` - 2 to
                   ``qp`` + 2
qp           6     holds P until ``stage[5]`` loads the new QP
lag          4     x + 1 up to K, read as the row flag
lambda       7     taken from ``qp_clamped`` through the table of section 5.2
============ ===== ==========================================================

The clamp of the rate formula is the combinational ``qp_formula``. It feeds
a 7-bit comparison with ``qp`` + 2, one with ``qp`` - 2 and a three-way
select ahead of the six ``qp_clamped`` flops. The decision side, the loop's
quantizer and the record read ``qp`` and ``lambda``.

The table below follows the stage that writes ``qp_clamped`` through MBs of
the bench cases qpstep and qprow (section 12.2) and through the edges of the
rule.

====================== ==== ===== ======== ==== ==== =========================
MB                     x    lag   P (qp)   Q    QP   Why
====================== ==== ===== ======== ==== ==== =========================
qpstep 4               4    2     22       18   20   held to P - 2
qpstep 5               5    2     20       51   22   held to P + 2
qpstep 14              6    2     18       16   16   step of 2 passes
qpstep 16              0    1     14       28   28   row start, step of 14
qprow 8                0    1     25       30   30   row start, step of 5
qprow 48               0    1     41       30   30   row start, step of 11
first after reset      0    1     0        Q    Q    ``qp`` is reset to 0
Q = 0, P = 1           > 0  >= 2  1        0    0    P - 2 is below 0
qp_min > qp_max        any  any   qp_max   Q    Q    Q is always qp_max
W = 1                  0    1     any      Q    Q    every MB starts a row
====================== ==== ===== ======== ==== ==== =========================

7. Intra refresh
================

7.1 Refresh column
------------------

Each frame has a refresh column position c. After a core reset c = 0 for
the first frame. With R the refresh width and W the width of the frame just
coded, the next frame has c' = c + R, or 0 when c + R >= W. With R = 0 the
column stands still and no MB is forced, but the clean region left of it is
checked as before. For MB (x, y):

* c <= x < c + R: the MB lies in the refresh column and is forced to intra;
* x < c: the MB lies in the clean region and its inter shapes are checked;
* MBs right of the column are not restricted.

The refresh map of a frame holds 1 for every MB with x < c + R and 0 for
the rest. The current map is written a word at a time from a 128-bit
accumulator (word = MB index / 128, bit = MB index mod 128, MB index =
y W + x). The word is written when its last bit is set, and at the last MB
of the frame. The two maps swap at every frame start, so the map written in
frame f is the reference map of frame f + 1. At core reset both maps are
cleared by a 256-cycle sweep, during which the input streams are not ready.

7.2 Reference check
-------------------

For each partition of each inter shape of a clean-region MB, the reference
area is the partition moved by the integer part of its vector (floor of the
quarter-pel value divided by 4), widened by 2 pixels before and 3 after in
each direction whose vector has a fractional part, and clamped to the frame.
Every MB that the area touches (up to 3 x 3) is looked up in the reference
map. A zero bit rejects the whole shape.

The check of MB n runs in MB n's own setup and windows and ends before its
decision. The last map word of a frame is written in the tail of the frame's
last MB, before the next frame's first MB starts, so the first check of a
frame always reads a complete reference map.

8. Stall
========

The global stall is one register, ``stall_q``, set from
``dec_valid & ~dec_ready`` and from the budget wait. It freezes on the next
cycle the sequencer, the SRAM read stages and every broadcast copy, the
predictors, the lanes, the loop, the cost sums and the decision, and the rate
estimator's QP and charge, through the enables of the clock gates. While
``stall_q`` is 1, each frozen SRAM read port is given its previous address
again, so the macro keeps presenting the word that the frozen stage needs.
The input writers, the bit intake, the output handshake, APB and the
crossings are not frozen.

Decisions are at least 384 cycles apart, so the output register can never
be overwritten in the cycle before the freeze takes effect. The decisions
depend only on the data and the configuration, never on stall timing.

The record is loaded in MB cycle 476, so a stall from ``dec_ready`` starts
at the end of an MB's tail, and a budget wait before an MB starts. No port
can start a stall inside a window. The freeze inside a window is still built. It
was exercised once by forcing the stall at random in a scratch build, which
is not one of the repository's benches, so the bench runs cover it only at
the MB boundary.

The register sits near the east edge. ``dec_ready`` arrives 550 ps into the
cycle, which leaves 420 ps after the 30 ps uncertainty. Its fan-out is the
enables of the clock gates, one for each frozen group, and the hold muxes of
the SRAM read ports, whose outputs also enable the read ports' clock gates
(section 14.2). The net is buffered as a tree and reported on its own.

9. Memories
===========

============== ==================== ======== ==================================
Instance       Macro                Words    Use
============== ==================== ======== ==================================
u_line_buf     fakeram_256x128      256x128  bottom row of the MB above, per
                                             MB column
u_map0, u_map1 fakeram_256x128      256x128  refresh maps, current and
                                             reference, swapped every frame
u_src_buf0     fakeregfile_64x64    64x64    rows 0 and 1 of each source block
u_src_buf1     fakeregfile_64x64    64x64    rows 2 and 3 of each source block
u_pred_buf0,   fakeregfile_128x64   128x64   one candidate set each
u_pred_buf1
============== ==================== ======== ==================================

The source buffers hold four MB slots of 16 blocks. Slot s, block b (raster
order inside the MB) is at address 16s + b, so one read of both buffers gives
a whole block. A predictor buffer holds four shapes of 16 blocks of two words:
shape s, raster block b, half h (rows 0 and 1, or rows 2 and 3) is at address
32s + 2b + h.

Each macro sits behind a project wrapper (``mdu_sram_*``), which also holds
a clock gate for each of its ports, enabled by the port's own enable
(section 14.2). The project writes its own simulation models for all three
macro types, with the LEF's pins, a plain overwrite on write and a read-out
that holds between reads.

10. Size
========

The sizing parameter ``LANES`` was chosen from cell counts of the full RTL,
synthesized in the project flow at two and three lanes (run record "trial
synthesis and LANES"). ``LANES`` is 2, the count nearest to the planned
50,000 cells, at the same 480 cycles per MB.

That first RTL was 2.2 times the plan's estimate, mostly in the
reconstruction loop, whose sixteen quantization multipliers alone took
29,000 cells. The loop now passes each block through an eight-lane
quantizer, dequantizer and inverse row stage in two halves (section 3.3).
Each quantizer lane builds its product from radix-4 rows, with three times
MF taken from the constant tables, and the intra 16x16 DC block uses the
same quantizer and dequantizer as the other blocks. The table below gives
the standard cells synthesized in the project flow. Area excludes the seven
macros.

=========================== ======== ======= ===========
RTL                         Cells    Flops   Area (um2)
=========================== ======== ======= ===========
first RTL, ``LANES`` = 2    117,579  14,906  15,377
first RTL, ``LANES`` = 3    122,249  15,384  16,013
shared loop, ``LANES`` = 2  91,277   13,005  12,028
shared loop, ``LANES`` = 3  96,128   13,464  12,673
=========================== ======== ======= ===========

The clock tree, hold buffers and repair add about 7%: the routed design at
``LANES`` = 2 has 97,935 cells (run "final base"), under the ceiling of
200,000 that the limits set at twice the corrected estimate.

11. Floorplan
=============

11.1 Outline
------------

The core is sized in the floorplan script from the synthesized netlist,
with every flop counted at the area of its scan twin:

    core area = (cell area + macro area) / 0.53

At ``LANES`` = 2 the cells take 12,980.7 um2 as scan cells and the macros
5,243.4 um2, which gives a core of 131.2 x 262.4 um standing upright (2:1)
and a die of 135.5 x 266.8 um (36,142 um2), 2.16 um larger on each side.
The die must not exceed 36,150 um2. This outline, sized from release
1.1's frozen RTL, is kept in every later release, so that the chip's slot,
the pins and the macro places do not move. The floorplan script still
sizes the core from each netlist and stops when that needs more than 2%
over the kept core. Release 2.0's netlist sized to 130.8 x 261.9 um, and a
clean build that used it had a die of 35,983 um2 (run record "power
recovery", section 3).

11.2 Macros and pins
--------------------

Every macro pin lies on the macro's left edge, so every macro is mirrored
(MY) to face east into the logic. Each macro has a channel on its pin side
wide enough for about five hold buffers on each input at half density, or
for its wires at half use of M3, M5 and M7, whichever is wider (10.5 um for
the 256x128 SRAMs, 8.7 um for the register files).

================= =========================================================
Macros            Place
================= =========================================================
u_line_buf,       side by side along the south edge from the west corner,
u_map0, u_map1    flush with the core edge
u_pred_buf0, 1    side by side at the west edge, in the lower half of the
                  span above the SRAMs, beside the ``me_`` pins
u_src_buf0, 1     side by side at the west edge, in the upper half, beside
                  the ``src_`` pins
================= =========================================================

Pins are placed by edge: ``src_`` and ``me_`` on the west edge, ``dec_`` and
``bits_`` on the east edge, ``apb_``, ``pclk``, the resets and ``clk`` on the
north edge with ``clk`` next to the keep-out, and ``scan_`` on the south
edge. Up to release 1.2 the pin placer ordered the pins inside regions of
their edges (the ``src_`` pins beside the source buffers, the ``me_`` pins
beside the predictor buffers, the ``dec_`` pins facing the stall register).
From release 2.0 every signal pin is placed where release 1.2 has it, from
a list that ``make pin-list`` writes from release 1.2's final database
(``flow/pins_release.tcl``). The pin placer then finds no pin left to
place, so the chip's connections to the block do not move. The 30 x 30 um PLL keep-out at the northeast corner of the die has a
hard placement blockage and routing obstructions on M1 to M5.

11.3 Power grid
---------------

M1 and M2 rails follow the rows. Straps on M5 (5.4 um pitch), M6 (10.8 um)
and M7 (21.6 um), and M8 and M9 (10.8 um) form the mesh, and the M9 straps
are the block's supply pins. The vias between M6 and M7 and between M8 and
M9 have their own cut pitch, because the default arrays break the kit's
spacing rules. The static drop budget is 3% per rail. The design is one flat
level, so the whole budget is the block's own.

The macros' supply pins are M4 bars across their whole width, alternating
VDD and VSS at 0.768 um. The drop budget takes each macro at its Liberty
power on the workload with the specification's 1.5 mW added, as the power
check does. The Liberty figures are those of the power check's instance
list on the build of release 1.1:

=================== ======================== ========== ========= ==========
Macro               Instances                Liberty,   Analysed  Current,
                                             (mW)       (mW)      (mA)
=================== ======================== ========== ========= ==========
fakeregfile_64x64   u_src_buf0, u_src_buf1   5.51       7.01      10.0
fakeregfile_128x64  u_pred_buf0, u_pred_buf1 5.51       7.01      10.0
fakeram_256x128     u_line_buf, u_map0,      2.82       4.32      6.2
                    u_map1
=================== ======================== ========== ========= ==========

A register file draws its 10.0 mA from an outline of 8.4 x 28 um or
8.4 x 33.6 um, 25 to 30 uW/um2 against 2.2 uW/um2 for the core on
average. With the register files fed only where one core M5 strap of
0.12 um (3.9 ohm/um) crossed their bars, the drop reached 5.5% at the
west register files. Each register file therefore has a grid of its own
over its outline: M5 straps of 0.12 um at 1.08 um pitch, so that every
supply bar is cut to M5 twice within each 2.16 um of its length, and M6
straps of 0.288 um at 2.16 um pitch, cut to M5 and to the core's M7. The
256x128 SRAMs draw about the core's density and get M5 straps at 2.7 um,
half the core's pitch. M8 and M9 carry no signals, so their pitch is halved
to 10.8 um at no cost in tracks, which puts an M8 and an M9 pair of each
net within 5.4 um of every register file.

The grid takes the following share of the signal tracks:

====== ========================== ==================================
Layer  Core                       Over the macros
====== ========================== ==================================
M5     7% (4 of 112 tracks a      36% over the register files, 14%
       pitch per net)             more over the 256x128 SRAMs
M6     7%                         36% over the register files
M7     6%                         as the core
====== ========================== ==================================

The register files cover 1,030 um2, under 3% of the core, and their own
pins are on M4 at their east edge, so the tracks taken over them cost
little routing.

With this grid, sign-off's drop check on the build of release 1.1 reads a
static drop of 1.27% on VDD and 1.16% on VSS at the workload's 82.5 mW,
worst at the clock buffers between the two pairs of west register files.

11.4 Clock tree
---------------

Each of the four stall groups has one clock gate in the netlist. Before the
tree is built, each gate is cloned once for every group of at most 24 of its
flops, split in halves across the longer side of their spread, and each
clone (ICGx4) is placed at its group's center. The clones share the gate's
clock, enable and test enable, so the stall register reaches about 730
enable pins through a buffered tree, and the tree builder balances each
small gated branch against the free flops. The tree has ten or eleven
buffer levels above the 12,800 sinks. Its buffers and the gate clones are
SLVT, which takes about an eighth off every level and is what brings the
insertion delay under its target (section 9 of the run record "clock
tree").

Each SRAM clock pin is driven by a clock gate of its own (section 14.2).
The gates' clock pins are taken off the clock net while the tree is built,
because the tree builder would otherwise put them on a tree of their own
that clocks the macros well ahead of the flops. Afterwards each gate takes
the ICGx4 cell of the clones and is fed from the net one level above the
driver of the register leaf nearest its macro's clock pin, beside that
driver. The gate is slower than a buffer and stands in for two, so the
SRAM arrives among that branch's flops (section 14.4). Up to release 1.2 a
buffer (BUFx12f) stood in the place of each gate, fed from the net that
feeds the leaf driver. Hanging
the macro on the leaf itself slowed the leaf, which put the SRAM and the
leaf's flops 30 to 50 ps after every other leaf at SS and set the tree's
spread.

The SDC is then read again with propagated clocks, the scan chains are
stitched again in the order of the clock leaves, each scan port without a
buffer of its own gets one, design repair runs once with ``scan_en`` free so
that the clones' test enables are buffered, and timing is repaired at both
corners with a hold margin on top of the 8 ps hold uncertainty. Global
routing repairs with the same margin, and the post-route stage (section
11.5) repairs what extraction still finds under 8 ps.

The hold margin is set from the first routed pass. With 10 ps in the flow,
its own estimate after global routing held every endpoint at 10 ps or more,
and sign-off on the extracted block read +1.2 ps at FF, 8.8 ps less. The
block must leave at least 5 ps of hold to the top, because flat timing at
the top reads hold inside a block a few ps worse than the block alone. The
margin is therefore 5 + 8.8, rounded up to 15 ps. At 15 ps the new tree
took 4,296 hold buffers at the tree stage, against 4,267 for the old tree at
10 ps, because its lower skew leaves fewer scan hops short of hold. A
margin of 20 ps on the old tree gave 10,642, most of them on scan hops
between flops of one leaf with 14 to 19 ps of slack at FF.

The tree builder times its wires as M5 values. On release 2.0's routed
block one trunk net, driven from the channel between the predictor buffers
to leaf drivers on both sides of ``u_pred_buf1``, went round the register
file's south end: the file blocks M1 to M4, and its own grid puts an M6
strap pair every 2.16 um over it (section 11.3), so that with a fifth of M6
held back by the global routing adjustment there was no way across. It took
92 um of wire for a bounding box of 41 um and about 20 ps of delay against
9 ps estimated, and the spread at SS grew from 58.6 ps on the tree database
to 67.4 ps on the routed block.

Three changes to global routing were tried against the detour (run record
"spare cells, release 2.1", section 4). Routing the clock on M5 to M7 kept
it. Keeping every M6 track as well brought the net across on release 2.0's
tree but not on release 2.1's. Trunks at twice the width and spacing
crossed on both and held the spread at global routing to the tree stage's
(58.1 ps against 58.4 ps), but detailed routing did not converge with them:
15,333 violations were left in its third pass, against 965 for release 2.0.
The flow therefore routes the clock as release 2.0 does, and the
route-stage clock trim of section 11.5 remains the repair of the detour.
The next base can remove the cause in the floorplan or the tree builder's
input, for example with the register files' M6 straps kept clear of a
crossing track or the tree builder given the channels between the
predictor buffers as blockages.

The tree's targets are a spread of at most 60 ps between the clock pins of
one clock at every corner, twice the 30 ps that the tree leaves between a
port register and the mean (sign-off allows 50 ps, 5% of the period), and
an insertion delay of at most 400 ps at SS,
so that the 5% derate costs each path at most about 40 ps before common
path credit.

11.5 Post-route ECO
-------------------

Two steps follow detailed routing, each on the routed block's own
extracted parasitics and each only when its own figure misses: a clock
trim at the end of the route stage (``flow/route_clock.tcl``) and a timing
repair ahead of the fillers (``flow/eco.tcl``). Each routes again only the
nets of the cells it changed, as described at the end of this section.

The tree builder balances on estimated wires, and on the routed block some
branches arrive later or earlier than it planned. On clone 4 of release
2.0 one trunk net, whose leaf drivers lie on both sides of a predictor
buffer, took 20 ps of wire delay against 9 ps estimated, and some gated
branches came out early, so the spread at SS grew from 58.6 ps on the tree
database to 67.6 ps on the final one. Where the extracted spread of
``clk`` at SS is over 50 ps, the clock trim (``flow/clock_balance.tcl``)
takes a window of 50 ps below the latest register or SRAM clock pin. Each
pin earlier than the window gets a delay cell (BUFx2, SLVT, about 18 ps at
SS) in front of the highest branch above it whose pins all lie under the
window's low edge plus 6 ps, or in front of the pin itself, placed beside
the branch, as long as the branch's latest pin stays inside the window.
Late branches are left as they are: sizing up the trunk buffer above the
late leaves gained 7 ps on the extracted wires, but the net above that
buffer was then routed again and moved an SRAM clock on it 5 ps later at
FF, which took the SRAM's input hold from 9.1 ps to 4.4 ps. On clone 4's
routed block the trim put 54 delay cells in front of stall gate clones,
register tree leaves and one flop, and the spread of its extraction fell
from 67.4 to 52.2 ps. The clean build of commit 3ec58a3 (clone 6), whose
routed block is clone 4's byte for byte, put in the same 54 cells, and its
final database read 54.5 ps at SS and 41.4 ps at FF.

The timing repair runs in a session of its own and extracts the trimmed
block again, because a delay cell's own nets have no extracted wires until
they are routed: the trim's own timing read the delayed branches 5 to 7 ps
early, and hold repaired in the same session before the cells were routed
came out at 3.6 ps at FF. Both steps in one session, as two passes, also
failed: the second pass found 7,735 fewer routed nets to hold than the
first, and the router stopped on guides that missed the pins of nets that
neither pass had changed (DRT-0218).

In the timing repair, where setup misses 0 ps or hold misses 8 ps,
timing is repaired once more by a load split, sizing and new hold buffers,
and the new and resized cells are legalized with every other cell held in
place. The resizer does not rebuffer for setup, because rebuffering stops
on a routed block for want of a global route to the new pins.

The load split (``flow/eco_split.tcl``) mends wires that sizing cannot.
The placer's buffer trees leave nets of 40 to 100 loads that the router
spreads over 100 um or more of M2 to M4. In release 2.1's first build one
of them, the 86-load select on the ``me_valid`` paths into the candidate
intake's ``pair`` registers, took 70.7 ps of wire to its slowest load at
SS and left a 221 ps slew there, and setup missed by 15.6 ps at sign-off.
Every net of at least 16 loads that lies on a path within 15 ps, and whose
slowest load is more than 30 ps after its driver, is split. Its loads are
halved along the longer side of their box until no group holds more than
24, and each group gets a BUFx6f at its centre, driven by the old driver.
On release 2.1's routed block this split 8 nets with 34 buffers, and
sign-off's setup at SS went to +9.5 ps.

The hold margin is the 5 ps that the block leaves to the top plus 3 ps. The
repair brings each endpoint just to its margin with estimated wires on the
new buffers, and their routed wires come out a little different. Its
timing starts from placement estimates with the extraction read over them,
so that each net that the repair changes is timed on a new estimate and
not on its old extracted wires: a scan input that design repair had split
off a long net read 44 ps of hold on its old wires and came out at 4.9 ps
once routed. The new estimate also leaves out a slow wire. In release
2.1's first build the repair swapped one load of the 86-load select to
SLVT, timed that net again without its 65 ps of extracted wire and read the
paths as met (+5.8 ps), which is why the split comes first. Where nothing
is rerouted the stage and sign-off agree: on run "final f10b" the stage
read 1.16 ps of hold on its own extraction, and sign-off 1.2 ps.

The nets on changed cells are routed again, together with every net that
has a shape over a changed cell on the layers of its pins or the layer
above. Every other routed net is held for the route as special wiring,
which the router takes as fixed, and gets its own wire back afterwards, so
its wiring is exactly as before. The router still visits every tile of the
die, but it checks and repairs only the nets it routes. Each held net also
gets its global routing guides back after the route, so that the trimmed
block reaches the timing repair with the guides a route stage leaves,
from which its incremental global route starts. Either step fails if the
router leaves a violation or a net without wires.

11.6 QP step ECO layout
-----------------------

Release 1.2 was built with one more layout stage, which put the QP step
limit of section 6.4 into the final database of release 1.1 as an all-layer
ECO. The stage existed in release 1.2 only and is described with it in
section 13. From release 2.0 the limit is part of the RTL, and the block is
built by the stages above alone.

11.7 Spare cells
----------------

From release 2.1 the base carries spare cells, so that a change found after
the masks are made can be put in by the metal and via layers alone. The
spares stand in small islands on a uniform grid, each island with the same
mix, and are placed by a stage at the end of global placement
(``flow/spares.tcl``, with the mix, the grid and the reserved areas in
``flow/spare_cells.tcl``).

The mix follows the design's own cell use and what a change of a few gates
needs. The synthesized netlist of release 2.0 has 90,620 cells, of which
the following shares are flops, inverters and buffers, two-input gates,
AND-OR and OR-AND gates and XOR gates (adders' majority cells and wider
gates make up the rest). Each island holds:

================= ===== ==================== ==========================================
Spare             Count Share of the netlist Use in a change
================= ===== ==================== ==========================================
INVx1             2     9.7% (INV)           inversion, the select of a multiplexer
BUFx2             1     6.4% (BUF)           a hold delay or a long wire
NAND2x1, NOR2x1   2, 2  6.1%, 5.1%           any two-input function with the inverters
AOI21x1, OAI21x1  1, 1  12.3% (AO21, OA21)   enables, set and reset terms
AOI22x1, OAI22x1  1, 1  2.2% (AO22, OA22)    two-way selection, inverted
AO22x1            1     0.7%                 a multiplexer with one inverter
XOR2x1, XNOR2x1   1, 1  15.4%                comparison and parity
SDFHx1            1     14.3% (flops)        one register bit with its scan pins
TIEHIx1           1     0.3% (TIEHI)         a constant 1
TIELOx1           2     -                    the ties of the island's inputs
================= ===== ==================== ==========================================

The kit has no two-input multiplexer, so AO22 with one of the island's
inverters on its select stands in for one. The spare flop is the scan twin
that every register of the block uses (SDFH, section 2), so that a
register added by an ECO joins a scan chain by connecting its scan input,
scan enable and output in metal. Every spare is LVT, the first threshold
voltage of the flow: the 1,080 cells lower the SLVT share from 8.52% to
about 8.43% and add 0.8 uW of leakage at TT (7.8 uW at SS), against 55 mW
for the block. A change whose path needs SLVT speed cannot be made by
metal, since the threshold voltage is set by implant layers.

The count is derived from the cell count. About 1% of release 2.0's 97,454
placed cells is 975, and 60 islands of 16 spares give 960, or 1,080 cells
with the two ties of each island. A change of the size of the QP step limit
of release 1.2 (section 13) minus its adders, about 15 gates and two flops,
then draws on two or three neighboring islands.

The grid has 6 columns and 10 rows over the core of 131.166 x 262.44 um,
so each grid cell is 21.86 x 26.24 um. Each island goes to the rows
nearest the center of its grid cell that are outside the reserved areas
below, in two to four rows of about 3.7 um, and where its grid cell has no
room (the cells under the source buffers and the keep-out) to the nearest
room outside. From a cell's center its corners are 24.1 um away
(Manhattan), and the islands moved off the reserved areas add to that, so
the largest distance from any point of the rows to the nearest spare of
each kind must be at most 28 um. The floorplan check measures it on the
rows sampled every micron.

No island may touch these reserved areas:

===================== =========================================================
Area                  Extent
===================== =========================================================
PLL keep-out          the keep-out grown by the 2 um macro halo
Macro halos           each macro grown by 2 um
Register file         from each register file's east edge across its channel,
channels              as wide as the gap between the pair: the source buffers'
                      channels carry the source broadcast, and the predictor
                      buffers' channel a trunk of the clock tree (section 11.4)
Clock way in          from 5 um west of the ``clk`` pin to the keep-out, down to
                      5 um below the keep-out's foot
Stall register        the box spanning ``stall_q`` and the ``dec_ready`` pin,
                      grown by 5 um
===================== =========================================================

The stage reserves these where global placement leaves the logic, and
legalization then moves ``stall_q`` by up to a row or so (0.26 um in the
build of release 2.1). The floorplan check, which reads the legalized
database, therefore grows the stall register's box by 4 um instead of 5.

Every spare input is tied low through the island's two TIELO cells, at
most 20 pins each, every spare output is open, and the spares and their tie
nets are fixed and ``dont_touch``, so that neither the resizer nor the tree
builder changes them. The spare flops have their clock pins tied as well.
They take no clock power and no place in the tree, so the tree's spread and
insertion are as without them, and the ECO moves each flop it uses from its
tie to the leaf net of the registers it sits beside. That adds one pin to a
routed leaf net, which is routed again and comes about 1 ps later at SS,
and the ECO's own timing run covers it. Clocking all 60 spare flops from
the tree instead would have cost their clock pin power on every edge and 60
sinks at places that the registers do not set.

The spares take 120.7 um2, 0.35% of the core and 0.9% of the cell area.
Their ties take short M1 and M2 wires inside the island, and their open
outputs take no routing.

12. Verification
================

12.1 Reference model
--------------------

``model/mdu_model.py`` is an untimed, bit-exact model of sections 3 to 7.
``model/gen_cases.py`` writes the bench's stimulus and expected decisions into
``tests/cases/``, and each generated file says so in its first line or in
the case's ``README``. The stream data is shared by all cases:

==================== ====================================================
File                 Contents
==================== ====================================================
stream_src.hex       source beats, one 128-bit word a line, 16 a MB
stream_me.hex        candidate beats, one 192-bit word a line
                     ({me_desc, me_data}), 64 a MB
==================== ====================================================

Each case is a folder with these files:

==================== ====================================================
File                 Contents
==================== ====================================================
cfg.hex              32-bit words: FRAME, REFRESH, SLICE, QP, RATE
                     register values; number of MBs N; index of the
                     first stream MB; frame index F2 from which the second
                     set applies (0 for none); second FRAME, REFRESH,
                     SLICE, QP, RATE
dec.hex              N expected 128-bit decision records
act.hex              N 16-bit actual bit counts, reported for MB n
==================== ====================================================

The actual bit counts are drawn by the generator from the model's own
estimates, so the QP sequence is exercised in both directions.

12.2 Bench runs
---------------

The self-checking bench ``tb/mdu_tb.sv`` compares every decision with the
model's, bit for bit, and has a watchdog. Most runs use a small frame, so
that several rows, slices and frames fit in a short run.

===================== ===================================================
Run                   What it shows
===================== ===================================================
test=workload         96 MBs at 240x135 without back-pressure; prints
                      ``FIGURE mb_cycles N``, the longest interval between
                      consecutive decisions after the first
test=random seed=1    96 MBs on a small frame with random back-pressure on
                      every stream and random report delays: no decision
                      lost or repeated
test=random seed=2    refresh wrap on a narrow frame, vectors outside the
                      frame, slices of two rows
test=stall            ``dec_ready`` low at every window phase and in the
                      tail, and budget waits from late reports
test=core_reset       core reset in mid-traffic and during a stall, stale
                      reports after it, an access in the first cycle
                      after it ends; two commits in a long core reset
                      followed by writes with no commit
test=apb_reset        APB reset alone in mid-traffic; the core goes on
test=frame_skew       core reset with the source stream a frame ahead of
                      the candidate stream; frames of two MBs with the
                      source two frames ahead at two core resets, the
                      second committing a 1 x 1 frame; both resets with
                      both streams on a start of frame at d = 2 and the
                      2 x 1 set committed before ``rst_n`` rises
test=config           configuration change in mid-frame, and a core reset
                      between a partial write and its commit; R = 0
                      committed with the column at c = 4, where the
                      clean region stays checked
test=random seed=3    QP 0 to 9 on a small frame, where the dequantized
case=lowqp            coefficients can be odd
test=switch           a second set committed in the frame before it
case=wide             applies; 65x2 frames whose refresh column ends at
                      x = 32, so checks address the second map word; QP 1
test=random seed=4    the rate formula's QP jumps by up to 31 inside a
case=qpstep           row, up and down, and each step is held to 2
test=random seed=5    row starts up to 12 above or below the last QP of
case=qprow            the row before, which take the formula's QP
===================== ===================================================

The last phases of ``test=frame_skew`` and ``test=config`` run streams
that the bench writes itself, in which every
candidate shape copies its source MB. Their records are checked on the
fields the bench can state (place, flags and, for the frames of two MBs,
the inter type), and the reconstruction check of ``tb/mdu_bind.sv`` skips
them.

The run ``test=apb_reset`` also ends with 65,540 reports for no outstanding
decision, which must saturate ``STATUS.dropped`` at 65,535.

Every run also checks the end of each budget wait (section 6.3): where the
report that MB n waits for arrives 8 or more cycles after the last transfer,
the record of MB n must not rise earlier than 481 cycles after it.

The runs qpstep and qprow check the QP step limit of section 6.4. Both were
seen to fail on the RTL and bench of release 1.1, which take the formula's
QP for every MB, built without the bound checks. qpstep stopped at decision
1, MB (1, 0), where that RTL took the formula's QP 23 and the model 26.
qprow stopped at decision 2, where the formula's QP 35 is held to 30.

The runs also catch a limit applied at row starts. A scratch copy of the RTL that also limited every row start except the first
after a core reset failed ten of the twelve runs, passing only workload and
wide. Its lowqp run stopped at decision 8, MB (0, 1), where the row before
ends at QP 0, the formula gives 3 and the copy held it to 2. A copy that
exempted only the row starts whose P is 0 passed workload, lowqp and wide,
and its qprow run failed at the first row start, MB 8, where QP 30 was held
to 27. qpstep holds three row starts that step down by 3 or more (MBs 40,
48 and 56, from P 38, 38 and 42 to Q 28), and qprow adds four more, from 6
up to 12 down.

The bench sees the design only at its ports, and two things leave no trace
there: the reconstruction of a block that no later MB reads, and the
sequencer's four-cycle gap between the intra 16x16 DC result and the first
pass-1 feed. Moving that release one cycle either way changes no port, and
three cycles early stops the design. Checks bound into ``mdu_recon`` and
``mdu_stall`` by ``tb/mdu_bind.sv`` hold both. They recompute every MB's
reconstruction from its expected decision and the stream data, with the
model's arithmetic, and run in every bench run of ``make sim``. Sign-off's
bench may not reach inside the design, so they are not part of the bench
that sign-off builds and count for none of its runs, the mutant draw
included. The bound checks are these:

=============== ==========================================================
Check           Holds
=============== ==========================================================
release_point   pass 1 is released with two DC gathers to come
first_feed      the first pass-1 block is fed four cycles after the
                release, and not earlier
i4_block        each block of an intra 4x4 winner, all 16 pixels, as it
                is stored
tail_block      the bottom row and right column of each tail block, as it
                is stored
mb_store        all 16 stored bottom rows and right columns, once the
                MB's last block is in
reset_empties   no block is stored after the first cycle of a core reset
frozen          no gated clock of a stall group ticks in the cycle after
                one with ``stall_q`` set, unless the group's reset holds
                its gate open
opened          each SRAM port's gated clock ticks in every cycle that
                follows one with the port's enable or ``scan_en`` high
closed          each SRAM port's gated clock ticks in no other cycle
=============== ==========================================================

Each check up to frozen was seen to fail on a scratch copy of the RTL
with a small edit of its own, which no run of the bench alone detects. The
gate checks were seen to fail in every run on two scratch edits: the
enable of the gate of each single-port SRAM tied to 0 failed opened
(``u_map0``, cycle 5), and the enable of the predictor buffers' read gate
tied to 1 failed closed (``u_pred_buf0``, cycle 2). The second changes no
port, since the macro ignores an edge with its enable low.
The eleven gate checks print one line each, and ``make sim`` fails a run
whose log lacks any of the thirteen summary lines.

Six mutants of the default draw survive every run of the bench. Each was
traced through the RTL and the model, and no input sequence was found in
which it changes a port, but none is proved equivalent, so sign-off counts
them as survivors. The same change made by hand in a scratch copy of the
RTL is caught by a bound check for four of them. The draw of release 2.0
numbers them as below. Mutants 99 and 102 are those numbered 100 and 103
up to release 1.2, and mutant 109 is new in the draw.

======== ======================= ============== ===============================
Mutant   Place                   Bound check    Why no run of the bench sees it
======== ======================= ============== ===============================
17       intra 4x4 mode 8 label  i4_block       the pixel that it changes (row
                                                0, column 1) is never stored
                                                for a later block
19       stall gate 1 enable     frozen         the intra 16x16 predictor is
                                                idle whenever a stall can start
93       ``inverse_valid`` reset reset_empties  a core reset of four cycles or
                                                more empties the three-stage
                                                register anyway
99       Hadamard source load    none           the wrong word is overwritten
                                                by the next MB before it is
                                                read
102      ``record_ready`` clear  none           the flag is always set again
                                                before the decision reads it
109      loop reset              reset_empties, the loop's valid flags empty
         (``rst_loop``)          release_point  within 23 cycles, its other
                                                state is cleared at the MB
                                                start or decision, and no MB
                                                starts before the 256-cycle
                                                map sweep after the reset
======== ======================= ============== ===============================

Mutant 17 fails every run, and mutant 19 the random, stall and core reset
runs. Mutant 93 fails only ``test=core_reset``, because its second core
reset falls while a block is in the inverse pipeline. Mutant 109 fails
``test=core_reset`` (raster block 7 stored in the reset, cycle 21269) and
``test=frame_skew`` (pass 1 released with no DC gather to come, cycle
15153). Its stall gate term is redundant, since ``stall_q`` is already 0
whenever ``rst_loop`` is 1. The bound checks take the loop's reset from the
core reset itself, one cycle later, because with the loop's own reset port
a loop that is never reset also switched the reconstruction check off.
Mutant 109 was run in 180 pairs against the design from zero, all-ones and
random starts, with resets of 1 to 12 cycles in windows, tails and stalls,
in a scratch bench that is not one of the repository's, and every port
matched. Mutants 99 and 102 leave no difference that a later cycle reads,
so no check is written for them.

12.3 Own checks
---------------

Sign-off does not trace scan chains, simulate four-state resets or report
the stall and broadcast nets alone. The project's own scripts below cover
those targets. Each runs once on a broken input, which must fail, before it
runs on the design, and ``make own-checks`` runs them all on the final
database.

============================ ====================================================
Script                       Check
============================ ====================================================
scripts/scan_shift.py        every chain traced from ``scan_in`` to ``scan_out``
                             and shifted in Icarus with the kit's cell models
scripts/reset_x.py           the RTL elaborated by Yosys and run in Icarus with
                             four-state values: no control output is unknown
                             after reset, with each reset alone too
scripts/net_slack.tcl        setup and hold slack through the stall and
                             broadcast nets, each mode at each corner, in a
                             session of its own
scripts/clock_report.tcl     utilization, clock spread and insertion delay of
                             free, gated and SRAM clock pins at each corner
scripts/check_floorplan.tcl  outline, keep-out, pin edges, macro orientation,
                             chains and routing layers
scripts/vt_share.tcl         SLVT share of the cells, at most 28%
scripts/view_check.py        the hand-off views against the floorplan and the
                             block's own timing at each corner, within 0.05 ps
scripts/drop_map.py          picture of each rail's drop from the pin voltages
                             of sign-off's drop check (``make drop-map``)
============================ ====================================================

12.4 RTL freeze
---------------

The RTL is frozen at commit 2113a9b, after the loop's quantizer and
dequantizer were shared over two cycles. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
with it. Coverage of lines and branches (at least 90%) is part of every CI
run.

13. QP step ECO
===============

Release 1.2 was release 1.1 with the QP step limit of section 6.4, made as
an all-layer ECO on the routed database of release 1.1. Releases up to 1.1
take QP = Q for every MB. The sources of release 1.1 were not edited, so its
database could still be rebuilt exactly from them. The changes to the RTL,
the model and its README, the case generator, the bench, design.json and the
cases were one patch (``eco/qpstep.patch``), which was applied to a copy of
the sources. Only ``mdu_rate`` changed, and it gained no register. Mapped to
simple gates by Yosys and ABC, it grew from 1,685 to 1,793 cells, with its
501 flops unchanged.

The patched RTL was synthesized with the release's flow settings, and only
the six D inputs of ``qp_clamped`` differed in function from the released
netlist. Their cone was placed with every released cell locked, repaired for
setup with every released cell marked dont_touch, and routed with every
other routed net held, as in section 11.5. The post-route stage, fill, final
report and GDS followed. The ECO had a sign-off configuration of its own.
Its frozen table kept the ports, pins, pin order, outline, clock tree and
placement of release 1.1, with the 30 removed gates as the only exceptions,
and its goals bounded the cells added to twice the cone, the cells removed
to 30 and the nets rerouted to four for each cell of the cone. The results
of release 1.2 are listed below.

=============================== ==============================================
Item                            Release 1.2
=============================== ==============================================
Cone                            115 cells of the patched netlist, reading 55
                                released nets
Cells                           139 added, 30 removed, none resized or moved
Nets rerouted                   424
Setup slack at sign-off         +2.5 ps (release 1.1: +5.8 ps)
Hold slack at sign-off          +8.15 ps, as in release 1.1
Cell area                       14,081 um2 (release 1.1: 14,071.1 um2)
Wire                            508,990 um (release 1.1: 507,321 um)
ECO layout time                 30.8 min on four threads, 32.0 min beside
                                the base's sign-off in ``make signoff``
=============================== ==============================================

The ECO's bench ran the ten runs of release 1.1 on the patched sources, with
every case written again by the patched generator, and the runs qpstep and
qprow of section 12.2. All twelve passed with the bound checks, and the
workload printed ``FIGURE mb_cycles 480``. The layout, sign-off and views of
the ECO are in the run record "QP step ECO on release 1.1, release 1.2".

From release 2.0 the limit is part of the sources. The RTL, model,
generator, bench and cases carry the changes of the patch, design.json lists
all twelve runs of section 12.2, and the ECO stage, its sign-off
configuration and its make targets are gone. ``make signoff`` signs off the
one design, built from its RTL.

Release 1.2 is rebuilt from commit e622f38 (tag ``v1.2``), where
``make signoff`` builds release 1.1, then the ECO on its final database, and
signs off both. Release 1.1 is rebuilt with ``make signoff`` from commit
8cc009a (tag ``v1.1``).

14. Power
=========

The power goal is 65 mW on the workload run at 1.0 GHz, with the 1.5 mW
that sign-off adds to each SRAM, at the typical corner with extracted
parasitics and the activity of a gate-level run of the final netlist.
Releases 1.1 and 1.2 drew 82.5 and 82.55 mW by the same check.

14.1 Power of release 1.2
-------------------------

The table below splits release 1.2's 82.55 mW by group, from the instance
table of its sign-off run and the clock network traced in its final
database (run record "power analysis", sections 2 and 3). The SRAMs'
Liberty views are typical only, so their figures are estimates.

======================================== ======= ====== ======================
Group                                    Cells   mW     Note
======================================== ======= ====== ======================
SRAM clock pins                          7       29.59  11 pins, 2.69 mW each
SRAM leakage                             7       0.90
SRAM allowance                           7       10.50  added by sign-off
Clock tree above the stall gates         989     7.69   with 11 SRAM buffers
Stall gates and their clones             523     1.45
Clock buffers below the stall gates      2,012   13.47
Flops behind the stall gates             9,216   11.75
Free-running flops                       3,789   4.43   217 of them on pclk
Logic                                    81,467  2.72
pclk tree                                48      0.03
Total                                            82.55  1.17 mW leakage
======================================== ======= ====== ======================

Logic draws little, and nearly all the rest is clock. Each SRAM clock pin
is charged 1.345 pJ on every edge, used or not. Only the four stall groups
have clock gates, and since the workload never stalls, every flop and every
SRAM port is clocked in every cycle. In the RTL run of the workload a flop
takes a new value in 10.9% of its cycles, and no SRAM port is used in more
than 14.4% of them (run record "power analysis", section 4).

14.2 SRAM clock gates
---------------------

Each SRAM port is clocked through a gate of its own (``mdu_clock_gate``
inside the SRAM wrapper), enabled by the same signal as the port's enable
pin: ``ce`` of a single-port macro, ``ren`` and ``wen`` of a register file.
The macros ignore an edge while their enable is low and hold the read-out,
so a gate that passes exactly the edges with the enable high changes no
macro's behaviour. The stall logic of section 8 is unchanged. While
``stall_q`` is 1 a frozen read port repeats its last access, and its gate
opens for the repeat. The input writers are not frozen, and neither are
their gates. Every gate's test enable is ``scan_en``.

The gates have no reset term. The macros hold no state that a reset
clears, the refresh map sweep after a core reset enables its own port, and
every read after a reset opens its gate in its own cycle.

The table below gives each port's share of the workload's cycles with its
enable high, from the gate-level activity of release 1.2's power check
(the enables are unchanged), and its clock pin power before and after.

============== ====== ======== ======== ======== =============================
Port           Pin    Used     Before   After    Saving
                      (%)      (mW)     (mW)     (mW)
============== ====== ======== ======== ======== =============================
u_line_buf     clk    0.41     2.69     0.01     2.68
u_map0         clk    0.80     2.69     0.02     2.67
u_map1         clk    0.80     2.69     0.02     2.67
u_src_buf0     rclk   5.12     2.69     0.14     2.55
u_src_buf0     wclk   3.25     2.69     0.09     2.60
u_src_buf1     rclk   5.12     2.69     0.14     2.55
u_src_buf1     wclk   3.25     2.69     0.09     2.60
u_pred_buf0    rclk   14.43    2.69     0.39     2.30
u_pred_buf0    wclk   13.01    2.69     0.35     2.34
u_pred_buf1    rclk   14.37    2.69     0.39     2.30
u_pred_buf1    wclk   13.01    2.69     0.35     2.34
Total                          29.59    1.98     27.61
============== ====== ======== ======== ======== =============================

The eleven gates replace the eleven SRAM clock buffers (0.22 mW) and add
the energy of their own clock pins, about 3 uW each, so together they take
about 0.19 mW more off.

14.3 Budget
-----------

The budget below starts from release 1.2's signed-off figure.

=========================================== ======== =========================
Step                                        mW       Source
=========================================== ======== =========================
Release 1.2, signed off                     82.55    sign-off power check
SRAM clock gates                            -27.61   section 14.2
SRAM clock buffers replaced by the gates    -0.19    section 14.2
Estimate                                    54.75
Goal                                        65.00    locked limits
Margin                                      10.25    16% of the goal
=========================================== ======== =========================

A new synthesis, placement and tree move the figure of the same RTL by
about 1 mW (releases 1.0 to 1.2 read 82.5 to 82.55 mW), so the plan keeps
at least 5 mW of margin. The SRAM gates alone leave twice that, and no
register gates are added (section 14.6).

14.4 Cost
---------

Each gate's enable arrives where the port's enable pin was met before, but
is checked one cell earlier, at the gate's own clock pin, and against the
gate's setup instead of the macro's. The enables come from registers of the
sequencer, the input writers and the refresh controller, through the stall
muxes and a few gates at most, so the paths are short.
Hold on the enables at FF is repaired by the flow with the same 15 ps
margin as every other path. The stall net keeps its fan-out, since the
read gates take the port enables after the stall muxes that it already
drives. The eleven ICGx4 cells take the place of eleven BUFx12f buffers,
and the area does not change measurably.

The gate (ICGx4) is about 20 ps slower at SS than the buffer (BUFx12f)
that clocked each macro in release 1.2, and 10 ps slower at FF. Fed where
that buffer was, it put the SRAM pins 21 ps later at SS in the estimate of
the clock tree database, where they set the tree's spread (62.3 ps in that
estimate, against 52.1 ps for release 1.1's tree, which signed off at
47.6 ps). Each gate's clock pin therefore leaves the clock net while the
tree is built and is then fed from the net one level above the driver of
the register leaf nearest its macro's clock pin, beside that driver
(section 11.4). The gate then stands in for two buffers. In the same
estimate the SRAM pins arrive 14 ps ahead of the mean of the free flops at
SS, inside the range of the gated flops, which alone set the spread. The
SRAM inputs gain hold and lose setup, where release 1.2 left at least
402 ps, and the read-out paths gain setup.

14.5 What does not change
-------------------------

The stall freezes every pipeline register of the lanes and the loop on the
next cycle with no skid buffer, through the four stall gates, whose enables
and clones are unchanged. Scan shift clocks every flop and every macro.
The 24-cycle loop, the 480 cycles per MB and the decisions are unchanged.
So are the outline, pins, macro placement and PLL keep-out of release 1.2,
the SLVT share limit of 28% and the drop limit of 3% per rail.

14.6 Measures not taken
-----------------------

The table below lists the other measures that the analysis supports, with
an upper bound on their saving from section 14.1 and the activity of the
workload. None is needed for the goal. Each would add gates below the
stall gates, enable paths inside the loop's 24-cycle budget and new cases
for the stall and the reset, so they are left for a later release.

========================================== ======== ==========================
Measure                                    Bound    Basis
                                           (mW)
========================================== ======== ==========================
Gates by activity on the loop's pipeline   13.8     u_recon's gated region is
stages                                              16.6 mW, its flops take a
                                                    new value in 17% of cycles
Gates by activity on the sequencer,        9.2      gated regions of u_sched,
intra 16x16 and decision stages                     u_i16_pred and u_decide,
                                                    10.1 mW, new values in 1%
                                                    to 13% of cycles
Gates on the candidate descriptors,        2.1      936 flops, 1.08 mW, new
loaded once per MB                                  value in 0.9% of cycles,
                                                    plus their clock share
Operands held on idle datapaths            under 1  logic is 2.72 mW in all
Clock tree with fewer levels above the     under 2  that tree is 7.69 mW
gates
========================================== ======== ==========================

14.7 Estimate at placement and RTL freeze
-----------------------------------------

Each measure is judged before routing with ``make power-estimate``. Sign-off's
power check runs the workload on the placed netlist in gate-level
simulation and writes its activity, then stops at extraction, because
nothing is routed. The estimate reads that activity into the placed or
clock tree database with wires estimated from the placement, at TT, and
adds the 1.5 mW allowance of each SRAM. On the placed database the clock
is ideal, so the tree is missing and the flops see no clock slew. On the
clock tree database the clocks are propagated.

The method was first checked on release 1.1's own databases, whose
sign-off figure is 82.50 mW. The table below gives both releases.

====================================== =========== =========== ===============
Database                               Release 1.1 Release 2.0 Difference
                                       (mW)        (mW)        (mW)
====================================== =========== =========== ===============
Placed                                 50.17       22.58       -27.59
Clock tree                             82.80       55.20       -27.60
Sign-off, final                        82.50       (to come)
====================================== =========== =========== ===============

On release 1.1 the clock tree estimate came within 0.3 mW of sign-off. The
placed estimate leaves out 32.3 mW of tree and clock slew, and the same
difference added to release 2.0's placed figure gives 54.9 mW. The SRAM
gates took 27.6 mW off at both stages, as section 14.2 derived.

The placed database of release 2.0 had a worst setup slack of -23.6 ps at
SS with ideal clocks and placement wires (release 1.1: +6.4 ps), within 5%
of the period, and the clock tree stage repaired it to a worst slack of 0 ps
with 15 ps of hold, as in release 1.2. The RTL was frozen with the SRAM
gates alone.

The clean build of commit d74cf73 signed off at 54.95 mW, 27.60 mW under
release 1.2 and within 0.05 mW of the placed estimate (run record "power
recovery, release 2.0"). Its own clock report read a spread of 67.6 ps at
SS, over the 60 ps of section 11.4, set by the free flops of a tree that
the builder made for the placement with release 1.2's pins. The same RTL
with the pins that the placer chose had read 55.1 ps. With the clock trim
of section 11.5, the clean build of commit 3ec58a3 signed off at 55.03 mW,
27.52 mW under release 1.2, with a spread of 54.5 ps at SS and every own
check and release bar passing; it is release 2.0 (tag ``v2.0``).
