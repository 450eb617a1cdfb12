.. ---------------------------------------------------------------------------
.. integration.rst  Ubrique-MDU hard macro datasheet for chip integration
.. ---------------------------------------------------------------------------

=====================================
Ubrique-MDU integration datasheet
=====================================

1. Design
=========

Ubrique-MDU (``mdu``) is the mode decision unit of an H.264 encoder for
3840x2160 video at 60 frames per second. For each 16x16 macroblock (MB) it
takes the source pixels and the motion estimation candidates on two 128-bit
streams, scores the inter, intra 16x16 and intra 4x4 modes and sends one
128-bit decision record. The entropy coder reports the actual bits of each
MB back, and software configures the block over APB4.

The block is one ASAP7 hard macro holding seven SRAMs, and it is timed as
one flat level. The core clock ``clk`` runs at 1.0 GHz, and the block needs
480 cycles per MB where the video rate allows 514. The APB side runs on
``pclk`` at 100 MHz, asynchronous to ``clk``. Ports, fields and registers
are given in the interface document, and the function in the plan.

Release 2.2 is the block to integrate. It is release 2.1 with one more
mend to the RTL: after a core reset the core takes a captured set as valid
only when no commit is left unsent, so the set committed in the reset
orders the streams and codes the first frame (the interface document,
section 3.4). In release 2.1 the first capture after a core reset could
take the held set from before such a commit, and with frames of two MBs the
streams then paired MBs four frames apart. The interface document and the
plan describe the RTL of release 2.2.

Release 2.1 had the function of release 2.0 with four mends to the RTL, and
it carries the 60 islands of spare cells of section 2.3. Release 2.0
differs from it in four cases, each with wrong decision records: with R = 0
it neither checks the clean region nor limits block 5 of its last column,
a commit that waits for a transfer takes writes made after it, and after a
core reset frames of one or two MBs can pair with candidates four frames
away. From release 2.1 a frame of 1 x 1 MB is taken as 2 x 1 (the
interface document, section 4).

The outline, pins, pin order, macro places and PLL keep-out of release 2.2
are those of release 2.1 and 2.0, which kept release 1.2's. ``make
layout-compare`` finds the 615 items of release 2.1's final database and of
release 2.0's floorplan database equal in release 2.2's final database, so,
apart from the spare cells, sections 2 to 4 and 6 to 8 hold unchanged.
Release 2.2's clock tree, latencies, slacks, power and drop differ from
release 2.1's, and the figures below and in sections 5 and 9 to 12 are
release 2.2's.

Release 2.2 was built from a clean checkout of commit 38058f4 with an empty
build folder, and ``make signoff`` on that build passed all 28 sign-off
checks that apply, with every own check passing beside it (run record
"pairing after a commit in a core reset, release 2.2", section 3). Its
figures compare with those of the earlier releases as follows.

=============================== ============= ============= ============= =============
Figure                          Release 1.2   Release 2.0   Release 2.1   Release 2.2
=============================== ============= ============= ============= =============
Standard cells, without fill    98,044        97,454        98,415        98,701
and taps
Cell area                       14,081.5 um2  14,003.9 um2  14,139.3 um2  14,172.5 um2
Setup slack, SS, ``func``       +2.5 ps       +7.85 ps      +9.5 ps       +9.5 ps
Hold slack, FF, both modes      +8.15 ps      +7.88 ps      +6.3 ps       +8.5 ps
Power on the workload           82.55 mW      55.03 mW      54.94 mW      54.95 mW
Static drop, VDD and VSS        1.27%, 1.16%  1.28%, 1.06%  1.25%, 1.10%  1.29%, 1.18%
=============================== ============= ============= ============= =============

The standard cells of releases 2.1 and 2.2 include their 1,080 spare cells.
Release 2.1 (tag ``v2.1``) was built from a clean checkout of commit
9c7b7b0 and signed off on build 3, that build moved on to commit f74c0de,
where the post-route repair first splits slow nets of high fanout (run
record "three RTL mends, release 2.1", section 3).

Release 2.0 (tag ``v2.0``) was a respin of the whole block from RTL, with
the function of release 1.2 (the QP step limit of the plan, section 6.4,
now in the sources) and a clock gate on each SRAM port, which cut the
power on the workload from 82.55 to 55.03 mW (the plan, section 14). It was
built from a clean checkout of commit 3ec58a3 with an empty build folder
(clone 6) and signed off there (run record "power recovery, release 2.0",
section 8).

Release 1.2 (tag ``v1.2``) was release 1.1 with the QP step made as an ECO
on release 1.1's routed database (the plan, section 13), and release 1.1
(tag ``v1.1``) the first signed-off block. Both are rebuilt from their
own commits.

2. Outline and pins
===================

2.1 Outline
-----------

The block is an upright rectangle whose core is twice as high as it is
wide, with 2.16 um between the core and the die on every side. The core is
sized from the synthesized netlist for 53% utilization, with every flop
counted at the area of its scan twin. In run "final base" the netlist gives
12,980.7 um2 of cells counted that way and 5,243.4 um2 of macros, so the
core is 131.166 x 262.44 um at 52.9% and the die 135.486 x 266.76 um
(36,142 um2).

After routing and the post-route ECO, which added 11 slew buffers and 2
hold buffers and resized 2 cells, the 97,935 standard cells of run "final
base", without fill and taps, take 14,071.1 um2, and with the macros they
fill 56.1% of the core.

Signals are routed on M2 to M7. M8 and M9 carry only the power grid, and M9
holds the supply pins (section 3).

The macros are placed as listed below. Every macro has all of its pins on
one edge and is mirrored so that they face east into the logic.

==================== ================== ========================================
Instances            Macro              Place
==================== ================== ========================================
u_line_buf, u_map0,  fakeram_256x128    side by side along the south edge of
u_map1                                  the core, from its west corner
u_pred_buf0,         fakeregfile_128x64 side by side at the west edge, in the
u_pred_buf1                             lower half of the span above the south
                                        SRAMs
u_src_buf0,          fakeregfile_64x64  side by side at the west edge, in the
u_src_buf1                              upper half of that span
==================== ================== ========================================

2.2 Pins
--------

Each interface enters on its own edge. The table gives each group of pins
with its count and its place along the edge.

====== ============================= ===== ===========================================
Edge   Ports                         Pins  Place
====== ============================= ===== ===========================================
north  ``clk``                       1     on M5, 2 um west of the PLL keep-out
north  ``rst_n``                     1     3 to 8 um west of the keep-out
north  ``pclk``, ``presetn``,        90    from the west edge of the core to 10 um
       ``apb_*``                           west of the keep-out
west   ``src_*``                     133   along the span of u_src_buf0 and
                                           u_src_buf1
west   ``me_*``                      197   along the span of u_pred_buf0 and
                                           u_pred_buf1
east   ``dec_*``                     130   within 15 um of a point 55% of the way
                                           from the south edge of the core to 2 um
                                           below the keep-out
east   ``bits_*``                    33    17 to 30 um below that point
south  ``scan_en``, ``scan_in``,     17    from 2 um east of the south SRAMs to the
       ``scan_out``                        east edge of the core
====== ============================= ===== ===========================================

The decision pins face the stall register near the middle of the east edge,
and the bit reports enter beside the rate estimator below it. ``clk`` is the
only pin placed on a named layer. The others are placed by the flow's pin
placer. In the LEF view of run "final base" the 330 west and 163 east pins
lie on M4, the 92 north and 17 south pins on M5, and ``clk`` 1.974 um west
of the keep-out.

Some port bits carry nothing, as listed below.

==================== ==== ===================================================
Bits                 Dir  State
==================== ==== ===================================================
dec_data[63:52]      out  always 0, reserved bits of the decision record
me_desc[63:52]       in   unread, reserved bits of the descriptor
bits_data[31:24]     in   unread, reserved bits of the bit report
apb_pwdata[31:28]    in   unread, no register has a field there
apb_pprot[2:0]       in   unread, APB4 protection is ignored
==================== ==== ===================================================

2.3 Spare cells
---------------

From release 2.1 the block carries 60 islands of spare cells for changes
in the metal and via layers alone, on a grid of 6 x 10 cells over the core
(the plan, section 11.7). Every island holds the same cells, each spare
input is tied low by the island's two TIELO cells, every output is open,
and the cells are fixed and ``dont_touch``. Every point of the rows lies
within 28 um (Manhattan) of a spare of each kind.

================= ======== =====================================================
Cell              Per      Note
                  island
================= ======== =====================================================
INVx1             2
BUFx2             1
NAND2x1, NOR2x1   2 each
AOI21x1, OAI21x1  1 each
AOI22x1, OAI22x1  1 each
AO22x1            1        with an inverter, a two-input multiplexer
XOR2x1, XNOR2x1   1 each
SDFHx1            1        clock, data, scan input and scan enable tied low
TIEHIx1           1        a constant 1 for a change
TIELOx1           2        the island's ties, not spare
================= ======== =====================================================

The spare flops are not clocked, so a change that uses one connects its
clock pin to the leaf net of the registers beside it. The islands keep out
of the PLL keep-out, the macro halos, the register files' channels, the
clock's way in beside the keep-out and the stall register's corner. A
change that uses spare cells keeps the outline, pins, macros, cells and
the power grid of the base.

3. Supply pins and grid
=======================

The block has one supply domain with the nets VDD and VSS. Rails on M1 and
M2 follow the cell rows, and straps on M5 to M9 form a mesh above them. Each
strap pitch holds one strap of each net. The core grid is given below.

========== =========== ========== ============================
Layer      Width (um)  Pitch (um) Gap between VDD and VSS (um)
========== =========== ========== ============================
M1, M2     0.018       every row  rails
M5         0.12        5.4        0.072
M6         0.288       10.8       0.096
M7         0.544       21.6       0.096
M8         1.6         10.8       1.0
M9, pins   1.6         10.8       1.0
========== =========== ========== ============================

The macros take their supply through M4 bars across their whole width. Each
register file has its own grid over its outline, with M5 straps at 1.08 um
and M6 straps at 2.16 um, and the 256x128 SRAMs have M5 straps at 2.7 um.

The chip's grid meets the block on its M9 straps, 12 of each net at a
pitch of 10.8 um across the whole block. The drop of section 12 is counted
from these pins, so the chip connects to each M9 strap of both nets. The LEF
obstructs M1 to M5 over the whole die apart from the PLL keep-out of
section 4, and M6 to M9 over the whole die, so the chip runs no wiring of
its own across the block except on M1 to M5 in the keep-out.

4. PLL keep-out
===============

The northeast corner of the die, 30 x 30 um, is left to the chip's video
PLL. Measured from the southwest corner of the die, it spans from the die
width less 30 um to the die width and from the die height less 30 um to the
die height. The block has a hard placement blockage there, no cell row and
no pin, and routing obstructions on M1 to M5, so no cell and no block wire
on M1 to M5 enters the corner. The block's straps on M6 to M9 cross it.

The LEF opens M1 to M5 over the corner, so that the chip can place the PLL
there and wire it on those layers. ``clk`` enters on M5 about 2 um west of
the corner (section 2.2). The project's floorplan check verifies the
blockage, the empty corner and the place of ``clk`` on the placed and on
the final database.

5. Clocks
=========

5.1 Definitions
---------------

The block has two clocks, which are asynchronous to each other.

====== ====== ============ ============ ===========================================
Clock  Port   ``func``     ``shift``    Registers
====== ====== ============ ============ ===========================================
clk    clk    1.0 ns       10 ns        the core, every register outside the APB
                                        side
pclk   pclk   10 ns        10 ns        APB slave, software registers, held
                                        configuration
====== ====== ============ ============ ===========================================

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. Cells and
nets are derated by 5% early and late, and the SRAMs by 10%, because their
Liberty views are typical only. The 1.0 GHz period holds at SS, 0.63 V and
100 C, and timing is signed off at SS, TT and FF.

5.2 Insertion delay
-------------------

The port budgets of section 6 are counted from the mean arrival of the
clock at the block's registers. For balancing, the chip therefore treats the
``clk`` pin as a sink whose delay is that mean, at SS and at FF alike. Any
difference between the chip's clock at its own interface registers and the
block's mean comes out of the port budgets, of setup on one side of each
interface and of hold on the other. Sign-off allows a port register at most
50 ps (5% of the period) from the mean in ``func``.

The arrivals at the clock pins of release 2.2's final database, routed and
extracted, are given below in ps for each group of sinks (own clock report
of its build). Gated sinks take their clock through a stall clock gate, free
sinks straight from the tree, and each SRAM clock pin through its own clock
gate.

====== ====== ========== ====== ========= ====== =======
Clock  Corner Sinks      Count  Earliest  Mean   Latest
====== ====== ========== ====== ========= ====== =======
clk    SS     free       3,570  333.8     349.1  380.2
clk    SS     gated      9,216  324.9     349.7  365.2
clk    SS     SRAM pins  11     333.3     339.5  352.5
clk    FF     free       3,570  212.8     223.5  252.0
clk    FF     gated      9,216  207.0     223.3  237.4
clk    FF     SRAM pins  11     207.4     213.2  224.3
pclk   SS     free       292    90.3      91.7   92.9
pclk   FF     free       292    55.4      56.9   58.2
====== ====== ========== ====== ========= ====== =======

Weighted by count, the mean arrival at the 12,797 ``clk`` sinks is 349.5 ps
at SS and 223.3 ps at FF, against 339.6 and 216.3 ps in release 2.1. The
``pclk`` tree has 75 more sinks than in release 2.0: from release 2.1 the
flops of the commit's own copy of the software registers, and from release
2.2 the flag of a commit not yet acknowledged.

The project's targets for the tree are a spread of at most 60 ps at every
corner and an insertion delay of at most 400 ps at SS. Release 2.2 meets
both, as given below in ps. Sign-off's own clock items pass, with every
port register within 27.6 ps of the mean at SS. The tree has 3,069
buffers, inverters and delay cells on ``clk`` and 65 on ``pclk``.

====== ====== ======= =========
Clock  Corner Spread  Insertion
====== ====== ======= =========
clk    SS     55.3    380.2
clk    FF     45.0    252.0
pclk   SS     2.6     92.9
pclk   FF     2.8     58.2
====== ====== ======= =========

Release 2.1 read a spread of 51.5 ps and an insertion delay of 371.9 ps for
``clk`` at SS, and release 2.0 54.5 and 375.1 ps.

The flow trims the clock after detailed routing, with delay cells in
front of the early branches (the plan, section 11.5). In the route stage
of release 2.2, 27 delay cells took the spread at SS from 68.9 ps on the
routed database to 57.0 ps by the trim's own reading, and the final
database reads 55.3 ps. The trim of release 2.1 put in 16 delay cells, from
63.5 to 51.7 ps, and that of release 2.0 54, from 67.4 to 54.5 ps.

Each SRAM clock pin has a clock gate of its own, fed one level above the
driver of the nearest register leaf (the plan, section 11.4), and the tree
is built of SLVT buffers, so the SRAM pins arrive within the range of the
register pins. The ``pclk`` budgets leave wide room at 5 ns.

6. Port budgets
===============

6.1 Functional mode
-------------------

In ``func`` each input is given a latest arrival and each output a time
taken outside the block, both counted from the mean clock arrival of
section 5.2. The block keeps the rest of the period less the 30 ps setup
uncertainty. Every earliest input arrival and every output hold time is
0 ps. The budgets are given below in ps.

=========================== ===== ====== ======== ======== =================
Ports                       Clock Edge   Input    Output   Left to the block
                                         arrival  outside
=========================== ===== ====== ======== ======== =================
``src_*``                   clk   west   500      500      470
``me_*``                    clk   west   400      400      570
``dec_*``                   clk   east   550      550      420
``bits_*``                  clk   east   450      none     520
``apb_*``                   pclk  north  5,000    5,000    4,970
scan_in[0:6], scan_out[0:6] clk   south  300      300      670
scan_in[7], scan_out[7]     pclk  south  3,000    3,000    6,970
=========================== ===== ====== ======== ======== =================

In ``func`` the scan ports carry functional flop outputs, so they get 30%
of their clock's period, the share that ``shift`` gives them. ``scan_en`` is
held at 0 and has no budget.

6.2 Scan shift mode
-------------------

In ``shift`` both clocks run at 10 ns, and every port has 3 ns for inputs
and outputs alike, 30% of the period, on the clock of its interface.
``scan_en`` and chains 0 to 6 belong to ``clk`` with the streams, and chain 7
belongs to ``pclk`` with the APB ports.

6.3 Resets
----------

``rst_n`` and ``presetn`` are asynchronous. Each is given to its own clock
at 0 ps and reaches only the first stage of its own synchronizer, bounded by
one core period (1 ns in ``func``, 10 ns in ``shift``) with no hold check.
The chip needs no timing relation between a reset and its clock.

6.4 Surroundings
----------------

The budgets were signed off with the surroundings below, applied to every
port.

============== ================================================================
Item           Assumption
============== ================================================================
Drive          every input, the clocks and resets included, is driven by a
               BUFx2_ASAP7_75t_L at the pin
Load           5 fF on every output
Input slew     that of the driver above into the pin, with no other
               transition set
Limits inside  the Liberty slew limit at every pin, and 60 ps at the register
               clock pins at TT
============== ================================================================

A weaker driver or a larger load changes the block's own port paths as well
as the chip's. The Liberty views (section 13) are written without the
driving cell, so the chip times those paths against its own drivers and
loads.

7. Resets
=========

7.1 Synchronization
-------------------

Both resets are active low. ASAP7 has no scan flop with an asynchronous
clear, so each reset is sampled by a two-flop synchronizer and an output
register in its own domain and then applied synchronously. Each reset must
be held low for at least four cycles of its own clock with that clock
running. ``src_ready``, ``me_ready`` and ``dec_valid`` fall, and
``dec_data`` becomes 0, within four ``clk`` cycles of ``rst_n`` going low.
``apb_pready`` falls within four ``pclk`` cycles of ``presetn`` going low.
The synchronized core reset also opens every stall clock gate, so that a
reset during a stall reaches the gated registers.

7.2 Order
---------

The following order gives the first frame a programmed configuration:

1. Both clocks run, and both resets are held low for at least four cycles of
   their own clock.
2. ``presetn`` is released. ``apb_pready`` stays 0 for at most four ``pclk``
   cycles, after which software writes its registers and ``COMMIT``.
3. ``rst_n`` is released, at least one ``pclk`` cycle after the ``COMMIT``
   write ends. The core clears both refresh maps in 256 cycles
   with the streams not ready, captures the held configuration and drops
   each stream up to its start of frame (the interface document, section
   3.4). The set committed in step 2 orders the streams and codes the
   first frame.

The first decision leaves at least 740 ``clk`` cycles after the core reset
ends. The resets may also be released together or in the other order. The
core then starts no MB until the APB side is out of reset and the held set
has been captured. Its frames use the default configuration (the interface
document, section 4) until a commit has been captured and a new frame has
started.

7.3 Each reset alone
--------------------

Each reset acts on its own domain only, as the table shows. The bench runs
``test=core_reset`` and ``test=apb_reset`` drive each reset alone in
mid-traffic (the plan, section 12.2).

=============== ======================================= =================================
Event           Core (``clk``)                          APB side (``pclk``)
=============== ======================================= =================================
``rst_n`` low   MB count, buffers, rate state, refresh  registers kept,
                position, outstanding reports and drop  ``STATUS.core_reset`` reads 1
                count cleared, streams not ready,
                ``dec_valid`` 0, bit reports dropped
                without counting
``rst_n``       map sweep, new capture of the held set, no change
released        streams dropped up to their start of
                frame
``presetn`` low runs on in the configuration it last    software registers and held set
                captured and is sent no new one         back to their defaults,
                                                        ``apb_pready`` 0 within four
                                                        ``pclk`` cycles
``presetn``     no change                               a transfer in progress is
released                                                abandoned, the next commit starts
                                                        a new one
=============== ======================================= =================================

8. Crossing between clk and pclk
================================

No port belongs to both clocks. Inside the block every signal between them
passes a two-flop synchronizer or is captured on a synchronized request, as
listed below.

=============================== ============= =======================================
Signal                          Direction     Taken in by
=============================== ============= =======================================
configuration request           pclk to clk   two-flop synchronizer
commit not yet acknowledged     pclk to clk   two-flop synchronizer, beside the
                                              configuration request
status acknowledge              pclk to clk   two-flop synchronizer
configuration acknowledge and   clk to pclk   two-flop synchronizer
core request for a set
status request                  clk to pclk   two-flop synchronizer
core reset state                clk to pclk   two-flop synchronizer, read as
                                              ``STATUS.core_reset``
held configuration, 74 bits     pclk to clk   capture on the synchronized request
status word, dropped reports    clk to pclk   capture on the synchronized request
=============================== ============= =======================================

The held configuration and the status word are written on the edge that
raises their request and are held until the acknowledge falls, so the
capturing side never reads them while they change. A commit made during a
transfer waits until that transfer ends. After a core reset the core
takes a captured set as valid only when the synchronized flag of a commit
not yet acknowledged is 0 (the interface document, section 3.4).

Every path between the clocks is bounded by one core period in each
direction, without clock latency, and hold is not checked between them. The
chip keeps ``clk`` and ``pclk`` asynchronous in its own timing, and the mode
SDC views (section 13) carry these exceptions.

9. Scan
=======

Every flop of the block is a rising-edge scan flop, 13,078 of them in
release 2.2, on eight chains. No chain mixes clocks, so the block has no
lockup latch. The chains are given below.

======== ====== =============================== ===================================
Chains   Clock  Ports                           Flops
======== ====== =============================== ===================================
0 to 6   clk    scan_in[0:6], scan_out[0:6]     1,827 on chains 1, 3, 5 and 6 and
                                                1,826 on the others, 12,786 in all
7        pclk   scan_in[7], scan_out[7]         292, every ``pclk`` flop
======== ====== =============================== ===================================

Each of chains 0 to 6 takes one strip of the core, counted from west to
east, runs north through the strip's western half and back south through its
eastern half, and so begins and ends near the scan pins. The chains are
stitched again after the clock tree in the order of its leaves. Each flop
drives the next scan input from its QN output, so a chain inverts the
shifted bit at every flop. No chain ends on the first stage of a reset
synchronizer, and every scan port has a buffer of its own beside its pin.

The two modes hold the constants below. No other port is held in either
mode.

====== =========== ======= ======= ============= ==================
Mode   ``scan_en`` clk     pclk    Flops take    Clock gates
====== =========== ======= ======= ============= ==================
func   0           1.0 ns  10 ns   D             follow their enable
shift  1           10 ns   10 ns   scan input    held open
====== =========== ======= ======= ============= ==================

The shift clocks are ``clk`` for chains 0 to 6 and ``pclk`` for chain 7,
both at 10 ns, with the port budgets of section 6.2.

10. Hold margin left to the top
===============================

Flat timing at the chip reads hold on the block's own paths 4 to 6 ps worse
than sign-off reads on the block alone, and those paths cannot be repaired
from the chip. The block is therefore to leave at least 5 ps of hold slack
at FF in ``func`` and in ``shift``, after the 8 ps hold uncertainty. A block
that meets this target exactly reads between +1 and -1 ps at the chip.

The flow repairs hold with a margin of 15 ps on top of the uncertainty.
Sign-off on the extracted block of run "final f10b" read 8.8 ps less than
the flow's own estimate after global routing, and the margin covers that
loss and the 5 ps (the plan, section 11.4). After routing, the post-route
ECO repairs every endpoint that the block's own extraction holds under 8 ps
(the plan, section 11.5).

The sign-off of release 2.2 read the worst slacks below, each the worse of
``func`` and ``shift``.

====== ====== ========== ======================================================
Check  Corner Slack (ps) Path
====== ====== ========== ======================================================
setup  SS     +9.547     ``u_recon.neighbor_above[9]`` to
                         ``u_recon.u_i4_pred.pred_blk[79]``, ``func``
hold   FF     +8.497     ``u_refresh.read_address[6]`` to the ``addr_in[6]``
                         pin of ``u_map1``, both modes
====== ====== ========== ======================================================

The worst hold path ends at an SRAM pin, whose view is typical only, so its
slack is an estimate. The block meets the target at FF in both modes, and
the chip can expect to read +2.5 to +4.5 ps of hold on it. Release 2.1 read
+9.5 ps of setup and +6.3 ps of hold, and release 2.0 +7.85 and +7.88 ps.

11. Power
=========

11.1 SRAM power
---------------

The specification assumes 1.5 mW for each SRAM. The power check adds that
figure to each SRAM's own Liberty power on the workload, so that every SRAM
draws at least the assumed power. Each SRAM port is clocked only in the
cycles in which it is used (the plan, section 14.2), so the Liberty part is
small. The figures below are those of the power check's instance list on
release 2.2, equal to release 2.1's at this precision.

=================== ================= ============ ========== ==========
Macro               Instances         Liberty,     Analysed   Current,
                                      workload     (mW)       analysed
                                      (mW)                    (mA)
=================== ================= ============ ========== ==========
fakeram_256x128     u_line_buf        0.14         1.64       2.3
fakeram_256x128     u_map0, u_map1    0.15         1.65       2.4
fakeregfile_64x64   u_src_buf0, 1     0.36         1.86       2.7
fakeregfile_128x64  u_pred_buf0, 1    0.87         2.37       3.4
=================== ================= ============ ========== ==========

The seven SRAMs are analysed at 13.4 mW on the workload, 2.9 mW of it from
their Liberty views, as in release 2.0 (41.0 and 30.5 mW in release 1.2).
The SRAM views are typical only, so these figures are estimates.

11.2 Block power
----------------

Sign-off's power check gives 54.95 mW for the whole block on the workload
at 1.0 GHz, of which the SRAMs take 13.4 mW, the clock network 22.7 mW, the
flops 16.2 mW and leakage 1.2 mW. The SRAM part is an estimate (section
11.1). The chip's power budget takes this figure. Release 2.1 drew
54.94 mW, release 2.0 55.03 mW, with 22.7 mW in the clock network, and
release 1.2 82.55 mW.

12. Static drop
===============

The block's static drop is limited to 3% of the supply on each rail,
counted from its M9 pins to every cell and macro pin. The block is one
flat level with nothing below it, so the whole 3% is its own. The drops of
the levels add, so a chip whose static budget is B per rail keeps its own
drop, from its supply to the block's M9 pins, within B less 3%.

Sign-off's drop check loads the grid with the power of section 11.2 and
feeds each rail at the block's M9 pins. On release 2.2 it gives the
following worst points.

====== ======= ======= ==========================================
Rail   Drop    Drop    Place
       (%)     (mV)
====== ======= ======= ==========================================
VDD    1.29    9.02    clock buffer at (31.8, 150.4) um
VSS    1.18    8.29    clock delay buffer at (27.8, 42.1) um
====== ======= ======= ==========================================

The SRAM power in the load is an estimate (section 11.1), so these drops
are estimates too. The VDD point lies just east of the west register
files, beside ``u_pred_buf1``, and the VSS point in the channel between
``u_line_buf`` and ``u_map0`` on the south edge. In release 2.1 both lay
just east of the west register files (1.25% and 1.10%), and in release 2.0
between the two pairs of register files (1.28% and 1.06%), as in release
1.2 (1.27% and 1.16%).

13. Views and corners
=====================

The hand-off views are built from the final routed database by
``make views`` into ``build/mdu/views``. They are not committed and are
rebuilt with every final database. The views are listed below.

=========== ====================================== ===========================================
View        Files                                  Contents
=========== ====================================== ===========================================
GDS         mdu.gds                                the block's layout as sign-off checked it
LEF         mdu.lef                                outline, pins, and obstructions on every
                                                   layer the block uses over the whole die,
                                                   opened on M1 to M5 over the PLL keep-out
Liberty     mdu_slow.lib, mdu_fast.lib             late timing model of ``func`` at SS
                                                   (0.63 V, 100 C) and FF (0.77 V, 0 C), from
                                                   the block's extraction with propagated
                                                   clocks and the derates of section 5.1,
                                                   one corner a session, without the driving
                                                   cells
Liberty     mdu_slow_early.lib, mdu_fast_early.lib early timing model of the same corners,
                                                   with the earliest clock-to-output delays
Netlist     mdu.v                                  the routed netlist without fill, taps and
                                                   other physical-only cells
SPEF        mdu_slow.spef, mdu_fast.spef           the block's extraction, one file per corner
SDC         mdu_func.sdc, mdu_shift.sdc            each mode's constraints as read with
                                                   propagated clocks and the parasitics of
                                                   both corners
=========== ====================================== ===========================================

The kit has one set of extraction rules, so both SPEF files hold the same
extraction under their corner's name. The timing model covers ``func`` only,
and ``shift`` is timed with the netlist, the SPEF and its SDC.

With ``scan_en`` held at 1 by case analysis, OpenSTA disables the CLK to
GCLK arc of the ASAP7 clock gate cells, so ``mdu_shift.sdc`` read in plain
OpenSTA leaves the 9,216 gated flops and the 11 SRAM clock pins without a
clock in ``shift``. The project's stall and broadcast slack check (the plan,
section 12.3) times them in ``shift`` with the SE pin of every clock gate
set to 0 by case analysis, as in
``set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "lib_pin_name==SE"]``.

13.1 Liberty views
------------------

Each corner has a late and an early view, and every figure in both carries
the derates of section 5.1, early and late. OpenSTA's ``write_timing_model``
sets the constraints' derates aside while it builds a model, and its
clock-to-output arcs hold the latest delay only. A model written with and
without ``set_timing_derate`` came out identical. The tool's model is
therefore kept as the template of both views, and every figure in it is
timed again in the same session with the derates applied. The arcs of the
two views are given below.

=================== ==================================== ==========================
Arc                 Late view                            Early view
=================== ==================================== ==========================
setup_rising        latest data arrival less the         as the late view
                    earliest capture clock, plus setup
hold_rising         latest capture clock less the        as the late view
                    earliest data arrival, plus hold
rising_edge         latest clock-to-output               earliest clock-to-output
min_clock_tree_path earliest register clock pin          as the late view
max_clock_tree_path latest register clock pin            as the late view
=================== ==================================== ==========================

A clock-to-output table holds the figure at the pin's own load, and beyond
that load the output driver's slope without derate. The transition tables
are the model's latest ones in both views. The figures carry no clock
reconvergence pessimism removal.

The chip reads each corner's late view as its maximum library and the early
view as its minimum library (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``) and times the block with propagated clocks. The arcs
already hold the block's derates, so the chip sets its cell derate on the
``mdu`` cell to 1.0, early and late, to avoid derating them twice.

Release 2.2's views, built from the final database of its build (commit
38058f4), pass the same view check (284 items, largest difference
0.001 ps, after its self-test), as those of releases 2.0 and 2.1 did, and
their LEF has release 2.0's outline and pins. The figures that follow, up to the view
check's self-test, were read on release 1.1's views and were not read
again. On the final database of a clean checkout of commit 9b229f5, the
LEF gives an outline of 135.486 x 266.76 um with 602 signal pins. Each of
the four Liberty views holds 399 setup arcs, 397 hold arcs and 161
clock-to-output arcs. At SS the derates add 4.9 to 35.2 ps to the setup
figures, 6.5 to 23.7 ps to the hold figures and 8.6 to 25.9 ps to the
latest clock-to-output. With the derates removed, the figures timed again
at SS match the tool's model within 0.001 ps. The earliest clock-to-output
of the 161 outputs is shorter than the latest by the amounts below, in ps.

====== ========================= ========================
Corner Smallest gap              Largest gap
====== ========================= ========================
SS     25.0 (``apb_prdata[9]``)  66.1 (``scan_out[0]``)
FF     13.6 (``apb_prdata[11]``) 40.2 (``scan_out[0]``)
====== ========================= ========================

The project's view check compares the views with the floorplan and, at each
corner, both Liberty views with the block's own timing under the same
derates. It passes within 0.05 ps on this database, after a self-test in
which a moved pin, a closed keep-out, a shifted setup figure, a shifted
earliest clock-to-output and the tool's model without derates each fail.

VDD and VSS appear in the Liberty views as plain input pins, which the chip
team allows for.

13.2 Corners
------------

The corners are used as follows.

====== ===================================================== ==================================
Corner Use                                                   Views
====== ===================================================== ==================================
SS     setup and hold sign-off, slow (WC) cell views         mdu_slow.lib, mdu_slow_early.lib
TT     sign-off timing and the clock pin slew limit          none
FF     setup and hold sign-off, fast (BC) cell views         mdu_fast.lib, mdu_fast_early.lib
====== ===================================================== ==================================

The SRAMs have typical views only, which serve at every corner with the
derate of section 5.1.

14. Open items
==============

Every sign-off check and every own check passes on release 2.2 (the build
of commit 38058f4, run record "pairing after a commit in a core reset,
release 2.2", section 3), as on releases 1.1, 1.2, 2.0 and 2.1 (tags
``v1.1``, ``v1.2``, ``v2.0`` and ``v2.1``), and the items below stay open
for the chip team.

=============== ========================================= ================================
Item            Where                                     State
=============== ========================================= ================================
SRAM views      sections 10 to 13                         typical only, so SRAM power and
                                                          timing are estimates
Chip drop share section 12                                the chip's budget B is not set
=============== ========================================= ================================
