.. ---------------------------------------------------------------------------
.. rtl_mends.rst  Run record: three RTL mends, release 2.1
.. ---------------------------------------------------------------------------

==========================================
Run record: three RTL mends, release 2.1
==========================================

1. Faults and mends
===================

Release 2.0 gave wrong decision records for legal input in three cases.
Each was mended in the RTL in commit b43506a. A read of the three mends
then found a fourth place that took R = 0 as the end of the refresh rules,
the block 5 limit, mended in commit 9c7b7b0. The block was built again from
that RTL on the spare-cell base of plan section 11.7.

=================================== ============================================ ==========================================
Fault                               Cause                                        Mend
=================================== ============================================ ==========================================
R = 0 stops the clean-region check  ``mdu_refresh`` set the region flag and      the ``frame_refresh != 0`` term is gone
                                    started the reference check only when the    from both, so MBs with x < c are checked
                                    frame's refresh width was not 0              whatever R is
a deferred commit copies later      ``mdu_cdc_cfg`` copied the software          the commit keeps its own copy
writes                              registers into the held set only when the    (``committed``), and the held set takes
                                    transfer in progress ended, so every write   that copy when the transfer ends
                                    up to then reached the next frame
stream pairing after a core reset   with four source slots against two           a lead of 2 marks the candidate stream as
with frames of one or two MBs       candidate sets the source stands up to four  the older one when a frame holds two or
                                    MBs ahead at the ports, two frames or more   three MBs, the comparison waits for the
                                    at one or two MBs a frame, and the 2-bit     captured set, and a 1 x 1 frame is taken
                                    frame numbers read a lead of 2 as a lag      as 2 x 1
block 5 limit off with R = 0        ``mdu_sched`` and the model applied the      the limit holds in column x + 1 = c + R
                                    limit only in the refresh column, so with    whatever R is, which with R = 0 is the
                                    R = 0 the last clean MB could predict block  last clean column
                                    5 from the unrefreshed MB above right
=================================== ============================================ ==========================================

With frames of four MBs or more the source leads by one frame at most, so
a lead of 2 there keeps its documented meaning and the bench's run in which
the candidate stream stands two frames ahead (``core_reset``, second reset)
passes unchanged. A lead of four frames at one MB a frame reads as none, so
no rule on the frame numbers can pair such frames, and the limit takes the
place of one.

2. Bench
========

Each mend has a directed phase at the end of one of the twelve runs, and
each phase was run on the RTL before its mend, with the other two mends in
place (``make sim`` with the bench of commit 5505a1b in scratch copies of
commit 9c7b7b0's RTL, with ``mdu_refresh``, ``mdu_cdc_cfg`` or ``mdu_sched``
taken from 94c19b8, and ``mdu_sched`` from b43506a for the block 5 limit):

============ =============================================== ===========================================================
Run          Phase                                           Before the mend
============ =============================================== ===========================================================
config       6 x 1 frames, every candidate shape a copy of   decision 13 of refresh_off differs: rejected 0, expected
             its source MB with vector and predictor         15 (mb_type 0, inter 16x16)
             (129, 0); R = 2, then R = 0 committed in frame
             1; rejected and forced of every MB checked
core_reset   two commits in a core reset held for about      decision 0 of lowqp differs: qp 43, expected 3 (the bound
             200 cycles, then FRAME (W = 3) and QP           reconstruction check of ``make sim`` stops it one block
             (qp_init 43) written with no commit; case       earlier)
             lowqp's first frame expected
frame_skew   2 x 1 frames, source beats in every cycle and   decision 0 of pairing differs: mb_type 1, expected 0 (by the
             candidate beats in 5% of cycles; two core       old rule the source drops two more frames, and its MB 14
             resets with the source two frames ahead, the    meets the candidates of MB 6); without the 1 x 1 limit
             second committing a 1 x 1 frame                 decision 1 after the second reset differs (mb_x)
config       8 x 2 frames whose pixels vary along the        decision 43 (MB (3, 1) of frame 2): block 5 takes mode 3
             down-left diagonals, R = 0 committed in frame   from an MB that is not refreshed
             1; MB (3, 1) of frames 2 and 3 must be intra
             4x4 with block 5 not in modes 3 and 7
============ =============================================== ===========================================================

After the mends all twelve runs pass with their bound checks (``make sim``
on commit 5505a1b). Each earlier case of a run ends with the full settle,
beat and status check before the next phase begins. The reference model,
with the 1 x 1 limit and the block 5 change, writes every case of
``tests/cases`` again byte for byte. The pairing phase printed:

.. code-block:: text

   pairing: source at frame 5, candidates at frame 3 at the core reset, coding resumes at MB 10
   pairing: source at frame 11, candidates at frame 9 at the core reset, coding resumes at MB 22

A directed record gives only some fields (place, flags, and for the
pairing phase the MB type), and the decision is compared on those
(``case_mask``). The reconstruction check of ``tb/mdu_bind.sv`` needs the
full record, so it skips directed MBs. Sign-off's bench, coverage and
mutant checks on commit 53ab333 passed (bench 16 of 16, mutants 2 of 2),
with the six survivors of release 2.0.

3. Build
========

Release 2.1 was built by ``make gds`` on a clean clone of commit 9c7b7b0
with an empty ``build/`` (a link to a folder of its own under
``/var/cache``), moved on to later commits that change the bench, the
documents and the floorplan check only, so that no stage ran again. A first
clean clone of commit b43506a (the first three mends) was stopped in
detailed routing once the block 5 mend came in.

========================= ================================================
Stage                     Result
========================= ================================================
synthesis                 91,133 cells, 4 min
global route              no overflow, WNS +0.009 ps after repair
detailed route            21,975, 2,039, 1,056, 15 and 0 violations, 101
                          min at 13 threads
clock trim                spread 63.5 ps at SS on the extracted clock, 51.7
                          ps after 16 delay cells
repair before the fillers extracted setup -6.68 ps, hold +0.23 ps; 96 cells
                          sized or added, 92 of them hold buffers
========================= ================================================

``make signoff SIGNOFF_FLAGS='--record -j 10'`` on that build gave SIGNOFF
FAIL with 27 checks passed and one failed:

::

    FAIL  slack        35 of 36 items passed, 340 s
            fail setup/func/SS: -0.015649 ns (at least 0), me_valid to u_me_in.pair[186]$_DFFE_PP_/D; 9 of 27401 endpoints miss, by 0.1034 ns in all

The route stage's clock trim and the repair ahead of the fillers printed:

::

    clock trim: extracted clock spread 63.5 ps at SS, goal 50 ps
    clock balance: round 1, 12795 sinks, 320.2 to 371.9 ps at SS, spread 51.7 ps, mean 339.3 ps
    eco: extracted worst setup -6.68 ps, hold 0.23 ps, 17 pins over their slew limit
    [INFO RSZ-0032] Inserted 92 hold buffers.
    5_3_eco: 96 instances new, resized or moved, 366 nets routed again (171 of them beside changed cells), 97229 held

The nine endpoints are the candidate intake's ``pair`` registers, reached
from ``me_valid`` through its 86-fanout select. The repair ahead of the
fillers read them at -6.68 ps and swapped one load of that select
(``_156126_``, an OA211x2) to SLVT. A changed cell's nets are timed again
on placement estimates, so the repair then timed the select without its
extracted wire and counted the paths as met (+5.8 ps). The hold buffers on
these paths (``hold15410`` on ``me_valid``, ``hold13447`` and others on
the ``pair`` inputs) were already in the routed database before the
repair.

Every other check passed, among them power (54.93 mW), drop (1.25%, 8.74
mV), hold (+6.3 ps at FF), DRC, LVS, gate-level simulation of both
netlists, equivalence and the bench, and every own
check passed beside it (clock report: spread 51.4 ps and insertion 372.0
ps at SS).

Two second passes of the repair on the routed block's new extraction were
tried, each on a copy of this build (checkout and ``build/`` copied with
their dates, then moved on, so that only the fill stage and later ran
again). Commit b4d8da5 sized the cells of paths under 15 ps and routed
their nets again in the same session. Its new extraction read -17.17 ps,
and the second route stopped on DRT-0218 (a guide not connected to the
design), as the clock trim did before it moved to a session of its own.
Commit 64b3599 (build 2) kept only swaps to a master of the same width and
took the rest back, and its sign-off passed slack but failed LVS and
parasitics:

::

    eco: extracted worst setup -17.17 ps after the repair's route, margin 15 ps
    eco: 10 cells swapped to a master of the same width, 2 other changes taken back, worst setup 6.84 ps
    PASS  slack        36 of 36 items passed, 311 s
    FAIL  lvs          6 of 7 items passed, 351 s
            fail opens: 1300 of 97624 nets open: bits_data[14] (hold16398/A on M1 at 132.120 99.558 um does not reach port bits_data[14]), ...

Among the open nets are port nets that the swaps did not touch. The cause
was not found, so that run was stopped and the repair went back to the
form that built build 1.

The miss lies in the wire, not in the cells. Timed on sign-off's SS
parasitics, the select ``net10254`` (86 loads, driven by ``place10255``, a
BUFx6f) runs on 59 um of M3, 39 um of M2 and 22 um of M4 through 330 vias
for loads inside a box of 15 by 14 um. Its wire took 70.7 ps to the
slowest load and left a slew of 221 ps there, which made the OA211x2
behind it take 102 ps. The net ``net10482`` one level up (44 loads) added
48 ps of its own. Eight nets of this kind lie on paths within 15 ps at the
repair stage's extraction, each of 44 to 101 loads with 32 to 65 ps of
wire, all from the placer's buffer trees.

Build 3
-------

Commit 0946451 makes the repair ahead of the fillers split such nets
before it sizes (``flow/eco_split.tcl``, plan section 11.5). Build 1's
checkout and ``build/`` were copied with their dates, moved on to that
commit and to f74c0de (``signoff/pending`` emptied), and ``make gds``
ran the fill stage and later again. The inputs of every earlier stage are
build 1's, byte for byte. A first start, before that commit, stopped at
once in the split on its own error, since the sum for a group's centre was
built as a string inside ``expr`` (``can't use non-numeric string as
operand of "/"``), and the committed script sums in a loop. The stage
then printed:

::

    eco: extracted worst setup -6.68 ps, hold 0.23 ps, 17 pins over their slew limit
    eco: net10254, 86 loads, slack -6.68 ps, slowest load 65.04 ps after the driver: 4 buffers
    eco: net10482, 44 loads, slack -6.68 ps, slowest load 47.77 ps after the driver: 2 buffers
    eco: 8 nets split with 34 buffers
    [INFO RSZ-0032] Inserted 92 hold buffers.
    5_3_eco: 130 instances new, resized or moved, 493 nets routed again (259 of them beside changed cells), 97136 held
    5_3_eco: 0 routing violations on the changed nets

``make signoff SIGNOFF_FLAGS='--record -j 10'`` then gave SIGNOFF PASS:

::

    PASS  slack        36 of 36 items passed, 370 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  power        4 of 4 items passed, 860 s
    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ================== ==================
Figure                           Build 1            Build 3
================================ ================== ==================
Setup, SS, ``func``              -15.6 ps, 9 ends   +9.5 ps
Worst setup endpoint             ``pair[186]``      ``pair[37]``, also
                                                    from ``me_valid``
Hold, FF, both modes             +6.3 ps            +6.3 ps
Power on the workload            54.93 mW           54.94 mW
Standard cells (no fill, taps)   98,381             98,415
Cell area                        14,134.3 um2       14,139.3 um2
Clock spread, insertion, SS      51.4, 372.0 ps     51.5, 371.9 ps
Sign-off                         FAIL, 27 passed    PASS, 28 passed
================================ ================== ==================

Every own check passed beside it, and ``make layout-compare`` found the
615 items of release 2.0's floorplan equal. The worst setup path is still
a ``me_valid`` path into the candidate intake, now through a split
buffer.


4. Left open
============

Release 2.1 is signed off on build 3 (section 3). A clean clone of commit
187dd87 with an empty ``build/`` rebuilt it by ``make gds`` with the same
final netlist and GDS digest (run record "release bars", section 10), and
was not signed off again.

These were found by reading the mends and in scratch simulations, and are
not mended in release 2.1:

* If a new frame size is committed in a core reset while frames of two or
  three MBs are still at the ports, a lead of 2 is read by the new size.
  With 2 x 1 frames, the source two frames ahead and 8 x 1 committed in the
  reset, a scratch run paired source MB 1050 with candidate MB 1042. The
  block keeps no frame size across a core reset, so interface section 3.4
  states the condition instead.
* In release 2.1 the first capture after a core reset could take the held
  set from before a commit made in the reset, and no run depended on the
  comparison waiting for a captured set. Release 2.2 mends the first and
  adds a bench phase that fails on both (run record "pairing after a
  commit in a core reset").
* A core reset shorter than one ``pclk`` cycle can pass unseen in
  ``STATUS.core_reset`` (interface section 5), and after an APB reset
  ``STATUS.dropped`` can read 0 or an older count for nine ``pclk`` cycles.
  Both are stated in the interface document.
