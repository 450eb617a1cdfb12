.. ---------------------------------------------------------------------------
.. ci.rst  Time of the CI test on a clean clone
.. ---------------------------------------------------------------------------

=====================
Run record: CI time
=====================

1. Test
=======

CI runs ``.ci/run``, which checks the tools and calls ``make test``. The
test has two halves that run side by side at pinned thread counts:

=============== ================================================= ========
Half            Steps                                             Threads
=============== ================================================= ========
test-function   sign-off of lock, design, bench, coverage and     7
                mutants, then the four-state reset check and
                ``make sim`` with the bound checks
test-layout     synthesis, floorplan and placement, then early    8
                sign-off beside the placement, floorplan and
                SLVT checks (4 and 4)
=============== ================================================= ========

2. Changes
==========

Each half's sign-off run has its own output folder, so the halves no
longer empty each other's, and the early sign-off runs beside the
single-threaded checks instead of after them. ORFS looks up its tools again
in every make that it starts, about 8 s each and several a stage. The
Makefile now finds them once and passes them on in the environment, which
took a trivial ORFS make from 8.2 s to 0.6 s.

3. Time
=======

``.ci/run`` on a clean clone of commit ef811f4, with an empty ``build/``
and an empty ``HOME``, passed in 1,906 s (31.8 minutes). The machine ran
the block's detailed route at 13 threads at the same time, with a load
average of about 15 on its 15 cores, so the figure is an upper bound. The
last CI run before these changes took 1,995 s on commit ef82038.

A second clean clone, of commit 66761fc, passed in 1,678 s (28.0 minutes)
on a machine that ran only a four-thread drop analysis beside it for its
first minutes. The function half had ended 14 minutes in, and the
layout half, whose synthesis and placement take most of it, set the time.
The 20-minute aim is not met.

A third clean clone, of commit b27e3af, passed in 1,779 s (29.7 minutes)
with an empty environment apart from ``PATH`` and no other run on the
machine. The layout half again set the time: synthesis took 8.3 minutes on
one thread and global placement 8.5 minutes at 8 threads, with a CPU use
of about 180%, so neither gains from more cores. Meeting the aim would
mean leaving placement out of CI, which would drop the placement checks
and the early sign-off on the placed block, so the test keeps them.

A fourth clean clone, of commit 8f97afc, passed in 1,375 s (22.9 minutes)
with an empty ``HOME``, only ``PATH`` and ``PDK_ROOT`` set, and no other
run on the machine. Its layout half, from the stage logs:

====================================== ========
Step                                   Minutes
====================================== ========
synthesis (72% of it in ABC, 1 thread) 7.8
floorplan, macros, taps and grid       1.2
global placement without and with pins 8.1
repair and detailed placement          2.8
early sign-off beside the checks       2.5
====================================== ========

The function half ended well before it. Each step of the chain feeds the
next (the placement without pins is what places the pins inside their
edge regions), and each step but placement runs on one thread, so the
time is the chain's length: the aim is missed by about 3 minutes.

A fifth clean clone, of commit e765456 (release 1.1, with the file rules
of the Makefile), passed in 730 s (12.2 minutes) with an empty ``HOME``,
only ``PATH`` and ``PDK_ROOT`` set. The machine of this session was
faster, and another flow ran on four threads beside it. Its layout half,
from the stage logs:

====================================== ========
Step                                   Minutes
====================================== ========
synthesis (1 thread)                   3.6
floorplan, macros, taps and grid       0.8
global placement without and with pins 4.2
repair and detailed placement          1.6
====================================== ========

The same steps ran as in the fourth clone, so the gain is the machine's,
not the test's. The clone before it, of commit a9de76c, failed: the file
rules made ``make place`` copy only the placed database, and the floorplan
check found no ``build/mdu/floorplan.odb`` (``release.rst``, section 6).

A clean clone of commit 12fb6d3, whose Makefile also includes the ECO's
layout stage, passed in 1,179 s while a sign-off run of the ECO used eight
threads beside it.

A clean clone of commit 05e76a0, whose Makefile builds and signs off the
QP step ECO in ``make signoff``, passed in 756 s (12.6 minutes) with an
empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, run as ``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside
the first 25 minutes of release 1.2's clean build, whose flow ran at eight
threads. ``make test`` runs none of the ECO's targets.

A clean clone of commit 31efc99, whose ``.ci/run`` also runs ``make
eco-sim`` after ``make test``, passed in 842 s (14.0 minutes) in the same
way, at 4 and 3 threads beside the QP step ECO's release bars at eight.
All twelve ECO bench runs passed with the bound checks, after the ten of
``make sim``.

A clean clone of commit 738b98a, release 1.2's records, passed in 672 s
(11.2 minutes) with the default thread counts (8 and 7), an empty
``HOME`` and no other run on the machine, ``make eco-sim`` included.

A clean clone of commit 252ee0d, where the QP step is in the sources, the
ECO's targets are gone, ``make sim`` counts the eleven SRAM gate checks and
the power estimate and analysis targets are new, passed in 848 s (14.1
minutes) with an empty ``HOME`` and only ``PATH`` and ``PDK_ROOT`` set, run
as ``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside the detailed routing of
release 2.0's first clean build at 13 threads and the synthesis of its
second. All twelve bench runs passed with their bound checks. The
mutation check passed with six survivors, one of them new (plan, section
12.2).

A clean clone of commit 9bcd56c, release 2.0's records, whose flow keeps
release 1.2's outline and pins and whose Makefile has the pin list target,
passed in 1,168 s (19.5 minutes) with an empty ``HOME`` and only ``PATH``
and ``PDK_ROOT`` set, run as ``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside
release 2.0's release bars at twelve threads.

A clean clone of commit d4a0915, where the route stage ends with the clock
trim and the timing repair runs in a session of its own, passed in 939 s
(15.7 minutes) with an empty ``HOME`` and only ``PATH`` and ``PDK_ROOT``
set, run as ``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside ``make signoff``
at ten threads on the clock trim's try 6. Later commits change documents,
records and the layout picture only.

A clean clone of commit 6726e85, release 2.0's sign-off records (no flow
input changed after d4a0915), passed in 911 s (15.2 minutes) with an empty
``HOME`` and only ``PATH`` and ``PDK_ROOT`` set, run as ``.ci/run`` with
the default thread counts and no other run on the machine.

A clean clone of commit 03bb54d, release 2.1's flow with the spare islands,
the spare rules of the floorplan check and the clock trunk rule, passed in
839 s (14.0 minutes) with an empty ``HOME`` and only ``PATH`` and
``PDK_ROOT`` set, run as ``.ci/run`` with the default thread counts beside
the placement and tree stages of release 2.1's clean build at eight
threads. The floorplan check's self-test saw each of the five spare rules
fail on its own damage, and its placed database was byte for byte that of
the release build (SHA-256 3e421764...).

A clean clone of commit a641d3e, release 2.1's flow with global routing
back at release 2.0's settings and the review of the spare stage, passed
in 1,024 s (17.1 minutes) with an empty ``HOME`` and only ``PATH`` and
``PDK_ROOT`` set, run as ``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside
the detailed routing of release 2.1's clone 3 at 13 threads. The five
spare self-tests failed as they must, and its placed database was byte for
byte clone 3's.

A clean clone of commit 687d77c, the RTL mends of release 2.1 with the
bench's directed phases and the floorplan check's allowance for the stall
register's move in legalization, passed in 1,192 s (19.9 minutes) with an
empty ``HOME`` and only ``PATH`` and ``PDK_ROOT`` set, run as
``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside the detailed routing of
release 2.1's build at 13 threads. All twelve bench runs passed, sign-off's
bench, coverage and mutant checks passed (16 of 16 bench items, mutants in
613 s), and the spare self-tests failed as they must. The clone before it,
of commit a341d5c, failed in 1,027 s: its floorplan check found ten spares
of island 5_4 inside the stall register's reserved box, because
legalization had moved ``stall_q`` 0.26 um down after the islands were
placed (plan section 11.7).

A clean clone of commit bcbf340, with the flow of release 2.1's build 1
and its records, passed in 828 s (13.8 minutes) with an empty ``HOME`` and
only ``PATH`` and ``PDK_ROOT`` set, run as ``.ci/run`` with the default
thread counts and no other run on the machine.

A clean clone of commit 85ec6a0, with the load split of release 2.1's
build 3 and its sign-off record, passed in 878 s (14.6 minutes) with an
empty ``HOME`` and only ``PATH`` set, run as ``.ci/run NUM_CORES=5
SIGNOFF_CORES=4`` beside ``make views`` of build 3 at 4 threads. CI does
not reach the post-route repair, so the split itself is not exercised
there.

A clean clone of commit 187dd87, release 2.1's records and tag ``v2.1``,
passed in 989 s (16.5 minutes) with an empty ``HOME`` and only ``PATH``
set, run as ``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside the synthesis
and placement of a clean build of the same commit.

A clean clone of commit 6dcea6f, with release 2.2's mend, its bench phase
and a comment of ``mdu_cdc_cfg`` that commit 38058f4 then reworded,
passed in 969 s (16.2 minutes) with an empty ``HOME`` and only ``PATH``
set, run as ``.ci/run NUM_CORES=4 SIGNOFF_CORES=3`` beside the synthesis
and placement of release 2.2's build. All twelve bench runs passed,
among them ``frame_skew`` with its new phase, and sign-off's bench,
coverage and mutant checks passed.

A clean clone of commit b0f6227, with release 2.2's records and no flow
input changed after commit 38058f4, passed in 827 s (13.8 minutes) with an
empty ``HOME`` and only ``PATH`` set, run as ``.ci/run NUM_CORES=4
SIGNOFF_CORES=3`` with no other run on the machine.
