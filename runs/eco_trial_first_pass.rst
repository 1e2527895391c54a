====================================================
ECO revision tried on the first pass's routed database
====================================================

1. Run
======

The ECO scripts of commit e0ced8f were tried on a copy of the routed database
of run ``first_pass`` (runs/first_pass.rst). That database holds the RTL
frozen at commit aa08e4d, before the changes of section 9.1 of the
specification, and its router stopped after two passes with 9,132
violations. It is not the base that the ECO is written for. The run tests
the scripts, and none of its figures stands for the ECO revision.

The steps of ``make eco`` were run one by one with
``ECO_BASE`` set to that run's results, four threads and
``ECO_ROUTE_END_ITERATION=2``: ``eco/eco.tcl``, then ``eco/eco_route.tcl``,
the flow's final report and GDS, and ``scripts/eco_disturbance.py``. Timing is
the ECO script's own: the base's flow extraction (``6_final.spef``) on
untouched nets and placement estimates on the nets that the ECO changed, at
SS for setup and FF for hold.

2. Pins
=======

The 67 output stream pins were moved to the east edge on M4, in the new
order from north to south::

   eco: 67 pins on M4 at the east edge from y = 154.860 to 56.652 um, pitch 1.488 um

3. Timing
=========

The table below gives the worst slack of each port group with the ECO's
budgets (payload 500 ps, output stream 550 ps), with the base pins, with the
moved pins, and after repair.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Base pins
     - Moved pins
     - Repaired
   * - payload
     - setup, SS
     - +208.3 ps
     - +208.3 ps
     - +208.3 ps
   * - payload
     - hold, FF
     - -4.4 ps
     - -4.4 ps
     - -4.4 ps
   * - output stream
     - setup, SS
     - -5.8 ps
     - -355.5 ps
     - -181.5 ps
   * - output stream
     - hold, FF
     - +21.6 ps
     - +108.9 ps
     - +108.9 ps

Repair was held to the 469 nets and 335 cells between the stream ports and
their registers. Every other net and cell was marked dont_touch in the
database for the session, the clock trees included. ``repair_design``
buffered the long pin nets and ``repair_timing`` then sized and buffered the
paths behind them::

   [INFO RSZ-0038] Inserted 2 buffers in 6 nets.
       final |       1 |      47 |       26 |      0 |     1 |    +0.0% | -181.547 | ... | u_output_stage.out_tdata\[8\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The remaining miss is the path from ``out_tready`` into the output stage's
data enables. In this RTL ``out_tready`` drives about 135 enables through a
buffer tree, which no buffering at the port can make fast enough (review
finding R7). The RTL of commit 26cea21 takes it into four flops.

The first try ran ``repair_timing -hold`` as well. It stopped the script::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_output_stage.out_tvalid$_SDFFE_PP0P_/QN'.

The hold repair works on every endpoint of the design and tried to buffer in
front of registers that the session holds. Buffering only lengthens the
stream paths, so the script now leaves hold alone and stops instead if a
stream group's hold at FF falls below zero and below its value before the
repair. The payload's -4.4 ps is the base's own miss.

4. Disturbance
==============

``scripts/eco_disturbance.py`` compared the database after global routing
with the base and wrote ``runs/eco_trial_first_pass.csv``::

   eco_disturbance: 211835 standard cells in the base, 28 added, 4 moved (32 of 4237 allowed), 6 resized, 1 removed, 4826 clock cells
   eco_disturbance: PASS, list in runs/eco_trial_first_pass.csv

The 32 added or moved cells are 0.015% of the base. No clock cell, flop or
SRAM changed. The legaliser moved the 34 new and resized cells by up to
30.4 um, with every other cell locked.

The script was seen to fail on bad inputs (``make -C tests/eco_disturbance``
on the same base), each a copy of the base with one instance shifted by one
site::

   PASS clock_buffer_moved: exit 1, FAIL  clock cell delaybuf_7_clk moved (BUFx12_ASAP7_75t_L)
   PASS flop_moved: exit 1, FAIL  flop _365172_ moved
   PASS missing_database: exit 2
   3 passed, 0 failed

5. Detailed routing
===================

Detailed routing of the changed nets did not finish. Pin access of the whole
design took about 19 minutes on four threads, and the router held 10.9 GB
when it started its first pass. In that pass, which keeps every net that
still has its wires, its memory rose to 20.2 GB within a minute, and the
memory guard of this run stopped it there::

   [INFO DRT-0267] cpu time = 00:02:53, elapsed time = 00:01:01, memory = 10952.90 (MB), peak = 10951.99 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.

The cause is not known. This base carries 9,132 router violations, which the
final base should not have. The route now runs in a session of its own
(``eco/eco_route.tcl``) from the written global-route database, so that it
can be tried again without the repair.

To try the steps after it, the global-route database was given its fill in a
scratch session outside the repository and taken through the flow's final
report and GDS. Its 6_final.odb, netlist, SPEF and GDS were written, with the
ECO's 600 or so changed nets unrouted.

6. Hand-off views
=================

The views of section 9 of the integration notes were written for the ECO
database of section 5 by ``make handoff-eco THREADS=1``, and for the first
pass's database by the same six sessions of ``scripts/handoff.tcl`` run one
by one. Each timing model took about 3 minutes and 3.3 GB in its own session,
and the abstract 45 s. The abstract has no obstruction in the notch (0 of
68,914 rectangles), and the ECO's abstract has ``out_tdata[0]`` at
y = 154.86 um and ``out_tvalid`` at y = 56.652 um on the east edge. The
ECO's functional SDC carries the 500 ps and 550 ps budgets. At SS the base
model gives ``clk`` a clock tree path of 314 to 425 ps and ``out_tdata[0]`` a
clock-to-output of 508 ps at 1.44 fF. The ECO model's 547 ps is not a
figure of the ECO, since its changed nets had no wires to extract.

7. What was not run
===================

* The detailed route of the changed nets (section 5), so the ECO's nets were
  never extracted, and its timing is an estimate.
* Sign-off on the ECO database. ``--only frozen`` was started and stopped
  after about six minutes, to give its memory back to the base's detailed
  route that started beside it.
* Equivalence, the scan shift and the netlist reset simulation on the ECO
  netlist.
