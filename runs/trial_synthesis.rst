.. ---------------------------------------------------------------------------
.. trial_synthesis.rst  Cell counts at two and three lanes
.. ---------------------------------------------------------------------------

=========================================
Run record: trial synthesis and LANES
=========================================

1. Run
======

``make cells`` synthesized the full RTL (commit debce55 contents of ``rtl/``)
twice in the project flow (ORFS Yosys with ABC's speed script, no adder map,
LVT first with SLVT allowed, macros as black boxes), at ``LANES`` = 2 and 3.
The counts come from the flow's ``synth_stat.txt``, written by the
Makefile's ``cells`` target into ``build/flow/cells.txt``.

2. Result
=========

The table below gives the synthesized standard cells. Area excludes the
seven macros (5,244 um2).

====== ======== ======= =========== ==========
LANES  Cells    Flops   Area (um2)  SLVT cells
====== ======== ======= =========== ==========
2      117,579  14,906  15,377      9.0%
3      122,249  15,384  16,013      11.4%
====== ======== ======= =========== ==========

Scan replaces every flop by its scan twin without adding cells. The clock
tree, hold buffers on the SRAM inputs and timing repair are expected to add
8 to 12%, so the placed design will hold about 130,000 cells at ``LANES`` = 2.

3. Diagnosis
============

The plan estimated 52,500 cells before the clock tree and repair. The
design is 2.2 times that. A unit-by-unit Yosys count (generic cells, before
mapping) shows where:

============================================ ========
Unit                                         Cells
============================================ ========
Reconstruction loop (``mdu_recon``)          82,100
 - quantizer, 16 multipliers 16x14           29,400
 - inverse transform                         9,800
 - dequantizer                               9,100
 - intra 4x4 predictor                       6,500
 - intra 4x4 SATD lane                       5,200
 - intra 16x16 DC Hadamard                   5,000
 - forward transforms                        4,300
Two SATD lanes for intra 16x16 and inter     10,400
Intra 16x16 predictor                        5,500
Decision                                     4,500
Sequencer                                    3,800
============================================ ========

The loop is four times its estimate of 20,000 cells. Its 16 quantization
multipliers alone take as much as the whole estimate. ASAP7's small cells
give about 1,800 cells for one 16x14 multiplier.

4. Decision
===========

``LANES`` is set to 2, the count nearest to the planned size. Every lane
count gives 480 cycles per MB (specification section 3.2), so the choice
costs no throughput. The cell count stays open: the placed design will be
above the ceiling of 100,000 cells in the locked limits. Halving the
quantizer would need the multiplies shared over two cycles, which the
loop's 2 cycles of margin and the tail's one-block-a-cycle feed do not
allow at one intra 4x4 lane. It was not attempted in this run.
