.. ---------------------------------------------------------------------------
.. power_analysis.rst  Run record: where release 1.2's power goes
.. ---------------------------------------------------------------------------

==================================================
Run record: power of release 1.2 by group and unit
==================================================

1. Source
=========

Release 1.2 of mdu draws 82.55 mW on the locked workload in release 1.2's
sign-off run (make signoff --record, release 1.2, clone 2 at commit
1013039), and the next release must draw 65 mW or less. That sign-off
figure is the only one that counts. This record splits it by group of
cells and by top-level unit, and gives the register and SRAM port activity
of the same workload, as input to the RTL changes. It computes no new power
figure.

The power check of that run gave these lines. The first is the check's
item in ``report.json``, the others are its figures there and the end of
``power/power.log``:

::

    82.55 mW on the run test=workload,cases=cases, mode func, corner TT
    "power_mw": 82.55429734352032,
    "leakage_power_mw": 1.1690554339342007,
    "clock_power_mw": 22.64442318182347,
    "sequential_power_mw": 16.182294918422713,
    "combinational_power_mw": 2.7248452359588993,
    "macro_power_mw": 41.00273400731385,
    PINS 346944
    SCRIPT FINISHED

The check computed each leaf instance's power at TT with the extracted
parasitics and the activity of a gate-level simulation of the workload,
and wrote it to ``power/instances.tsv``. That table holds 72.05 mW. Sign-off
then adds ``power.macro_mw``, 1.5 mW for each of the seven SRAMs, to reach
82.55 mW. Its notes say that glitch power is left out, since the activity
comes from a run without cell delays, and that the SRAM power rests on
typical-only Liberty and is an estimate. Every SRAM figure below is an
estimate for that reason.

2. Power by group
=================

``scripts/power_clock_cells.tcl`` traced the clock network in release 1.2's
final database from the ``clk`` and ``pclk`` ports. It found 3,572 clock
cells (2,250 buffers, 799 dummy loads whose outputs drive nothing, and 523
stall gate clones), all 13,005 flops and the 11 SRAM clock pins. These are
exactly the cells of sign-off's own clock group. ``scripts/power_breakdown.py``
then summed ``power/instances.tsv`` by group. The table below, from that
script, gives the result.

======================================  ======  ========  =========  =======  ==========  ======
Group                                    Cells  Internal  Switching  Leakage  Total (mW)   Share
======================================  ======  ========  =========  =======  ==========  ======
clock, above gates, buffers                643      3.59       2.87     0.02        6.47    7.8%
clock, above gates, dummy loads            335      1.00       0.00     0.00        1.01    1.2%
clock, above gates, SRAM clock buffers      11      0.08       0.14     0.00        0.22    0.3%
clock, stall gates                         523      1.15       0.28     0.02        1.45    1.8%
clock, below gates, buffers              1,569      8.08       4.04     0.04       12.15   14.7%
clock, below gates, dummy loads            443      1.31       0.00     0.01        1.31    1.6%
clock, pclk tree                            48      0.02       0.01     0.00        0.03    0.0%
registers, free-running                  3,572      4.36       0.03     0.01        4.40    5.3%
registers, gated                         9,216     11.41       0.32     0.02       11.75   14.2%
registers, pclk                            217      0.03       0.00     0.00        0.03    0.0%
logic                                   81,467      1.28       1.30     0.15        2.72    3.3%
SRAM, Liberty                                7     29.59       0.01     0.90       30.50   36.9%
SRAM allowance, 7 x power.macro_mw           -         -          -        -       10.50   12.7%
total                                   98,051     61.91       8.98     1.17       82.55  100.0%
======================================  ======  ========  =========  =======  ==========  ======

Leakage is 1.17 mW in all, and 0.90 mW of it is the SRAMs' Liberty
leakage. The script's checks held to within 0.01 mW:

::

    CHECK groups, instance table: 72.054 mW against 72.054 mW PASS
    CHECK instance table and allowance, power_mw: 82.554 mW against 82.554 mW PASS
    CHECK units, power_mw: 82.554 mW against 82.554 mW PASS
    CHECK internal_power_mw: 61.909 mW against 61.909 mW PASS
    CHECK switching_power_mw: 8.977 mW against 8.977 mW PASS
    CHECK leakage_power_mw: 1.169 mW against 1.169 mW PASS
    CHECK clock_power_mw: 22.644 mW against 22.644 mW PASS
    CHECK sequential_power_mw: 16.182 mW against 16.182 mW PASS
    CHECK combinational_power_mw: 2.725 mW against 2.725 mW PASS
    CHECK macro_power_mw: 41.003 mW against 41.003 mW PASS

Sign-off's own groups are sums of these groups, as the next table from the
same script shows.

==============  ===========  ========  ====================
Sign-off group  report.json  Sum here  Groups here
==============  ===========  ========  ====================
clock                 22.64     22.64  clock (7)
sequential            16.18     16.18  registers (3)
combinational          2.72      2.72  logic
macro                 41.00     41.00  SRAM, SRAM allowance
==============  ===========  ========  ====================

The clock network splits into three parts at the stall gates. The tree
above the gates feeds the gate clones, the 3,572 free-running flops and
the SRAM clock buffers, and the leaf buffers below the gates feed the
9,216 gated flops. The table below is from ``scripts/power_breakdown.py``.

=================================================================  =====  ==========
Clock network part                                                 Cells  Power (mW)
=================================================================  =====  ==========
tree above the stall gates (with dummy loads, SRAM clock buffers)    989        7.69
stall gates and their clones                                         523        1.45
leaf buffers and dummy loads below the gates                       2,012       13.47
pclk tree                                                             48        0.03
clock network                                                      3,572       22.64
=================================================================  =====  ==========

Each stall gate feeds the flops of one unit. The same script gives each
gated region's gates, the clock cells below them and its flops.

===================  ==========  ======  =====  =====  ===========  ==========  ==========
Stall gate           Unit        Clones  Flops  Gates  Below gates  Flops (mW)  Total (mW)
===================  ==========  ======  =====  =====  ===========  ==========  ==========
u_stall.gen_gate[0]  u_sched        128  1,609   0.36         3.20        2.10        5.66
u_stall.gen_gate[1]  u_i16_pred      64    805   0.18         1.56        0.99        2.73
u_stall.gen_gate[2]  u_recon        299  6,187   0.83         7.87        7.93       16.62
u_stall.gen_gate[3]  u_decide        32    615   0.09         0.84        0.73        1.66
none (free-running)  several          0  3,572      -            -        4.40           -
===================  ==========  ======  =====  =====  ===========  ==========  ==========

The SRAM Liberty charges 1.345 pJ on each edge of ``clk``, ``rclk`` and
``wclk``, whether the port is used or not. In release 1.2 each of the 11
clock pins took every edge of ``clk`` (2e9 transitions per second in the
sign-off activity), so each draws 2.69 mW. The table below, from
``scripts/power_breakdown.py``, gives each SRAM. Its figures are estimates.

===================  ==================  ===================  ==========  =======  =======  =========  =============
SRAM                 Macro               Clock pins (mW)      Other pins  Leakage  Liberty  Allowance  Sign-off (mW)
===================  ==================  ===================  ==========  =======  =======  =========  =============
u_line_buf.u_macro   fakeram_256x128     clk 2.69                   0.00     0.13     2.82       1.50           4.32
u_map0.u_macro       fakeram_256x128     clk 2.69                   0.00     0.13     2.82       1.50           4.32
u_map1.u_macro       fakeram_256x128     clk 2.69                   0.00     0.13     2.82       1.50           4.32
u_pred_buf0.u_macro  fakeregfile_128x64  rclk 2.69 wclk 2.69        0.00     0.13     5.51       1.50           7.01
u_pred_buf1.u_macro  fakeregfile_128x64  rclk 2.69 wclk 2.69        0.00     0.13     5.51       1.50           7.01
u_src_buf0.u_macro   fakeregfile_64x64   rclk 2.69 wclk 2.69        0.00     0.13     5.51       1.50           7.01
u_src_buf1.u_macro   fakeregfile_64x64   rclk 2.69 wclk 2.69        0.00     0.13     5.51       1.50           7.01
===================  ==================  ===================  ==========  =======  =======  =========  =============

3. Power by unit
================

A cell counts for the unit its name begins with. A logic cell whose name
carries no hierarchy takes the unit of the net it drives, else that of
most of its loads, else that of its drivers. A clock cell counts for a
unit when every flop and SRAM pin it drives belongs to that unit, and
otherwise under "clock network, shared". The table below is from
``scripts/power_breakdown.py``.

=====================  ======  =========  =====  =====  =====  =========  ==========  ======
Unit                    Flops  Registers  Clock  Logic   SRAM  Allowance  Total (mW)   Share
=====================  ======  =========  =====  =====  =====  =========  ==========  ======
u_recon                 6,187       7.93   7.42   1.50   0.00       0.00       16.84   20.4%
u_pred_buf1                 -       0.00   0.04   0.05   5.51       1.50        7.09    8.6%
u_pred_buf0                 -       0.00   0.04   0.03   5.51       1.50        7.08    8.6%
u_src_buf1                  -       0.00   0.04   0.01   5.51       1.50        7.06    8.6%
u_src_buf0                  -       0.00   0.04   0.01   5.51       1.50        7.06    8.6%
clock network, shared       -       0.00   6.12   0.00   0.00       0.00        6.12    7.4%
u_sched                 1,609       2.10   3.23   0.73   0.00       0.00        6.06    7.3%
u_line_buf                  -       0.00   0.02   0.00   2.82       1.50        4.34    5.3%
u_map0                      -       0.00   0.02   0.00   2.82       1.50        4.34    5.3%
u_map1                      -       0.00   0.02   0.00   2.82       1.50        4.34    5.3%
u_me_in                 1,420       1.73   1.36   0.15   0.00       0.00        3.24    3.9%
u_i16_pred                805       0.99   1.57   0.18   0.00       0.00        2.74    3.3%
u_src_in                  816       1.02   0.77   0.04   0.00       0.00        1.83    2.2%
u_decide                  732       0.88   0.86   0.02   0.00       0.00        1.76    2.1%
u_refresh                 586       0.73   0.62   0.01   0.00       0.00        1.37    1.7%
u_rate                    500       0.60   0.41   0.01   0.00       0.00        1.02    1.2%
u_cdc_cfg                 163       0.11   0.05   0.00   0.00       0.00        0.16    0.2%
u_stall                    26       0.03   0.02   0.00   0.00       0.00        0.05    0.1%
u_cdc_status               43       0.03   0.00   0.00   0.00       0.00        0.03    0.0%
u_apb                     109       0.01   0.00   0.00   0.00       0.00        0.02    0.0%
mdu                         3       0.00   0.00   0.00   0.00       0.00        0.00    0.0%
u_core_reset                3       0.00   0.00   0.00   0.00       0.00        0.00    0.0%
u_apb_reset                 3       0.00   0.00   0.00   0.00       0.00        0.00    0.0%
total                  13,005      16.18  22.64   2.72  30.50      10.50       82.55  100.0%
=====================  ======  =========  =====  =====  =====  =========  ==========  ======

The SATD lanes are no units of their own. The shared lane sits in
``u_sched`` (``gen_shared_lane.u_lane_shared``) and the loop's lane in
``u_recon`` (``g_lane[0]``), and their power is in those rows. The row
``mdu`` holds the registers of the top level itself.

4. Register and SRAM port activity
==================================

The RTL simulation of the workload run at commit b882cf9 gave the
activity below. It is the bench of ``make sim`` with its bound checks, run
with ``+test=workload +period_ns=1.0``, built once more with
``--trace --coverage-line`` and a module bound into the bench that dumps
the DUT. The run passed as in sign-off, and the eleven bound gate checks
gave their counts:

::

    test=workload decisions 96 stalls 0 (0 cycles) budget waits 0 input gaps 1/1 cycles 47223
    FIGURE mb_cycles 480
    BENCH PASS

Commit b882cf9 already holds the SRAM clock gates of the next release.
They change the three SRAM wrappers, ``rtl/mdu.sv`` and a comment in
``rtl/mdu_stall.sv``, but no register's loads and no SRAM port's enable, so
the register and SRAM port activity measured here is that of release 1.2.
The other 23 RTL and bench files have the SHA-256 that release 1.2's
sign-off report lists for its inputs.

A port's share is the share of the 47,223 ``clk`` cycles whose rising edge
sees its enable high. The table below, from ``scripts/activity_share.py``,
sets it beside the duty of the same macro pin in sign-off's gate-level
activity and the open cycles that the bound gate checks count. "Pin" is
the clock pin's Liberty power in release 1.2, and "At use" is that power
scaled by the port's share, as an estimate of a pin clocked only in its
cycles of use.

===========  ===========  ======  ===========  =====  ==========  ==========  =========  ========  ===========
SRAM         Port         Enable  Cycles high  Share  Gate level  Gate check  Clock pin  Pin (mW)  At use (mW)
===========  ===========  ======  ===========  =====  ==========  ==========  =========  ========  ===========
u_src_buf0   read         ren           2,416   5.1%        5.1%       2,416  rclk           2.69         0.14
u_src_buf0   write        wen           1,536   3.3%        3.3%       1,536  wclk           2.69         0.09
u_src_buf1   read         ren           2,416   5.1%        5.1%       2,416  rclk           2.69         0.14
u_src_buf1   write        wen           1,536   3.3%        3.3%       1,536  wclk           2.69         0.09
u_pred_buf0  read         ren           6,816  14.4%       14.4%       6,816  rclk           2.69         0.39
u_pred_buf0  write        wen           6,144  13.0%       13.0%       6,144  wclk           2.69         0.35
u_pred_buf1  read         ren           6,784  14.4%       14.4%       6,784  rclk           2.69         0.39
u_pred_buf1  write        wen           6,144  13.0%       13.0%       6,144  wclk           2.69         0.35
u_line_buf   chip enable  ce              193   0.4%        0.4%         193  clk            2.69         0.01
u_line_buf   write        we               96   0.2%        0.2%           -  -                 -            -
u_map0       chip enable  ce              379   0.8%        0.8%         379  clk            2.69         0.02
u_map1       chip enable  ce              379   0.8%        0.8%         379  clk            2.69         0.02
total        -            -                 -      -           -           -  -             29.59         1.98
===========  ===========  ======  ===========  =====  ==========  ==========  =========  ========  ===========

The flops of the final netlist were matched by name to the RTL registers
they hold (12,998 of 13,005), and the registers were grouped by unit and
name, with the elements of an unpacked array in one group. "New value" is
the share of cycles in which any bit of the group changes, and "Per
element" is its mean over the elements of an array. "Enable high"
is the share of cycles in which the statements that load the register run,
from line coverage, outside the reset branch. "Enable" tells whether
synthesis found a load enable for the group's flops. The power is that of
the flop cells alone, from sign-off's table, without their clock buffers.
The table below, from ``scripts/activity_share.py``, sums the groups by
unit, weighted by flops. Its "Enable high" covers only the flops with an
enable, and "No enable" counts the flops loaded in every cycle.

============  ======  ======  ==========  =========  ===========  =========
Unit          Groups   Flops  Flops (mW)  No enable  Enable high  New value
============  ======  ======  ==========  =========  ===========  =========
u_recon          139   6,187        7.93      4,143         3.3%      17.0%
u_sched           92   1,609        2.10        522         9.7%      13.0%
u_me_in           22   1,420        1.73         89         6.4%       7.4%
u_src_in          24     816        1.02        155         3.0%       2.9%
u_i16_pred        57     805        0.99         54         3.2%       2.7%
u_decide          45     728        0.87         84         1.1%       0.7%
u_refresh         53     586        0.73         44         0.1%       0.0%
u_rate            35     497        0.60        151         0.2%       0.2%
u_cdc_cfg         13     163        0.11         11         0.0%       0.0%
u_stall            8      26        0.03         26            -       9.7%
u_cdc_status       9      43        0.03         10         1.9%       1.0%
u_apb             14     109        0.01         35         0.0%       0.0%
mdu                3       3        0.00          3            -       0.0%
u_core_reset       3       3        0.00          3            -       0.0%
u_apb_reset        3       3        0.00          3            -       0.0%
total            520  12,998       16.17      5,333         3.9%      10.9%
============  ======  ======  ==========  =========  ===========  =========

The 25 groups of most flop power are below, from the same script with
``--top 25``. Without it the script lists all 520.

==========  =========================================  =====  =====  ======  ===========  =========  ===========
Unit        Register                                   Flops     mW  Enable  Enable high  New value  Per element
==========  =========================================  =====  =====  ======  ===========  =========  ===========
u_i16_pred  offset                                       175  0.212  yes            0.2%       0.2%         0.1%
u_me_in     desc_set1                                    468  0.539  yes            0.9%       0.9%            -
u_me_in     desc_set0                                    468  0.539  yes            0.9%       0.9%            -
u_me_in     pair                                         256  0.362  yes           26.2%      26.2%            -
u_recon     tail_edge_delay                              448  0.567  no           100.0%      49.7%            -
u_recon     u_quant.carry_save                           448  0.565  no           100.0%      10.6%            -
u_recon     block_right                                  360  0.414  yes               -       4.5%            -
u_recon     u_hadamard.transformed                       336  0.406  no           100.0%       0.0%            -
u_recon     hadamard_source                              288  0.361  yes            0.3%       0.2%            -
u_recon     store_bottom                                 288  0.331  yes            4.9%       4.6%            -
u_recon     g_lane[0].g_shared.u_fwd.coefficient         224  0.312  no           100.0%      35.9%            -
u_recon     u_i4_pred.pred_blk                           208  0.292  no           100.0%      32.9%            -
u_recon     entry_coefficient                            240  0.290  yes               -      36.2%            -
u_recon     g_lane[0].u_satd_lane.coefficient            208  0.287  no           100.0%      33.5%            -
u_recon     g_lane[0].g_shared.u_fwd.column_butterfly    200  0.286  no           100.0%      35.9%            -
u_recon     u_inv.column_even                            199  0.260  no           100.0%      24.5%            -
u_recon     g_lane[0].u_satd_lane.row_sum                176  0.250  no           100.0%      33.5%            -
u_recon     g_lane[0].g_shared.u_fwd.row_butterfly       160  0.239  no           100.0%      35.9%            -
u_recon     u_inv.row_late                               152  0.202  no           100.0%      11.8%            -
u_recon     u_inv.row_early                              152  0.202  no           100.0%      11.8%            -
u_recon     u_hadamard.row_out                           160  0.201  yes               -       0.0%            -
u_sched     gen_shared_lane.u_lane_shared.coefficient    208  0.304  no           100.0%      29.9%            -
u_sched     gen_shared_lane.u_lane_shared.row_sum        176  0.263  no           100.0%      29.9%            -
u_src_in    pair0                                        256  0.326  yes            3.4%       3.4%            -
u_src_in    pair1                                        256  0.326  yes            3.4%       3.4%            -
==========  =========================================  =====  =====  ======  ===========  =========  ===========

5. Reading
==========

The SRAMs take 41.0 mW, and 29.59 mW of it is the Liberty charge on the 11
clock pins in every cycle, while no port is used in more than 14.4% of
cycles. Clocked only in their cycles of use, the same pins would draw
about 1.98 mW by the same Liberty. That estimate leaves out the gates' own
power and rests on typical-only views. The 10.5 mW allowance stays
whatever the activity.

The clock network takes 22.64 mW, 13.47 mW of it below the stall gates.
The workload has no stall, so the stall gates are open in every cycle and
save nothing on it. The tree builder's dummy loads take 2.32 mW of the
network. The registers take 16.18 mW, almost all of it internal power
(15.80 mW), although their values change in only 10.9% of flop cycles. In ``u_recon``, the largest unit at 16.84 mW, 4,143 of the
6,187 flops have no load enable. Its pipeline registers in the transform
path and the lane are loaded in every cycle and change in 11 to 50% of
them. Some large groups hardly change on this workload. The two
``desc_set`` registers of ``u_me_in`` (936 flops, 1.08 mW) change in 0.9%
of cycles, ``u_hadamard.transformed`` (336 flops) in 17 cycles of 47,223,
and ``hadamard_source`` and ``offset`` of ``u_i16_pred`` in 0.2%. Logic
takes only 2.72 mW and leakage 1.17 mW.

6. Runs and what was not checked
================================

The tables come from these commands, run from the repository's root.
``SIGNOFF`` is the ``mdu_qpstep`` folder of release 1.2's sign-off run,
``ODB`` is release 1.2's final database (``build/mdu/qpstep/final.odb`` of
that build, the same bytes as the sign-off folder's ``layout/final.odb``),
and ``WORK`` is a build folder outside the repository. The activity run was
built from an export of commit b882cf9 given by ``--root``.

::

    MDU_POWER_ODB=$ODB MDU_POWER_OUT=$WORK/cells.tsv \
      openroad -no_init -no_splash -threads 1 -exit scripts/power_clock_cells.tcl
    python3 scripts/power_breakdown.py --signoff $SIGNOFF --cells $WORK/cells.tsv
    python3 scripts/activity_share.py --signoff $SIGNOFF --work $WORK/activity --top 25

The clock trace took 8 s, and the build, run and parse of the activity
47 s on four jobs, with Verilator 5.046. The dump is 305 MB and stays in
the build folder. ``scripts/power_breakdown.py`` takes ``power.macro_mw``
from the checkout's limits, which give 1.5 mW for each SRAM type as
release 1.2's did.

No sign-off or power run was made on the current RTL, and no figure here
replaces a sign-off figure. The "At use" column and the 1.98 mW are
arithmetic on the Liberty, not a measured power. These points were left
open.

- Glitch power is in no figure, since sign-off's activity has no cell
  delays.
- The enable share has no value for 35 of the 520 groups. These are
  registers declared in a generate block inside a module, registers of
  modules with more than one instance, and groups that synthesis named
  after a combinational alias (``block_right`` holds ``store_right``, and
  ``entry_coefficient`` holds the lanes' coefficients). Where one register
  is loaded by two statements that can run in the same cycle, the share is
  an upper bound.
- Seven flops that the QP step ECO added carry no RTL name in the netlist
  (three of ``u_rate``, four of ``u_decide``), so they are in the power
  tables but in no register group.
- Shares count ``clk`` cycles. The 217 flops on ``pclk`` can change in at
  most one cycle in ten.
- The unit of a logic cell without hierarchy in its name rests on the vote
  of its neighbours. Twelve tie cells found none and count under ``mdu``.
