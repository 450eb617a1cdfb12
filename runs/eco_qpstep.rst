.. ---------------------------------------------------------------------------
.. eco_qpstep.rst  Run record: QP step ECO on release 1.1, release 1.2
.. ---------------------------------------------------------------------------

=============================================
Run record: QP step ECO on release 1.1, 1.2
=============================================

1. Runs
=======

Release 1.2 is release 1.1's routed database with the QP step change of
plan section 13, made by the ECO stage of plan section 11.6. Every figure
below comes from the runs of this table, each on a clone with an empty
``build/`` (a link to a folder of its own under ``/var/cache``):

======================================== ======= ======= ===================================
Run                                      Commit  Minutes Result
======================================== ======= ======= ===================================
``make signoff SIGNOFF_FLAGS='--record`` 05e76a0 138     base SIGNOFF PASS, 28 passed; ECO
``-j 10'``, clean clone 1                                SIGNOFF FAIL, 29 passed, failed
                                                         ``record`` on a stale pending row;
                                                         own checks of both pass
``make eco-views``, ``eco-view-check``,  1013039 6.4     views written in 4.7 minutes;
``eco-picture`` on clone 1                               VIEW CHECK PASS, 284 items, after
                                                         its self-test; picture as committed
``signoff run signoff/mdu_qpstep.toml``  1013039 30      SIGNOFF PASS, 31 passed; faults 9
``--release -j 8`` on clone 1                            of 9, record 16 of 16
``make signoff SIGNOFF_FLAGS='--record`` 1013039 142     base SIGNOFF PASS, 28 passed; ECO
``-j 10'``, clean clone 2                                SIGNOFF PASS, 29 passed; own
                                                         checks of both pass;
                                                         ``runs/signoff.csv`` unchanged
======================================== ======= ======= ===================================

Clone 1's ECO sign-off failed only in ``record``: the pending list still
held the row ``mdu_qpstep:record``, written while the ECO had no recorded
figures, and the check fails a pending row under which nothing fails.
Commit 1013039 removes the row and commits the figures that clone 1 wrote
to ``runs/signoff.csv``. Clone 1 was then moved on to that commit, which
changes no input of the build, for its views and release bars, and clone
2 ran the whole of ``make signoff`` again from an empty ``build/``.

A first start of the release bars on clone 1, beside clone 2's placement
and route, was stopped after 31 minutes, before its fault entries had
run, when the free memory of the machine fell below 3 GB, so that the
route could go on. They were started again after clone 2's
``make signoff`` had ended (the table's row).

Within each clone's ``make signoff``, the stages took the minutes below.
Clone 2's placement and route shared the machine with that first start of
the release bars.

=============================================== ======== ========
Step                                            Clone 1  Clone 2
=============================================== ======== ========
synthesis, floorplan, placement, clock tree     14.3     13.0
route (0 violations), post-route stage, fill    67.9     80.8
final report and GDS                            4.0      3.5
base sign-off (-j 10), beside its own checks    16.2     15.9
ECO build (``eco-src``, ``eco-layout``), beside 32.0     27.1
the base's sign-off
ECO sign-off (-j 10), beside its own checks     17.3     17.8
whole ``make signoff``                          138      142
=============================================== ======== ========

Clone 2 gave the same final netlists as clone 1, for the base and for the
ECO, the same GDS with the stream's dates masked, and the same figures in
every sign-off report but the RTL simulation's run time.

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
back overlapped the new cells (DPL-0033), so the stage refills. The last
trial's netlist, DEF and SPEF are those of ``make eco-build``, and its GDS
is the same with the dates of the stream masked (``scripts/gds_digest.py``).

3. Figures before and after
===========================

Both columns come from the sign-off runs of clone 1, ``mdu`` on the
rebuilt release 1.1 and ``mdu_qpstep`` on the ECO; clone 2's are the
same:

============================ ======================= =======================
Figure                       Release 1.1             Release 1.2 (ECO)
============================ ======================= =======================
Setup, SS, ``func``          +5.8 ps                 +2.5 ps
Hold, FF, both modes         +8.15 ps                +8.15 ps
Setup, SS, ``shift``         +6,426.6 ps             +6,427.5 ps
Placed cells                 97,935                  98,044
Cell area                    14,071.1 um2            14,081.5 um2
Wire                         507,321 um              508,992 um
Vias                         954,610                 957,233
Cells added, removed         none                    139, 30
Cells resized, moved         none                    0, 0
Nets rerouted                none                    424
Power on the workload        82.55 mW                82.55 mW
Static drop, VDD             1.27% (8.88 mV)         1.27% (8.88 mV)
Static drop, VSS             1.16% (8.10 mV)         1.16% (8.10 mV)
Clock skew, SS               44.6 ps                 44.6 ps
DRC markers judged           0                       0
Synthesized cells            91,277                  89,703
Bench ``mb_cycles``          480                     480
ECO stage time               none                    32.0 min (clone 2: 27.1)
============================ ======================= =======================

The worst setup path of the ECO ends at ``qp_clamped[4]``. The power rises
by 0.009 mW, and the worst drop points are the same two clock buffers as
in release 1.1. The goals of the ECO configuration, derived from the cone
in plan section 11.6, all pass: cells added 139 of at most 230, removed 30
of at most 30, nets rerouted 424 of at most 460.

4. Tool lines
=============

The ECO stage (``build/eco_layout.log``):

::

    cone: 6 sink pins changed, 115 new cells
    eco: 115 cells added, 30 removed, 6 register inputs rewired
    eco: new cells legalized at most 1.05 um from their start
    eco: worst setup before repair -106.49 ps
    eco: worst setup after repair 0.29 ps, estimated
    eco: 22 cells added by the repair
    eco: 398 nets routed again (205 of them beside new cells), 97887 held
    eco: 0 routing violations on the changed nets
    eco: extracted worst setup -6.98 ps, hold 8.15 ps, 0 pins over their slew limit
    eco: 3 instances new, resized or moved, 12 nets routed again (7 of them beside changed cells), 98275 held

The ECO's sign-off in clone 1:

::

    PASS  frozen       7 of 7 items passed, 209 s
            note: placement: frozen.except allows 30 changes
    PASS  equiv        6 of 6 items passed, 537 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  power        4 of 4 items passed, 747 s
    PASS  routing      6 of 6 items passed, 789 s
    PASS  gatesim      24 of 24 items passed, 877 s
    PASS  ir           2 of 2 items passed, 901 s
    PASS  drc          3 of 3 items passed, 965 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mdu_qpstep:record: remove the row
    SIGNOFF FAIL mdu_qpstep (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Clone 2's ``make signoff``:

::

    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  power        4 of 4 items passed, 576 s
    PASS  routing      6 of 6 items passed, 610 s
    PASS  ir           2 of 2 items passed, 736 s
    PASS  gatesim      24 of 24 items passed, 911 s
    PASS  drc          3 of 3 items passed, 999 s
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  rtl          6 of 6 items passed, 1056 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       9 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdu_qpstep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

5. Own checks
=============

The own checks of plan section 12.3 ran on the ECO's database in
``build/eco/own`` beside its sign-off, in both clones
(``build/own_checks_qpstep.log``), and in each: floorplan all passed, SLVT share PASS,
RESET X PASS, SCAN SHIFT PASS through all eight chains, CLOCK REPORT PASS,
NET SLACK PASS, each after its self-test had failed as it must. The drop
is sign-off's ``ir`` figure above. The base's own checks passed beside its
sign-off (``build/own_checks.log``).

6. Views and release bars
=========================

``make eco-views`` wrote the ECO's hand-off views in 4.7 minutes: GDS,
LEF, late and early Liberty at SS and FF, netlist, SPEF at each corner and
the SDC of each mode, each corner's timing model from a session of its
own. ``make eco-view-check`` first failed on each of its five planted
faults (a pin moved to the east edge, the keep-out obstructed on every
layer, a setup arc moved by 0.1 ps, the model without derates, an early
clock-to-output table moved by 0.1 ps), then passed 284 items on the
ECO's views, the largest difference from the block's own timing 0.001 ps
against a tolerance of 0.05 ps. ``make eco-picture`` drew
``runs/eco_qpstep.png`` again, equal to the committed file.

The release bars of the ECO configuration:

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 470 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdu_qpstep: 31 passed; not applicable: antenna, rebuilt, levels

Each fault entry planted its fault in the ECO's database, patched sources
or views, and its command failed as it must:

=========================== ==============================================
Fault                       Line it printed
=========================== ==============================================
slvt_swap                   ``vt_share: FAIL``
me_intake_no_reset          ``RESET X FAIL``
keepout_cell                ``check_floorplan: 1 failed: keepout_empty``
bound_first_feed            ``FAIL +test=workload``
bound_mb_store              ``FAIL +test=workload``
view_fast_liberty_from_slow ``FAIL fast liberty corner``
scan_enable_open            ``SCAN SHIFT FAIL``
clock_tree_lvt              ``CLOCK REPORT FAIL``
stall_budget                ``NET SLACK FAIL``
=========================== ==============================================

The record compared the 16 figures of ``runs/signoff.csv``'s
``mdu_qpstep`` rows and found them equal. The clone's files were
unchanged after the run.

7. Release 1.1 rebuilt
======================

Clone 1's base, built from the same flow inputs as release 1.1, has a
final netlist with the SHA-256 of release 1.1's record,
``e7ebf00541d5a759f156d1e63ff69ebbe87ccc60521d3f53e8d85b192d745106``.
Its GDS differs from release 1.1's only in the dates of the stream:
``scripts/gds_digest.py``, which hashes the stream with the dates of its
library and structures set to 0, gives
``881d8a28d73b56784ddf16194db8ecabdf3eb91275524d0f781f04ce83610b0b`` for
both; release 1.1's digest was taken on a build of release 1.1's flow
inputs made in an earlier session, whose files did not survive. The base's sign-off gave every figure of
``runs/signoff.csv``'s ``mdu`` rows again, so the file did not change in
them.

8. Picture
==========

``runs/eco_qpstep.png`` is the ECO's final database drawn by ``make
eco-picture``: each placed cell colored by its unit, the 139 cells added
marked by gold squares and the 30 removed by red outlines, against the
released cell list ``results/qpstep/eco_base_cells.txt``. The added cells
lie in a column from below the PLL keep-out, beside ``u_decide`` and the
APB logic, down through the east half of ``u_recon``. The trial's record
placed them among the ``u_rate`` cells on the east edge, which the
picture does not show. The layout elsewhere is release 1.1's.

9. Not done
===========

The SRAM timing and power rest on typical-only views and are estimates,
as in release 1.1. The setup slack of +2.5 ps at ``qp_clamped[4]`` is
thin. The five surviving mutants of release 1.1 survive in the ECO's
sources too (plan section 12.2).
