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

![Placed mdu at two lanes: SRAMs along the south edge, register files on the west edge, PLL keep-out at the northeast corner](runs/place_lanes2.png)

The picture is the placed database of run "placement lanes 2" (commit
9f47ead), drawn by `scripts/layout_picture.py`.

## Targets and measured results

The design is **not signed off**. It has been placed but not yet routed,
and no full `signoff run` has been made. The table gives each target of the
specification against the latest measured figure, with the run and the
commit that made it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | bench `test=workload`, 3c682b0 | closed |
| Bit-exact decisions | every decision equals the model's | 9 of 9 bench runs pass | `signoff --only bench`, debce55 | closed |
| Mutants | 85% of 30, 70% of 20 in control | passed | `signoff --only mutants`, debce55 | closed |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage`, debce55 | closed |
| Placed cells | about 50,000; ceiling 100,000 | 115,850 placed, 117,579 synthesized | placement lanes 2, 9f47ead | open: 2.3 times the plan |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | WNS -40.7 ps placed, ideal clocks | placement lanes 2, 9f47ead | open: within 5%, no tree yet |
| Hold at FF | met | not measured | none | open |
| Outline | 2:1 upright at 53% | 142.9 x 285.9 um at 53.0% | placement lanes 2, 9f47ead | closed at placement |
| PLL keep-out | 30 x 30 um, no cells, no M1 to M5 | blockage and obstructions in place | floorplan check, 9f47ead | closed at placement |
| Pin edges | streams west, decisions and bits east, APB north | placed by edge | floorplan check, 9f47ead | closed at placement |
| Routing layers | M1 to M7 signals, M8 and M9 power | set in the flow | not routed | open |
| SLVT share | at most 28% of cells | 5.1% | placement lanes 2, 9f47ead | closed at placement |
| IR drop | 3% static per rail | not measured | none | open |
| Stall and broadcast nets | positive slack, both corners, every mode | not measured | none | open |
| Sign-off | SIGNOFF PASS in both modes at both corners | `--only lock,design,bench,coverage,mutants` and `--early` pass | debce55 | open |


## Using the repository

| Command | Result |
|---|---|
| `make test` | the CI test: sign-off of lock, design and bench, flow through global placement, early sign-off, floorplan check |
| `make sim` | builds the bench with Verilator and runs every bench run |
| `make synth`, `make place` | synthesis, floorplan and placement in `build/mdu/` |
| `make signoff` | every stage to GDS, then the full sign-off and the project's own checks |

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
| `runs/` | table of runs and a record of each run that decided something |
