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

![Placed mdu at the frozen RTL: SRAMs along the south edge, register files on the west edge, PLL keep-out at the northeast corner](runs/place_frozen.png)

The picture is the placed database of the frozen RTL (89,897 cells), made by
`make place FLOW_VARIANT=frozen` at commit 3cd4807 with the same count as run
"shared loop placement", and drawn by `scripts/layout_picture.py`.

## Targets and measured results

The design is **not signed off** and has not been routed. The RTL is frozen
at commit 2113a9b (specification, section 12.4). The trial netlist, one RTL
change before the freeze, went through the clock tree and global routing,
and detailed routing was stopped in its second iteration
(`runs/trial_route.rst`), so no GDS and no full `signoff run` exist yet.
The table gives each target of the specification against the latest
measured figure, with the run and the commit that made it. Open items with
their figures stand in `signoff/pending`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | at most 480 cycles per MB (`mb_cycles`) | 480 | `make test` on a clean clone, 0dd0354 | closed |
| Bit-exact decisions | every decision equals the model's | 13 of 13 bench items pass | `make test` on a clean clone, 0dd0354 | closed |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, control 75.0% | `make test` on a clean clone, 0dd0354 | closed |
| Coverage | 90% of lines and branches, in CI | 99.4% lines, 98.0% branches | `make test` on a clean clone, 0dd0354 | closed |
| Four-state reset | no control output unknown after reset | 5,292 checks, 0 failed | `make reset-x` in `make test`, 0dd0354 | closed |
| Placed cells | about 50,000; ceiling 100,000 | 89,897 placed, 104,191 after the clock tree and hold repair (frozen RTL) | shared loop placement, 0dd0354; shared loop clock tree, 3cd4807 | open: 4.2% above the ceiling |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | worst slack +6.4 ps placed, ideal clocks (frozen RTL); WNS -7.8 ps at global route (trial netlist) | shared loop placement, 0dd0354; global route, df568c5 | open: not routed |
| Hold at FF | met | +20.0 ps at global route, flow's estimate (trial netlist) | global route, df568c5 | open: not routed |
| Clock tree | project: spread 60 ps, insertion 400 ps at SS | spread 80.5 ps, insertion 497.4 ps at SS; 44.8 ps at FF (frozen RTL) | `scripts/clock_report.tcl` on shared loop clock tree, 3cd4807 | open |
| Stall and broadcast nets | positive slack, both corners, every mode | setup +7.7 and +10.7 ps at SS; hold -3.0 ps at FF on a scan input | `scripts/net_slack.tcl` on clock tree, df568c5 | open: placement parasitics |
| Outline | 2:1 upright at 53% | die 135.5 x 266.8 um, 53% utilization (frozen RTL) | shared loop placement, 0dd0354 | closed at placement |
| PLL keep-out | 30 x 30 um, no cells, no M1 to M5 | blockage and obstructions in place | floorplan check in `make test`, 0dd0354 | closed at placement |
| Pin edges | streams west, decisions and bits east, APB north | placed by edge | floorplan check in `make test`, 0dd0354 | closed at placement |
| Routing layers | M1 to M7 signals, M8 and M9 power | no signal above M7 at global route | global route, df568c5 | open: not routed |
| SLVT share | at most 28% of cells | 5.0% (frozen RTL) | `make check-vt` in `make test`, 0dd0354 | closed at placement |
| IR drop | 3% static per rail | not measured | none | open |
| Sign-off | SIGNOFF PASS in both modes at both corners | on the trial netlist's tree database, every check of the function and logic groups passes but `rtl`, whose netlist predates the RTL freeze; no full run | `signoff --only function,logic`, df568c5 | open |

## Using the repository

| Command | Result |
|---|---|
| `make test` | the CI test: sign-off of lock, design and bench, flow through global placement, early sign-off, floorplan check |
| `make sim` | builds the bench with Verilator and runs every bench run |
| `make synth`, `make place` | synthesis, floorplan and placement in `build/mdu/` |
| `make signoff` | every stage to GDS, then the project's own checks and the full sign-off |
| `make own-checks` | scan shift, four-state reset, stall and broadcast slack, clock report, floorplan and SLVT checks on `build/mdu/final.odb` |
| `make views` | hand-off views in `build/mdu/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |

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
