=====================================================================
Fifteenth pass: the scan enable tree, stopped in detailed routing
=====================================================================

1. Run
======

``make signoff FLOW_THREADS=12`` on a clean clone of the RTL with the
turbo read-start repair (runs/rtl_repairs.rst, section 6), meant to build
the base, the ECO revision on it and both sign-off runs. It was started at
07:25 on commit 266c729 and stopped in its tree step at 08:37,
when the sign-off run of run ``fourteenth_pass`` had shown the scan
enable's miss. The clone was brought to commit e3ac502 (the scan-enable
bound and tree, and the tree step's grouped slew repair of commit 19ac2af)
and the run was started again at 08:38. Synthesis, floorplan and placement
kept their stamps, since commit e3ac502 changes none of their inputs, and
the run resumed with the tree step.

The stages that finished are given in the table below, from the stage
stamps. Two CI runs of CI_THREADS = 3 and 6
ran beside synthesis, placement and the tree step.

=====================  ============  ==============================
Stage                  Time          Peak memory (largest process)
=====================  ============  ==============================
synthesis              16 min 33 s   7.0 GB
floorplan              1 min 58 s    1.1 GB
placement              29 min 56 s   2.3 GB
tree                   39 min 24 s   4.0 GB
global route, repair   1 h 0 min     6.5 GB
=====================  ============  ==============================

2. Synthesis, placement and tree
================================

Synthesis gave 164,924 cells and 31,926 um2 of cell area (163,962 and
31,806 um2 in run ``fourteenth_pass``). Placement ended at -80.9 ps of
setup on its estimate (-86.7 ps in run ``fourteenth_pass``).

From the tree step's log:

.. code-block:: text

   scan_enable_tree: 716 chain buffers taken out, 30264 pins
   scan_enable_tree: 2524 buffers in 6 levels, 2 on the port buffer input272
   cts_post: tree as built: 350 tree pins over 45 ps, worst 146.6 ps at u_ldpc.rotate_mask[224]$_DFF_P_/CLK
   cts_post: after slew repair: 2 tree pins over 45 ps, worst 58.0 ps at clkbuf_0_u_rate_matcher.u_cbuf_0.read_clk/A
   cts_post: legalised and repaired: 3 tree pins over 45 ps, worst 58.1 ps at clkbuf_0_u_rate_matcher.u_cbuf_0.read_clk/A

The tree builder again hung ``u_ldpc.rotate_mask[224]`` on a distant
branch; the grouped slew repair gave it a repeater of its own, and the
worst tree pin after the step is 58.1 ps on the estimate, against 106.1 ps
in run ``fourteenth_pass``.

3. Global route
===============

Global route ended with no overflow (33.94% of the resource used,
1,993,311 um). Its repair, from the stage's log:

.. code-block:: text

   first             setup  -4.4 ps   hold -123.1 ps   1 setup and 5,431 hold endpoints, 541 slew violations
   round 1           16,874 cells added, 11 resized
   round 1, fresh    setup  +3.6 ps   hold  -73.8 ps
   round 2           1,541 cells added
   round 2, fresh    setup  +3.6 ps   hold   +2.0 ps   18,415 cells added in all

Run ``fourteenth_pass`` ended the same step at -0.4 ps and +3.5 ps with
17,983 cells. Detailed routing started at 10:29.

4. End of the run
=================

The run stopped in detailed routing when its machine was shut down, and its
build folder was lost with the machine. It has no routed database, no ECO
revision and no sign-off result, and none of its figures stand for a layout.
Its RTL was superseded by the turbo read-start repairs that followed
(runs/rtl_repairs.rst, sections 7 and 8), so it was not run again.
