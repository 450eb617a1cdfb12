.. ---------------------------------------------------------------------------
.. exit_criteria.rst  Exit criteria of the final database
.. ---------------------------------------------------------------------------

================================
Run record: exit criteria
================================

1. Stall and broadcast nets
===========================

``scripts/net_slack.tcl`` (``make own-checks``) timed the paths through the
stall register's nets and the broadcast of the source block registers on
the final database of run "final base", with its own extraction, one mode
and corner a session. The stall group is one register with 9 nets, 8
buffers and inverters and 90 sinks; the broadcast group is 128 registers
with 217 nets, 89 buffers and inverters and 1,063 sinks. In ``shift`` the
clock gates' test enables are held open in the session, since OpenSTA
otherwise passes no clock through them. Slack in ps:

========== ========= ====== ====== ======== ======= ============
Net class  Paths     Mode   Corner Setup    Hold    Endpoints
========== ========= ====== ====== ======== ======= ============
stall      from reg  func   SS     114.77   53.46   1,261
stall      into reg  func   SS     198.02   62.80   2
broadcast  from reg  func   SS     134.45   42.31   768
broadcast  into reg  func   SS     444.75   42.31   256
stall      from reg  func   FF     451.48   21.06   1,261
stall      into reg  func   FF     299.77   26.27   2
broadcast  from reg  func   FF     513.08   15.91   768
broadcast  into reg  func   FF     635.94   15.91   256
stall      from reg  shift  SS     9114.77  53.46   1,261
stall      into reg  shift  SS     6741.61  62.80   2
broadcast  from reg  shift  SS     9134.45  42.31   768
broadcast  into reg  shift  SS     9444.75  42.31   256
stall      from reg  shift  FF     9451.48  21.06   1,261
stall      into reg  shift  FF     6845.25  26.27   2
broadcast  from reg  shift  FF     9513.08  15.91   768
broadcast  into reg  shift  FF     9635.94  15.91   256
========== ========= ====== ====== ======== ======= ============

Every figure is positive. The worst hold is 15.9 ps at FF on the broadcast.

2. Bench
========

The full sign-off of run "final base" ran every bench run on the RTL, and
gate simulation on both netlists (20 of 20). The two runs of the exit
criteria printed:

::

    test=random decisions 96 stalls 11 (186 cycles) budget waits 9 input gaps 482/2041 cycles 49523
    BENCH PASS

    test=workload decisions 96 stalls 0 (0 cycles) budget waits 0 input gaps 1/1 cycles 47223
    FIGURE mb_cycles 480
    BENCH PASS

The random run (seed 1) applies back-pressure on every stream and random
report delays, and its 96 decisions each equal the model's, so none is lost
or repeated. The workload runs at 480 cycles per MB.

3. Power
========

The sign-off power check stopped on the locked ``power.macro_mw = 0``
before it gave its figure. That limit was corrected to 1.5 mW per SRAM, and
the check now gives 82.5 mW (run record "SRAM power in sign-off"). Its
instance list, written on the workload before it stopped, summed to
72.0 mW, of which the three 256x128 SRAMs took 8.5 mW and the four register
files 22.0 mW, at their Liberty power alone.
