=====================================================
Seventh pass: the clock tree built to its targets
=====================================================

1. Run
======

The RTL of commit 3555303 (frozen) with the flow of the commit that adds
this record, from the clock tree on, on the placed database of run
``sixth_pass`` (``3_place.odb``, whose synthesis and placement the flow has
not changed). The stages ran by hand in an experiment folder, each with the
flow's own command and settings: the tree at 4 threads, global routing and
its repair at 8, detailed routing and the routed-database repair at 12.
This is a trial of the flow, not the release build: the release is one
``make signoff`` from a clean checkout, which has not run yet.

A first tree of the same flow without the balancing of every clock gate
(trial ``seventh_pass`` a, section 3) was taken to global-route repair and
stopped there.

2. Cause and fix
================

On run ``sixth_pass`` the project's clock-slew check found 390 tree pins over
60 ps at SS (199 at TT), worst 145.2 ps at an SRAM clock chain, and round 4
of the routed-database repair moved the turbo tile's 32 segment gates'
clock pins. The tree step's estimate of that pass already showed 297 pins
over 60 ps at SS:

* The tree builder ends a branch at 15 sinks by default. The leaf-level
  branches under the LDPC engine's gates drove 12 to 18 leaf buffers over
  up to 80 um (about 40 fF on a BUFx12), at 57 to 72 ps on the estimate and
  up to 110 ps once routed.
* The builder hung the clock gates' trees at different depths, so that the
  turbo tile's segment gates reached their flops between 444 and 547 ps.
* The SRAM chains' BUFx4 stages drove the macros' 25 fF clock pins, and a
  few long tree wires near the clock root had no repeater.

The tree step now builds branches of at most 6 sinks with the levels
balanced across the gates (``CTS_MAX_FANOUT``, ``-balance_levels``), resizes
the driver of every tree net over 45 ps at SS on its estimate and adds
repeaters on the long wires, holds the turbo tile's gates 5 to 38 ps after
the mean arrival and every other gate within 20 ps of it, builds the SRAM
chains of BUFx12 stages, and delays early port registers, all before global
routing (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``,
``flow/clock_edits.tcl``; specification, section 6.2).

The trees of the tree builder alone, on the sixth pass's placement, at SS
on the tree's estimate (``clock_tree_synthesis`` and the project's count of
every tree pin, one run each):

.. list-table::
   :header-rows: 1

   * - Builder settings
     - Tree pins over 45 / 60 ps
     - Worst
     - Register arrivals, min to max
     - Tree cells
   * - default (15 sinks a branch)
     - 1,884 / 401
     - 109.7 ps
     - 403.6 to 564.6 ps
     - 6,600
   * - 8 sinks, levels balanced
     - 360 / 29
     - 106.1 ps
     - 446.2 to 577.0 ps
     - 7,457
   * - 8 sinks, levels balanced, clusters of 20 sinks and 30 um
     - 560 / 66
     - 168.2 ps
     - 433.1 to 628.7 ps
     - 6,491
   * - 8 sinks, levels balanced, two levels of sink clusters
     - 370 / 26
     - 96.4 ps
     - 446.2 to 556.0 ps
     - 7,480
   * - 6 sinks, levels balanced (chosen)
     - 328 / 20
     - 91.7 ps
     - 449.9 to 563.9 ps
     - 8,329

3. The tree step
================

The tree step took 25 min 20 s at 4 threads (the sixth pass's 9 min 43 s
at 8 threads, without the edits). Its own report, at SS on the tree's
estimate with the flow's libraries (``flow/cts_post.tcl``):

.. code-block:: text

   cts_post: tree as built: 333 tree pins over 45 ps, worst 91.4 ps at clkbuf_leaf_322_clk_regs/A
   cts_post: after slew repair: 4 tree pins over 45 ps, worst 70.5 ps at u_rate_matcher.u_issue.g_row[6].u_clock_gate.u_icg/CLK
   clock_edits: 26 clock buffers ahead of gates, 0 gate clock pins moved ahead of a buffer
   clock_edits: 28 clock buffers ahead of gates, 13 gate clock pins moved ahead of a buffer
   cts_post: after balancing every gate: 5 tree pins over 45 ps, worst 73.7 ps at u_rate_matcher.u_issue.g_row[6].u_clock_gate.u_icg/CLK
   clock_edits: port registers from -17.0 ps (u_turbo.g_pingpong\[1\].u_pingpong.rdata\[8\]$_DFF_P_) to 16.4 ps (u_front_end.u_stream.link_data\[32\]$_DFF_P_) against the mean 503.1 ps
   cts_post: legalised: 9 tree pins over 45 ps, worst 92.2 ps at u_cb_buffer.u_bank_1.u_macro/clk
   cts_post: legalised and repaired: 6 tree pins over 45 ps, worst 86.6 ps at u_cb_buffer.u_bank_1.u_macro/clk

The slew repair resized 69 drivers and added 20 repeaters. Setup after the
step's repair stood at -32.2 ps on its estimate (sixth pass -78.4 ps).

The first tree of this flow (trial a) had no balancing of the other gates:
their flops' means lay between 462.6 and 582.4 ps around a mean of 500.6 ps
(the front end's packer at +56 ps, the circular buffers' read gates up to
+82 ps), and its global-route repair with a 15 ps hold margin added 20,582
cells in its first round and 9,747 in its second, with setup at -25.9 ps
after the second. It was stopped there.

The project's clock figures on the tree's database, with the sign-off
libraries and the placement estimate (``scripts/layout_figures.py`` on
``4_cts.odb``, one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree pins over 60 ps
     - Worst
     - Flop arrivals, min to max
     - SRAM lead
   * - SS
     - 3 of 45,539
     - 73.7 ps, ``u_rate_matcher.u_issue.g_row[6].u_clock_gate.u_icg/CLK``
     - 439.2 to 600.1 ps (160.9 ps)
     - 30.7 ps
   * - TT
     - 2
     - 69.4 ps, ``u_cb_buffer.u_bank_1.u_macro/clk``
     - 331.7 to 461.2 ps (129.5 ps)
     - 20.3 ps
   * - FF
     - 2
     - 67.7 ps, the same pin
     - 270.2 to 381.9 ps (111.7 ps)
     - 14.5 ps

On the sixth pass's tree the same count gave 297 pins over 60 ps at SS.
Two misses are left, both with their causes:

* ``u_cb_buffer.u_bank_1.u_macro/clk`` faces the channel between banks 1
  and 2, whose rows are cut (section 6 of the specification). The nearest
  legal site for the chain's last stage is east of bank 2, 39 um from the
  pin across the macro and the channel, and the wire alone takes the slew
  from 40 ps at the BUFx24's output to about 87 ps at the pin at SS. A
  clock buffer site at the pin needs rows in the channel, a floorplan
  change that this pass did not make.
* ``u_rate_matcher.u_issue.g_row[6].u_clock_gate.u_icg/CLK`` hangs on a
  leaf net of the macro tree whose three gates lie up to 130 um apart (the
  builder clusters the gates, which it counts as macros, up to 168 um); two
  repeaters in a row leave it at 73.7 ps.

The flop skew is wider than the bulk: in the flow's view 1% of the 29,816
clk registers lie before 476.9 ps and 1% after 544.8 ps, and 276 lie more
than 40 ps from the mean. The latest are the code-block buffer bank 2's
read registers east of the macro, at up to 640.5 ps (+134 ps), behind a
slew repeater on a branch of their gate's tree, which adds a stage to that
branch only. The SRAM lead asked for was 46 ps in the flow's view, and came
out 30.7 ps in the sign-off libraries' view at SS: the two views differ by
about 28 ps on the flops' mean and not on the SRAMs, which this pass did
not explain.

4. Global route and its repair
==============================

``global_route`` took 3 min 21 s and gave 1,897,581 um (sixth pass
1,855,933 um). The clock arrivals rose from the tree's estimate to global
route by 8.5 ps at the median, 11.9 ps at the 90th percentile, 20.1 ps at
the 99th and 35.0 ps at most (sixth pass 8.1, 12.1, 14.9, 23.7 ps), and one
register or SRAM clock pin had more than 45 ps of slew on global-route
parasitics (the bank 1 pin, 87.5 ps; ``flow/clock_estimate.tcl``).

The repair on global-route parasitics (setup margin 15 ps, hold 10 ps,
``flow/grt_repair.tcl``) took 21 minutes at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - Setup before repair
     - -18.2 ps, 6 endpoints
     - -7.8 ps, 5 endpoints
   * - Hold before repair
     - -82.1 ps, 3,818 endpoints
     - -108.8 ps, 5,662 endpoints
   * - Design repair, round 1
     - 1,152 buffers in 314 nets
     - 1,079 buffers in 314 nets
   * - Long nets split
     - (on the routed database, round 4)
     - 4 buffers on 2 nets (29 and 22 loads)
   * - Hold buffers
     - 5,236 in three rounds
     - 6,200 and 116 in two rounds
   * - Cells added
     - 13,297
     - 19,256
   * - After repair, fresh global-route parasitics
     - setup -25.8 ps (6 endpoints), hold +3.3 ps
     - setup +5.9 ps, hold +3.3 ps

5. Detailed route and the routed-database repair
================================================

FIGURES OF ROUTING

6. Sign-off and own checks
==========================

FIGURES OF SIGN-OFF
