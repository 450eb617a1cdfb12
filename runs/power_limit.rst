.. ---------------------------------------------------------------------------
.. power_limit.rst  Run record: SRAM power limit and the power and drop checks
.. ---------------------------------------------------------------------------

==================================
Run record: SRAM power in sign-off
==================================

1. Old limit
============

Until release 1.0 the locked limits gave each SRAM ``power.macro_mw = 0``,
on the reading that the drop analysis takes every SRAM at its Liberty power
on the workload, which is above the 1.5 mW per SRAM that the specification
assumes. Sign-off stopped both checks before their figures, on every run
from run "final base" to the clean checkout of 385c696:

::

    OPEN  power        0 of 1 items passed, 1560 s
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The project took the refusal for a fault of the command and kept both
checks open under ``tool:`` rows, with an own drop analysis in place of
the drop check. That reading was wrong. The command's help says that
``macro_mw`` is added to each instance of the macro, so a value of 0 adds
nothing, and the refusal is of a limit that loads no SRAM with the power
that the specification assumes. The mistake was the limits file's, and
the two ``tool:`` reasons were not true.

2. New limit
============

The locked limits now give each of the three SRAM types
``power.macro_mw = 1.5``, which the power check adds to each instance's
Liberty power on the workload. Nothing else in the lock changed, and the
design did not change. The analysed power of each SRAM follows:

=================== ======================== ========== ======== ==========
Macro               Instances                Liberty,   Added    Analysed
                                             workload   (mW)     (mW)
                                             (mW)
=================== ======================== ========== ======== ==========
fakeram_256x128     u_line_buf, u_map0,      2.82       1.5      4.32
                    u_map1
fakeregfile_64x64   u_src_buf0, u_src_buf1   5.51       1.5      7.01
fakeregfile_128x64  u_pred_buf0, u_pred_buf1 5.51       1.5      7.01
=================== ======================== ========== ======== ==========

The Liberty figures are those of the power check's instance list
(``power/instances.tsv``), which lists each macro at its Liberty power
alone. The SRAM views are typical only, so every SRAM figure is an
estimate.

3. Run
======

A clean clone of 9b229f5 with an empty ``build/`` was built to the routed
database, moved to commit 0d85911 (the new lock, the Makefile's file rules,
no change to any flow input) and finished by
``make signoff SIGNOFF_FLAGS='--record -j 12'`` in 1,462 s, final report
and GDS merge included. Both checks ran:

::

    PASS  power        4 of 4 items passed, 725 s
    PASS  ir           2 of 2 items passed, 1116 s
    SIGNOFF PASS mdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after the change of limit are given below. Before,
sign-off gave no figure, and the drop is that of the own analysis.

================== ============================== ==============================
Figure             Release 1.0 (run "final base") Release 1.1 (clean checkout)
================== ============================== ==============================
Block power        72.0 mW, instance list only    82.5 mW (``power_mw``)
SRAM power         30.5 mW, Liberty               41.0 mW (``macro_power_mw``)
VDD drop           1.26%, own analysis            1.27% (8.88 mV)
VSS drop           1.16%, own analysis            1.16% (8.10 mV)
power, ir checks   stopped, ``tool:`` rows        PASS
================== ============================== ==============================

The worst points are where the own analysis found them: a clock leaf
buffer at (31.6, 216.8) um on VDD and a clock buffer at (32.2, 217.1) um on
VSS, between the two pairs of west register files. The 10.5 mW added to the
seven SRAMs moves the worst drop by 0.01 point.

4. Follow-up
============

The two pending rows are removed. ``scripts/ir_drop.tcl`` and
``make ir-drop`` are retired: with sign-off's drop check running, an own
analysis of the same grid would be a second checker of a sign-off figure.
The drop map stays as a picture only: ``make drop-map`` draws
``runs/drop_map.png`` from the pin voltages that sign-off's drop check
writes (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``).
