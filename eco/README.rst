.. ---------------------------------------------------------------------------
.. README.rst  QP step ECO of release 1.2
.. ---------------------------------------------------------------------------

=================
QP step ECO files
=================

These files put the QP step limit of the plan's section 6.4 into the final
database of release 1.1 as an all-layer ECO, which made release 1.2 (the
plan, section 13). From release 2.0 the limit is part of the RTL, so no make
target, flow stage or CI step reads them.

They run at commit e622f38 (tag ``v1.2``), where ``signoff/mdu_qpstep.toml``
is the sign-off configuration kept here as ``mdu_qpstep.toml``, the Makefile
includes ``eco/eco.mk`` and ``eco/layout.mk``, and ``make signoff`` builds
release 1.1, then the ECO on its final database, and signs off both.
