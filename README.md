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

![Placed cells of the final mdu colored by top-level unit: the register files on the west edge beside the stream intakes, the three SRAMs along the south edge, the reconstruction loop in the middle and the PLL keep-out at the northeast corner](runs/floorplan_units.png)

The picture is the final database of run "final base", drawn by
`make picture` (`scripts/floorplan_picture.tcl` and `.py`): each placed
cell is colored by the top-level unit it belongs to, the macros are dark
and the keep-out is hatched. The data flow runs from the stream intakes on
the west edge through the reconstruction loop to the decision and rate
logic on the east edge.

## Targets and measured results

The design is **signed off**: `make signoff` with `--record`, run on a clean
checkout with an empty `build/`, gave SIGNOFF PASS for `mdu` with 28
checks passed, and every own check passed beside it (run "make signoff
--record, release 1.1", `runs/release.rst` section 6). The clone was made
at commit 9b229f5 and routed there, then moved on to commit 0d85911 for the
final report, the GDS and the sign-off run. No commit between them changes
a flow input, so the final netlist and GDS are those of run "final base",
the frozen RTL of commit 2113a9b. The power and drop checks, which stopped
in release 1.0 on the limits file's `power.macro_mw = 0`, pass with the
specification's 1.5 mW for each SRAM (`runs/power_limit.rst`).

**Release 1.1** (tag `v1.1`) is that build. Its release bars
(`signoff run signoff/mdu.toml --release`) passed on the same build at
commit 3f3bd59 with the nine fault entries, its hand-off views carry the
sign-off derates and an early view per corner, and a make on a finished
build does no work. The final netlist and GDS checksums are in
`runs/release.rst`, section 6. Release 1.0 (tag `v1.0`,
commit 385c696) is kept for reference; its figures are those of run
"final base".

A functional change, a limit of 2 on the QP step between neighboring MBs
of a row (plan sections 6.4 and 13), is being made as an ECO on release
1.1 for release 1.2. Its patch (`eco/qpstep.patch`) passes its own bench of
twelve runs at 480 cycles per MB, and a first trial of its layout stage
(plan section 11.6) put 139 cells into the released layout with setup
+2.5 ps and hold +8.15 ps at sign-off. A full sign-off run of that trial
passed 29 checks, frozen, equiv, bench, power and drop among them, and
failed only `record`, which has no row for the ECO until a recording run
(`runs/eco_qpstep.rst`). The ECO is not signed off, release 1.2 is not
made, and `make signoff` does not build it yet.

Every row below comes from the sign-off run above unless it names
another run. Commit 0d85911 is the checkout of that run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | `make signoff --record`, release 1.1 (0d85911) | closed |
| Bit-exact decisions | every decision equals the model's | 14 of 14 bench items, both netlists in gate simulation (20 of 20) | `make signoff --record`, release 1.1 (0d85911) | closed |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, control 85.0% | `make signoff --record`, release 1.1 (0d85911) | closed; five survivors remain, listed in the plan, section 12.2 |
| Coverage | 90% of lines and branches | 99.4% lines, 98.0% branches | `make signoff --record`, release 1.1 (0d85911) | closed |
| Four-state reset | no control output unknown after reset | 5,292 checks, 0 failed | own checks of `make signoff`, release 1.1 (0d85911) | closed |
| Placed cells | ceiling 200,000 | 97,935 placed (no fill or taps) | `make signoff --record`, release 1.1 (0d85911) | closed |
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
| `make sim` | builds the bench with Verilator and runs every bench run |
| `make synth`, `make place` | synthesis, floorplan and placement in `build/mdu/` |
| `make signoff` | every stage to GDS, then the project's own checks beside the full sign-off (`SIGNOFF_FLAGS='--record -j 12'` records) |
| `make own-checks` | scan shift, four-state reset, stall and broadcast slack, clock report, floorplan and SLVT checks on `build/mdu/final.odb` |
| `make views` | hand-off views in `build/mdu/views`: GDS, LEF, late and early Liberty at SS and FF, netlist, SPEF at each corner, SDC of each mode |
| `make view-check` | the views against the floorplan and the block's own timing at each corner, after a self-test |
| `make drop-map` | picture of each rail's drop from the pin voltages of sign-off's drop check, `build/drop_map/drop_map.png` |
| `make eco-src`, `make eco-sim` | the QP step ECO's patched sources in `build/eco/src`, and its bench |
| `make eco-layout` | the QP step ECO on `build/mdu/final.odb`, to `build/mdu/qpstep/final.{odb,v,gds}` |
| `make picture` | the README's picture from `build/mdu/final.odb` |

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
