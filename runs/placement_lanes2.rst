.. ---------------------------------------------------------------------------
.. placement_lanes2.rst  Placed timing of the full design at two lanes
.. ---------------------------------------------------------------------------

======================================
Run record: placement at LANES = 2
======================================

1. Run
======

``make place LANES=2 FLOW_VARIANT=lanes2 NUM_CORES=6`` on the RTL of commit
debce55, repeated from a clean clone of commit 9f47ead by the CI command
(``make test``, 8 threads), which gave the same figures to the cell: synthesis, the outline
sized from the scan netlist, macro placement by script, pins by edge, the
PLL keep-out, taps, the power grid, scan flop replacement, global placement
with scan stitching, repair of slew and capacitance, and detailed placement.
Timing is the flow's own report at the slow corner (SS, 0.63 V, 100 C) in
``func``, with scan flops, the four clock gates, 5% derates, 10% on the
SRAMs and 30 ps of setup uncertainty, and ideal clocks.

2. Result
=========

The figures below come from ``3_detailed_place.rpt`` and a count of the
placed database.

=========================== ============================
Figure                      Value
=========================== ============================
Core                        142.9 x 285.9 um (53.0%)
Placed cells                115,850, plus 5,888 taps
Scan flops                  14,917 in 8 chains
SLVT cells                  5.1%
Setup WNS, TNS              -40.7 ps, -184 ps
Hold WNS (before repair)    -14.7 ps, an SRAM write input
Slew, capacitance           no violation
=========================== ============================

The worst setup path runs inside the reconstruction loop's inverse
transform, from the register that selects the pass to the register of the
prediction pair:

::

    Startpoint: u_recon.inverse_kind[1]$_DFF_P_
    Endpoint: u_recon.u_inv.pred_pair[78]$_DFF_P_
                            970.00 ^ u_recon.u_inv.pred_pair[78]$_DFF_P_/CLK
                  -41.10    928.90   library setup time
                           -969.57   data arrival time
                            -40.68   slack (VIOLATED)

The path is an adder chain of majority cells behind a select that fans out
to the whole stage. The same run at three lanes (commit debce55) ended at
-28.2 ps, on the loop's cost-and-minimum stage
(``u_recon.neighbor_mpm[3]`` to ``u_recon.entry_coefficient[110]``).

3. Diagnosis and next step
==========================

Both misses lie in the reconstruction loop, within 5% of the period, and
the clock tree has not yet been built, so no RTL change was made for them.
The inverse transform's select is a high-fanout register that can be
duplicated per stage, and the cost-and-minimum cycle can take one of the
loop's two cycles of margin. Hold misses at the SRAM inputs are expected
before the hold repair that follows the clock tree.

4. Not checked
==============

The clock tree, routing, extraction and the fast corner were not run for
this record. The figures are placement estimates with ideal clocks.
