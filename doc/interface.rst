.. ---------------------------------------------------------------------------
.. interface.rst  Ubrique-MDU ports, streams and registers
.. ---------------------------------------------------------------------------

=========================
Ubrique-MDU interface
=========================

1. Overview
===========

Ubrique-MDU takes source luma and motion estimation candidates on two
128-bit valid/ready streams, sends one 128-bit decision record for each
macroblock (MB), and takes the actual bits of each MB back from the entropy
coder. Software configures it over APB4. A transfer takes place on a rising
edge of its clock where valid and ready are both 1. A sender holds valid and
data stable until the transfer.

2. Ports
========

The ports are listed below by interface. Input and output budgets are
counted from the mean clock arrival at the block's registers.

=============== === ===== ======= ======= ===============================
Port            Dir Width Clock   Edge    Description
=============== === ===== ======= ======= ===============================
clk             in  1             north   core clock, 1.0 GHz
rst_n           in  1             north   core reset, asynchronous, low
pclk            in  1             north   APB clock, 100 MHz
presetn         in  1             north   APB reset, asynchronous, low
src_valid       in  1     clk     west    source beat valid
src_ready       out 1     clk     west    source beat accepted
src_sof         in  1     clk     west    first beat of a frame
src_fnum        in  2     clk     west    frame number, valid with src_sof
src_data        in  128   clk     west    16 pixels of one MB row
me_valid        in  1     clk     west    candidate beat valid
me_ready        out 1     clk     west    candidate beat accepted
me_sof          in  1     clk     west    first beat of a frame's first set
me_fnum         in  2     clk     west    frame number, valid with me_sof
me_data         in  128   clk     west    16 predicted pixels
me_desc         in  64    clk     west    partition descriptor
dec_valid       out 1     clk     east    decision record valid
dec_ready       in  1     clk     east    decision record accepted
dec_data        out 128   clk     east    decision record
bits_valid      in  1     clk     east    bit report valid, no ready
bits_data       in  32    clk     east    bit report
apb_psel        in  1     pclk    north   APB4 select
apb_penable     in  1     pclk    north   APB4 enable
apb_pwrite      in  1     pclk    north   APB4 write
apb_paddr       in  12    pclk    north   APB4 byte address
apb_pwdata      in  32    pclk    north   APB4 write data
apb_pstrb       in  4     pclk    north   APB4 byte strobes
apb_pprot       in  3     pclk    north   APB4 protection, ignored
apb_prdata      out 32    pclk    north   APB4 read data
apb_pready      out 1     pclk    north   access complete
apb_pslverr     out 1     pclk    north   error response
scan_en         in  1             south   scan shift enable
scan_in         in  8             south   scan chain inputs
scan_out        out 8             south   scan chain outputs
=============== === ===== ======= ======= ===============================

The port budgets are 500 ps on ``src_``, 400 ps on ``me_``, 550 ps on
``dec_``, 450 ps on ``bits_`` (input only) and 5 ns on ``apb_``, for inputs and
outputs alike. Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by
``pclk``. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread. The
chains are stitched after synthesis.

3. Streams
==========

3.1 Pixels and blocks
---------------------

A pixel is 8 bits. In a 128-bit row beat, pixel x (0 to 15) is at bits
8x + 7 to 8x. Inside the block a 4x4 block holds pixel (column c, row r) at
bits 8(4r + c) + 7 to 8(4r + c). Blocks of an MB are numbered in raster
order (b = 4 by + bx) for storage and in H.264 decoding order for coding:

=============== ================================
Decoding order  Raster index
=============== ================================
0 1 4 5         0 1 2 3
2 3 6 7         4 5 6 7
8 9 12 13       8 9 10 11
10 11 14 15     12 13 14 15
=============== ================================

3.2 Source stream
-----------------

An MB arrives as 16 beats, row 0 first. ``src_sof`` is 1 on the first beat of
MB (0, 0) of a frame, and ``src_fnum`` then carries the frame number modulo 4.

3.3 Candidate stream
--------------------

A candidate set is 64 beats: shapes 0 (16x16), 1 (16x8), 2 (8x16) and 3 (8x8)
in order, each as 16 beats of the predicted MB, row 0 first. On beat b of a
shape, ``me_desc`` carries the descriptor of partition b when b is below the
shape's partition count (1, 2, 2, 4), and is ignored otherwise. Partitions are
numbered top then bottom (16x8), left then right (8x16), and in raster order
(8x8). ``me_sof`` is 1 on the first beat of the candidate set of MB (0, 0) of a
frame, with ``me_fnum`` as for the source.

============ ======= =================================================
Bits         Field   Meaning
============ ======= =================================================
13:0         mvx     horizontal vector, quarter pixels, signed
25:14        mvy     vertical vector, quarter pixels, signed
39:26        mvpx    horizontal vector predictor, quarter pixels, signed
51:40        mvpy    vertical vector predictor, quarter pixels, signed
63:52        0       reserved
============ ======= =================================================

3.4 Start of frame after a core reset
-------------------------------------

After a core reset each stream is dropped (accepted and discarded) up to its
first beat with its start-of-frame flag, and then held with ready low on that
beat. When both are held and the core holds a valid set, the frame
numbers are compared. If they are equal, both streams continue and that
frame is the first one coded. Otherwise the older stream accepts the held
beat, drops up to its next start of frame and is held again, and the
comparison is repeated. A stream that leads by a frame therefore never pairs
its MBs with those of another frame.

The older stream follows from d = (me_fnum - src_fnum) mod 4 and the
frame size of the valid set.

================ ================ ===========================
d                Frame of 4 MBs   Frame of 2 or 3 MBs
                 or more
================ ================ ===========================
1                source           source
2                source           candidate
3                candidate        candidate
================ ================ ===========================

The four source slots and two candidate sets let the source stream stand up
to four MBs ahead of the candidate stream at the ports, and the candidate
stream up to two MBs ahead of the source. With frames of two or three MBs
the source can therefore lead by two frames, and with four MBs or more by
one.

After a core reset a captured set becomes valid only when no commit is left
unsent: the APB side keeps a flag from each commit until the core has
acknowledged the transfer that carries the last one, and the core reads it
through a two-flop synchronizer. The flag rises one ``pclk`` cycle after
the ``COMMIT`` write ends. A commit made in the reset, with ``rst_n``
rising at least one ``pclk`` cycle after its write ends, has set the flag
before the core leaves its reset, three ``clk`` cycles after ``rst_n``
rises. The set committed in the reset then orders the streams, whatever the
ratio of ``pclk`` to ``clk`` and whichever set the core captures first. A
change of frame size committed in a core reset assumes that the frames
still to be dropped from either stream already have the new size.

A dropped stream takes one beat every two cycles, from the end of the map
sweep, 260 ``clk`` cycles after ``rst_n`` rises.

3.5 Decision stream
-------------------

One 128-bit beat for each MB, in MB order.

========= =========== ===================================================
Bits      Field       Meaning
========= =========== ===================================================
7:0       tag         n mod 256, n the MB count since core reset
15:8      mb_x        MB column
23:16     mb_y        MB row
25:24     mb_type     0 inter, 1 intra 16x16, 2 intra 4x4
27:26     sub         inter shape, or intra 16x16 mode; 0 for intra 4x4
33:28     qp          QP of the MB, which differs by at most 2 from
                      that of the MB before in its row (specification
                      section 6.4)
34        forced      MB lies in the refresh column
35        first       MB (0, 0) of a frame
39:36     rejected    inter shapes rejected by the refresh check, bit s
                      for shape s
51:40     est_bits    estimated bits, saturated at 4095
63:52     0           reserved
127:64    i4_modes    intra 4x4 mode of block k (decoding order) at bits
                      64 + 4k + 3 to 64 + 4k; 0 unless mb_type is 2
========= =========== ===================================================

``dec_data`` holds the last record until the next one is loaded, and is 0
after a core reset.

3.6 Bit feedback
----------------

``bits_valid`` has no ready: every report is taken in the cycle it is valid.

====== =========== ===================================================
Bits   Field       Meaning
====== =========== ===================================================
7:0    tag         tag of the decision reported
23:8   bits        actual bits of that MB
31:24  0           reserved
====== =========== ===================================================

A decision is outstanding from its transfer on the decision stream until
its report is taken. A report is taken when its tag equals the tag of the
oldest outstanding decision. Any other report, including one that arrives
while no decision is outstanding, is dropped and counted in
``STATUS.dropped``. Reports are dropped without counting while the core is
in reset and on the first three rising edges of ``clk`` after ``rst_n``
rises.

4. Registers
============

Software writes its own registers and then ``COMMIT``. A commit copies them
into the held set, which alone crosses to the core. When a transfer of the
held set is still in progress the copy waits until it ends, so a capture
never takes half an update. The core captures the held set on a synchronized
request. The captured set is used from the next frame start (specification
section 3.1).

All registers are 32 bits. ``apb_pready`` is 1 except while the APB side is
in reset, so every access takes two ``pclk`` cycles. ``apb_pready`` falls
within four ``pclk`` cycles of ``presetn`` going low and rises at most four
``pclk`` cycles after ``presetn`` rises. An access waits while it is 0.
``apb_prdata`` and ``apb_pslverr`` are 0 outside the access phase
(``apb_psel`` and ``apb_penable`` both 1). An access to an address not
listed returns ``apb_pslverr`` = 1, reads 0 and writes nothing. Writes
honour ``apb_pstrb``. Reserved bits read 0. A write to ``ID`` or ``STATUS``
is ignored and completes without error.

======= ========= ==== ==================================================
Offset  Name      Type Fields
======= ========= ==== ==================================================
0x000   ID        RO   0x4D445530
0x004   STATUS    RO   [0] core_reset: the core is in reset;
                       [1] commit_busy: a commit has not been captured;
                       [31:16] dropped: reports dropped since core reset,
                       saturating. A read sees commit_busy fall
                       within 6 pclk cycles of the COMMIT write when no
                       transfer is in progress and the core runs, and
                       dropped lags the core's count by at most 10 pclk
                       cycles.
0x008   COMMIT    WO   [0] write 1 to commit; reads 0
0x00C   FRAME     RW   [7:0] width W in MBs (default 240);
                       [23:16] height H in MBs (default 135)
0x010   REFRESH   RW   [7:0] refresh width R in MB columns (default 1)
0x014   SLICE     RW   [7:0] slice_rows S (default 1)
0x018   QP        RW   [5:0] qp_init (default 28); [13:8] qp_min
                       (default 10); [21:16] qp_max (default 51)
0x01C   RATE      RW   [15:0] target T in bits per MB (default 300);
                       [19:16] lag K (default 4); [27:24] shift (default 6)
======= ========= ==== ==================================================

The core limits the fields it captures: W to 1..240, H to 1..135, S to at
least 1, K to 2..8, and qp_init, qp_min and qp_max to at most 51. A width,
height or slice size of 0 is taken as 1, and a frame of 1 x 1 MB as 2 x 1,
since the frame numbers cannot tell the streams apart after a core reset
when a frame holds one MB (section 3.4).

5. Resets
=========

=========================== ========================================================
Event                       Effect
=========================== ========================================================
rst_n asserted              The core clears its MB count, buffers, rate state,
                            refresh position, outstanding reports and drop count.
                            ``src_ready``, ``me_ready`` and ``dec_valid`` are 0, and bit
                            reports are dropped. The APB side keeps its registers
                            and reads ``STATUS.core_reset`` = 1 while the
                            synchronized reset lasts. A reset shorter than one
                            ``pclk`` cycle can pass between two ``pclk`` edges
                            unseen in ``STATUS``.
rst_n released              Both maps are cleared by a 256-cycle sweep with the
                            streams not ready. The core requests the held set
                            again and starts no MB until it holds a valid set,
                            captured with no commit left unsent. Each
                            stream is dropped up to its start of frame
                            (section 3.4).
presetn asserted            Software registers and the held set return to their
                            defaults. The core keeps running on the configuration
                            it last captured, and sends no new one.
                            ``STATUS.commit_busy`` reads 0.
presetn released            A transfer in progress before the reset is abandoned;
                            the next commit starts a new one. A read that
                            completes within nine ``pclk`` cycles of
                            ``apb_pready`` rising can return 0 or an older count
                            in ``STATUS.dropped``.
=========================== ========================================================

6. Where requests meet
======================

Requests that can meet on one address or resource are listed below with
their outcome.

================================ =================================================
Meeting                          Outcome
================================ =================================================
Line buffer read and write       Never on one word in one cycle: MB x writes word
                                 x in its tail, and reads only word x + 1 (words 0
                                 and 1 at x = 0) in its setup.
Map write and refresh check      The check reads the reference map and the
                                 accumulator writes the current one, which are
                                 different macros. The last word of a frame is
                                 written before the next frame's first check.
APB write and commit             APB takes one access at a time, so a write and a
                                 commit never meet. Writes after a commit change
                                 only the software registers.
Commit and capture               A commit during a transfer, including the
                                 transfer that a core reset requests, keeps
                                 the software registers as they are at the
                                 commit. The held set takes that copy when the
                                 acknowledge has fallen, so writes after the
                                 commit wait for the next one. Of several such
                                 commits the last one is sent.
                                 ``STATUS.commit_busy`` stays 1 until the copy
                                 has been captured. After a core reset the core
                                 compares the streams and starts MBs only once
                                 that copy has been captured (section 3.4).
Bit report and core reset        Dropped without counting during the reset. After
                                 it, no decision is outstanding, so a late report
                                 from before the reset is dropped and counted
                                 unless a new decision with the same tag has been
                                 sent; the first new decision leaves at least 740
                                 cycles after the reset ends.
Bit report and decision          A report that arrives in the same cycle as the
                                 transfer of its decision is dropped, because the
                                 decision is not yet outstanding.
================================ =================================================
