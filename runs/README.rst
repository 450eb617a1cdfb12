.. ---------------------------------------------------------------------------
.. README.rst  Table of flow runs of mdu
.. ---------------------------------------------------------------------------

================
Ubrique-MDU runs
================

Each row is one run of the project flow on the full design. Slack is in ps,
at the slow corner in ``func`` with ideal clocks before the clock tree, and
at the worse corner of the flow's own repair after it. Area is
standard-cell area without the macros. A record of each run that decided
something stands beside this table.

======================= ======= ======== ===== ======= ====== ======== ==== ========= ====================
Run                     Commit  Stage    LANES WNS     TNS    Hold WNS Ovfl DRC       Cells, area (um2)
======================= ======= ======== ===== ======= ====== ======== ==== ========= ====================
trial synthesis 2       debce55 synth    2     n/a     n/a    n/a      n/a  n/a       117,579, 15,377
trial synthesis 3       debce55 synth    3     n/a     n/a    n/a      n/a  n/a       122,249, 16,013
placement lanes 3       debce55 place    3     -28.2   -2,568 n/a      n/a  not run   about 120,500
placement lanes 2       9f47ead place    2     -40.7   -184   -14.7    n/a  not run   115,850 (+5,888 taps)
synthesis scripts 3     3d601e3 synth    2     n/a     n/a    n/a      n/a  n/a       120,309 to 142,349
clock tree trials 1-5   3d601e3 cts      2     -318.3  n/a    -66.1    n/a  n/a       see record
clock tree              df568c5 cts      2     +0.1    0      -43.2    n/a  not run   133,656
global route            df568c5 grt      2     -7.8    -7.8   +20.0    0    not run   138,721, 24,178
detailed route          ef3ac83 drt      2     n/a     n/a    n/a      0    34,771    stopped, iteration 1
shared loop synthesis   2113a9b synth    2     n/a     n/a    n/a      n/a  n/a       91,277, 12,028
shared loop placement   0dd0354 place    2     +6.4    0      n/a      n/a  not run   89,897 (+5,496 taps)
shared loop clock tree  3cd4807 cts      2     +0.1    0      +20.0    n/a  not run   104,191 (+5,496 taps)
hold margin 10 ps       8f459d6 cts      2     +0.1    0      +10.0    n/a  not run   97,816 (+5,496 taps)
global route f10        8f459d6 grt      2     +0.5    0      +10.0    0    not run   97,925 (+5,496 taps)
detailed route f10      8f459d6 drt      2     n/a     n/a    n/a      0    0 router  97,925 (+5,496 taps)
final f10b              096fa9b final    2     +14.6   0      +1.2     0    0 deck    97,925, 14,071
clock tree fixes f12    53c5f8d cts      2     +0.0    0      +10.0    n/a  not run   97,436 (+5,496 taps)
global route f12        53c5f8d grt      2     +0.5    0      +10.0    0    not run   97,551 (+5,496 taps)
clean checkout base     a4ec9c9 grt      2     +1.3    0      +15.0    0    not run   97,922 (+5,496 taps)
detailed route base     a4ec9c9 drt      2     n/a     n/a    n/a      0    0 router  97,922 (+5,496 taps)
final base, first ECO   7fd98a2 final    2     +6.2    0      +8.1     0    0 deck    97,924, 14,069.6
final base              03f7a20 final    2     +5.8    0      +8.2     0    0 deck    97,935, 14,071.1
clean checkout 385c696  385c696 final    2     +5.8    0      +8.2     0    0 deck    97,935, 14,071.1
release 1.1 build       9b229f5 final    2     +5.8    0      +8.2     0    0 deck    97,935, 14,071.1
QP step ECO trial       6745a11 eco      2     +2.5    0      +8.2     0    0 router  +139 -30, 14,081
release 1.2 clone 1     05e76a0 final    2     +5.8    0      +8.2     0    0 deck    97,935, 14,071.1
release 1.2 ECO clone 1 05e76a0 eco      2     +2.5    0      +8.2     0    0 deck    +139 -30, 14,081.5
release 1.2 clone 2     1013039 final    2     +5.8    0      +8.2     0    0 deck    97,935, 14,071.1
release 1.2 ECO clone 2 1013039 eco      2     +2.5    0      +8.2     0    0 deck    +139 -30, 14,081.5
release 2.0 placement   b882cf9 place    2     -23.6   -2,290 n/a      n/a  not run   see record
release 2.0 clone 1     b882cf9 drt      2     +0.0    0      +15.0    0    not run   stopped, iteration 1
release 2.0 clone 2     f02c388 final    2     +16.7   0      +9.5     0    0 deck    97,076, 13,974.3
release 2.0 clone 3     48d53f6 cts      2     +0.0    0      +15.0    n/a  not run   stopped after the tree
release 2.0 clone 4     d74cf73 final    2     +6.8    0      +7.9     0    0 deck    97,394, 13,997.9
release 2.0 clone 6     3ec58a3 final    2     +7.85   0      +7.88    0    0 deck    97,454, 14,003.9
release 2.0 at v2.0     5bf9861 final    2     n/a     n/a    n/a      0    0 router  equal to clone 6
spare trial             1839020 grt      2     +0.2    0      +15.0    0    not run   98,199 (+5,496 taps)
release 2.1 clone 1     b56bbb7 grt      2     n/a     n/a    n/a      0    not run   stopped after grt
release 2.1 clone 2     03bb54d grt      2     -0.6    -1.9   +15.0    0    not run   98,250 (+5,496 taps)
release 2.1 clone 2     03bb54d drt      2     n/a     n/a    n/a      0    15,333    stopped, pass 3
release 2.1 clone 3     4797ab9 grt      2     +0.2    0      +15.0    0    not run   98,199 (+5,496 taps)
release 2.1 mends 1     b43506a drt      2     n/a     n/a    n/a      0    not run   stopped, pass 2
release 2.1 build 1     9c7b7b0 grt      2     +0.0    0      +15.0    0    not run   see record
release 2.1 build 1     9c7b7b0 final    2     -15.6   -103   +6.3     0    0 deck    98,381, 14,134.3
release 2.1 build 2     64b3599 final    2     n/a     n/a    n/a      0    1,300 op  second ECO pass,
                                                                                      stopped
release 2.1 build 3 try 0946451 fill     2     n/a     n/a    n/a      0    n/a       stopped: Tcl error
                                                                                      in the split, fixed
release 2.1 build 3     f74c0de final    2     +9.5    0      +6.3     0    0 deck    98,415, 14,139.3
release 2.2 first start 31b6a07 cts      2     n/a     n/a    n/a      n/a  not run   stopped for an RTL
                                                                                      comment, 38058f4
release 2.2 build       38058f4 grt      2     +0.9    0      +15.0    0    not run   see record
release 2.2 build       38058f4 final    2     +9.5    0      +8.5     0    0 deck    98,701, 14,172.5
======================= ======= ======== ===== ======= ====== ======== ==== ========= ====================

The sign-off, check and CI runs on the finished databases are listed
below, each with the commit of its files and its verdict.

==================================== ======= ==================================================
Run                                  Commit  Verdict
==================================== ======= ==================================================
full sign-off, final f10b            096fa9b FAIL: electrical, clocks, ir
full sign-off, final base first ECO  7fd98a2 OPEN: electrical (74 SE pins over their slew)
full sign-off, final base            03f7a20 OPEN: 26 passed, power and ir (tool rows)
own drop analysis, first version     66761fc FAIL: 197.5% on VDD, analysis fault
own drop analysis, units only        264450b PASS: 1.26% VDD, 1.16% VSS
power and ir checks tried again      612814d OPEN: same refusal of power.macro_mw = 0
release bars 1, final base           612814d FAIL: power, ir, faults 6 of 9
release bars 2, final base           b27e3af FAIL: power, ir; faults 9 of 9
power and ir checks, third time      b27e3af OPEN: same refusal of power.macro_mw = 0
view check, clean checkout           385c696 PASS: 155 items, after its self-test
sign-off with release and record     385c696 ERROR: the two flags refused together
full sign-off beside release bars    385c696 stopped: out of memory after 14 minutes
release bars 3, clean checkout       385c696 FAIL: 28 passed; power, ir; faults 9 of 9
full sign-off, clean checkout        385c696 OPEN: 26 passed, power and ir (tool rows)
own drop analysis, clean checkout    385c696 PASS: 1.26% VDD, 1.16% VSS
power and ir checks, fourth time     385c696 OPEN: same refusal of power.macro_mw = 0
make signoff --record, release 1.1   0d85911 PASS: 28 passed, power 82.5 mW, drop 1.27%
second make gds, finished build      0d85911 no copy and no merge, 2.7 s
view check, release 1.1              571f2d3 PASS: 284 items, after its self-test
release bars 4, release 1.1          3f3bd59 PASS: 30 passed, faults 9 of 9
QP step ECO trial, checks by --only  d26d669 PARTIAL: frozen, equiv, slack, routing and
                                             seven more pass
QP step ECO trial, full sign-off     16140f6 FAIL: 29 passed, record has no mdu_qpstep row
make signoff --record, 1.2 clone 1   05e76a0 base PASS, 28 passed; ECO FAIL, 29 passed,
                                             record failed on a stale pending row; own
                                             checks of both pass
ECO views and view check, clone 1    1013039 PASS: 284 items, after its self-test
release bars, ECO, 1.2 clone 1       1013039 PASS: 31 passed, faults 9 of 9, record 16
                                             of 16; a first start stopped for memory
make signoff --record, 1.2 clone 2   1013039 PASS: base 28 passed, ECO 29 passed; own
                                             checks of both pass; record unchanged
CI on a clean clone                  66761fc passed, 1,678 s
CI on a clean clone                  b27e3af passed, 1,779 s
CI on a clean clone                  8f97afc passed, 1,375 s
CI on a clean clone                  a9de76c FAIL: floorplan check, no floorplan.odb
CI on a clean clone                  e765456 passed, 730 s
CI on a clean clone                  12fb6d3 passed, 1,179 s, beside an 8-thread run
CI on a clean clone                  05e76a0 passed, 756 s, at 4 and 3 threads beside
                                             the route of release 1.2's clone 1
CI on a clean clone                  31efc99 passed, 842 s, with the ECO's bench, beside
                                             the ECO's release bars
CI on a clean clone                  738b98a passed, 672 s, alone on the machine
power estimate, release 1.1 placed   8cc009a 50.17 mW (sign-off of the final: 82.50)
power estimate, release 1.1 tree     8cc009a 82.80 mW
power estimate, 2.0 clone 1 placed   b882cf9 22.58 mW
power estimate, 2.0 clone 1 tree     b882cf9 55.20 mW
clock report, 2.0 clone 1 tree       b882cf9 FAIL on estimated wires: spread 62.3 ps, SRAM
                                             pins 21 ps late (release 1.1's tree: 52.1)
CI on a clean clone                  252ee0d passed, 848 s, at 4 and 3 threads beside
                                             the route of release 2.0's clone 1
power estimate, 2.0 clone 2 placed   f02c388 22.58 mW
power estimate, 2.0 clone 2 tree     f02c388 55.18 mW
make signoff --record, 2.0 clone 2   f02c388 PASS: 28 passed, 54.95 mW; own checks pass;
                                             die 35,983 um2, not release 1.2's outline
release bars, 2.0 clone 2            f02c388 stopped for memory beside clone 4's route,
                                             before its faults; its sign-off folder was
                                             emptied by the start
make signoff --record, 2.0 clone 4   d74cf73 PASS: 28 passed, 54.95 mW; own clock report
                                             FAIL, spread 67.6 ps at SS; other own checks pass
views and view check, 2.0 clone 4    d74cf73 PASS: 284 items, after its self-test
CI on a clean clone                  9bcd56c passed, 1,168 s, at 4 and 3 threads beside
                                             release 2.0's release bars
make synth at tag v1.1               8cc009a netlist equal to release 1.2's build of release
                                             1.1 (SHA-256 57d70f10...)
release bars, 2.0 clone 4            d74cf73 FAIL: 29 passed, record 16 of 16, faults 8 of 9
                                             (clock_tree_lvt: the clean copy fails the
                                             clock report)
make signoff --record, 2.0 clone 5   f5078ec stopped in detailed routing when the trim
                                             moved to the route stage; tree database and
                                             global routing guides equal to clone 4's
clock trim tries 1 to 4, clone 4's   f5078ec spread 54.8 and 49.2 ps with hold 4.4 and
routed database                              3.6 ps at FF (one session); two passes in one
                                             session stopped on DRT-0218
clock trim try 5, clone 4's routed   e69b339 spread 52.5 ps, setup +7.4, hold +4.9 ps
database                                     at FF; not signed off
clock trim try 6, clone 4's routed   d4a0915 clock report PASS, spread 52.6 ps at SS,
database                                     setup +7.3, hold +7.8 ps at FF; not signed off
make signoff, try 6's database       db7ecc1 SIGNOFF PASS, 29 passed, 55.03 mW, setup
                                             +7.3, hold +7.8 ps; own checks pass; not a
                                             clean build (clone 4's stages to routing)
CI on a clean clone                  d4a0915 passed, 939 s, at 4 and 3 threads beside
                                             the trial's sign-off
make signoff --record, 2.0 clone 6   3ec58a3 PASS: 28 passed, 55.03 mW, setup +7.85, hold
                                             +7.88 ps; own checks pass, clock spread 54.5
                                             ps at SS; 2 h 26 min from an empty build/
views and view check, 2.0 clone 6    3ec58a3 PASS: 284 items, after its self-test
release bars, 2.0 clone 6            3ec58a3 PASS: 30 passed, faults 9 of 9, record 16
                                             of 16; release 2.0, tag v2.0
CI on a clean clone                  6726e85 passed, 911 s, alone on the machine
make gds and eco-build at tag v1.2   e622f38 release 1.1's synthesized and final netlists and
                                             GDS digest equal to its record; release 1.2's
                                             ECO netlist and GDS digest equal to its record
make gds at tag v2.0                 5bf9861 synthesized and final netlists and GDS digest
                                             equal to release 2.0's record
early sign-off, spare trial's global 1839020 PARTIAL, 5 passed (sdc); no item failed on the
placement                                    unclocked spare flops
CI on a clean clone                  03bb54d passed, 839 s, beside release 2.1's clone 2;
                                             spare rules and their self-tests pass
CI on a clean clone                  a641d3e passed, 1,024 s, at 4 and 3 threads beside
                                             the detailed routing of clone 3
make signoff --record, 2.1 build 1   687d77c FAIL: 27 passed, setup -15.6 ps at SS on nine
                                             me_valid paths; own checks pass
views and view check, 2.1 build 1    687d77c PASS: 284 items, after its self-test
layout compare, 2.1 build 1          687d77c PASS: 615 items equal to release 2.0's
                                             floorplan database rebuilt at v2.0
CI on a clean clone                  a341d5c FAIL: spare_places, stall register moved
                                             0.26 um in legalization
CI on a clean clone                  687d77c passed, 1,192 s, at 4 and 3 threads beside
                                             release 2.1's detailed routing
make signoff --record, 2.1 build 2   64b3599 stopped: slack passes, LVS 1,300 open nets,
                                             parasitics fail
make signoff --record, 2.1 build 3   f74c0de PASS: 28 passed, setup +9.5, hold +6.3 ps,
                                             54.94 mW; own checks pass, clock spread 51.5
                                             ps at SS
layout compare, 2.1 build 3          f74c0de PASS: 615 items equal to release 2.0's
                                             floorplan database rebuilt at v2.0
views and view check, 2.1 build 3    f74c0de PASS: 284 items, after its self-test
CI on a clean clone                  85ec6a0 passed, 878 s, at 5 and 4 threads beside
                                             build 3's views
release bars, 2.1 build 3            f74c0de FAIL: 29 passed, faults 9 of 10 (spare
                                             fault's edit left a spare without dont_touch)
release bars, 2.1 build 3            94a9117 PASS: 30 passed, faults 10 of 10, record 16
                                             of 16; release 2.1, tag v2.1
CI on a clean clone                  187dd87 passed, 989 s, at 4 and 3 threads beside
                                             a clean build's placement
make gds, clean clone of tag v2.1    187dd87 synthesized and final netlists and GDS digest
                                             equal to build 3's, 141 min
make sim, 2.2 mend and scratch       13b09c2 pairing_both fails on the RTL before the mend
copies                                       and without the comparison's wait, passes on
                                             the mend; twelve of twelve runs
CI on a clean clone                  6dcea6f passed, 969 s, at 4 and 3 threads beside
                                             release 2.2's synthesis and placement
make signoff --record, 2.2 build     84cb8e5 stopped after a minute: started outside the
                                             lock's reach, lock read N/A
make signoff --record, 2.2 build     84cb8e5 PASS: 28 passed, setup +9.5, hold +8.5 ps,
                                             54.95 mW; own checks pass, clock spread 55.3
                                             ps at SS
layout compare, 2.2 build            84cb8e5 PASS: 615 items equal to release 2.1's final
                                             database and to release 2.0's floorplan
                                             database
views and view check, 2.2 build      84cb8e5 PASS: 284 items, after its self-test
release bars, 2.2 build              60830aa PASS: 30 passed, faults 10 of 10, record 16
                                             of 16; release 2.2, tag v2.2
CI on a clean clone                  b0f6227 passed, 827 s, at 4 and 3 threads, alone
==================================== ======= ==================================================

Records:

* ``power_analysis.rst``: where release 1.2's 82.55 mW goes, by group,
  clock network part and unit, and the workload's register and SRAM port
  activity.
* ``power_recovery.rst``: release 2.0, the SRAM clock gates, the estimates
  before routing, the clean builds and the sign-off with power by group
  and unit before and after, the clock trim after routing tried on
  clone 4's routed block, and clone 6, the signed-off build of release 2.0.
* ``pairing_commit.rst``: release 2.2, the stream pairing after a commit
  in a core reset, its mend, bench phase, build and sign-off.
* ``spare_cells.rst``: release 2.1, the spare islands and their checks,
  their cost, the clock trunk detour and the trials against it, and
  release 2.0 rebuilt from its tag.

* ``trial_synthesis.rst``: cell counts at two and three lanes, choice of
  ``LANES``.
* ``placement_lanes2.rst``: placed timing of the chosen configuration.
* ``synthesis_scripts.rst``: cell counts under the adder map, ABC's area
  script and Booth mapping.
* ``clock_tree.rst``: gate clones, SRAM clocks and the tree's spread and
  hold buffers.
* ``trial_route.rst``: the trial netlist through global and detailed
  routing, and why detailed routing was stopped.
* ``route.rst``: the frozen RTL through global and detailed routing, the
  post-route repair hook, fill and GDS.
* ``signoff_full.rst``: the first full sign-off run on that GDS, its three
  failed checks and their causes, and the own checks on the same database.
* ``electrical.rst``: the scan enable's slew, the scan port buffers and the
  clock pin slew, from run "final f10b" to run "final base".
* ``power_grid.rst``: the drop at the register files, the macro grids, the
  fault of the first own drop analysis and its cause, and the drop of run
  "final base" with its map (``drop_map.png``).
* ``eco.rst``: the post-route ECO with local routing and its two passes on
  run "final base".
* ``ci.rst``: the CI test's two halves and its time on a clean clone.
* ``signoff_base.rst``: the full sign-off of run "final base".
* ``exit_criteria.rst``: stall and broadcast slack by class, mode and
  corner, the random and workload bench runs, and power, on run "final
  base".
* ``release.rst``: the hand-off views and their check, the fault entries of
  the own checks, the release bars on run "final base" and on a clean
  checkout, release 1.0 and release 1.1.
* ``eco_qpstep.rst``: the first trials of the QP step ECO on release 1.1
  and the sign-off checks run on its database.
* ``power_limit.rst``: the SRAM power limit of sign-off, why the power and
  drop checks stopped until release 1.0, and their figures in release 1.1.

Run "final base" was built by ``make signoff`` from a clean clone of
commit a4ec9c9, whose flow inputs up to detailed routing are those of
commit 03f7a20. Its fill stage ran the post-route ECO twice on the routed
database, first at commit 7fd98a2 and then at commit 03f7a20, which added
the slew repair; after that pass the finishing stages and the GDS were run
again by their ORFS targets, and the own checks and the sign-off command
were started side by side (``eco.rst``). Its slack is sign-off's (SS setup,
FF hold, ps).

Run "clean checkout 385c696" was built by ``make gds`` from a clean clone
of that commit with an empty ``build/``, in one pass with no stage run
again, and gave a final netlist identical to that of run "final base"
(``release.rst``, section 4).

Run "release 1.1 build" was built from a clean clone of commit 9b229f5
with an empty ``build/``: ``make route`` at that commit (88 minutes, 13
router threads), then, with the checkout moved on to later commits that
change no flow input, the final report, the GDS and the sign-off run by
``make signoff`` (``release.rst``, section 6).

Run "final f10b" is the routed database of "detailed route f10" taken
through ``flow/eco.tcl`` (nothing to repair), fill, the final report and
the GDS with the flow of commit 096fa9b. Its slack
is sign-off's (SS setup, FF hold, ps), and its DRC count is the kit's deck
on the windows it ran.

The row "detailed route f10" ran the post-route hook with a 3 ps hold
margin once more, on the same database, and that incremental route was
stopped (``route.rst``, section 4).
