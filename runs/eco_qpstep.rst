.. ---------------------------------------------------------------------------
.. eco_qpstep.rst  Run record: first QP step ECO on release 1.1
.. ---------------------------------------------------------------------------

=====================================
Run record: QP step ECO, first trials
=====================================

1. Run
======

The ECO stage of plan section 11.6 ran target by target (``eco-synth``,
``eco-cone``, ``eco-route``, ``eco-final``, four threads) on a copy of
release 1.1's final database, whose SHA-256 equals the release record's,
with the patched sources of ``make eco-src``. The ``eco-layout`` wrapper
was not run as one command, and the run was not made from a clean
checkout, so it is a trial and not release 1.2.

2. Trials
=========

The first trial routed the new cells without repairing them first: the
extraction read the ``qp_clamped`` inputs 91 ps short of setup, and the
post-route sizing brought that only to 7 ps short. The stage now repairs
setup on the new cells, with every released cell dont_touch, before the
route. Two route attempts then left 185 nets unrouted, because the released
database keeps no routing guides and an incremental global route gives
guides only to nets whose pins changed. The nets to route now lose their
wires before a plain global route, and the post-route stage gets guides
for every net from a session of its own. Putting the released fillers
back overlapped the new cells (DPL-0033), so the stage refills.

3. Result
=========

Figures of the last trial against release 1.1:

============================ ======================= =======================
Figure                       Release 1.1             QP step ECO trial
============================ ======================= =======================
Setup, sign-off slack        +5.8 ps                 +2.5 ps
Hold, sign-off slack         +8.15 ps                +8.15 ps
Cell area                    14,071.1 um2            14,081 um2
Wire                         507,321 um              508,990 um
Cells added, removed         none                    139, 30
Nets rerouted                none                    424
Stage time                   none                    30.8 min
============================ ======================= =======================

Sign-off checks run on the ECO database with ``signoff/mdu_qpstep.toml``,
each with ``--only``:

::

    PASS  frozen       7 of 7 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  routing      6 of 6 items passed, 589 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 300 s
    PASS  macros       15 of 15 items passed, 648 s
    PASS  clocks       16 of 16 items passed, 819 s

The goals (cells added at most 230, removed at most 30, nets rerouted at
most 460) pass, and drc passed on 76 of 378 windows.

A full run of the same configuration on the same database followed
(``signoff run signoff/mdu_qpstep.toml -D release=... -j 8``, commit
16140f6). Every check passed but ``record``, which fails because
``runs/signoff.csv`` has no row for ``mdu_qpstep`` yet:

::

    PASS  bench        16 of 16 items passed, 325 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  gatesim      24 of 24 items passed, 1644 s
    PASS  mutants      2 of 2 items passed, 1874 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mdu_qpstep: run once with --record, and commit it
    SIGNOFF FAIL mdu_qpstep (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

It gives 98,044 placed cells, power 82.6 mW and a drop of 1.27%. The
record is written only by the release 1.2 run from a clean checkout. Not
run on the ECO database: the own checks (scan shift, four-state reset,
stall and broadcast slack, clock report, floorplan, SLVT share), the
views, and the release bars. The setup slack of +2.5 ps, worst at
``qp_clamped[4]``, leaves little margin.

4. Picture
==========

``runs/eco_qpstep.png`` is the ECO trial's final database drawn by the
scripts of ``make picture`` (``scripts/floorplan_picture.tcl`` and
``.py``), each placed cell colored by its unit. The new cells are not
marked apart: the 139 of them are among the ``u_rate`` cells on the east
edge, and the layout elsewhere is that of release 1.1.
