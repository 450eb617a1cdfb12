.. ---------------------------------------------------------------------------
.. release.rst  Release bars and final checksums of each release
.. ---------------------------------------------------------------------------

==================================
Run record: release bars, 1.0
==================================

1. Runs
=======

The release bars were first applied to the build of run "final base" with
``signoff run signoff/mdu.toml --release``, from a clone whose files were
those of the commit named in each row below. No flow input changed after
commit 03f7a20, so that build is the one that a clean checkout of these
commits gives up to the GDS, but those two runs did not start from an
empty ``build/``. The third run did, from a clean checkout (section 4).

Before the first run, ``make views`` built every hand-off view from the
final database, and ``make view-check`` passed, with its self-test, on 154
items: the LEF's 602 pins on their planned edges, the keep-out open on M1
to M5, and the Liberty setup and hold of 55 sampled ports within 0.001 ps
of the block's own timing at SS and FF.

========= ======= ======= =========================================================
Run       Commit  Minutes Verdict
========= ======= ======= =========================================================
release 1 612814d 60      SIGNOFF FAIL: 27 passed; failed power, ir, faults (6 of 9)
release 2 b27e3af 60      SIGNOFF FAIL: 28 passed; failed power, ir
release 3 385c696 62      SIGNOFF FAIL: 28 passed; failed power, ir (clean checkout)
========= ======= ======= =========================================================

2. Fault entries
================

Each own check has a ``[[fault]]`` entry with ``release = true``, planted in
a copy of the project and its build. Three failed the first run:

::

    error view_fast_liberty_from_slow: the command fails without the fault: make: *** [Makefile:125: view-check] Error 1
    error me_intake_no_reset: the command prints 'RESET X FAIL' without the fault too
    error scan_enable_open: the command prints 'SCAN SHIFT FAIL' without the fault too

The build is over 3 GB, so the copies hold a built file of over 1 MB only
where a fault names it. The view check's entry named the two Liberty views
alone, and the clean copy failed on the missing GDS. The entry now names
every view and the final database. The reset and scan checks run a
self-test on a broken input before the design, and that run printed the
same failure line as a failing design. Their self-tests now report the
broken input in their own words ("the broken input failed"), so that
``RESET X FAIL`` and ``SCAN SHIFT FAIL`` come only from the design's run.

In the second run every entry failed its check on the planted fault and
passed on a clean copy:

::

    PASS  faults       9 of 9 items passed, 1473 s

=========================== ======================== =========================================
Fault                       Check                    Line it printed
=========================== ======================== =========================================
me_intake_no_reset          ``make reset-x``         RESET X FAIL
scan_enable_open            ``make scan-shift``      SCAN SHIFT FAIL
stall_budget                ``make net-slack``       NET SLACK FAIL
clock_tree_lvt              ``make clock-report``    CLOCK REPORT FAIL
keepout_cell                ``make check-floorplan`` check_floorplan: 1 failed: keepout_empty
slvt_swap                   ``make check-vt``        vt_share: FAIL
bound_first_feed            ``make sim``             FAIL +test=workload: ... no pass-1 feed 4
                                                     cycles after the release
bound_mb_store              ``make sim``             FAIL +test=workload: ... raster block 5:
                                                     stored bottom row ...
view_fast_liberty_from_slow ``make view-check``      FAIL fast liberty corner
=========================== ======================== =========================================

The drop stand-in (``make ir-drop``) has no entry. It is no check of its own
but the stand-in for a sign-off check, and its self-test, which triples the
power, fails as intended on every run (run record "static drop and macro grids").

3. Verdict
==========

The second run ends:

::

    ERROR power        0 of 1 items passed
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed
    PASS  faults       9 of 9 items passed, 1473 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL mdu (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels

Every check but ``power`` and ``ir`` passed, the figures within 2% of
``runs/signoff.csv``. The release bars allow no open item, so the two
checks that stop on the locked ``power.macro_mw = 0`` fail the release.
Their ``tool:`` rows and the own drop figure (1.26% on VDD, 1.16% on VSS)
are in the pending list and in the run record "static drop".

At the time of this run release 1.0 was held back for these two checks.
Section 5 gives the release as it was made later.

4. Clean checkout
=================

Commit 385c696 was cloned afresh with an empty ``build/`` and built by
``make gds`` in 13,208 s (3 hours 40 minutes, 2 hours 26 minutes of it in
detailed routing at 13 threads). Every stage repeated run "final base":
the same detailed-routing violation counts at each iteration, the same ECO
pass (74 pins over their slew, 11 buffers, 2 hold buffers, 15 instances
changed) and a final netlist identical byte for byte. ``make views`` then
built every view in 6 minutes, and ``make view-check`` passed on 155 items.

The sign-off steps were started three ways, and the first two did not
complete:

============================================== ============================================
Command                                        Outcome
============================================== ============================================
``make signoff`` with ``--release --record``,  refused at once: "CI and releases compare
``make view-check`` beside it                  figures with the record; write it in a run
                                               of your own". The view check's self-test
                                               failed to read ``build/mdu/floorplan.odb``,
                                               which the other make was copying again
``make signoff`` with ``--record -j 9``,       the record run was stopped by the kernel
``signoff run --release -j 8`` and             for want of memory after 14 minutes (10.7
``make view-check`` beside it                  GB in one process, 47 GB in all). The own
                                               checks passed, ``make ir-drop`` failed for
                                               want of the power check's instance list,
                                               the view check passed, and the release run
                                               went on to its verdict below
``make signoff`` with ``--record -j 12``,      completed in 41 minutes: SIGNOFF OPEN, 26
alone, after the release run                   passed, ``power`` and ``ir`` open under their
                                               ``tool:`` rows; own checks passed;
                                               ``make ir-drop`` 1.261% on VDD, 1.156% on
                                               VSS; ``runs/signoff.csv`` unchanged
============================================== ============================================

The release run from the clean checkout ends:

::

    ERROR power        0 of 1 items passed, 1782 s
    ERROR ir           0 of 1 items passed, 1782 s
    PASS  faults       9 of 9 items passed, 1102 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL mdu (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of the second run (setup +5.8 ps at SS, hold +8.15
ps at FF, 97,935 cells, die 36,142 um2).

Each ``make`` of a flow target copies the stage databases to
``build/mdu/`` again and runs ORFS's GDS merge again (22 s), since that
merge depends on ORFS's phony target ``check-klayout``. A check that
reads those copies, such as ``make view-check``, must therefore not run
beside another such make. Release 1.1 makes each copy a file rule and
merges the GDS only when its inputs' content changes (section 6).

5. Release 1.0
==============

Release 1.0 is commit 385c696, the commit of the clean checkout of section
4, tagged ``v1.0`` in the repository. Its design is the GDS of run "final
base": the flow inputs have not changed since commit 03f7a20, and the
clean checkout rebuilt the final netlist byte for byte. Later commits
change only documents, run records and the reasons of the pending list.

The release is **not signed off**. Its release bars failed ``power`` and
``ir``, and nothing else. Both checks stop before they judge anything,
because the command refuses the locked ``power.macro_mw = 0`` for every
SRAM. The command's refusal, not the design, keeps them open: they stand
in the pending list with ``tool:`` reasons, and the release goes on with
them open. The power and drop checks were run a fourth time on 2026-12-22,
with ``signoff run signoff/mdu.toml --only power,ir`` on the build of the
clean checkout, and stopped with the same line. The reading of the refusal
as a fault of the command was wrong: ``macro_mw`` is added to each SRAM's
Liberty power, so the value 0 assumed none of the specification's 1.5 mW,
and the limits file was at fault. Section 6 gives release 1.1, signed off
with the corrected limit.

::

    OPEN  power        0 of 1 items passed, 569 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 569 s
    SIGNOFF PARTIAL mdu (not signed off): 0 passed; open: power, ir; not run: ...

======================== ======================================= ============================================
Item                     Release 1.0 (release bars 3, 385c696)   State
======================== ======================================= ============================================
Function                 bench 480 cycles per MB, gate           passed in the release bars
                         simulation, coverage 99.4% lines and
                         98.0% branches, mutants 93.3% and 85.0%
Timing                   setup +5.8 ps at SS, hold +8.15 ps at   passed in the release bars
                         FF, both modes
Layout                   97,935 cells, die 36,142 um2, no router passed in the release bars
                         violation, DRC 0, LVS 7 of 7
Own checks               9 of 9 fault entries fail as planted;   passed, outside sign-off
                         own checks pass on the final database
Power                    72.0 mW on the workload, from the       open, ``tool:`` row: the check stops on
                         power check's instance list             ``power.macro_mw = 0``
Static drop              own analysis 1.26% VDD, 1.16% VSS,      open, ``tool:`` row; the own analysis
                         3% limit                                stands in
======================== ======================================= ============================================

6. Release 1.1
==============

Release 1.1 is the design of release 1.0, signed off with the SRAM power
that the specification assumes (run record "SRAM power in sign-off"), with
derated early and late Liberty views and a Makefile that does no work on a
finished build.

A clean clone of commit 9b229f5 with an empty ``build/`` was built with
``make route`` in 5,300 s (88 minutes, detailed routing at 13 threads,
ending with no violation). The checkout was then moved on to
each commit named below, none of which changes a flow input (``git diff
9b229f5 3f3bd59`` touches no file under ``rtl/``, ``flow/``,
``constraints/`` or ``sim/``), and each step ran on the same build:

=========================================== ======= ======= ==================================
Step                                        Commit  Seconds Result
=========================================== ======= ======= ==================================
``make route``                              9b229f5 5,300   routed, 0 router violations
``make signoff`` with ``--record -j 12``    0d85911 1,462   SIGNOFF PASS, 28 passed; own
(final report, GDS merge, sign-off and own                  checks pass; ``runs/signoff.csv``
checks)                                                     gains ``power_mw``
second ``make gds``                         0d85911 2.7     no copy, no merge
``make views``, ``make view-check``         571f2d3 459     VIEW CHECK PASS, 284 items, after
                                                            its self-test (five planted faults)
``signoff run signoff/mdu.toml --release``  3f3bd59 1,534   SIGNOFF PASS, 30 passed, faults 9
``-j 12``                                                   of 9, record 16 of 16
=========================================== ======= ======= ==================================

The sign-off run ends:

::

    PASS  power        4 of 4 items passed, 725 s
    PASS  ir           2 of 2 items passed, 1116 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release bars:

::

    PASS  faults       9 of 9 items passed, 601 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The second ``make gds`` on the finished build ran each stage's ORFS target,
which found nothing to do, and neither copied a database nor merged the
GDS, because each copy is now a file rule on its source and the merge runs
only when the digest of its inputs changes:

::

    make[1]: Nothing to be done for 'route'.
    make[1]: Nothing to be done for 'build/flow/results/asap7/mdu/base/6_final.v'.
    make[1]: 'build/flow/results/asap7/mdu/base/6_final.sdc' is up to date.
    real    0m2.747s

The final files of the build have these SHA-256 checksums:

=========== ================================================================
File        SHA-256
=========== ================================================================
final.v     e7ebf00541d5a759f156d1e63ff69ebbe87ccc60521d3f53e8d85b192d745106
final.gds   77dd4fed38f2c1f4c96a406eb80a13470c96685298c03f3b783502f2dcdd0394
final.odb   04332ee5040759ec8b3160501573847bc81f3a586e2e436c216064a44c148237
=========== ================================================================

Release 1.0's build did not survive the change of machine, and its
checksums were not recorded, so the files could not be compared byte for
byte with it. The flow inputs of both releases are the same (commits
385c696 and 9b229f5 differ in no flow input), and every figure of the
record equals release 1.0's: 97,935 placed cells, 14,071.1 um2 of cell
area, setup +5.8 ps at SS, hold +8.15 ps at FF, 507,321 um of wire. Release
1.0's record differs only in lacking ``power_mw``, which its power check
did not give.
Later releases compare with the checksums above.

The figures of release 1.1 against release 1.0 follow.

======================== =============================== ===================================
Item                     Release 1.0 (385c696)           Release 1.1 (0d85911, 3f3bd59)
======================== =============================== ===================================
Sign-off                 SIGNOFF OPEN, 26 passed         SIGNOFF PASS, 28 passed
Release bars             SIGNOFF FAIL: power, ir         SIGNOFF PASS, 30 passed
Power                    72.0 mW, instance list only     82.5 mW, SRAMs at Liberty plus
                                                         1.5 mW each
Static drop              1.26% VDD, 1.16% VSS, own       1.27% VDD, 1.16% VSS, sign-off
                         analysis
Liberty views            latest arcs, no derate          late and early view per corner,
                                                         derates of the constraints
View check               155 items                       284 items, late and early
Second ``make gds``      copies and merges again         no work, 2.7 s
======================== =============================== ===================================

A CI rehearsal on a clean clone of a9de76c then failed in the floorplan
check, which could not read ``build/mdu/floorplan.odb``: with the file
rules, ``make place`` copied only the placed database and no longer the
databases of the stages before it. The release build had those copies
from its ``make route`` at 9b229f5, made by the Makefile before the file
rules, so none of its runs was affected. Each stage target now names the
stage before it again, and CI was run again on the corrected commit
(``runs/ci.rst``).

Not checked byte for byte: the final files against release 1.0's, for the
reason above. The SRAMs' power and timing rest on their typical-only views
and are estimates.

7. Release 1.2
==============

Release 1.2 is release 1.1 with the QP step change of plan section 13,
made as an ECO on release 1.1's routed database. Its runs, figures before
and after, tool lines, views, release bars and picture are in the run
record "QP step ECO on release 1.1, release 1.2". At commit e622f38
``make signoff`` builds release 1.1 and the ECO and signs off both. The
ECO's own sign-off configuration is ``signoff/mdu_qpstep.toml``, and its
release bars plant the nine faults of release 1.1 in the ECO's database,
sources and views. From release 2.0 the QP step is in the sources and the
ECO stage is gone (plan, section 13).

The final files of the ECO, from clone 1 of that record, have these
checksums. The GDS and database carry the date of the run, so the GDS is
also given as ``scripts/gds_digest.py`` prints it, with the dates of the
stream set to 0; that digest equals the one of the ECO trial's GDS and of
the first ``make eco-build``:

============================ ================================================================
File                         SHA-256
============================ ================================================================
final.v (ECO)                d6a72a8ad6541a2af033d82e6141fe6d2a73bf36fdb426b7dad823dc539865f4
final.gds (ECO), no dates    5f9f4a407414a2c4cef93d76e4595b08d3066a0cb1ca7187f5c34485259a9c2b
final.v (release 1.1)        e7ebf00541d5a759f156d1e63ff69ebbe87ccc60521d3f53e8d85b192d745106
final.gds (release 1.1),     881d8a28d73b56784ddf16194db8ecabdf3eb91275524d0f781f04ce83610b0b
no dates
============================ ================================================================

The release 1.1 netlist of clone 1 has the checksum of section 6, and its
GDS digest equals that of release 1.1's own build, so ``make`` still
rebuilds release 1.1. The raw GDS and database checksums of section 6
differ from any rebuild's by the dates they hold, so they are not
compared.

8. Release 2.0
==============

Release 2.0 is a respin of the whole block from RTL, with the SRAM port
clock gates, the QP step in the sources and the clock trim after routing.
Its build, sign-off, views, release bars and picture are in the run record
"power recovery, release 2.0", section 8: clone 6, a clean clone of commit
3ec58a3 with an empty ``build/``, gave SIGNOFF PASS in ``make signoff``
(28 passed) and in the release bars (30 passed, faults 9 of 9, record 16
of 16). The tag ``v2.0`` stands on the commit that records it; no flow
input changed after 3ec58a3.

The files of clone 6's build have these checksums, the GDS as
``scripts/gds_digest.py`` prints it, with the dates of the stream set to 0:

============================ ================================================================
File                         SHA-256
============================ ================================================================
synth.v                      f3c1be2dc1b43a2782e6fd2daf641fb26968cc075155dc4ed668cbff6f174b3e
final.v                      8ace40f1abfc206bf490322a4dc9638b2568a5a8e3ead2734bd68fb850ca1f97
final.gds, no dates          62f705cf2d37e79da92246c729bbf3b3f1dae5633fb2a5ffd6da706c2a1644c1
============================ ================================================================

Later builds of release 2.0 compare with these.

9. Releases 1.2 and 1.1 rebuilt
===============================

A clean clone of tag ``v1.2`` (commit e622f38) with an empty ``build/``
ran ``make gds`` and then ``make eco-build``, 2 h 18 min together (13
threads in routing), with nothing else on the machine. ``make signoff`` was not
run, since its lock check fails against the lock of release 2.0. The
files compared with the checksums of sections 6 and 7, and ``synth.v`` with
release 1.2's build of release 1.1 (run record "power recovery, release
2.0", section 9):

============================ ================================================================ ========
File                         SHA-256                                                          Same
============================ ================================================================ ========
synth.v (release 1.1)        57d70f1010733fbb355f8cd45d39481fd17be7ea93ebda09164ffe1a49bfc86a yes
final.v (release 1.1)        e7ebf00541d5a759f156d1e63ff69ebbe87ccc60521d3f53e8d85b192d745106 yes
final.gds (release 1.1),     881d8a28d73b56784ddf16194db8ecabdf3eb91275524d0f781f04ce83610b0b yes
no dates
final.v (ECO)                d6a72a8ad6541a2af033d82e6141fe6d2a73bf36fdb426b7dad823dc539865f4 yes
final.gds (ECO), no dates    5f9f4a407414a2c4cef93d76e4595b08d3066a0cb1ca7187f5c34485259a9c2b yes
============================ ================================================================ ========

Tag ``v1.1`` (commit 8cc009a) was not built again in full. Between 8cc009a
and e622f38 no file under ``rtl/``, ``flow/``, ``constraints/`` or
``model/`` and neither ``design.json`` nor the stage targets of the
Makefile changed (``git diff --stat``: the ECO's files, the check and
sign-off targets, scripts of the own checks and views, records), and
``make synth`` at 8cc009a gave the same synthesized netlist
(57d70f10...), so the release 1.1 rows above stand for it.

10. Release 2.1
===============

Release 2.1's build 1, ``make gds`` on a clean clone of commit 9c7b7b0
with an empty ``build/``, failed sign-off on setup (run record "three RTL
mends, release 2.1", section 3), so ``runs/signoff.csv`` kept release
2.0's figures then. Build 3 is build 1's checkout and ``build/`` moved on
to commit f74c0de, where the fill stage and later ran again with the load
split of the post-route repair. It is the signed-off release 2.1. The
checksums of both builds follow, the GDS as ``scripts/gds_digest.py``
prints it, with the dates of the stream set to 0.

============================ ================================================================ ========
File                         SHA-256                                                          Build
============================ ================================================================ ========
synth.v                      48b6e33356cb375b92a9231b037104e9004fafcde9b890cf97f47bbf32a5d489 1 and 3
final.v                      ffc6b9bb13b7f036aca10570268ddee87d760b123cd47ca42aa1e96eee36ff3a 1
final.gds, no dates          c46c293a0470fcf2b4c45d78df21f4827aa082f201ca58d83f6d24ebd1cda1d4 1
final.v                      b23bf676d6c1b8761bf091f60f6d5dcbdb44f2a05bda777ee80af7de01cb79af 3
final.gds, no dates          672f8eaa92be49a7c2e7e1dd17c2a2e212f5515fcf7f8d76945d879b3dc80fbd 3
============================ ================================================================ ========

On build 3, ``make signoff SIGNOFF_FLAGS='--record -j 10'`` at f74c0de gave
SIGNOFF PASS for ``mdu`` with 28 checks passed, and ``runs/signoff.csv``
took its figures. ``make views`` and ``make view-check`` passed on 284
items after the view check's self-test. The release bars followed:

``signoff run signoff/mdu.toml --release -j 12`` first failed on one of
its ten faults, the new ``spare_input_open`` of release 2.1. Its edit lifts
``dont_touch`` from a spare to take one input off its tie and left it off,
so the floorplan check failed ``spare_count`` beside ``spare_inputs`` and
did not print the expected line:

::

    FAIL  faults       9 of 10 items passed, 656 s
            fail spare_input_open: the command exited with 2 and did not print 'check_floorplan: 1 failed: spare_inputs'

Commit 94a9117 sets ``dont_touch`` back after the edit, and the release
bars then passed:

::

    PASS  faults       10 of 10 items passed, 680 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.1 is tagged ``v2.1``.

A clean clone of commit 187dd87 (the tag) with an empty ``build/`` then ran
``make gds`` in 8,485 s (141 minutes, 13 threads in routing), beside CI for
its first 16 minutes. Its global routing database and guides were build
1's byte for byte, detailed routing went through 21,975, 2,039, 1,056, 15
and 0 violations as build 1's did, and the repair split the same 8 nets
with 34 buffers. Its ``synth.v``, ``final.v`` and GDS digest equal build
3's three checksums above. It was not signed off again.

11. Release 2.2
===============

Release 2.2 is ``make gds`` on a clean clone of commit 38058f4 with an
empty ``build/``, moved on to commit 84cb8e5 for ``make signoff
SIGNOFF_FLAGS='--record -j 10'``, which gave SIGNOFF PASS for ``mdu`` with
28 checks passed (run record "pairing after a commit in a core reset,
release 2.2", section 3). ``runs/signoff.csv`` took its figures. The
checksums follow, the GDS as ``scripts/gds_digest.py`` prints it, with the
dates of the stream set to 0.

============================ ================================================================
File                         SHA-256
============================ ================================================================
synth.v                      bb81213ba2428789ad56a00cae9297b458ee0627626d794e116b6513929cd33a
final.v                      a88d5b4e8aff90d2d52e112a125de5cabbacc9cc2f5ab4e6c03c2bb0b388da4c
final.gds, no dates          a7c1cbecc9baaa1a3af4f06f65b1351ce7f9b1a51b3a194a563921f0d23229db
============================ ================================================================

``make views`` (started at 84cb8e5) and ``make view-check`` then passed on
284 items after the view check's self-test, and the release bars, ``signoff run
signoff/mdu.toml --release -j 12`` on the same build at commit 60830aa
(``runs/signoff.csv`` with the build's figures), passed:

::

    PASS  faults       10 of 10 items passed, 584 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.2 is tagged ``v2.2``. Its build was not made a second time from a
clean clone of the tag; the build above is already a clean clone with an
empty ``build/`` of commit 38058f4, and no flow input changed after it.
