======================================================
ECO revision tried on the fifth pass's routed database
======================================================

1. Run
======

The ECO scripts were run on a copy of the routed database of run
``fifth_pass`` (runs/fifth_pass.rst). That database holds the RTL of commit
3555303, which takes ``out_tready`` into four flops (commit 26cea21), and its
router ended with 0 violations. It is the base that the ECO is written for,
with the faults that the fifth pass record lists (setup -47.3 ps and hold
-18.8 ps inside the design, the code-block buffer banks 24 nm above the core
edge).

``eco/eco.tcl`` ran at commit 36bca69, and the later steps at commits up to
0a10587. Those commits change nothing that the ECO steps read (eco/,
``scripts/eco_disturbance.py``, constraints/, the Makefile's ECO targets and
the flow files that ``eco/eco.tcl`` sources). The steps of ``make eco`` were run one by one with
``ECO_BASE`` set to the fifth pass's results, ``ECO_THREADS=4`` and the
router's default number of passes: ``eco/eco.tcl``, ``eco/eco_route.tcl``,
``do-6_report do-gds`` and ``make eco-disturbance``. The resources of each
step are given in the table below, from ``/usr/bin/time -v``.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Wall time
     - Peak memory
     - Result
   * - ``eco/eco.tcl``
     - 4
     - 5 min 19 s
     - 6.1 GB
     - global-route database written
   * - ``eco/eco_route.tcl``
     - 4
     - 44 min 49 s
     - 29.2 GB
     - 0 violations, fill placed
   * - ``do-6_report do-gds``
     - 4
     - 14 min 25 s
     - 6.7 GB
     - final database, SPEF and GDS written
   * - ``make eco-disturbance``
     -
     - 16 s
     - 1.9 GB
     - PASS
   * - ``flow/eco_whatif.tcl``
     - 2
     - 14 min 31 s
     - 3.4 GB
     - 1 failure (section 3)

2. Pins
=======

The 67 output stream pins were moved from the notch's inner edge
(x = 208.730 um, y = 150.204 to 238.908 um) to the east edge on M4, in the
new order from north to south::

   eco: 67 pins on M4 at the east edge from y = 144.060 to 55.356 um, pitch 1.344 um

The pitch is the base's own. In the final database ``out_tdata[0]`` stands
at y = 144.060 um and ``out_tvalid`` at y = 55.356 um, both at
x = 321.266 um, and every port net has its wires.

3. Timing
=========

The ECO script's own figures are given below, with the ECO's budgets
(payload 500 ps, output stream 550 ps). The moved nets are estimated from
placement and the other nets keep the base's extraction, at SS for setup
and FF for hold. The script prints no figure with the base pins, so the
routed figures of the next table take that place.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Moved pins
     - Repaired
   * - payload
     - setup, SS
     - +197.8 ps
     - +197.8 ps
   * - payload
     - hold, FF
     - +12.5 ps
     - +12.5 ps
   * - output stream
     - setup, SS
     - +147.0 ps
     - +147.0 ps
   * - output stream
     - hold, FF
     - +17.8 ps
     - +17.8 ps

No stream path missed, so the repair had nothing to do::

   eco: repair scope 589 nets, 381 cells
   [INFO RSZ-0094] Found 245 endpoints with setup violations.
       final |   0 |   0 |   0 |   0 |   0 | +0.0% | -47.295 | -1338.1 | -1688.8 | 245 | u_ldpc.g_row_unit\[0\].u_row_unit.u_rotator.rotated\[167\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 0 new or resized cells to legalize

The 245 endpoints are the base's own misses inside the LDPC engine, which the
ECO holds by dont_touch. ``repair_timing`` spent 490 iterations on them and
changed nothing.

Both routed databases were then timed by OpenSTA with the flow's extraction
(``6_final.spef``), ``constraints/eco_func.sdc`` and the SS or FF libraries
that ``flow/eco_whatif.tcl`` reads. The table below gives the worst slack of
each group with the base pins (the fifth pass's database) and after the
ECO's route.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Base pins, routed
     - ECO, routed
   * - payload
     - setup, SS
     - +179.8 ps
     - +179.7 ps
   * - payload
     - hold, FF
     - +24.3 ps
     - +23.2 ps
   * - output stream
     - setup, SS
     - +157.6 ps
     - +178.8 ps
   * - output stream
     - hold, FF
     - +13.0 ps
     - -2.1 ps
   * - whole design
     - setup, SS
     - -47.3 ps
     - -48.2 ps
   * - whole design
     - hold, FF
     - -18.8 ps
     - -18.8 ps

The output stream misses hold at FF after routing. The path runs from
``out_tready`` through the base's ``clone29072`` into
``u_output_stage.out_tvalid$_SDFF_PP0_/D``. Routed, the port net carries
24.5 fF and takes 38.0 ps::

     2   24.5   35.3   38.0  311.7 ^ out_tready (in)
     4    3.2   11.2   14.9  326.6 ^ clone29072/Y (BUFx4f_ASAP7_75t_SL)
                 7.7    0.0  341.0 v u_output_stage.out_tvalid$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)
                              -2.1   slack (VIOLATED)

The placement estimate of the what-if below put 30.0 fF and 69.1 ps on the
same net and +28.7 ps of slack on the path. The ECO script checks the stream
hold only on such an estimate (+17.8 ps), so it could not see the miss. No
fix was made in this run.

``flow/eco_whatif.tcl`` on the fifth pass's database gave the same pin
positions and passed every ECO group. It failed on the base's output stream
setup margin (+307.6 ps with the base budgets, against the review's 350 ps)::

   output_stream  setup  SS          307.6       350 fail           131.7 pass    out_tready
   ECO what-if: 1 failures, results in ...

4. Disturbance
==============

``make eco-disturbance`` compared the final ECO database with the base and
wrote ``runs/eco_trial_fifth_pass.csv``::

   eco_disturbance: 181775 standard cells in the base, 0 added, 0 moved (0 of 3636 allowed), 0 resized, 0 removed, 6876 clock cells
   eco_disturbance: PASS, list in runs/eco_trial_fifth_pass.csv

The list holds its header and no rows. No clock cell, flop or SRAM changed,
and the same check on the global-route database gave the same counts. The
changes of this ECO are the 67 pins and the wires that the router changed.

5. Detailed routing
===================

The first start of ``eco/eco_route.tcl`` was stopped in its first pass after
about five minutes, at 15.2 GB, to leave memory to the base revision's own
routing that ran beside it. It was started again once that had finished.

Pin access took 1 min 45 s. The router then worked over the whole die in its
first two passes, each of about 20 minutes, and held 26 to 28.5 GB::

   [INFO DRT-0199]   Number of violations = 648.
   [INFO DRT-0267] cpu time = 01:18:10, elapsed time = 00:20:33, memory = 26355.62 (MB), peak = 27878.98 (MB)
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:34:15, elapsed time = 00:40:42, memory = 26355.00 (MB), peak = 28542.49 (MB)

The route ended with 0 violations and an empty ``5_4_eco_drc.rpt``. It has
1,532,168 um of wire and 2,061,532 vias, against 1,534,176 um and 2,060,410
vias in the base. At four threads this route needs about the memory of the
fifth pass's full route at eight (28.0 GB). The violations of the router's first
pass were not looked at.

6. Final database
=================

``do-6_report`` extracted 171,261 nets and wrote ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.spef``, and ``do-gds`` wrote
``6_final.gds``. The ``make eco`` target does not write ``6_final.sdc``.

7. What failed or was not run
=============================

* The output stream's hold at FF fails after routing by 2.1 ps (section 3).
  This figure comes from the flow's extraction without OCV, not from
  sign-off.
* ``flow/eco_whatif.tcl`` failed on the base's output stream setup margin.
* Sign-off on the ECO database (``make eco-signoff-run``) was not run.
* Equivalence, the scan shift and the netlist reset simulation on the ECO
  netlist were not run, nor the hand-off views.
