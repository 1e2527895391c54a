===========
Release 1.0
===========

1. Release runs
===============

Both configurations were run with the release bars, which count every open
item as a failure, on commit 0e8683f: the base on the final database of run
``sixth_pass`` after repair rounds 1 to 6 (``build/flow/results``, the
database of the whole sign-off run on commit b9225ec), and the ECO revision
on the database that ``make eco`` built from it on commit feef579
(``build/eco/results``, runs/eco_round6.rst). The two ran side by side at 7
cores each, from 04:13 and 04:14 to 05:11 and 05:12, with a CI run at two
threads beside them for the first 39 minutes:

.. code-block:: text

   signoff run signoff/channel_encoder.toml --release \
     --out build/signoff/channel_encoder_release -j 7                     58 min 26 s, peak 17.2 GB
   signoff run signoff/channel_encoder_eco.toml -D base=build/flow/results -D eco=build/eco/results \
     --release --out build/signoff/channel_encoder_eco_release -j 7       57 min 42 s, peak 23.1 GB

1.1 Base revision
-----------------

Checks in the order they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS channel_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.2 ECO revision
----------------

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS channel_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both mutant checks left the same three survivors: ``rtl/ldpc_engine.sv``
708 and ``rtl/turbo_cbuf_runs.sv`` 85, equivalent by the arguments of
section 8.1 of the specification, and ``rtl/turbo_engine.sv`` 1573, which
no test catches. The cycle record of commit 0e8683f catches the fourth
survivor of the earlier runs, ``rtl/ldpc_engine.sv`` 321. The ECO's figures
are those of its whole run in runs/eco_round6.rst, section 6.1; the
``record`` check of each run found every main figure within 2% of
``runs/signoff.csv``.

2. What the release holds
=========================

* Base revision: final database, GDS, netlist and SPEF of run
  ``sixth_pass`` after repair rounds 1 to 6, rebuilt by ``make final``.
* ECO revision: the same from ``make eco`` on that base.
* Hand-off views of both (``make handoff``; doc/integration.rst, section
  9), written from these databases: the base's on commit b9225ec's database
  by ``make handoff-base`` on commit feef579, the ECO's by ``make
  handoff-eco`` on commit feef579.
* Two of the project's own checks miss their bars in both revisions and
  stand in ``signoff/pending`` with three recorded attempts each: the clock
  slew of every tree pin at TT (199 pins over 60 ps, worst 120.2 ps) and
  the base's ECO margin on the output stream (298.6 ps against 350 ps).
  Sign-off's own clock bars (port skew, register clock-pin slew) pass.
* ``make signoff`` from a clean checkout, which rebuilds both revisions,
  has not been run in one piece (about ten hours by the stage times).

3. Earlier release runs
=======================

3.1 Base revision on the database before repair rounds 4 to 6
--------------------------------------------------------------

``signoff run signoff/channel_encoder.toml --release --out
build/signoff/channel_encoder_release -j 6`` on commit 7f49842, on the final
database of run ``sixth_pass`` after its routed-database repair (the
database of the whole run on commit 86ecca0), took 50 min 27 s beside the
ECO revision's route. Its checks, in the order they ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        35 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       15 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL channel_encoder (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars count every open item as a failure, so the two pending
items of the base, setup at SS and port skew, fail here; every other check
passes.

3.2 Base revision on the signed-off database, commit feef579
-------------------------------------------------------------

``signoff run signoff/channel_encoder.toml --release --out
build/signoff/channel_encoder_release -j 6`` on commit feef579, before the
cycle record, took 51 min 29 s beside the ECO's build and ended
``SIGNOFF PASS channel_encoder: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with the same figures as section 1.1.

An ECO ``--release`` run started on commit 6a03d0f was stopped after 37
minutes when the bench's cycle record was added, since the bench changed
under it; its results are not used.
