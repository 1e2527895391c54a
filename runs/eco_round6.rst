=====================================================
ECO revision on the signed-off base (repair round 6)
=====================================================

1. Run
======

The ECO revision was built again on the signed-off base: the final database
of run ``sixth_pass`` after repair rounds 1 to 6 (runs/sixth_pass_rounds4_6.rst),
whose whole sign-off run on commit b9225ec ended SIGNOFF PASS. ``make eco
ECO_THREADS=6 ECO_RUN="eco on the signed-off base (sixth_pass, repair round
6)"`` ran on commit feef579, with the ECO scripts' hold margin of 45 ps at
moved ports and the rerouting of the route's last markers, neither of which
had run before (runs/eco_sixth_pass.rst, section 6). The whole target took
34 min 14 s at a peak of 28.0 GB, from 02:00 to 02:34:

==========================  =============  =====================================
Step                        Time           Result
==========================  =============  =====================================
``eco/eco.tcl``             about 3 min    pins moved, 2 delay buffers, 1 buffer
                                           moved with its pin, global route
``eco/eco_route.tcl``       about 22 min   detailed route, 0 markers
``do-6_report do-gds``      8 min 6 s      final database, netlist, SPEF, GDS
``make eco-disturbance``    seconds        3 of 3,709 allowed
==========================  =============  =====================================

2. Pins, port buffers and timing on the estimate
================================================

From ``build/eco/logs/5_4_eco.log``; the moved nets are estimated from
placement, the others keep the base's extraction, with
``constraints/eco_func.sdc``:

.. code-block:: text

   eco: 67 pins on M4 at the east edge from y = 144.060 to 55.356 um, pitch 1.344 um
   eco: wire44324 moves with out_tready to (316.384, 56.700) um
   eco: moved  payload        setup WC    221.2 ps  u_front_end.u_stream.link_data[23]$_DFF_P_/D
   eco: moved  payload        hold  BC     16.3 ps  u_front_end.u_stream.link_data[29]$_DFF_P_/D
   eco: moved  output_stream  setup WC    152.3 ps  u_output_stage.g_group[0].group_select_b$_SDFFE_PP0P_/D
   eco: moved  output_stream  hold  BC     30.7 ps  u_output_stage.g_group[1].group_select_a$_SDFFE_PP1P_/D
   eco: repair scope 580 nets, 370 cells
   eco: hold of out_tready 30.7 ps against the margin of 45.0 ps, delay buffer 1
   eco: hold of out_tready 41.1 ps against the margin of 45.0 ps, delay buffer 2
   eco: output_stream hold at BC 46.1 ps on the estimate, 2 delay buffers
   eco: 3 new or resized cells to legalize
   eco: repaired output_stream  setup WC    106.6 ps  u_output_stage.g_group[0].group_select_b$_SDFFE_PP0P_/D
   eco: repaired output_stream  hold  BC     46.1 ps  out_tdata[4]

The earlier ECO, on the base before rounds 4 to 6, had stopped at the old
30 ps margin with +30.1 ps and no delay buffer, and came back at -1.7 ps
once routed. The 45 ps margin now places two BUFx2 delay buffers beside the
new ``out_tready`` pin, at the cost of 45.7 ps of the output stream's setup
on the estimate.

3. Detailed route
=================

``eco/eco_route.tcl`` at 6 threads went from 487 markers to 15, 8 and 0 in
four passes (detailed route 19 min 18 s, peak 27.3 GB), with no DRT-1231 stop;
the marker rerouting of ``flow/route_markers.tcl`` found nothing to do:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 487.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   route_markers: round 1, 0 markers on 0 nets
   route_markers: 0 markers left

The route has 1,516,094 um of wire and 2,041,380 vias (base: 1,520,849 um,
2,041,074 vias).

4. Disturbance
==============

``make eco-disturbance`` wrote ``runs/eco_disturbance.csv``:

.. code-block:: text

   eco_disturbance: 185436 standard cells in the base, 2 added, 1 moved (3 of 3709 allowed), 0 resized, 0 removed, 6867 clock cells
   eco_disturbance: PASS, list in runs/eco_disturbance.csv

The added cells are the two hold buffers ``eco_hold_045582`` and
``eco_hold_145583`` at (316.386, 56.430) and (316.386, 56.970) um; the moved
cell is ``wire44324``. No clock cell, flop or SRAM changed. Sign-off's
``frozen`` check counts the same: 2 added, 1 moved, 0 resized or removed,
and 75 nets rerouted.

5. Port slacks
==============

``flow/port_slacks.tcl`` on the ECO's final database with its SPEF and
``constraints/eco_func.sdc``, each corner in an OpenROAD session of its own
(``runs/port_slacks_eco.csv``; the base's figures, with the base's
constraints, in ``runs/port_slacks_base.csv``):

.. code-block:: text

   group  setup SS   setup TT   setup FF   hold SS   hold TT   hold FF   (ps)
   desc     276.9      353.4      391.9      36.3      18.6       7.3
   pld      229.4      303.8      341.1      50.4      28.0      13.7    base 327.8 at SS
   out      159.4      229.9      266.5      49.4      29.5      17.9    base 298.6 at SS
   reg      841.0      885.5      910.8      34.4      21.3      10.6

The output stream's worst port is ``out_tready`` at every corner. Its hold
at FF is 17.9 ps routed, where the ECO's estimate after the two delay
buffers gave at least 45 ps: the estimate again lay about 28 ps above the
routed figure, as it did in the earlier ECO (31.8 ps), and the 45 ps margin
covered it.

6. Sign-off
===========

6.1 Whole run with --record
---------------------------

``make eco-signoff-run SIGNOFF_JOBS=8`` (``signoff run
signoff/channel_encoder_eco.toml -D base=build/flow/results -D
eco=build/eco/results --record -j 8``) on commit feef579 took 47 min 45 s,
beside the base's ``--release`` run for its first 9 minutes:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 294 s
         error run: the bench did not start: prlimit: failed to execute
         .../mutants/bench0/case=workload.sh: Text file busy
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row channel_encoder_eco:slack: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row channel_encoder_eco:clocks: remove the row
   PASS  lock, size, structure, design, bench, coverage, equiv, crossings, frozen, gatesim,
         lvs, grid, placement, power, electrical, parasitics, corners, drc, rtl, exceptions,
         constrained, sdc, macros, ir, routing, goals
   N/A   antenna, rebuilt, levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF FAIL channel_encoder_eco (not signed off): 26 passed; failed: mutants, slack, clocks

Every timing and clock item passed: setup +22.2 ps at SS, +229.9 ps at TT
and +266.5 ps at FF in ``func``, +412.3 ps at SS in ``shift``; hold +5.9 ps
at SS, +6.1 ps at TT and +3.1 ps at FF in both modes; port skew 38.2 ps at
SS (0 of 303 port registers over), register clock-pin slew at most
58.1 ps. The two pending rows of the ECO (setup and port skew, measured on
the earlier base) therefore went, in commit 6a03d0f. The mutant check did
not run its bench: the operating system refused to start the run's script
while it was still open for writing (``Text file busy``), before any mutant
ran. The check passed in the ``--release`` run of section 6.2; the cause
inside the sign-off command was not looked into further.

``frozen``: ports, clock tree, logic and outline unchanged against the
base, with 2 cells added, 1 moved, 0 resized or removed and 75 nets
rerouted. ``equiv``: 101 of 101 outputs and 29,936 of 29,936 registers
proved equal to the synthesised netlist of the frozen RTL. ``routing``:
0 violations, 0 shorts, 0 of 175,516 nets open. ``drc``: no judged marker
(106,438 stock markers). ``lvs``: clean. ``ir``: 1.03% on VDD and 2.03% on
VSS. ``power``: 88.33 mW at TT on the workload.

6.2 Release run
---------------

With the pending rows gone, ``signoff run signoff/channel_encoder_eco.toml
-D base=build/flow/results -D eco=build/eco/results --release --out
build/signoff/channel_encoder_eco_release -j 7`` on commit 0e8683f (which
adds the bench's cycle record) took 57 min 42 s beside the base's release
run and ended:

.. code-block:: text

   SIGNOFF PASS channel_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed, the mutant check among them (28 of 30 and 19 of 20
caught), and ``record`` found every main figure within 2% of the figures of
section 6.1. The checks are listed in runs/release_1_0.rst, section 1.2.

7. Own checks and hand-off
==========================

On the ECO's final database, on commit feef579:

* ``make eco-scan-shift``: 16 chains passed, 0 failed.
* ``make eco-reset-x-netlist``: 11 passed, 0 failed.
* ``make eco-layout-figures`` with the TT parasitics of the ECO's sign-off
  run of section 6.1: the base's figures (utilisation of the L 54.93%,
  SLVT 4.95%, flop skew 96.0 ps at TT, SRAM lead 28.2 ps at TT) and 199
  tree pins over 60 ps of slew at TT, worst 120.2 ps at
  ``sram_clock_buffer_1_1/A``; it fails on the tree slew as the base does,
  since the ECO keeps the base's clock tree.
* ``make handoff-eco THREADS=2``: every view (GDS, LEF, Liberty at the
  slow, typical and fast corners, netlist, SPEF, SDC of both modes), each
  timing view in a session of its own.
