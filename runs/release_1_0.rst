===========
Release 1.0
===========

1. Base revision, release bars
==============================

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
