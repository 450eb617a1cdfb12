.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their cover
.. ---------------------------------------------------------------------------

==========================
Ubrique-MDU design review
==========================

1. Scope
========

The findings below come from the review of the plan made before design
work, from the requirements and the plan alone. Each is a case that breaks
the plan, worked through step by step. Findings 16 to 20
come from a second review of the plan, and finding 21 from the change of
architecture that answered findings 18 and 20. Finding 22 was worked
through when the loop's quantizer and dequantizer were shared over two
cycles to bring the cell count under its ceiling. Finding 23 is a change
request, made as an ECO on the frozen design, and finding 24 comes from
the independent review of that change request and its ECO plan, which
worked row starts, the QP limits, a reconfiguration at a frame start, a
budget wait, a large report correction, a core reset and the row flag
through the patched RTL and model, and found no other fault. Findings 25
and 26 come from the independent review of the power section of the
specification (section 14) for release 2.0. It worked a stall in the cycle
a gate opens or closes for every port, a core reset with a gate open and
closed, the map sweep, a read in the first cycle after its gate opens,
back-to-back reads, a read after a write to the same word, a stall with a
gate closed, scan shift and capture, the enable paths at SS and FF, and
the workload's activity against each saving claimed, and recomputed the
savings to 0.01 mW. Finding 27 is a fault of the release 2.0 RTL that gave
wrong decision records for legal input, and findings 16 and 19 gained the
cases of two more such faults. Forced random stalls of 1 to 6 cycles inside windows
in a scratch copy kept every decision and every bound check in eleven of
twelve runs, and the twelfth failed only its own count of natural stalls.
Scan shift and capture through the gates were worked by reasoning, not
simulated at gate level, since no database with the gates existed then. Each row names
the bench run (``tb/mdu_tb.sv``, specification section 12.2) or flow run
that covers it.

2. Findings
===========

The table lists every finding with its severity, the fix now in the
specification and the run that covers it.

==== ======================================= ======== ===================================== ========================
No.  Failing case                            Severity Fix                                   Covered by
==== ======================================= ======== ===================================== ========================
1    ``dec_ready`` low for 12 cycles after   serious  One registered stall freezes the      test=stall,
     an inter decision: unfrozen reads run            sequencer, read stages, lanes, loop,  test=random; stall net
     past the frozen loop, unfrozen sums              sums and rate; frozen read ports get  report
     add a held output again, and a free              their previous address again
     SRAM read port loses one word
2    Core reset with two decisions           serious  Decisions carry an 8-bit tag, reports test=core_reset
     unreported: the outstanding count                echo it, and a report that is not for
     underflows or later reports are                  the oldest outstanding decision is
     charged to the wrong MB                          dropped and counted
3    Core reset with candidate sets          serious  ``me_sof`` marks a frame's first set, test=core_reset
     buffered: no frame marker on the ME              and both streams are dropped up to
     stream, so MBs pair with other MBs'              their own start of frame
     candidates
4    Refresh column block 5 with its         serious  Availability follows H.264. In        test=random seed=2
     above-right pixels declared                      column x + 1 = c + R, the rightmost   (refresh column beside
     unavailable: encoder and decoder                 of the refresh column or with R = 0   dirty MBs), model
     predict modes 3 and 7 differently                of the clean region, block 5 may not  cases; test=config
                                                      use modes 3 and 7                     (R = 0, MB (3, 1))
5    Core reset alone leaves the core        serious  Commit register; after its reset the  test=core_reset,
     without a configuration, and a free              core requests the held set again      test=config
     resend can capture half an update
6    ``rst_n`` pulsed during a stall: gated  serious  The synchronized core reset is ORed   test=core_reset (reset
     registers keep their state                       into every clock gate enable; resets  during a stall);
                                                      last at least four cycles             four-state reset
                                                                                            simulation
7    Prices need the modes and coefficient   serious  The MB above counts as unavailable    model and bench agree on
     counts of the MB above, which no                 for mode prediction and coefficient   every row of the small
     memory holds                                     context; the prices are estimates     frame (test=random)
8    Frame after a refresh wrap: the         serious  Superseded by finding 21: the check   test=random seed=2
     lookahead reads the previous period's            of an MB runs in its own windows,
     map before the decision side swaps               after the previous frame's last map
                                                      write
9    The shipped fakeram model ORs writes    serious  Own models for all three macro        every small-frame run
     and drives X, so the line buffer and             types; configurable frame size, most  (several rows and
     maps never work past row 0                       runs on a small frame                 frames)
10   QP depends on which reports arrived     serious  QP of MB n uses the reports of MBs up test=random, test=stall
     before the previous decision                     to n - K exactly, with a budget wait
11   The vector predictor cannot follow      minor    The vector price is stated as an      none needed
     this block's decision                            estimate
12   First MB of a row needs words 0 and     minor    First MB reads two words, the last    every small-frame run
     1; the last would read word 240; MB              none, the top-left pixel is kept
     x-1 overwrites word x-1                          from two MBs earlier
13   Repair cells push three lanes near      minor    Synthesize at two and three lanes,    trial synthesis record
     60,000 cells before the outline is               add the expected repair cells, then   in runs/
     fixed                                            fix the outline
14   ``scan_out`` has no output delay in     minor    Output delay on the scan outputs in   CI unconstrained-endpoint
     ``func``                                         ``func``                              check; signoff --early
15   Stream pin totals miscounted            minor    330 west (with the frame numbers)     floorplan check script
                                                      and 163 east
16   Core reset with the source stream a     serious  2-bit frame numbers on both streams;  test=frame_skew
     frame ahead of the candidates: the               after a core reset the older stream   (source one frame
     streams pair frames k+2 and k+1 for              drops its frame until both stand at   behind; then frames of
     ever. With frames of one or two MBs              the same frame's start. With frames   two MBs, the source two
     the source stands two or three                   of two or three MBs a lead of 2       frames ahead at two
     frames ahead and is taken as the                 marks the candidate stream as the     resets, the second
     older stream. A set committed in the             older one, and a 1 x 1 frame is taken committing a 1 x 1
     reset but captured after the                     as 2 x 1. The streams are compared    frame; then both resets
     comparison reads a lead of 2 by the              only once no commit is left unsent,   with both streams on a
     frame size held before it                        so the set committed in the reset     start of frame at d = 2
                                                      orders them                           and the 2 x 1 set
                                                                                            committed before
                                                                                            ``rst_n`` rises)
17   Reports applied as they arrive make     serious  Reports wait in the intake queue and  test=random, test=stall
     the QP of MB n depend on report                  the report of MB m is applied exactly (random report delays
     timing                                           at the start of MB m + K              against one model)
18   The lookahead and the decision side     serious  The configuration is selected once,   test=config
     switch configuration at different                at MB (0, 0) of each frame, and the
     frame starts                                     refresh check runs inside the MB's
                                                      own windows with that frame's set
19   A core reset can load a half-written    serious  Software registers are separate from  test=config (reset
     configuration, or a commit made                  the held set, and only the held set   between partial writes
     during a long core reset can take                is resent. A commit keeps the         and commit);
     writes made after it                             registers as they are at the commit,  test=core_reset (two
                                                      and a commit that meets a transfer in commits in a long core
                                                      progress, such as the one a core      reset, then writes with
                                                      reset requests, hands that copy to    no commit)
                                                      the held set when the transfer ends
20   The first check of a frame reads the    serious  The check of MB n runs in MB n's own  test=random seed=2
     reference map before its last word is            setup and windows, after the last map (refresh period shorter
     written                                          word of the previous frame            than the map word)
21   Moving the refresh check into the MB's  minor    The check takes at most 81 map reads  test=workload
     own windows must not cost throughput             plus latency, well inside the 384     (``mb_cycles``)
                                                      window cycles before the decision
22   Quantizer and dequantizer shared over   serious  The DC block passes the shared        test=workload
     two cycles: with pass 1 of an intra              quantizer and dequantizer, each block (``mb_cycles`` 480),
     16x16 tail fed after the DC block is             adds its DC in the inverse's row      every run with intra
     complete, the last block is stored in            stage, and pass 1 is released two     16x16 winners; stored
     cycle 479 and the MB takes 487 cycles            gathers before the last, so the tail  edges compared with the
                                                      ends in cycle 469                     RTL before the change
23   Change request: a QP step of 3 or more  serious  QP moves at most 2 from the MB        test=random seed=4
     between neighboring MBs of one row               before in its row, and a row's first  case=qpstep, test=random
     shows as a seam at low bit rates                 MB takes the rate formula's QP        seed=5 case=qprow, and
                                                      (section 6.4), first as an ECO        the other ten runs on
                                                      (section 13)                          cases written again
24   The ECO plan's bench record misstated   minor    Section 12.2 gives the measured       the mutant of the
     two results: a copy limiting every row           result of each copy (ten runs fail,   paragraph run on all
     start but the first fails lowqp too              lowqp at MB (0, 1), QP 3 held to 2)   twelve runs; the
     (decision 8), and qpstep already has             and the three down-steps of qpstep    generator's QP step
     row starts stepping down by 3 or more            at row starts (MBs 40, 48, 56)        count without qprow
25   SRAM clock gate fed where the buffer    serious  Each gate is fed one level above the  clock report of the own
     of release 1.2 stood: the ICGx4 is 20            leaf driver, so the SRAM pins arrive  checks at SS and FF; FF
     ps slower than the BUFx12f at SS and             among the branch's flops (sections    hold in sign-off's slack
     10 ps at FF, so the SRAM pins come 21            11.4 and 14.4)                        check
     ps later at SS, the spread passes 60
     ps and FF hold on the macro inputs
     shrinks by 10 ps
26   Section 2 ORs the core reset into       minor    Section 2 names the stall groups'     test=core_reset with the
     every clock gate enable, but the SRAM            gates, and section 14.2 says why the  gate checks of the bench
     gates have none: a check written from            SRAM gates need no reset term
     section 2 fails on the line buffer's
     gate in each of the 124 reset cycles
27   Refresh width set to 0 with the column  serious  R = 0 stops the column, and MBs left  test=config (6 x 1
     at c > 0: MBs left of the column are             of it are still checked against the   frames, R = 0 committed
     no longer checked, so inter shapes               reference map                         in frame 1, MBs 1 to 3
     that reach unrefreshed MBs are coded                                                   of frames 2 and 3
     in the clean region                                                                    rejected)
==== ======================================= ======== ===================================== ========================

3. Worked case of finding 22
============================

The quantizer, the dequantizer and the inverse transform's row stages now
take a block as two halves, rows 0-1 and rows 2-3, in consecutive cycles.
In a window the block's rows 0-1 are quantized in cycle 14 and rows 2-3 in
cycle 15, both halves are dequantized in cycles 16 and 17, the column
stages run in cycles 20 and 21, and the block is stored in cycle 22. The
next block's neighbors are ready in cycle 23, one cycle before the next
window, against cycle 22 before the change.

The tail is the harder case. A winner's final pass can now be fed only one
block every two cycles. An inter winner already was, and its tail ends in
cycle 449. For an intra 16x16 winner the table below follows the first
arrangement tried, in which pass 1 starts once the inverse DC block is at
the Hadamard output, and the arrangement built, in which pass 1 is
released two gathers before the last. Both were measured in the bench's
workload run, the first in a scratch build.

=================================== ================= =================
Step                                Released after DC Released early
=================================== ================= =================
decision                            402               402
last pass-0 block fed               421               421
last DC coefficient gathered        424               424
DC block quantized                  427-428           427-428
inverse DC at the Hadamard output   433               433
pass 1 released                     434               423
first pass-1 block fed              438               427
first pass-1 block quantized        441               430
first pass-1 block takes its DC     444               433
last pass-1 block quantized         471               460
last block stored                   479               468
record ready                        482               471
record loaded                       483               476
MB length                           487               480
=================================== ================= =================

The release cannot move one gather earlier. The first pass-1 block would
then read its DC in cycle 432, while the Hadamard output still mixes the
dequantized rows 0-1 with the forward transform's rows 2-3. Built that way,
every bench run still passes, because raster block 0 is never a neighbor
of a later MB, but its stored edges differ from those of the RTL before the
change. The bench therefore does not cover the release point alone. It was
covered by comparing every block's stored edges, the tail bits and the
intra 4x4 bits at each record against the RTL before the change, over the
nine bench runs, in a scratch build that is not one of the repository's
benches. The built design matched in all 897 records, and the variant
released one gather earlier differed in 53.
