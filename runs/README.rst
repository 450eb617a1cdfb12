.. ---------------------------------------------------------------------------
.. README.rst  Table of flow runs of mdu
.. ---------------------------------------------------------------------------

==============
Ubrique-MDU runs
==============

Each row is one run of the project flow on the full design. Slack is at the
slow corner in ``func`` with ideal clocks before the clock tree, in ps. Area
is standard-cell area without the macros. A record of each run that decided
something stands beside this table.

======================= ======= ======== ===== ======= ====== ======== ==== ========= ====================
Run                     Commit  Stage    LANES WNS     TNS    Hold WNS Ovfl DRC       Cells, area (um2)
======================= ======= ======== ===== ======= ====== ======== ==== ========= ====================
trial synthesis 2       debce55 synth    2     n/a     n/a    n/a      n/a  n/a       117,579, 15,377
trial synthesis 3       debce55 synth    3     n/a     n/a    n/a      n/a  n/a       122,249, 16,013
placement lanes 3       debce55 place    3     -28.2   -2,568 n/a      n/a  not run   about 120,500
placement lanes 2       9f47ead place    2     -40.7   -184   -14.7    n/a  not run   115,850 (+5,888 taps)
======================= ======= ======== ===== ======= ====== ======== ==== ========= ====================

Records:

* ``trial_synthesis.rst``: cell counts at two and three lanes, choice of
  ``LANES``.
* ``placement_lanes2.rst``: placed timing of the chosen configuration.
