=================================================
ECO revision on the final base (sixth pass, repaired)
=================================================

1. Run
======

The ECO revision was built on the final database of the base revision, run
``sixth_pass`` after its routed-database repair (runs/sixth_pass_repair.rst),
in ``build/flow/results``. ``make eco ECO_THREADS=4`` ran ``eco/eco.tcl`` on
commit 0e05482 with the script changes of that commit. Its detailed route
stopped with DRT-1231 (section 4), so ``eco/eco_route.tcl`` got the retry
of commit 9f33d1e and was run again by hand at 6 threads on the
global-route database that ``eco/eco.tcl`` had written, followed by the
flow's ``do-6_report do-gds`` and ``make eco-disturbance``, the steps that
``make eco`` runs.

Two earlier starts on the same base stopped in ``eco/eco.tcl``:

* ``repair_timing`` removed a buffer whose net the ECO holds by dont_touch
  and stopped with ODB-0373 (``Attempt to connect iterm to dont_touch net``).
  The repair now skips buffer removal.
* The script read a box centre that odb's boxes don't offer; fixed in the
  same commit.

2. Pins and port buffers
========================

.. code-block:: text

   eco: 67 pins on M4 at the east edge from y = 144.060 to 55.356 um, pitch 1.344 um
   eco: wire44324 moves with out_tready to (316.384, 56.700) um

``out_tready`` drove one BUFx12f repeater, ``wire44324``, which the third
round of the base's routed-database repair had placed at (205.7, 191.7) um,
beside the old pin on the notch's inner edge. Left there, the ECO's path ran
250 um from the new pin back to it and on to the output stage beside the
east edge: the what-if gave -75.9 ps of setup, and the first start of the
ECO -84.1 ps on its own estimate. The ECO now moves a buffer that a moved
input pin drives alone to the pin, and the legalizer gives it a site.

3. Timing on the ECO's estimate
===============================

The moved nets are estimated from placement, the others keep the base's
extraction, with ``constraints/eco_func.sdc`` (payload 500 ps, output stream
550 ps), SS for setup and FF for hold:

.. code-block:: text

   eco: moved  payload        setup WC    221.4 ps
   eco: moved  payload        hold  BC     16.5 ps
   eco: moved  output_stream  setup WC    153.6 ps
   eco: moved  output_stream  hold  BC     30.1 ps
   eco: output_stream hold at BC 30.1 ps on the estimate, 0 delay buffers
   eco: 1 new or resized cells to legalize

``repair_design`` found nothing to repair. The setup repair found 66
endpoints below its 10 ps margin, the base's own turbo tile misses among
them, which the ECO holds by dont_touch, and changed nothing (RSZ-0062).
The output stream's hold stood at the 30 ps margin, so no delay buffer was
added.

4. Detailed route
=================

``eco/eco_route.tcl`` at 6 threads, on the global-route database of section
3. Each start's pin access took about 2 minutes, and its first two passes
covered the whole die (12 min 54 s and 8 min 54 s in the first start,
9 min 6 s and 8 min 53 s in the second). The first start stopped in
its third pass on a pin of a net that the ECO had not touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 497.
   [INFO DRT-0199]   Number of violations = 5.
   [ERROR DRT-1231] Pin u_turbo.u_tile.g_segment\[9\].g_half\[0\].g_slot\[2\].bits\[10\]$_DFF_P_/D does not have access point
   eco_route: detailed route stopped (DRT-1231) on 1 pins, 4 more nets routed again

The second start, with the four signal nets of that flop taken off too,
went from 496 markers to 13, 7 and then 4, and ended at 4 after its last
pass. The step took 45 min 19 s at a peak of 30.0 GB, and the route has
1,514,830 um of wire and 2,034,130 vias. The four markers, from
``5_4_eco_drc.rpt``:

.. code-block:: text

   Lef58CutSpacingTable  net44323                                              V4  (281.928, 82.752)
   Metal Spacing         out_tdata[35], VSS                                    M3  (299.505, 130.123)
   Metal Spacing         out_tdata[35], VSS                                    M3  (299.505, 131.203)
   Short                 out_tdata[55], clknet_5_30_0_u_turbo.u_tile.transfer_clk  M5  (288.480, 123.013)

All four lie on nets of the moved pins or beside them, east of the output
stage. The base's router result had none. The ECO script does not yet route
again the nets at markers that its route leaves, as the base's repair does
(``flow/route_clean.tcl``); that is the next change, and was not made or run
here.

5. Final database and disturbance
=================================

The flow's ``do-6_report do-gds`` took 7 min 50 s and wrote the final
database, netlist, SPEF and GDS. ``make eco-disturbance`` wrote
``runs/eco_disturbance.csv``:

.. code-block:: text

   eco_disturbance: 184209 standard cells in the base, 0 added, 1 moved (1 of 3684 allowed), 0 resized, 0 removed, 6861 clock cells
   eco_disturbance: PASS, list in runs/eco_disturbance.csv

The one moved cell is ``wire44324`` (section 2). No clock cell, flop or
SRAM changed.

6. Sign-off and own checks
==========================

``make eco-signoff-run SIGNOFF_JOBS=13`` (``signoff run
signoff/channel_encoder_eco.toml -D base=build/flow/results -D
eco=build/eco/results --record``) on commit 9f33d1e took about 46 minutes:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.048162 ns, u_turbo.slot_rows_used[0]$_DFF_P_/QN to
              u_turbo.u_tile.g_segment[3].g_half[1].g_slot[2].bits[2]$_DFF_P_/D; 51 of 61127 endpoints miss, by 0.9202 ns in all
         fail hold/func/FF: -0.001661 ns, out_tready to u_output_stage.out_tvalid$_SDFF_PP0_/D; 3 of 60610 endpoints miss
         fail hold/shift/FF: the same
   OPEN  clocks       15 of 16 items passed   (the base's port skew)
   PASS  lock, size, structure, bench, placement, equiv, design, crossings, coverage, frozen,
         mutants, gatesim, lvs, grid, drc, electrical, parasitics, corners, power, rtl,
         exceptions, constrained, sdc, macros, ir, routing, goals
   SIGNOFF OPEN channel_encoder_eco (not signed off): 27 passed; open: slack, clocks

``equiv`` proves the ECO netlist equal to the base's synthesised netlist of
the frozen RTL, and ``frozen`` holds ports, clock tree, logic and outline
against the base. Sign-off's routing check found 0 rule violations, 0
shorts and 0 opens, where the ECO's router had reported 4 markers (section
4); they were not looked into further. IR drop 1.03% and 2.03%, power
88.29 mW.

The hold miss is the one that the ECO's hold margin was meant to cover:
with its repeater beside the new pin, the routed ``out_tready`` net carries
2.66 fF, and the estimate that judged it (+30.1 ps) was 31.8 ps above the
routed figure. The pending row gives the next step.

Own checks on the ECO's final database, on commit 9f33d1e:

* ``make eco-scan-shift``: 16 chains passed, 0 failed.
* ``make eco-reset-x-netlist``: 11 passed, 0 failed.
* ``make eco-layout-figures`` with sign-off's TT parasitics of the ECO:
  the base's figures (utilisation of the L 54.79%, SLVT 4.97%, flop skew
  94.1 ps, SRAM lead 28.3 ps), and 194 tree pins over 60 ps of slew at TT;
  fails on the tree slew as the base does.
* ``make handoff-eco`` wrote every view (GDS, LEF, Liberty at the slow,
  typical and fast corners, netlist, SPEF, SDC of both modes).

The ECO revision's ``--release`` run was not made.
