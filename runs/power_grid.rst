.. ---------------------------------------------------------------------------
.. power_grid.rst  Static drop at the register files and the macro grids
.. ---------------------------------------------------------------------------

=========================================
Run record: static drop and macro grids
=========================================

1. Failure
==========

The first full sign-off on run "final f10b" failed ``ir`` at the west
register files:

::

    FAIL  ir           0 of 2 items passed, 2087 s
          fail drop/VDD: 5.4607 % (at most 3), 38.2 mV at u_src_buf1.u_macro (23.34, 222.672)
          fail drop/VSS: 4.675 % (at most 3), 32.7 mV at u_src_buf1.u_macro (23.34, 222.672)

That check took each SRAM at its Liberty power plus 1.5 mW. The limits now
take the Liberty power alone (5.5 mW for a register file, 2.8 mW for a
256x128 SRAM, from the power check's instance list), which by itself does
not close the item.

2. Diagnosis
============

The drop was read from OpenROAD's ``analyze_power_grid`` on the routed
database of "final f10b", with the kit's layer and via resistances, each
instance at its power from sign-off's instance list, and the M9 block pins
as sources. With the 1.5 mW added it gave 5.46% on VDD, the sign-off
figure, and without it 4.36% on VDD and 3.73% on VSS. The worst points are
the register files' own pins and the cells around them, x 0 to 30 um and
y 200 to 240 um, at 3 to 4.4%. Away from the register files the drop stays
under 1.5%.

A register file draws 7.9 mA from 8.4 um by 28 or 33.6 um, ten times the
core's density. Its supply pins are M4 bars across its width. The core grid
crossed each register file with one M5 strap of 0.12 um per net (3.9
ohm/um), and M6 and M7 only every 10.8 and 21.6 um, so the current ran
along the M5 strap and the M4 bars to the few places where they met the
upper straps.

3. Fix
======

``flow/pdn.tcl`` gives each register file a macro grid over its outline,
M5 straps at 1.08 um pitch and M6 straps at 2.16 um pitch, cut to the M4
bars, to each other and to the core's M7. The 256x128 SRAMs get M5 straps
at 2.7 um. M8 and M9 go from 21.6 to 10.8 um pitch, which costs no signal
track because signals stop at M7. Plan section 11.3 derives the widths,
pitches and the tracks taken.

The same analysis, with the grid rebuilt on the routed database of
"final f10b", gave:

================================= =========== ===========
Grid                              VDD drop    VSS drop
================================= =========== ===========
Stock grid, 1.5 mW added          5.46%       not run
Stock grid                        4.36%       3.73%
Macro grids, M7 to M9 at 10.8 um  0.92%       not run
Macro grids, M8 and M9 at 10.8 um 1.14%       not run
================================= =========== ===========

The last row is the committed grid. Halving the M7 pitch as well gained
only 0.2 points for 6% of the M7 tracks, so M7 stays at 21.6 um. On the
global-route database of flow variant f13, which carries the committed
grid and a new placement, the same analysis read 1.14% on VDD (94 new
cells without a power figure).

pdngen warns 327 times (PDN-0110) that it put no cut between M4 and M5 at
the east edge of the 256x128 SRAMs, where one strap of their grid overlaps
only the last 0.04 um of each supply bar. The other straps of the grid cut
every bar.

4. Result
=========

The grid of section 3 went into run "final base". Sign-off's ``ir`` check
could not judge it. The locked limits now give each SRAM
``power.macro_mw = 0``, so that the analysis takes the SRAMs at their
Liberty power alone, and the sign-off command refuses that value before it
starts, in the power check and in the drop check alike:

::

    OPEN  ir           0 of 1 items passed, 1560 s
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

Both stood in the pending list with a ``tool:`` reason, which was wrong:
the refusal was of a limit that adds no SRAM power, the limits file's
mistake rather than a fault of the command. With 1.5 mW for each SRAM
both checks pass (run record "SRAM power in sign-off"). The power check
writes its instance list before it stops: 72.0 mW on the workload, each
256x128 SRAM at 2.8 mW and each register file at 5.5 mW.

``scripts/ir_drop.tcl`` (``make ir-drop``) is the own check that stands in.
It sets every instance's power from that list with
``set_pdnsim_inst_power`` and runs ``analyze_power_grid`` on each rail with
the M9 pins as sources. Its first version read drops above the supply on
the final database of run "final base":

::

    instances 231184 listed at 72.05 mW, 0 in the database without a figure
    drop VDD  197.517% 1382.6 mV at clkload703 (32.5080, 214.1100), over
    drop VSS  180.815% 1265.7 mV at _149798_ (130.4910, 192.2400), over
    IR DROP FAIL

5. Cause of the stand-in's fault
================================

The analysis was run again on the placed database of the same run, each
time on VDD alone, with the same grid, sources and layer resistances. The
table gives the worst drop.

=========================================== ================ ============
Load                                        Libraries read   VDD drop
=========================================== ================ ============
Every instance at 0 W                       cells            78.06%
Macros at 5 mW, cells at 1 nW               cells            78.09%
Macros at 50 mW, cells at 10 nW             cells            78.35%
Every instance at 0 W, layer R / 1000       cells            0.08%
Every instance at 0 W, activity 0           cells            8.95%
Every instance at 0 W                       units only       0.00%
Macros at 5 mW, cells at 1 nW               units only       0.81%
Macros at 50 mW, cells at 10 nW             units only       8.11%
=========================================== ================ ============

With the cell libraries loaded, the drop follows the resistance but hardly
the power that was set, and it falls when the default switching activity
is set to zero. ``analyze_power_grid`` adds each cell's own Liberty power,
at the tool's default activity, to the power that ``set_pdnsim_inst_power`` gives it. With every instance
set to 0 W, the current file of the first row still gave 3.79 A through the
M8 to M9 vias. The stand-in
now reads a library that holds only the units, so that the instance list
alone loads the grid, and the drop is zero at no load and linear in the
load, as the last three rows show. The layer and via values of the
platform are read in kohm as before.

6. Result
=========

On the final database of run "final base", with the power check's instance
list of its sign-off run:

::

    instances 231184 listed at 72.05 mW, 0 in the database without a figure
    drop VDD   1.261%  8.83 mV at clkbuf_leaf_29_clk (31.5900, 216.8100), 231184 points, ok
    drop VSS   1.156%  8.09 mV at clkbuf_0_u_sched.clk_clone80 (32.2380, 217.0800), 231184 points, ok
    IR DROP PASS

Both rails meet the 3% limit with more than half of it to spare. The worst
points are the clock buffers between the two pairs of west register
files, where the old grid had read 5.5%. The self-test, which triples
every instance's power, fails as intended:

::

    instances 231184 listed at 216.14 mW, 0 in the database without a figure
    drop VDD   3.783% 26.48 mV at clkbuf_leaf_29_clk (31.5900, 216.8100), 231184 points, over
    drop VSS   3.468% 24.28 mV at clkbuf_0_u_sched.clk_clone80 (32.2380, 217.0800), 231184 points, over
    IR DROP SELF-TEST PASS

The map (``runs/drop_map.png``, made by ``scripts/drop_map.py`` from the
two voltage files) shows VDD on the left and VSS on the right, each pin's
drop in 1 um bins, from blue at no drop through green and yellow to red at
the 3% limit. The scale bar below has ticks at 0, 1, 2 and 3%. The macros
and the keep-out are white.

The figure came from the project's own analysis. Since the locked limits
give each SRAM 1.5 mW, sign-off's own ``ir`` check runs and reads 1.27% on
VDD and 1.16% on VSS on the same netlist, and the map is drawn from its pin
voltages. The own analysis is retired (run record "SRAM power in
sign-off").
