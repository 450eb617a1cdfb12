.. ---------------------------------------------------------------------------
.. rtl_mends.rst  Run record: three RTL mends, release 2.1
.. ---------------------------------------------------------------------------

==========================================
Run record: three RTL mends, release 2.1
==========================================

1. Faults and mends
===================

Release 2.0 gave wrong decision records for legal input in three cases.
Each was mended in the RTL in commit b43506a, and the block was built again
from RTL on the spare-cell base of plan section 11.7.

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
place (``make sim`` in scratch copies of commit b43506a with one RTL file
taken from 94c19b8):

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
============ =============================================== ===========================================================

After the mends all twelve runs pass with their bound checks (``make sim``
on commit 53ab333). The pairing phase printed:

.. code-block:: text

   pairing: source at frame 5, candidates at frame 3 at the core reset, coding resumes at MB 10
   pairing: source at frame 11, candidates at frame 9 at the core reset, coding resumes at MB 22

A directed record gives only some fields (place, flags, and for the
pairing phase the MB type), and the decision is compared on those
(``case_mask``). The reconstruction check of ``tb/mdu_bind.sv`` needs the
full record, so it skips directed MBs. Sign-off's bench, coverage and
mutant checks on commit 53ab333 passed (bench 16 of 16, mutants 2 of 2),
with the six survivors of release 2.0.
