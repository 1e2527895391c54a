==================================
Repair of a routed database, trial
==================================

1. Stage
========

``make route-repair`` (``flow/route_extract.tcl`` and
``flow/route_repair.tcl``) repairs the router's database before fill. It keeps
the router's result as ``5_2_route_drt.odb``, extracts it in a session of its
own, reads that SPEF for the slow and the fast corner, and runs
``repair_design``, setup and then hold repair with global-route estimates for
the nets that it changes. Unchanged cells are locked while the new and
resized ones are legalised. Every net whose pins, masters or places changed
loses its wires, and the detailed router routes those nets again. The
repaired database is written as ``5_2_route.odb``, which the fill and final
stages read, and is extracted again for a report. ``make final`` runs it
between routing and fill. The margins are 5 ps of setup and hold and 5% of
slew and capacitance (``ROUTE_REPAIR_MARGINS`` in ``flow/flow.mk``).
Sign-off's own parasitics can be read instead with
``ROUTE_REPAIR_SPEF_DIR``.

2. Trial
========

The stage has not run on the channel encoder, since no routed database of
the current RTL exists. It was run on the flow's example block ``gcd``,
routed with the ASAP7 platform at the slow and fast corners in a scratch
folder, with margins of 40 ps of setup and 20 ps of hold so that the repair
had work to do. The first form extracted the design inside the repair
session, and the router then failed its connectivity check on 26 nets that
the repair had not touched (DRT-0206, "pin not visited"). A plain
``detailed_route`` on the loaded database was clean, and so was one after an
incremental global route, while one after ``extract_parasitics`` showed 43
such faults. Extraction therefore runs in its own session. With that change
the stage gave:

.. code-block:: text

   route_repair: 9 cells added, 3 resized, 24 nets to route again
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack min 8.7  (routed)  ->  30.2  (repaired)

The block's setup, -769 ps against its 310 ps clock with the platform's
extraction, was not repairable by sizing and buffering, and it was not
looked into, since the block is only a carrier for the stage.

3. Not run
==========

Runtime and memory on the channel encoder, and the correlation of the
stage's slack with sign-off's, are not known.
