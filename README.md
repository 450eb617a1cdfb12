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

The design is **not signed off**. Run "final base" took the frozen RTL
(commit 2113a9b, plan section 12.4) from a clean checkout to GDS, and its
full `signoff run` passed 26 checks, timing, electrical, clocks, DRC and LVS
among them, with `power` and `ir` open (`runs/signoff_base.rst`). Both stop
because the command refuses the locked `power.macro_mw = 0`, and stand in
`signoff/pending` with a `tool:` reason. The own drop check that stands in
for `ir` reads 1.26% on VDD and 1.16% on VSS on the final database, within
the 3% limit (`runs/power_grid.rst`, with the drop map
`runs/drop_map.png`). The table gives each target against the figure of
run "final base", whose flow inputs are those of commit 03f7a20 (the commits
of runs are in `runs/README.rst`). A clean checkout of commit 385c696
with an empty `build/` rebuilt the same final netlist, byte for byte, in
one pass of 3 hours 40 minutes.
Its release bars (`signoff run signoff/mdu.toml --release`) passed 28
checks, the nine fault entries of the own checks among them, and failed
`power` and `ir`, the two `tool:` rows, because the release bars admit no
open item.

**Release 1.0 is commit 385c696** (tag `v1.0`), the build of that clean
checkout: every check but `power` and `ir` passes, and those two stay open
because the command refuses the locked limit, not because of the design.
They were run a fourth time on 2026-12-22 and stopped the same way
(`runs/release.rst`, section 5). Later commits change only documents, run
records and the reasons of the pending list.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | full sign-off of "final base" (03f7a20) | closed |
| Bit-exact decisions | every decision equals the model's | 14 of 14 bench items, both netlists in gate simulation (20 of 20) | full sign-off of "final base" (03f7a20) | closed |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, control 85.0% | full sign-off of "final base" (03f7a20) | closed; five survivors listed in the plan, section 12.2 |
| Coverage | 90% of lines and branches, in CI | 99.4% lines, 98.0% branches | full sign-off of "final base" (03f7a20) | closed |
| Bench blind spots | (project) | seven bound checks pass in every run of `make sim`, each failed once on its own RTL edit | `make sim`, CI rehearsal on ef811f4 | closed, outside sign-off's bench |
| Four-state reset | no control output unknown after reset | 5,292 checks, 0 failed | `make own-checks` on "final base" (03f7a20) | closed |
| Placed cells | ceiling 200,000 | 97,935 placed (no fill or taps) | full sign-off of "final base" (03f7a20) | closed |
| Die area | goal at most 36,150 um2 | 36,142 um2 (135.5 x 266.8 um) | full sign-off of "final base" (03f7a20) | closed |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +5.8 ps at SS in `func` | full sign-off of "final base" (03f7a20) | closed |
| Hold at FF | at least 5 ps, both modes | +8.2 ps at FF, both modes | full sign-off of "final base" (03f7a20) | closed |
| Clock tree | sign-off: clock pin slew 60 ps at TT; project: spread 60 ps, insertion 400 ps at SS | clock items pass; spread 47.6 ps, insertion 364.0 ps at SS (38.7 and 239.7 at FF) | full sign-off and `make own-checks` on "final base" (03f7a20) | closed |
| Electrical | Liberty slew limits, a buffer at every port | 13 of 13 items | full sign-off of "final base" (03f7a20) | closed; the scan enable's slew is repaired by the ECO stage, and the tree stage's own margin waits for the next run (`runs/electrical.rst`) |
| Stall and broadcast nets | positive slack, both corners, every mode | all positive; worst hold 15.9 ps at FF on the broadcast | `make own-checks` on "final base" (03f7a20) | closed |
| Outline | 2:1 upright at 53% | core 131.2 x 262.4 um at 52.9%; 56.1% after routing (cells and macros; sign-off's `utilisation_pct` reads 56.6%) | `make own-checks` on "final base" (03f7a20); release bars 3 (385c696) for sign-off's figure | closed |
| PLL keep-out | 30 x 30 um, no cells, no M1 to M5 | blockage and obstructions in place | floorplan check in `make own-checks` on "final base" (03f7a20) | closed |
| Pin edges | streams west, decisions and bits east, APB north | placed by edge | floorplan check in `make own-checks` on "final base" (03f7a20) | closed |
| Routing layers | M1 to M7 signals, M8 and M9 power | no signal above M7; no router violation, no open or short | full sign-off of "final base" (03f7a20) | closed |
| DRC and LVS | kit deck clean, pins on their nets | 0 violations on 76 of 378 windows; LVS 7 of 7 | full sign-off of "final base" (03f7a20) | closed |
| SLVT share | at most 28% of cells | 8.2% | `make own-checks` on "final base" (03f7a20) | closed |
| IR drop | 3% static per rail | VDD 1.26% (8.8 mV), VSS 1.16% (8.1 mV) by the own stand-in; sign-off's check stops on the locked `power.macro_mw = 0` | `make ir-drop` (scripts of 264450b) on "final base" (03f7a20) | stand-in passes; sign-off check open (`tool:` row) |
| Power | (figure only) | 72.0 mW on the workload, SRAMs at their Liberty power | instance list of the power check, "final base" (03f7a20) | figure; the check itself stops (`tool:` row) |
| CI time | aim 20 minutes | 1,375 s on a clean clone of 8f97afc, machine idle (1,779 s on b27e3af) | CI on a clean clone of 8f97afc, `runs/ci.rst` | open: 23 minutes against 20, set by synthesis and placement in series |
| Own checks on bad inputs | each own check fails on its planted fault | 9 of 9 fault entries | release bars 3, clean checkout of 385c696 | closed |
| Release 1.0 | `signoff run --release` passes, from a clean checkout | SIGNOFF FAIL: 28 passed; `power` and `ir` fail on the locked `power.macro_mw = 0` | release bars 3, clean checkout of 385c696 with an empty `build/`, `runs/release.rst` | released as 385c696, tag `v1.0`; not signed off: `power` and `ir` open (`tool:` rows) |
| Sign-off | SIGNOFF PASS in both modes at both corners | SIGNOFF OPEN: 26 passed; `power` and `ir` open under `tool:` rows | full sign-off of "final base" (03f7a20) and `make signoff` from a clean checkout of 385c696, `runs/signoff.csv` | open |

## Using the repository

| Command | Result |
|---|---|
| `make test` | the CI test: sign-off of lock, design, bench, coverage and mutants, the reset check and `make sim`, beside the flow through placement with early sign-off and the placement, floorplan and SLVT checks |
| `make sim` | builds the bench with Verilator and runs every bench run |
| `make synth`, `make place` | synthesis, floorplan and placement in `build/mdu/` |
| `make signoff` | every stage to GDS, then the project's own checks beside the full sign-off, then `make ir-drop` (`SIGNOFF_FLAGS='--record -j 10'` records) |
| `make own-checks` | scan shift, four-state reset, stall and broadcast slack, clock report, floorplan and SLVT checks on `build/mdu/final.odb` |
| `make views` | hand-off views in `build/mdu/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF at each corner, SDC of each mode |
| `make view-check` | the views against the floorplan and the block's own timing at each corner, after a self-test |
| `make ir-drop` | static drop of VDD and VSS from the power check's instance list, after a self-test, and the drop map `build/own_ir/drop_map.png`; run by `make signoff` after the sign-off command |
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
