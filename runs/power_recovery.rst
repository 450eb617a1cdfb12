.. ---------------------------------------------------------------------------
.. power_recovery.rst  Run record: power recovery, release 2.0
.. ---------------------------------------------------------------------------

=======================================
Run record: power recovery, release 2.0
=======================================

1. Change
=========

Release 1.2 drew 82.55 mW on the workload, and 29.59 mW of it was the
SRAMs' clock pins, charged on every edge whether the port was used or not
(run record "power analysis"). Release 2.0 clocks each SRAM port through a
clock gate of its own in the SRAM wrapper, enabled by the port's own enable
and by ``scan_en`` (plan, section 14.2). The QP step of release 1.2 is in
the sources (commit e2a14ca), and nothing else in the function changed.
The RTL was frozen at commit b882cf9. The flow hangs each gate on the
register tree after the tree is built, from commit f02c388 one level above
the nearest leaf driver (section 3).

2. Estimates before routing
===========================

``make power-estimate`` runs sign-off's power check on the placed
database, whose gate-level run of the workload writes the activity of the
placed netlist before the check stops at extraction:

::

    ERROR power        0 of 1 items passed, 157 s
            error run: extraction found no routed net; see .../power_estimate/signoff/parasitics/SS.log

The estimate then reads that activity into the placed or clock tree
database with wires estimated from the placement, at TT, and adds the
1.5 mW allowance of each SRAM. It was first run on release 1.1's own
databases (commit 8cc009a, the placed activity from the same check),
whose sign-off figure is 82.50 mW. The table below gives the estimate of
each database in mW.

=============================== =========== =========== ========== ==========
Database                        Release 1.1 Release 2.0 Release    Saving
                                            clone 1     2.0 clone
                                                        2
=============================== =========== =========== ========== ==========
placed                          50.17       22.58       22.58      27.59
clock tree                      82.80       55.20       55.18      27.62
=============================== =========== =========== ========== ==========

The groups of the clock tree estimates, from the script's own lines:

::

    release 1.1, clock tree database
    group             cells         mW leakage_mW
    sram                  7     30.496      0.902
    clock_tree         3016     21.158      0.064
    clock_gates         523      1.463      0.018
    flops             13005     16.187      0.034
    logic             86787      2.992      0.148
    allowance             7     10.500
    ESTIMATE power_mw 82.796

    release 2.0, clone 2, clock tree database
    group             cells         mW leakage_mW
    sram                  7      2.885      0.902
    clock_tree         3053     20.947      0.064
    clock_gates         534      1.478      0.019
    flops             13001     16.183      0.034
    logic             85889      3.190      0.151
    allowance             7     10.500
    ESTIMATE power_mw 55.183

The clock tree estimate of release 1.1 lay 0.3 mW above its sign-off
figure. The placed estimate has no tree, and its flops see an ideal clock
with no slew, so it leaves out 32.3 mW on release 1.1. Added to release
2.0's placed figure, that gives 54.9 mW, and the plan's budget was
54.75 mW (plan, section 14.3). The SRAM gates took 27.6 mW off at both
stages, as the plan derived from the activity.

Placed timing at SS, with ideal clocks and placement wires, had a worst
slack of -23.6 ps and a total of -2,290 ps (release 1.1: +6.4 ps), within
5% of the period. The worst path ran inside ``u_recon`` from
``neighbor_mpm`` to ``entry_coefficient``, not through a gate's enable.
With the placed estimate at 54.9 mW against a goal of 65 mW and the plan's
margin of 5 mW, the RTL was frozen with the SRAM gates alone.

3. Clean builds
===============

Four clean clones were built with an empty ``build/``, each by ``make
signoff SIGNOFF_FLAGS='--record -j 10'``. The first three found what the
design review and the comparison with release 1.2 asked for, and each was
stopped or set aside when the next commit changed a flow input.

Clone 1 (commit b882cf9) fed each SRAM gate where release 1.2's buffer
stood, on the net that feeds the nearest leaf driver. The own clock report
on its clock tree database, with placement wires, put the SRAM pins 21 ps
later than in release 1.1's database by the same report, where they set
the spread:

::

    release 1.1, clock tree database
    clk   slow  free     3572    371.8    397.3    419.1
    clk   slow  gated    9216    367.0    388.5    405.1
    clk   slow  sram       11    391.5    400.4    409.0
    clock corner  spread ps insertion ps
    clk   slow        52.1        419.1

    clone 1, clock tree database
    clk   slow  free     3568    381.3    397.8    416.9
    clk   slow  gated    9216    363.2    391.9    423.7
    clk   slow  sram       11    407.3    421.5    425.5
    clk   slow        62.3        425.5

The gate (ICGx4) is about 20 ps slower at SS than that buffer (BUFx12f).
The tree stage also took 4,824 hold buffers against 4,296 for release
1.1, most of them on the macro inputs. Commit f02c388 feeds each gate from
the net one level above the leaf driver. On clone 1's own tree, moved so by
hand, the SRAM pins came to 379.5 to 388.4 ps and the spread to 60.5 ps,
set by the gated flops alone. Clone 1 was stopped in detailed routing to
free the machine for clone 2.

Clone 2 (commit f02c388) took 3,578 hold buffers at the tree stage and
signed off:

::

    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mb_cycles=480 synth_cells=90620 die_area_um2=35983 core_area_um2=34268
      cell_area_um2=13974 wire_length_um=5.0594e+05 power_mw=54.951 period_ns=1
      setup_slack_ns=0.016707 hold_slack_ns=0.009526

Its own clock report read a spread of 55.1 ps and an insertion delay of
372.5 ps at SS, with the SRAM pins at 328.7 to 335.3 ps, 14 ps ahead of
the free flops' mean. But its die was 135.162 x 266.22 um, not release
1.2's 135.486 x 266.76 um. The floorplan script sized the outline from
each synthesized netlist, and release 2.0's netlist is 0.7% smaller. The
plan keeps release 1.2's outline, pins and macro places, so commit 48d53f6
takes release 1.1's core from the configuration and still sizes the
netlist, failing when that needs more than 2% over it. Run by hand on
release 2.0's synthesized database with a kept core of 120.042 x 240.03 um,
the script stopped:

::

    Floorplan: sized core 130.842 x 261.900 um
    [ERROR FLW-0906] the netlist needs a core of 130.842 x 261.900 um, beyond the kept outline

Clone 3 (commit 48d53f6) had release 1.2's die, core, macro places and
keep-out exactly, compared item by item with release 1.2's final database.
Its placed pins, though, differed: the pin placer had reordered 412 of
the 602 signal pins inside their edge regions (``apb_paddr[0]`` at x =
78.444 um, against 77.100 um in release 1.2). Commit d74cf73 places every signal pin from a list that ``make
pin-list`` writes from release 1.2's final database and does not run the
pin placer. Clone 3 was stopped at its tree stage, and clone 4 (commit
d74cf73) is the release build.

4. Sign-off of release 2.0
==========================

Clone 4 (commit d74cf73) was built by ``make signoff SIGNOFF_FLAGS='--record
-j 10'`` from an empty ``build/``. The router took 89.5 minutes at 13
threads, and the post-route stage read:

::

    eco: extracted worst setup 5.26 ps, hold 7.64 ps, 16 pins over their slew limit
    eco: 17 instances new, resized or moved, 72 nets routed again (41 of them beside changed cells), 97526 held
    eco: 0 routing violations on the changed nets

Its floorplan and placed databases hold release 1.2's die (135.486 x
266.76 um), core, macro places and orientations, keep-out blockage and
every pin shape, item by item against release 1.2's final database. The
pin placer found no pin left to place:

::

    [INFO PPL-0002] Number of I/O             0

Sign-off gave:

::

    PASS  power        4 of 4 items passed, 844 s
    PASS  ir           2 of 2 items passed, 1077 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_mb_cycles=480 synth_cells=90620 die_area_um2=36142 core_area_um2=34423
      cell_area_um2=13998 wire_length_um=5.0702e+05 power_mw=54.952 period_ns=1
      setup_slack_ns=0.006751 hold_slack_ns=0.007898
    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``u_recon.neighbor_above[9]`` to
``u_recon.u_i4_pred.pred_blk[13]`` (+6.8 ps, release 1.2: +2.5 ps at
``qp_clamped[4]``), and the worst hold at FF from
``u_refresh.write_word[65]`` to the ``wd_in[65]`` pin of ``u_map1`` (+7.9
ps). The drop is 1.28% on VDD and 1.06% on VSS.

Every own check passed beside it but one. The clock report failed on the
spread at SS:

::

    clock corner sinks   count   min ps  mean ps   max ps
    clk   slow  free     3568    313.7    348.1    375.5
    clk   slow  gated    9216    307.9    341.1    362.0
    clk   slow  sram       11    331.7    338.4    355.2
    clk   fast  free     3568    203.1    223.0    246.5
    clk   fast  gated    9216    196.0    217.2    230.8
    clk   fast  sram       11    206.5    212.8    227.8
    clock corner  spread ps insertion ps
    clk   slow        67.6        375.5
    clk   fast        50.4        246.5
    fail: clk slow: spread 67.6 ps over the limit of 60 ps
    CLOCK REPORT FAIL

The SRAM pins lie inside the range of the register pins, as the plan
intends, and the spread is set by the free flops, whose range alone is
61.8 ps. Clone 2, with the same RTL and tree scripts but the pins that
the placer chose, read 55.1 ps (free 337.2 to 361.2 ps). The latest free flops at SS
(374.3 to 375.5 ps) are ``u_me_in.desc_set0`` and ``desc_set1`` bits and
``u_stall.pred_last_raddr``, which lie beside the predictor buffers. A
first reading put this on the predictor buffers' SRAM gates, which hang on
the net above that branch; timed on the extraction, the cause is the
trunk net below it (section 7). The miss stands in ``signoff/pending`` as
``clock_report``. Sign-off's own clock items pass: port registers lie
within 30 ps of the mean, and the clock pin slew is 37.5 ps at TT against
60 ps. The views and the view check passed (284 items, largest difference
0.001 ps, after the self-test).

5. Power before and after
=========================

The table below compares release 1.2's sign-off figures with release
2.0's, by group, from ``make power-analysis`` (``scripts/power_breakdown.py``)
on each sign-off folder. Every SRAM figure is an estimate, since the SRAM
views are typical only.

=========================================== ========== ========== ==========
Group                                       Release    Release    Change
                                            1.2 (mW)   2.0 (mW)   (mW)
=========================================== ========== ========== ==========
SRAM clock pins                             29.59      1.98       -27.61
SRAM leakage and signal pins                0.91       0.91       0.00
SRAM allowance, 1.5 mW each                 10.50      10.50      0.00
Clock tree above the stall gates            7.69       7.68       -0.01
Stall gates and their clones                1.45       1.45       0.00
SRAM clock gates                            -          0.02       +0.02
Clock buffers below the stall gates         13.47      13.47      0.00
pclk tree                                   0.03       0.03       0.00
Flops                                       16.18      16.18      0.00
Logic                                       2.72       2.73       +0.01
Total                                       82.55      54.95      -27.60
=========================================== ========== ========== ==========

By top-level unit, from the same script:

======================= ========== ==========
Unit                    Release    Release
                        1.2 (mW)   2.0 (mW)
======================= ========== ==========
u_recon                 16.84      16.95
u_sched                 6.06       6.04
clock network, shared   6.12       6.16
u_me_in                 3.24       3.26
u_i16_pred              2.74       2.75
u_src_in                1.83       1.93
u_decide                1.76       1.73
u_refresh               1.37       1.34
u_rate                  1.02       1.03
u_pred_buf0, 1 each     7.08       2.41
u_src_buf0, 1 each      7.06       1.87
u_line_buf, u_map0, 1   4.34       1.65
each
other units             0.26       0.26
======================= ========== ==========

The saving of the SRAM clock gates was estimated at 27.6 mW in the plan
(section 14.2), measured at 27.59 mW on the placed database and 27.62 mW
on the clock tree database, and signed off at 27.60 mW against release
1.2. The clock network, the flops and the logic are within 0.11 mW of
release 1.2's, since no register gate was added.

6. Pictures
===========

``runs/floorplan_units.png`` (``make picture``) shows the placed cells of
clone 6's final database by unit (section 8), which has clone 4's placement
with 54 delay cells and 23 cells new, resized or moved by the repair. ``runs/clock_gates.png`` (``make
gate-picture``) shows every clock gate with the sinks that it drives:

::

    group       gates  sinks    mean um     max um
    stall_0       128   1609        6.0       51.7
    stall_1        64    805        3.6       32.6
    stall_2       299   6187        3.8       31.8
    stall_3        32    615        9.0       61.6
    sram           11     11        8.2       19.7

The release bars, ``signoff run signoff/mdu.toml --release -j 12 --out
build/signoff_release`` on clone 4, ended:

::

    ERROR faults       8 of 9 items passed, 563 s
            error clock_tree_lvt: the command fails without the fault: make: *** [Makefile:274: clock-report] Error 1
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mdu (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The fault entry of the clock report must pass on a clean copy, which the
spread prevented on clone 4. Clone 6's release bars are in section 8.

7. Clock trim after routing
===========================

The clock of clone 4 was read again on its own extraction, with the
clock report's SPEF, by OpenSTA sessions at SS (scratch scripts, not in
the repository). The 14 latest leaves (370 to 375.5 ps) hang on two
trunk nets. One of them, ``clknet_5_18_0_clk_regs``, is driven from the
channel between the two predictor buffers and reaches 18 leaf drivers on
both sides of ``u_pred_buf1``: its routed wire is 92 um long against a
bounding box of 41 um, and it took 20 ps of wire delay against 9 ps on
the tree database's estimate. The earliest pins (307.9 ps) are gated
flops behind stall gate clones fed from the left half of the tree, and
one flop, ``u_rate.qp_clamped[3]``, hangs alone on a trunk net (313.7
ps). On the tree database the same report read a spread of 58.6 ps; 9 ps
came with routing.

The trim was tried on copies of clone 4's routed database
(``5_2_route.odb``), where every stage before it is clone 4's. Each row
below gives the own clock report of the post-route database and hold and
setup from OpenSTA on that report's extraction, one corner loaded at a
time, the method that gives clone 4's sign-off hold of 7.90 ps exactly.

==== ========================================== ======= ======= ========
Try  Change                                     Spread  Setup   Hold FF
                                                SS (ps) SS (ps) (ps)
==== ========================================== ======= ======= ========
1    two trunk buffers sized up, 23 delay       54.8    +8.5    +4.4
     cells, repair in the same pass
2    58 delay cells, no sizing, repair in the   49.2    +7.5    +3.6
     same pass
3    trim, route, extract and repair as two     52.2    stopped stopped
     passes of one session
4    as 3, held nets' guides restored           52.2    stopped stopped
5    trim at the end of the route stage,        52.5    +7.4    +4.9
     repair ahead of the fillers (e69b339)
6    as 5, repair from placement estimates      52.6    +7.3    +7.8
     with the extraction over them (d4a0915)
==== ========================================== ======= ======= ========

In try 1, sizing up the buffer of the late trunk net gained 7 ps on the
extraction, but the net above it was routed again and clocked ``u_map1``
5 ps later at FF, which took its inputs' hold to 4.4 ps. In try 2 the
repair timed the delay cells before their nets were routed, 5 to 7 ps
early, and a scan hop into a delayed flop came out at 3.6 ps. In tries 3
and 4 the spread is the stage's own reading after the first pass; the
second pass held 89,688 routed nets against 97,423 in the first, and the
router stopped on guides that missed the pins of nets
neither pass had changed. In try 5 design repair split a scan input off a
long net, and the repair still timed it on the net's old wires (44 ps of
hold); routed, it had 4.9 ps. Try 6 is the flow of commit d4a0915. Its
trim, at the end of the route stage, read:

::

    clock trim: extracted clock spread 67.4 ps at SS, goal 50 ps
    clock balance: round 0, 12795 sinks, 307.8 to 375.2 ps at SS, spread 67.4 ps, mean 342.9 ps
    clock balance: round 1, 12795 sinks, 319.4 to 375.2 ps at SS, spread 55.8 ps, mean 344.1 ps
    clock balance: 54 delay cells inserted
    5_2_clock_trim: 54 instances new, resized or moved, 212 nets routed again (124 of them beside changed cells), 97423 held
    5_2_clock_trim: 0 routing violations on the changed nets

and the timing repair after it, in a session of its own:

::

    eco: extracted worst setup 5.22 ps, hold -1.71 ps, 16 pins over their slew limit
    [INFO RSZ-0038] Inserted 15 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    5_3_eco: 27 instances new, resized or moved, 124 nets routed again (74 of them beside changed cells), 97538 held
    5_3_eco: 0 routing violations on the changed nets

The own clock report of its result:

::

    clock corner sinks   count   min ps  mean ps   max ps
    clk   slow  free     3568    334.5    347.9    375.3
    clk   slow  gated    9216    322.8    344.6    362.4
    clk   slow  sram       11    331.5    338.1    355.3
    clk   fast  free     3568    214.4    222.9    246.4
    clk   fast  gated    9216    205.8    219.4    231.4
    clk   fast  sram       11    206.3    212.7    227.9
    clock corner  spread ps insertion ps
    clk   slow        52.6        375.3
    clk   fast        40.6        246.4
    CLOCK REPORT PASS

The worst hold at FF is 7.80 ps at ``u_sched.i16_request_mode[0]`` (scan
input), and the worst setup at SS +7.3 ps. Try 6's database was then
taken through the final report and GDS, and ``make signoff
SIGNOFF_FLAGS='-j 10'`` at commit db7ecc1 ran on it with its own checks,
all of which passed:

::

    figures: bench_mb_cycles=480 synth_cells=90620 die_area_um2=36142 core_area_um2=34423
      cell_area_um2=14005 wire_length_um=5.0709e+05 power_mw=55.034 period_ns=1
      setup_slack_ns=0.007269 hold_slack_ns=0.007796
    SIGNOFF PASS mdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That is not the release build: its stages up to detailed routing are
clone 4's, copied, and no clean build of the current flow has been made. The stages before detailed routing
are unchanged by these commits (clone 5, a clean clone of f5078ec
stopped in detailed routing, had clone 4's tree database byte for byte
and the same global routing guides), so a clean build is expected to
reach the trim with clone 4's routed block.

8. Clean build of the current flow (clone 6)
============================================

Clone 6 is a clean clone of commit 3ec58a3, built by ``make signoff
SIGNOFF_FLAGS='--record -j 10'`` from an empty ``build/`` in 2 h 26 min,
sign-off and own checks included. Its tree database is clone 4's byte for
byte, with the same global routing guides, and the router's database
(``5_2_route_untrimmed.odb``) is clone 4's ``5_2_route.odb`` byte for
byte. The route stage, trim included, took 90 minutes at 13 threads and
38.6 GB at its peak. The trim at its end read the same sinks as try 6 and
inserted 54 delay cells:

::

    clock trim: extracted clock spread 67.4 ps at SS, goal 50 ps
    clock balance: round 0, 12795 sinks, 307.8 to 375.2 ps at SS, spread 67.4 ps, mean 342.9 ps
    clock balance: round 1, 12795 sinks, 319.4 to 375.2 ps at SS, spread 55.8 ps, mean 344.1 ps
    clock balance: 54 delay cells inserted
    5_2_clock_trim: 54 instances new, resized or moved, 156 nets routed again (68 of them beside changed cells), 97195 held
    5_2_clock_trim: 0 routing violations on the changed nets

Try 6 routed 212 nets again at this step from the same database; the
cause of that difference was not looked into. The timing repair ahead of
the fillers read:

::

    eco: extracted worst setup 4.59 ps, hold -0.87 ps, 27 pins over their slew limit
    [INFO RSZ-0038] Inserted 13 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    5_3_eco: 23 instances new, resized or moved, 106 nets routed again (63 of them beside changed cells), 97552 held
    5_3_eco: 0 routing violations on the changed nets

Sign-off gave:

::

    figures: bench_mb_cycles=480 synth_cells=90620 die_area_um2=36142 core_area_um2=34423
      cell_area_um2=14004 wire_length_um=5.0705e+05 power_mw=55.029 period_ns=1
      setup_slack_ns=0.00785 hold_slack_ns=0.007881
    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``u_recon.dq_scale[13]`` to
``u_recon.hadamard_source[71]`` (+7.85 ps), and the worst hold at FF, in
both modes, from ``u_refresh.write_word[65]`` to the ``wd_in[65]`` pin of
``u_map1`` (+7.88 ps), as in clone 4. The drop is 1.28% on VDD and 1.06%
on VSS. Sign-off's clock pin slew is 37.6 ps at TT, and every port
register lies within 27.1 ps of the mean at SS. 97,454 cells are placed
without fill and taps, 8,303 of them SLVT (8.5%).

Every own check passed beside it, the clock report with:

::

    clock corner sinks   count   min ps  mean ps   max ps
    clk   slow  free     3568    333.0    347.8    375.1
    clk   slow  gated    9216    320.6    343.9    361.3
    clk   slow  sram       11    331.3    338.0    355.1
    clk   fast  free     3568    214.4    222.8    246.2
    clk   fast  gated    9216    204.8    218.9    230.8
    clk   fast  sram       11    206.2    212.6    227.7
    clock corner  spread ps insertion ps
    clk   slow        54.5        375.1
    clk   fast        41.4        246.2
    CLOCK REPORT PASS

``make power-analysis`` on its sign-off folder gives, by group: SRAM
Liberty 2.89 mW, SRAM allowance 10.50 mW, clock tree above the stall gates
7.76 mW (with dummy loads), stall gates and clones 1.44 mW, SRAM clock
gates 0.02 mW, clock buffers and dummy loads below the gates 13.47 mW,
``pclk`` tree 0.03 mW, flops 16.18 mW, logic 2.73 mW: 55.03 mW, 27.52 mW
under release 1.2. The 54 delay cells and the repair's cells add 0.08 mW
to the clock tree above the gates against clone 4 (7.68 mW). The views
and the view check passed (284 items, after the self-test).
``runs/floorplan_units.png`` is clone 6's final database; the clock gate
picture (``make gate-picture``) came out byte for byte as clone 4's.

The release bars, ``signoff run signoff/mdu.toml --release -j 12 --out
build/signoff_release`` on clone 6's build, ended:

::

    PASS  faults       9 of 9 items passed, 605 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.0 is signed off on clone 6 and tagged ``v2.0``.

9. Not run or open
==================

Releases 1.2 and 1.1 were rebuilt from tag ``v1.2`` and compared by
checksum (run record "release bars", section 9): release 1.1's
synthesized and final netlists and GDS digest, and release 1.2's ECO
netlist and GDS digest, equal their records. They were not
signed off again, since ``signoff lock`` at both tags fails against the
lock of release 2.0, whose limits hold the power goal. The register clock gates of plan
section 14.6 were not made. Scan shift through the SRAM gates was
reasoned, and is simulated only as far as the own scan shift check runs
the chains, which hold no macro.
