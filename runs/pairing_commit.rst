.. ---------------------------------------------------------------------------
.. pairing_commit.rst  Run record: pairing after a commit in a core reset, release 2.2
.. ---------------------------------------------------------------------------

=====================================================================
Run record: pairing after a commit in a core reset, release 2.2
=====================================================================

1. Fault and mend
=================

Release 2.1 ordered the streams after a core reset by the frame size of the
first set that the core captured. During a core reset the core's request
for a set keeps the APB side in its request state with the held set as it
was, and a commit made in the reset waits as ``commit_pending`` until that
transfer is acknowledged. The first capture after ``rst_n`` rose therefore
took the old held set (after an APB reset, the defaults 240 x 135) and
raised ``cfg_valid``. Both intakes go from dropping to held as soon as a
start-of-frame beat waits with ready low, also inside the map sweep, so
with both streams on a start of frame the scheduler compared the frame
numbers inside the sweep, before the transfer carrying the committed set
had ended. With 2 x 1 frames and d = 2 it took the source as the older
stream, which dropped two more frames, so that every later source MB met
the candidates of an MB four frames earlier (section 2 shows the first
such decision). The same holds at power-up in the order of integration
section 7.2, and for a core reset alone whose commit moves the frame size
between 2 or 3 MBs and 4 or more.

Commit 31b6a07 mends it in ``mdu_cdc_cfg``:

* The APB side keeps ``unsent``, a flop equal to ``commit_pending |
  copy_in_flight``: set by a commit, and cleared when the core acknowledges
  the transfer that carries the last commit.
* The flag crosses to ``clk`` in the request's two-flop synchronizer, which
  is now two bits wide. Sign-off's crossing list names it beside the
  request.
* ``cfg_valid`` rises at a capture, or after one, only while the
  synchronized flag is 0. The scheduler's comparison and every MB start
  already wait for ``cfg_valid``.

``COMMIT`` is a registered pulse of the APB side, so the flag rises one
``pclk`` cycle after the write ends. With ``rst_n`` rising at least one
``pclk`` cycle after the write, the flag is high before the core's reset
synchronizer (three flops) lets the core out of reset, and the core's flag
synchronizer samples it no later than the request's. The order therefore
does not rest on the ratio of ``pclk`` to ``clk``. Interface section 3.4
and integration section 7.2 state the rule. Holding the intakes only after
the map sweep would depend on the commit being captured within the sweep,
which rests on that ratio, so that way was not taken.

After a core reset with no commit in it the set becomes valid in the cycle
of the capture, as before. After one with a commit, the core waits for the
transfer that carries it. The first decision still leaves at least 740
cycles after the reset (interface section 6).

2. Bench
========

``test=frame_skew`` ends with a new phase, ``pairing_both`` (commit
13b09c2), after the pairing phase of release 2.1:

* 2 x 1 frames. The candidate stream stops before the start of frame 2
  (MB 4); the source fills its four slots with MBs 4 to 7 and waits on the
  start of frame 4 (MB 8), so d = 2 with both streams on a start of frame.
* A 4 x 1 frame is committed and captured, and no frame starts with it, so
  the set that the core holds differs from the one committed later.
* Both resets fall together. ``presetn`` rises eight ``pclk`` cycles later;
  the five registers are written with the 2 x 1 set and ``COMMIT`` follows;
  then ``rst_n`` rises.
* Records from MB 8 on are checked on place, flags and inter type.

The phase was run on three copies of the RTL (``make sim``, all twelve
runs each):

============================================ =================================
RTL                                          frame_skew
============================================ =================================
31b6a07                                      passes; all twelve runs pass
``mdu_cdc_cfg`` of 79498db (before the mend) fails: decision 0 of
                                             pairing_both has mb_type 1,
                                             expected 0
31b6a07 with ``cfg_valid`` taken out of the  fails in the same way, since the
stream comparison in ``mdu_sched``           comparison reads the 4 x 1 set
============================================ =================================

Before the 4 x 1 commit was added (commit c788a0d), the phase failed on the
RTL before the mend and passed on the copy without the comparison's wait,
since the core then still held the 2 x 1 set. The earlier pairing phases
pass unchanged on all three copies.

A scratch copy of the bench, not committed, ran the phase with a core
reset alone in place of both resets, FRAME written with 2 x 1 and
``COMMIT`` in the reset, so the held set the core captures first is the
4 x 1 set. It failed in the same way on the RTL before the mend and passed
on 31b6a07, with all twelve runs.

Sign-off's bench, coverage and mutant checks on commit c788a0d passed
(bench 16 of 16, coverage 3 of 3, mutants 2 of 2), with the six survivors
of release 2.0 (plan section 12.2).

3. Build and sign-off
=====================

A first clean clone of commit 31b6a07 was stopped in the clock tree stage
when commit 38058f4 changed a comment in ``mdu_cdc_cfg``, so that the
signed-off build is made from main's RTL as it stands. The build is
``make gds`` on a clean clone of commit 38058f4 with an empty ``build/``
(a link to a folder of its own under ``/var/cache``), 133 minutes. The
clone then moved on to commit 84cb8e5, which adds sections 1 and 2 of this
record only, so that no stage ran again, and ran ``make signoff
SIGNOFF_FLAGS='--record -j 10'`` from a checkout where ``signoff run``
finds the lock, with the locked limits unchanged. A first start of that
sign-off from a folder where it does not found no lock to compare
(``N/A lock``) and was stopped after a minute; the clone was moved with
its dates and started again.

========================= ================================================
Stage                     Result
========================= ================================================
synthesis                 91,507 cells (sign-off's count), 4 min
global route              no overflow, WNS +0.90 ps after repair, hold
                          +15.0 ps
detailed route            22,086, 1,965, 1,019, 36, 5, 5 and 0
                          violations, 93 min at 13 threads
clock trim                spread 68.9 ps at SS on the extracted clock,
                          57.0 ps after 27 delay cells by the trim's own
                          reading; 80 nets routed again, no violation
repair before the fillers extracted setup +9.44 ps, hold +7.43 ps, 37 pins
                          over their slew limit; no net split; 14 slew
                          buffers and 3 hold buffers, 17 cells, 92 nets
                          routed again with no violation
========================= ================================================

The route stage's clock trim and the repair ahead of the fillers printed:

::

    clock balance: round 0, 12797 sinks, 310.8 to 379.6 ps at SS, spread 68.9 ps, mean 348.2 ps
    clock balance: round 1, 12797 sinks, 322.6 to 379.6 ps at SS, spread 57.0 ps, mean 348.9 ps
    5_2_clock_trim: 27 instances new, resized or moved, 80 nets routed again (34 of them beside changed cells), 97712 held
    5_2_clock_trim: 0 routing violations on the changed nets
    eco: extracted worst setup 9.44 ps, hold 7.43 ps, 37 pins over their slew limit
    eco: 0 nets split with 0 buffers
    [INFO RSZ-0038] Inserted 14 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    5_3_eco: 17 instances new, resized or moved, 92 nets routed again (61 of them beside changed cells), 97839 held
    5_3_eco: 0 routing violations on the changed nets

``make signoff`` printed:

::

    PASS  crossings    7 of 7 items passed, 129 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  power        4 of 4 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 1237 s
    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check kept the six survivors of release 2.0 (plan section
12.2), and no survivor lies in the configuration crossing.
Every own check passed beside it.

================================ ================== ==================
Figure                           Release 2.1        Release 2.2
================================ ================== ==================
Setup, SS, ``func``              +9.5 ps            +9.5 ps
Worst setup endpoint             ``pair[37]`` of    ``pred_blk[79]`` of
                                 ``u_me_in``        ``u_recon.u_i4_pred``
Hold, FF, both modes             +6.3 ps            +8.5 ps
Power on the workload            54.94 mW           54.95 mW
Static drop, VDD and VSS         1.25%, 1.10%       1.29%, 1.18%
Standard cells (no fill, taps)   98,415             98,701
Cell area                        14,139.3 um2       14,172.5 um2
SLVT share                       8.1%               8.6%
Clock spread, insertion, SS      51.5, 371.9 ps     55.3, 380.2 ps
Clock spread, insertion, FF      33.4, 236.7 ps     45.0, 252.0 ps
================================ ================== ==================

The synthesized netlist has 374 cells more than release 2.1's. The mend
adds two flops and a few gates; the rest comes from synthesis mapping the
whole design again, and was not looked into further. The final database
meets the spread limit of 60 ps with 4.7 ps to spare at SS (55.3 ps),
against 8.5 ps in release 2.1; the trunk detour of plan section 11.4 is
unchanged. ``make layout-compare`` found the 615 items of outline, pins,
macros and keep-out equal to release 2.1's final database (build 3) and to
release 2.0's floorplan database.
