<!-- ------------------------------------------------------------------------
  README.md  Ubrique-MDU block overview and status
------------------------------------------------------------------------- -->

# Ubrique-MDU

Ubrique-MDU is the intra-refresh mode decision unit of an H.264 encoder for
3840x2160 video at 60 frames per second. For each 16x16 macroblock it scores
four inter partition shapes, four intra 16x16 modes and nine intra 4x4 modes
by SATD plus a rate term, closes the intra 4x4 reconstruction loop, applies
the intra refresh rules and sends one decision record. It is built as one
ASAP7 hard macro at 1.0 GHz with seven SRAMs.

![Placed cells of the final mdu colored by top-level unit: the register files on the west edge beside the stream intakes, the three SRAMs along the south edge, the reconstruction loop in the middle, the spare islands on a grid and the PLL keep-out at the northeast corner](runs/floorplan_units.png)

The picture is the final database of release 2.2's build (commit
38058f4, `runs/pairing_commit.rst` section 3), drawn by `make picture`
(`scripts/floorplan_picture.tcl` and `.py`): each placed cell is colored
by the top-level unit it belongs to, the macros are dark, the spare
islands black and the keep-out hatched. The data flow runs from the stream
intakes on the west edge through the reconstruction loop to the decision
and rate logic on the east edge.

## Targets and measured results

**Release 2.2** is release 2.1 with one RTL mend. After a core reset the
core takes a captured set as valid only when no commit is left unsent, so
the set committed in the reset orders the streams and codes the first
frame (interface section 3.4, `runs/pairing_commit.rst`). In release 2.1
the first capture after the reset could take the held set from before that
commit, and with frames of two MBs the streams then paired MBs four frames
apart. The bench phase `pairing_both` of `test=frame_skew` fails on release
2.1's RTL and passes on release 2.2's. The block was built again from RTL
on release 2.1's floorplan, spare-cell plan and flow.

Release 2.2 is **signed off**. `make gds` ran on a clean clone of commit
38058f4 with an empty `build/` (a link to a folder of its own under
`/var/cache`), and the clone moved on to commit 84cb8e5, which adds a run
record only, for `make signoff SIGNOFF_FLAGS='--record -j 10'`. That gave
SIGNOFF PASS for `mdu`, 28 checks passed with the locked limits
unchanged, and every own check passed beside it. Its views and view check
passed (284 items), and its release bars (`signoff run --release`) gave
SIGNOFF PASS with 30 checks passed, faults 10 of 10 and record 16 of 16,
at commit 60830aa. It is tagged `v2.2`. `signoff/pending` is empty. Every row names its run; "build 38058f4" is
that clone.

| Target | Specification | Measured, release 2.2 | Run | State |
|---|---|---|---|---|
| Function | the requirements' decisions for legal input, with release 2.1's pairing after a commit in a core reset mended | the phase `pairing_both` fails on release 2.1's RTL and on the mend with the comparison's wait taken out, and passes on the mend; all twelve runs pass with their bound checks | `make sim` on 13b09c2 and scratch copies, `runs/pairing_commit.rst` section 2 | closed |
| Bit-exact decisions | every decision equals the model's or the phase's stated fields | bench 16 of 16 items (12 runs), gate-level simulation of both netlists 24 of 24 | `make signoff --record`, build 38058f4 | closed |
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | `make signoff --record`, build 38058f4 | closed |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +9.5 ps at SS in `func`, worst from `u_recon.neighbor_above[9]` into `u_recon.u_i4_pred.pred_blk[79]` | `make signoff --record`, build 38058f4 | closed |
| Hold at FF | at least 5 ps, both modes | +8.5 ps at FF, both modes, worst at the SRAM input `u_map1.u_macro/addr_in[6]` | `make signoff --record`, build 38058f4 | closed |
| Power | at most 65 mW on the workload (goal of the locked limits) | 54.95 mW (clock network 22.68 mW, flops 16.19 mW, SRAMs 13.39 mW) | `make signoff --record`, build 38058f4 | closed; SRAM figures are estimates from typical-only views |
| IR drop | 3% static per rail | VDD 1.29% (9.02 mV), VSS 1.18% (8.29 mV) | `make signoff --record`, build 38058f4 | closed; estimate, as the SRAM power |
| Clock tree | sign-off: clock pin slew 60 ps at TT; project: spread 60 ps, insertion 400 ps at SS | sign-off's clock items 16 of 16 (clock pin slew 41.3 ps, port registers within 27.6 ps of the mean at SS); own clock report: spread 55.3 ps, insertion 380.2 ps at SS (45.0 and 252.0 at FF), after the trim's 27 delay cells | `make signoff --record` and its own checks, build 38058f4 | closed |
| Clock trunks | the tree stage's estimate holds for the routed clock (plan section 11.4) | not met: the extracted spread was 68.9 ps at SS before the route stage's trim, 57.0 ps after its 27 delay cells | route stage, build 38058f4 | open: the trim remains the repair (`runs/spare_cells.rst` sections 4 and 5) |
| Crossings | every crossing has a listed scheme and its structure | 7 of 7 items, with the unsent-commit flag listed beside the request | `make signoff --record`, build 38058f4 | closed |
| DRC and LVS | kit deck clean, pins on their nets | DRC 3 of 3 items, LVS 7 of 7 | `make signoff --record`, build 38058f4 | closed |
| Electrical, routing | Liberty slew limits, a buffer at every port, signals on M1 to M7 | electrical 13 of 13, routing 6 of 6 | `make signoff --record`, build 38058f4 | closed |
| Own checks | floorplan, scan shift, reset X, stall and broadcast nets, clock report, SLVT share | all passed: floorplan check with its self-tests, scan shift, four-state reset (5,292 checks), stall and broadcast net slack, clock report, SLVT share | own checks of `make signoff`, build 38058f4 | closed |
| Placed cells | about 50,000 (requirements), beside the locked ceiling of 200,000 | 98,701 placed (no fill or taps), 91,507 synthesized | own checks of `make signoff`, build 38058f4 | missed, for the reason given in plan section 10, and under the locked ceiling |
| SLVT share | at most 28% of cells | 8.6% (8,488 of 98,701) | own checks of `make signoff`, build 38058f4 | closed |
| Spare cells | about 1% of the standard cells, the plan's mix (section 11.7) | 1,080 cells in 60 islands (960 spares and 120 ties); every row point within 27.8 um of a spare of each kind (goal 28); inputs tied, outputs open, none in a reserved area | floorplan check of the own checks, build 38058f4 | closed |
| Outline, pins, macros | release 2.1's kept | 615 items (die, core, 604 pins, 7 macros, keep-out) equal to release 2.1's final database and to release 2.0's floorplan database | `make layout-compare` on build 38058f4's final database | closed |
| Hand-off views | Liberty with the sign-off derates, earliest and latest arcs | late and early view per corner written; view check 284 items PASS after its self-test, largest difference 0.001 ps | `make views` and `make view-check`, build 38058f4 | closed; SRAM arcs from typical-only views |
| Release 2.2 | `signoff run --release` passes, from a clean checkout | SIGNOFF PASS: 30 passed, faults 10 of 10, record 16 of 16 | release bars, build 38058f4 (checkout at 60830aa), `runs/release.rst` section 11 | closed; tagged `v2.2` |
| CI time | aim 20 minutes | 827 s (13.8 minutes) on a clean clone of b0f6227 at 4 and 3 threads, alone; 969 s on 6dcea6f beside the synthesis and placement of release 2.2's build | CI on a clean clone, `runs/ci.rst` | met on this machine |

Open in release 2.2: the clock trunk detour, still repaired by the route
stage's trim; the frame size condition of interface section 3.4 (the
frames still to be dropped are taken to have the committed size). A commit
counts as made in the reset only if `rst_n` rises at least one `pclk`
cycle after its write (interface section 3.4, integration section 7.2).
The items left open in release 2.0 stay open.

### Release 2.1

**Release 2.1** is release 2.0 with four RTL mends and spare cells in
the base. The mends make the clean-region check and the block 5 limit hold
with a refresh width of 0, make a commit keep the registers as they were at
the commit when it waits for a transfer, and pair the streams correctly
after a core reset for frames of two or three MBs, with a 1 x 1 frame taken
as 2 x 1 (interface sections 3.4, 4 and 6, plan sections 4.3 and 7.1,
`runs/rtl_mends.rst`). Each mend has a bench phase that fails on the RTL
before it. The spare cells are 60 islands of 16 spares and two ties on a
uniform grid (plan section 11.7), so that a later change can go in by the
metal and via layers alone. Outline, pins, macro places and the keep-out
are release 2.0's.

Release 2.1 is **signed off** on its build 3. Build 1 was `make gds` on a
clean clone of commit 9c7b7b0 with an empty `build/`. Its sign-off failed
on setup at SS by 15.6 ps on nine `me_valid` paths, whose 86-load select
lost 70 ps in its wire. Commit 0946451 makes the post-route repair split
such nets before it sizes (`flow/eco_split.tcl`, plan section 11.5). Build
3 is build 1's checkout and `build/` moved on to commit f74c0de, where
`make gds` ran the fill stage and later again, and every earlier stage's
inputs are build 1's byte for byte. `make signoff SIGNOFF_FLAGS='--record
-j 10'` on build 3 gave SIGNOFF PASS for `mdu`, 28 checks passed, and every
own check passed beside it. Its views and view check passed, and its
release bars (`signoff run --release`) gave SIGNOFF PASS with 30 checks
passed, faults 10 of 10 and record 16 of 16, at commit 94a9117. It is
tagged `v2.1`. `signoff/pending` is empty. Every row names its run.

| Target | Specification | Measured, release 2.1 | Run | State |
|---|---|---|---|---|
| Function | the requirements' decisions for legal input, with the four faults of release 2.0 mended | each mend's bench phase fails on the RTL before it and passes after; all twelve runs pass with their bound checks | `make sim` on 5505a1b and scratch copies with one RTL file taken back, `runs/rtl_mends.rst` section 2 | closed |
| Bit-exact decisions | every decision equals the model's or the phase's stated fields | bench 16 of 16 items (12 runs), gate-level simulation of both netlists 24 of 24 | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed |
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +9.5 ps at SS in `func`, worst from `me_valid` into `u_me_in.pair[37]` (build 1: -15.6 ps on nine such paths) | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed |
| Hold at FF | at least 5 ps, both modes | +6.3 ps at FF, both modes, worst at the SRAM input `u_src_buf0.u_macro/wdata_in[27]` | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed |
| Power | at most 65 mW on the workload (goal of the locked limits) | 54.94 mW | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed; SRAM figures are estimates from typical-only views |
| IR drop | 3% static per rail | VDD 1.25% (8.74 mV), VSS 1.10% (7.69 mV) | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed; estimate, as the SRAM power |
| Clock tree | sign-off: clock pin slew 60 ps at TT; project: spread 60 ps, insertion 400 ps at SS | sign-off's clock items 16 of 16 (clock pin slew 46.7 ps); own clock report: spread 51.5 ps, insertion 371.9 ps at SS (33.4 and 236.7 at FF), after the trim's 16 delay cells | `make signoff --record` and its own checks, release 2.1 build 3 (f74c0de) | closed |
| Clock trunks | the tree stage's estimate holds for the routed clock (plan section 11.4) | not met: the extracted spread was 63.5 ps at SS before the route stage's trim, 51.7 ps after its 16 delay cells | route stage of release 2.1 build 1 (9c7b7b0), which build 3 keeps | open: the trim remains the repair (three global routing changes tried, `runs/spare_cells.rst` sections 4 and 5) |
| DRC and LVS | kit deck clean, pins on their nets | DRC 3 of 3 items, LVS 7 of 7 | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed |
| Electrical, routing | Liberty slew limits, a buffer at every port, signals on M1 to M7 | electrical 13 of 13, routing 6 of 6 | `make signoff --record`, release 2.1 build 3 (f74c0de) | closed |
| Own checks | floorplan, scan shift, reset X, stall and broadcast nets, clock report, SLVT share | all passed: floorplan check with its self-tests, scan shift, four-state reset (5,292 checks), stall and broadcast net slack, clock report, SLVT share | own checks of `make signoff`, release 2.1 build 3 (f74c0de) | closed |
| Placed cells | about 50,000 (requirements), beside the locked ceiling of 200,000 | 98,415 placed (no fill or taps), 91,133 synthesized | own checks of `make signoff`, release 2.1 build 3 (f74c0de) | missed, for the reason given in plan section 10, and under the locked ceiling |
| SLVT share | at most 28% of cells | 8.1% (7,969 of 98,415) | own checks of `make signoff`, release 2.1 build 3 (f74c0de) | closed |
| Spare cells | about 1% of the standard cells, the plan's mix (section 11.7) | 1,080 cells in 60 islands (960 spares and 120 ties), 120.7 um2; every row point within 27.8 um of a spare of each kind (goal 28); inputs tied, outputs open, none in a reserved area | floorplan check of the own checks, release 2.1 build 3 (f74c0de) | closed |
| Outline, pins, macros | release 2.0's kept | 615 items (die, core, 604 pins, 7 macros, keep-out) equal to release 2.0's; the comparison fails on a pin moved by one site | `make layout-compare` on release 2.1 build 3's final database (f74c0de) against release 2.0's floorplan database, rebuilt at tag `v2.0` (its synthesized netlist equal to the record, f3c1be2d...) | closed |
| Hand-off views | Liberty with the sign-off derates, earliest and latest arcs | late and early view per corner written; view check 284 items PASS after its self-test, largest difference 0.001 ps | `make views` and `make view-check`, release 2.1 build 3 (f74c0de) | closed; SRAM arcs from typical-only views |
| Release 2.1 | `signoff run --release` passes, from a clean checkout | SIGNOFF PASS: 30 passed, faults 10 of 10, record 16 of 16 | release bars, release 2.1 build 3 (94a9117), `runs/release.rst` section 10 | closed; tagged `v2.1`; the first run at f74c0de failed the fault `spare_input_open`, whose edit also took a spare's dont_touch |
| CI time | aim 20 minutes | 989 s (16.5 minutes) on a clean clone of 187dd87 at 4 and 3 threads beside a clean build's placement; 878 s on 85ec6a0 beside `make views`; 828 s on bcbf340 alone | CI on a clean clone, `runs/ci.rst` | met on this machine |

Open in release 2.1 were: the clock trunk detour, still repaired by the
route stage's trim; the frame size condition of interface section 3.4; the
first capture after a core reset taking the held set from before a commit
made in the reset, and the untested wait for the captured set (both mended
and tested in release 2.2). The items left open in release 2.0 stay open.

A clean clone of commit 187dd87 (tag `v2.1`) with an empty `build/` ran
`make gds` in 141 minutes (13 threads in routing) and gave build 3's
synthesized netlist (SHA-256 48b6e333...), final netlist (b23bf676...) and
GDS digest without dates (672f8eaa...), so `make` rebuilds the signed-off
release 2.1 from committed files (`runs/release.rst` section 10). It was
not signed off again.

### Release 2.0

**Release 2.0** (tag `v2.0`) was a respin
of the whole block from RTL that cuts its power on the locked workload from
82.55 mW to 55.03 mW, at the same clock, outline, pins, macro places and
function as release 1.2. Each SRAM port is clocked through a clock gate of
its own, enabled by the port's own enable, because the SRAM views charge
every edge of every clock pin whether the port is used or not (plan section
14, `runs/power_analysis.rst`, `runs/power_recovery.rst`). The QP step of
release 1.2 is now in the sources.

It was **signed off**: `make signoff SIGNOFF_FLAGS='--record -j 10'` on a
clean clone of commit 3ec58a3 with an empty `build/` (clone 6) built the
block in 2 h 26 min and gave SIGNOFF PASS for `mdu`, 28 checks passed,
with `power_mw` 55.03 against the goal of 65, and every own check passed
beside it, the clock report with a spread of 54.5 ps at SS. Its views and
view check passed, and its release bars (`signoff run --release`) passed
with SIGNOFF PASS, 30 checks passed, faults 9 of 9 and record 16 of 16.
`signoff/pending` is empty.

The build before it, clone 4 of commit d74cf73, signed off at 54.95 mW but
failed the own clock report with a spread of 67.6 ps at SS. Timed on its
own extraction, a trunk net from the channel between the predictor buffers
took 20 ps of wire delay against 9 ps estimated at the tree stage, and some
gated branches came out early. Commits e69b339 and d4a0915 changed the flow
after detailed routing: the route stage ends with a clock trim on
extracted parasitics (delay cells in front of early branches,
`flow/route_clock.tcl` and `flow/clock_balance.tcl`), and the timing
repair ahead of the fillers runs in a session of its own on the trimmed
block (plan section 11.5, `runs/power_recovery.rst` sections 7 and 8).

Every row comes from the sign-off run of clone 6 (3ec58a3) unless it names
another run.

| Target | Specification | Measured, release 2.0 | Run | State |
|---|---|---|---|---|
| Power | at most 65 mW on the workload (goal of the locked limits) | 55.03 mW, of it SRAMs 13.39 mW (1.5 mW each included), clock network 22.73 mW, flops 16.18 mW | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed; SRAM figures are estimates from typical-only views |
| Power saving | SRAM clock gates, 27.6 mW by the plan (section 14.3) | 27.52 mW against release 1.2 (27.60 mW on clone 4); estimates before routing 54.9 mW (placed) and 55.2 mW (clock tree) | saving: `make signoff --record`, release 2.0, clone 6 (3ec58a3); estimates: `make power-estimate` on clones 1 (b882cf9) and 2 (f02c388), `runs/power_recovery.rst` section 2 | closed |
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| Bit-exact decisions | every decision equals the model's | 16 of 16 bench items (12 runs), both netlists in gate simulation (24 of 24) | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| QP step | QP moves at most 2 from the MB before in its row; row starts take the formula's QP | runs `case=qpstep` and `case=qprow` pass among the twelve | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| Equivalence | final netlist equals the synthesized one and the RTL | equiv 6 of 6, rtl 6 of 6 | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, control 80.0% | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed; six survivors, listed with their reasons in the plan, section 12.2 |
| Coverage | 90% of lines and branches | 99.2% lines, 97.5% branches | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| SRAM gates open when used | each gate ticks in exactly its port's access cycles | eleven gate checks pass in all twelve runs; each fails on its scratch edit | `make sim` in CI on a clean clone of 9bcd56c | closed |
| Four-state reset | no control output unknown after reset | 5,292 checks, 0 failed | own checks of `make signoff`, release 2.0, clone 6 (3ec58a3) | closed |
| Placed cells | about 50,000 (requirements), beside the locked ceiling of 200,000 | 97,454 placed (no fill or taps) | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | missed, for the reason given in plan section 10, and under the locked ceiling |
| Outline, pins, macros | release 1.2's kept | die 135.486 x 266.76 um (36,142 um2), every pin, macro place and the keep-out as in release 1.2 | floorplan and placed database of clone 4 compared with release 1.2's final database, `runs/power_recovery.rst` section 3; clone 6 has clone 4's tree database byte for byte and passes the same floorplan checks | closed |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +7.85 ps at SS in `func`, worst at `u_recon.hadamard_source[71]` (from `u_recon.dq_scale[13]`) | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| Hold at FF | at least 5 ps, both modes | +7.88 ps at FF, both modes, worst at the SRAM input `u_map1.u_macro/wd_in[65]` | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| Clock tree | sign-off: clock pin slew 60 ps at TT; project: spread 60 ps, insertion 400 ps at SS | sign-off's clock items pass (clock pin slew 37.6 ps at TT); own clock report: spread 54.5 ps, insertion 375.1 ps at SS (41.4 and 246.2 at FF), after the clock trim's 54 delay cells | `make signoff --record` and its own checks, release 2.0, clone 6 (3ec58a3) | closed; clone 4 (d74cf73), without the trim, read 67.6 ps at SS
| Electrical | Liberty slew limits, a buffer at every port | 13 of 13 items | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| Stall and broadcast nets | positive slack, both corners, every mode | all positive | own checks of `make signoff`, release 2.0, clone 6 (3ec58a3) | closed |
| Floorplan checks | utilization, keep-out, pin edges, macros, chains, layers | all passed | own checks of `make signoff`, release 2.0, clone 6 (3ec58a3) | closed |
| Routing layers | M1 to M7 signals, M8 and M9 power | no signal above M7; no router violation, no open or short | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| DRC and LVS | kit deck clean, pins on their nets | DRC 3 of 3 items, LVS 7 of 7 | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed |
| SLVT share | at most 28% of cells | 8.5% (8,303 of 97,454) | own checks of `make signoff`, release 2.0, clone 6 (3ec58a3) | closed |
| IR drop | 3% static per rail | VDD 1.28% (8.95 mV), VSS 1.06% (7.42 mV) | `make signoff --record`, release 2.0, clone 6 (3ec58a3) | closed; estimate, as the SRAM power |
| Hand-off views | Liberty with the sign-off derates, earliest and latest arcs | late and early view per corner; view check 284 items PASS after its self-test | `make views` and `make view-check`, release 2.0, clone 6 (3ec58a3) | closed; SRAM arcs from typical-only views are estimates |
| Own checks on bad inputs | each own check fails on its planted fault | 9 of 9 fault entries | release bars, release 2.0, clone 6 (3ec58a3) | closed; clone 4 (d74cf73) passed 8 of 9, as its clean copy failed the clock report |
| Release 2.0 | `signoff run --release` passes, from a clean checkout | SIGNOFF PASS: 30 passed, record 16 of 16, faults 9 of 9 | release bars, release 2.0, clone 6 (3ec58a3) | closed; tagged `v2.0` |
| Releases 1.2 and 1.1 | rebuild from their commits | `make gds` at tag `v1.2` on a clean clone with an empty `build/` gives release 1.1's synthesized netlist (SHA-256 57d70f10...), final netlist (e7ebf005...) and GDS digest without dates (881d8a28...), each equal to its record | `make gds` and `make eco-build` at e622f38, `runs/release.rst` section 9 | closed: `make eco-build` after it gives release 1.2's ECO netlist (d6a72a8a...) and GDS digest (5f9f4a40...); release 1.1's flow inputs at 8cc009a are those of e622f38's base; `signoff lock` at both tags fails on the lock of release 2.0, so they are not signed off again |
| CI time | aim 20 minutes | 911 s (15.2 minutes) on a clean clone of 6726e85, release 2.0's records, alone on the machine; 939 s on d4a0915, the last flow change, beside a sign-off run at 10 threads; 1,168 s on 9bcd56c beside the release bars at 12 threads | CI on a clean clone, `runs/ci.rst` | met on this machine, with little room while other runs share it |

Open or limited in release 2.0: the SRAM timing and power rest on
typical-only views and are estimates; six mutants survive (plan section
12.2); the views carry no clock reconvergence pessimism removal (their
limits are in the integration datasheet, section 13, and the chip's open
items in section 14); the register clock gates of plan section 14.6 are
not made; releases 1.2 and 1.1 are rebuilt and compared by checksum, not
signed off again, since `signoff lock` at their tags fails on the new lock.
The CI time is met on this machine only.

### Release 1.2

**Release 1.2** (tag `v1.2`) was release 1.1's routed
design with a limit of 2 on the QP step between neighboring MBs of a row
(plan sections 6.4 and 13), made as an all-layer ECO on release 1.1's final
database (plan section 13). The ECO's patch, scripts and sign-off
configuration are kept under `eco/`, outside the build and CI, and run at
commit e622f38 (tag `v1.2`). The ECO added 139
cells, removed 30 gates of the old logic, moved or resized no released cell
and routed 424 nets again.

It was **signed off**: `make signoff SIGNOFF_FLAGS='--record -j 10'` on a
clean clone of commit 1013039 with an empty `build/` (clone 2) built
release 1.1 and the ECO in 142 minutes and gave SIGNOFF PASS for `mdu` (28
checks passed) and for `mdu_qpstep` (29 passed), with the own checks of
both passing beside them. The ECO's hand-off views were built and checked
and its release bars passed on clone 1, an earlier clean clone of 05e76a0
with the same build, moved on to commit 1013039 (`runs/eco_qpstep.rst`).
Release 1.1 rebuilds unchanged in both clones: its final netlist has
release 1.1's checksum, and its GDS equals release 1.1's with the stream's
dates masked (`scripts/gds_digest.py`).

Each row names its run (`runs/eco_qpstep.rst`, section 1); clone 1's
`make signoff` gave the same figures as clone 2's.

| Target | Specification | Measured, release 1.2 | Run | State |
|---|---|---|---|---|
| QP step | QP moves at most 2 from the MB before in its row; row starts take the formula's QP | the bench runs `case=qpstep` (steps of up to 31 inside a row, up and down) and `case=qprow` (row starts up to 12 away) pass beside the ten runs of release 1.1 | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Bit-exact decisions | every decision equals the model's | 16 of 16 bench items (12 runs), both netlists in gate simulation (24 of 24) | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Equivalence | the layout's netlist equals the patched RTL's | equiv 6 of 6 and rtl 6 of 6 against the patched netlist | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Frozen layout | ports, pins, pin order, outline, clock tree and placement of release 1.1 kept | 0 changes in each; the 30 removed gates are the only exceptions | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| ECO size (goals) | cells added at most 230, removed at most 30, nets rerouted at most 460 (plan section 13) | 139, 30, 424 | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, control 85.0% | `make signoff --record`, release 1.2, clone 2 (1013039) | closed; the five survivors of release 1.1 remain, listed in the plan, section 12.2 |
| Coverage | 90% of lines and branches | 99.2% lines, 97.5% branches | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Four-state reset | no control output unknown after reset | 5,292 checks, 0 failed | own checks of `make signoff`, release 1.2, clone 2 (1013039) | closed |
| Placed cells | about 50,000 (requirements), beside the locked ceiling of 200,000 | 98,044 placed (no fill or taps) | `make signoff --record`, release 1.2, clone 2 (1013039) | missed, for the reason given in plan section 10, and under the locked ceiling |
| Die area | goal at most 36,150 um2 | 36,142 um2 (135.5 x 266.8 um), unchanged | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +2.5 ps at SS in `func`, worst at `qp_clamped[4]` | `make signoff --record`, release 1.2, clone 2 (1013039) | closed; the margin is thin |
| Hold at FF | at least 5 ps, both modes | +8.15 ps at FF, both modes | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Clock tree | sign-off: clock pin slew 60 ps at TT; project: spread 60 ps, insertion 400 ps at SS | clock items pass; spread 47.6 ps, insertion 364.0 ps at SS (38.7 and 239.7 at FF) | `make signoff --record` and its own checks, release 1.2, clone 2 (1013039) | closed |
| Electrical | Liberty slew limits, a buffer at every port | 13 of 13 items | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| Stall and broadcast nets | positive slack, both corners, every mode | all positive; worst hold 15.9 ps at FF on the broadcast | own checks of `make signoff`, release 1.2, clone 2 (1013039) | closed |
| Outline, keep-out, pin edges | as release 1.1 | floorplan check all passed | own checks of `make signoff`, release 1.2, clone 2 (1013039) | closed |
| Routing layers | M1 to M7 signals, M8 and M9 power | no signal above M7; no router violation, no open or short | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| DRC and LVS | kit deck clean, pins on their nets | DRC 3 of 3 items, LVS 7 of 7 | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| SLVT share | at most 28% of cells | 8.2% (8,017 of 98,044) | own checks of `make signoff`, release 1.2, clone 2 (1013039) | closed |
| Power | (figure only) | 82.55 mW on the workload, 41.0 mW of it in the SRAMs | `make signoff --record`, release 1.2, clone 2 (1013039) | closed; SRAM figures are estimates from typical-only views |
| IR drop | 3% static per rail | VDD 1.27% (8.88 mV), VSS 1.16% (8.10 mV) | `make signoff --record`, release 1.2, clone 2 (1013039) | closed; estimate, as the SRAM power |
| Hand-off views | Liberty with the sign-off derates, earliest and latest arcs | late and early view per corner; view check 284 items PASS after its self-test, largest difference 0.001 ps | `make eco-views` and `make eco-view-check`, release 1.2, clone 1 at 1013039 | closed; SRAM arcs from typical-only views are estimates |
| Own checks on bad inputs | each own check fails on its planted fault | 9 of 9 fault entries, planted in the ECO's database, patched sources and views | release bars of `signoff/mdu_qpstep.toml`, release 1.2, clone 1 at 1013039 | closed |
| Release 1.2 | `signoff run --release` passes, from a clean checkout | SIGNOFF PASS: 31 passed, faults 9 of 9, record 16 of 16 figures | release bars, release 1.2, clone 1 at 1013039, `runs/eco_qpstep.rst` section 6 | closed; released as tag `v1.2` |
| Release 1.1 unchanged | `make` rebuilds release 1.1 | final netlist SHA-256 e7ebf005...; GDS digest without dates 881d8a28... as release 1.1's | `make signoff --record`, release 1.2, clone 2 (1013039) | closed |
| CI time | aim 20 minutes | 672 s (11.2 minutes) on a clean clone of 738b98a, with the ECO's bench and no other run; 842 s on 31efc99 beside an 8-thread sign-off run | CI on a clean clone, `runs/ci.rst` | met on this machine |

Open or limited in release 1.2 were: the SRAM timing and power rest on
typical-only views and are estimates; the setup margin of +2.5 ps at
`qp_clamped[4]` is thin; five mutants survive (plan section 12.2 of that release); the
views carry no clock reconvergence pessimism removal (their limits are in
the integration datasheet, section 13, and the chip's open items in
section 14). The CI time is met on this machine only.

### Release 1.1

Release 1.1 was **signed off**: `make signoff` with `--record`, run on a clean
checkout with an empty `build/`, gave SIGNOFF PASS for `mdu` with 28
checks passed, and every own check passed beside it (run "make signoff
--record, release 1.1", `runs/release.rst` section 6). The clone was made
at commit 9b229f5 and routed there, then moved on to commit 0d85911 for the
final report, the GDS and the sign-off run. No commit between them changes
a flow input, so the final netlist and GDS are those of run "final base",
the frozen RTL of commit 2113a9b. The power and drop checks, which stopped
in release 1.0 on the limits file's `power.macro_mw = 0`, pass with the
specification's 1.5 mW for each SRAM (`runs/power_limit.rst`).

**Release 1.1** (tag `v1.1`) is that build; its figures are kept below. Its release bars
(`signoff run signoff/mdu.toml --release`) passed on the same build at
commit 3f3bd59 with the nine fault entries, its hand-off views carry the
sign-off derates and an early view per corner, and a make on a finished
build does no work. The final netlist and GDS checksums are in
`runs/release.rst`, section 6. Release 1.0 (tag `v1.0`,
commit 385c696) is kept for reference; its figures are those of run
"final base".

Every row below comes from the sign-off run above unless it names
another run. Commit 0d85911 is the checkout of that run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | `make signoff --record`, release 1.1 (0d85911) | closed |
| Bit-exact decisions | every decision equals the model's | 14 of 14 bench items, both netlists in gate simulation (20 of 20) | `make signoff --record`, release 1.1 (0d85911) | closed |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, control 85.0% | `make signoff --record`, release 1.1 (0d85911) | closed; five survivors remain, listed in the plan, section 12.2 |
| Coverage | 90% of lines and branches | 99.4% lines, 98.0% branches | `make signoff --record`, release 1.1 (0d85911) | closed |
| Four-state reset | no control output unknown after reset | 5,292 checks, 0 failed | own checks of `make signoff`, release 1.1 (0d85911) | closed |
| Placed cells | about 50,000 (requirements), beside the locked ceiling of 200,000 | 97,935 placed (no fill or taps) | `make signoff --record`, release 1.1 (0d85911) | missed, for the reason given in plan section 10, and under the locked ceiling |
| Die area | goal at most 36,150 um2 | 36,142 um2 (135.5 x 266.8 um) | `make signoff --record`, release 1.1 (0d85911) | closed |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +5.8 ps at SS in `func` | `make signoff --record`, release 1.1 (0d85911) | closed |
| Hold at FF | at least 5 ps, both modes | +8.15 ps at FF, both modes | `make signoff --record`, release 1.1 (0d85911) | closed |
| Clock tree | sign-off: clock pin slew 60 ps at TT; project: spread 60 ps, insertion 400 ps at SS | clock items pass; spread 47.6 ps, insertion 364.0 ps at SS (38.7 and 239.7 at FF) | `make signoff --record` and its own checks, release 1.1 (0d85911) | closed |
| Electrical | Liberty slew limits, a buffer at every port | 13 of 13 items | `make signoff --record`, release 1.1 (0d85911) | closed; the scan enable's slew is repaired by the post-route ECO stage (`runs/electrical.rst`) |
| Stall and broadcast nets | positive slack, both corners, every mode | all positive; worst hold 15.9 ps at FF on the broadcast | own checks of `make signoff`, release 1.1 (0d85911) | closed |
| Outline | 2:1 upright at 53% | core 131.2 x 262.4 um at 53.4%; sign-off's `utilisation_pct` 56.6% after routing | `make signoff --record` and its own checks, release 1.1 (0d85911) | closed |
| PLL keep-out | 30 x 30 um, no cells, no M1 to M5 | blockage and obstructions in place | floorplan check in the own checks, release 1.1 (0d85911) | closed |
| Pin edges | streams west, decisions and bits east, APB north | placed by edge | floorplan check in the own checks, release 1.1 (0d85911) | closed |
| Routing layers | M1 to M7 signals, M8 and M9 power | no signal above M7; no router violation, no open or short | `make signoff --record`, release 1.1 (0d85911) | closed |
| DRC and LVS | kit deck clean, pins on their nets | DRC 3 of 3 items, LVS 7 of 7 | `make signoff --record`, release 1.1 (0d85911) | closed |
| SLVT share | at most 28% of cells | 8.2% | own checks of `make signoff`, release 1.1 (0d85911) | closed |
| Power | (figure only) | 82.5 mW on the workload, 41.0 mW of it in the SRAMs (Liberty plus 1.5 mW each) | `make signoff --record`, release 1.1 (0d85911) | closed; SRAM figures are estimates from typical-only views |
| IR drop | 3% static per rail | VDD 1.27% (8.88 mV), VSS 1.16% (8.10 mV) | `make signoff --record`, release 1.1 (0d85911) | closed; estimate, as the SRAM power |
| Hand-off views | Liberty with the sign-off derates, earliest and latest arcs | late and early view per corner, each within 0.001 ps of the block's own derated timing; view check 284 items PASS after its self-test | `make views` and `make view-check`, release 1.1 (571f2d3) | closed; SRAM arcs from typical-only views are estimates |
| Own checks on bad inputs | each own check fails on its planted fault | 9 of 9 fault entries | release bars, release 1.1 (3f3bd59) | closed |
| Release 1.1 | `signoff run --release` passes, from a clean checkout | SIGNOFF PASS: 30 passed, record 16 of 16 figures | release bars, release 1.1 (3f3bd59), `runs/release.rst` section 6 | closed; released as tag `v1.1` |
| No work on a finished build | a second `make gds` does nothing | no copy, no merge, 2.7 s | second `make gds` on the release 1.1 build (0d85911) | closed |
| CI time | aim 20 minutes | 730 s (12.2 minutes) on a clean clone of e765456; 1,375 s on 8f97afc on the machine of release 1.0 | CI on a clean clone of e765456, `runs/ci.rst` | met on this machine; the steps are those that took 22.9 minutes on the slower machine of release 1.0, so the aim rests on the machine |

## Using the repository

| Command | Result |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, coverage and mutants, the reset check and `make sim`, beside the flow through placement with early sign-off and the placement, floorplan and SLVT checks |
| `make sim` | builds the bench with its bound checks (freeze, reconstruction, SRAM clock gates) and runs every bench run |
| `make synth`, `make place`, `make cts` | synthesis, floorplan, placement and clock tree in `build/mdu/` |
| `make signoff` | the flow to GDS, then sign-off (`signoff/mdu.toml`) beside the own checks; `SIGNOFF_FLAGS='--record -j 10'` records the figures |
| `make own-checks` | scan shift, four-state reset, stall and broadcast slack, clock report, floorplan and SLVT checks on `build/mdu/final.odb` |
| `make power-estimate` | the workload's power on `build/mdu/place.odb` (or `ESTIMATE_STAGE=cts`), from sign-off's gate-level activity of the placed netlist |
| `make power-analysis` | sign-off's power by group, clock network part and unit, and the workload's register and SRAM port activity |
| `make views` | hand-off views in `build/mdu/views`: GDS, LEF, late and early Liberty at SS and FF, netlist, SPEF at each corner, SDC of each mode |
| `make view-check` | the views against the floorplan and the block's own timing at each corner, after a self-test |
| `make drop-map` | picture of each rail's drop from the pin voltages of sign-off's drop check, `build/drop_map/drop_map.png` |
| `make picture`, `make gate-picture` | the README's picture and `runs/clock_gates.png`, every clock gate with its sinks, from `build/mdu/final.odb` |
| `make layout-compare` | outline, pins, macro places and keep-out of `build/mdu/final.odb` against release 2.0's final database (`LAYOUT_REFERENCE`), after a self-test |
| `python3 scripts/gds_digest.py FILE` | SHA-256 of a GDS stream with its dates set to 0, to compare rebuilds |

Each release is rebuilt from its own commit with an empty `build/`:
`make signoff` at tag `v1.2` (commit e622f38) builds release 1.1 and the
QP step ECO on it and signs off both, and at tag `v1.1` (commit 8cc009a) it
builds and signs off release 1.1. From release 2.0 the machine's lock is
release 2.0's, so at the two older tags `signoff run` fails its lock check;
`make gds` (and `make eco-build` at `v1.2`) rebuild them, and
`runs/release.rst` gives the checksums to compare with. At tag `v2.0`,
`make signoff` builds and signs off release 2.0. Tag `v2.1` (commit
187dd87) rebuilds release 2.1 by `make gds` with the checksums of
`runs/release.rst` section 10. Tag `v2.2` is release 2.2; its flow inputs
are those of commit 38058f4, whose clean build was signed off (section
11).

The tools the project needs are those of the machine image: Verilator,
Yosys with `read_slang`, OpenROAD-flow-scripts with the ASAP7 platform,
Icarus Verilog, Python 3, and the installed sign-off command `signoff`, which
is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: function, schedule, algorithms, floorplan, verification plan |
| `doc/interface.rst` | ports, streams, decision record, registers, resets |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | datasheet for chip integration: outline, pins, supplies, clocks, budgets, resets, scan, hold margin, drop, views |
| `runs/` | table of runs and a record of each run that decided something |
