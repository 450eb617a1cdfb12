.. ---------------------------------------------------------------------------
.. signoff_base.rst  Full sign-off of run final base
.. ---------------------------------------------------------------------------

=====================================
Run record: full sign-off, final base
=====================================

1. Run
======

Run "final base" was built from a clean clone of commit a4ec9c9 with an
empty ``build/`` by ``make signoff SIGNOFF_FLAGS="--record -j 12"``:
synthesis 5 minutes, floorplan and placement about 15, the tree stage 9, global routing 12
and detailed routing 2 hours 20 minutes, with no router violation after
seven iterations. The fill stage's ECO, the finishing stages and the GDS
were then run again twice, as the run record "post-route ECO stage" gives,
and the sign-off command and ``make own-checks`` were started side by side
on the final database: ``signoff run signoff/mdu.toml --record -j 11``, 34
minutes. The verdict:

::

    SIGNOFF OPEN mdu (not signed off): 26 passed; open: power, ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Passed
=========

Every check but ``power`` and ``ir`` passed, the clock and electrical
checks included. Sign-off's slack figures are given below in ns:

====== ======= ======== =======
Mode   Corner  Setup    Hold
====== ======= ======== =======
func   SS      0.0058   0.0292
func   TT      0.1077   0.0165
func   FF      0.1547   0.0082
shift  SS      6.4266   0.0292
shift  TT      6.5596   0.0165
shift  FF      6.6265   0.0082
====== ======= ======== =======

Hold at FF is +8.2 ps in both modes, above the 5 ps that the block must
leave to the top. The other figures of the run are 480 cycles per MB, 14 of
14 bench items, gate simulation 20 of 20, 99.4% of lines and 98.0% of
branches, mutants 93.3% (85.0% in control), 97,935 placed cells on a die of
36,142 um2 (goal at most 36,150), 56.6% utilization, no router violation,
and no violation of the kit's deck on the 76 windows it ran on.
``runs/signoff.csv`` holds the recorded figures.

3. Open
=======

::

    OPEN  ir           0 of 1 items passed, 1560 s
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  power        0 of 1 items passed, 1560 s
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The locked limits gave each SRAM ``power.macro_mw = 0`` and the command
refused the value, so both checks stopped before their figures. They stood
in the pending list with a ``tool:`` reason. That reason was wrong: the
value adds nothing to the SRAMs' power, and the refusal was of the limits
file's mistake, not a fault of the command. With 1.5 mW for each SRAM both
checks pass on the same final netlist, at 82.5 mW and a drop of 1.27%
(run record "SRAM power in sign-off").

4. Own checks
=============

``make own-checks`` on the same database passed every script, each after
failing on its broken input: all eight chains shift through (13,005
flops), 5,292 reset checks with none unknown, the stall and broadcast nets
positive at SS and FF in both modes (worst hold 15.9 ps at FF on the
broadcast), the clock tree at 47.6 ps of spread and 364.0 ps of insertion
at SS against 60 and 400, the floorplan check, and 8.2% SLVT cells against
28%. ``make ir-drop`` failed (section 3).

5. Not run
==========

The release run with the fault entries had not been made at the time of
this run, so no fault entry was judged by it. The release bars came later
and passed 9 of 9 fault entries (run record "release bars"). The kit's
deck ran on 76 of the die's 378 windows, as the command chooses by
default.
