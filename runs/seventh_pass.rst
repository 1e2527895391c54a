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
(trial a, section 3) was taken to global-route repair and stopped there. A
first routed-database repair without the long-net split (section 5) was
replaced by the flow's.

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

``do-5_2_route`` of the flow at 12 threads took 32 min 25 s at a peak of
30.5 GB (the router's own peak 29.8 GB) and ended with 0 violations, with
1,564,009 um of wire and 2,106,087 vias (sixth pass: 58 min 15 s at 8
threads, 27.4 GB, 1,518,130 um). The flow's extraction of the router's
database (``flow/route_extract.tcl``, 1 min 30 s) read -14.7 ps of setup
(TNS -0.22 ns) and -7.5 ps of hold (sixth pass: -30.8 ps and -10.0 ps).

The routed-database repair ran twice on that database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the long-net split
     - With the split (the flow's)
   * - Long nets split
     - none
     - 13 BUFx6f on 3 nets (130 loads over 21.3 um in 9 clusters, 28 and
       18 loads in 2 each)
   * - Slew repair
     - 154 buffers in 79 nets
     - 153 buffers in 78 nets
   * - Hold repair, hold floor
     - 29 buffers (28 endpoints), 35 delay buffers
     - 29 buffers, 35 delay buffers
   * - Cells added, nets routed again
     - 219, 356
     - 231, 370
   * - Incremental detailed route
     - 11 min 17 s, peak 35.6 GB, 0 violations
     - peak 35.8 GB, 0 violations
   * - Flow's extraction after it
     - setup -29.3 ps (136 endpoints, TNS -1.55 ns), hold +2.7 ps
     - setup +16.1 ps, hold +0.6 ps
   * - Whole step
     - 23 min 24 s
     - 21 min 3 s, and ``route_clean.tcl`` 19 s (0 markers)

Without the split, every failing path ran from
``u_turbo.capture_issue_segment`` through the turbo tile's select net, which
the resizer's slew repair had buffered with one BUFx24 driving 129 loads
(89 fF, 146 ps into the next gate once routed), into the tile's segment
registers. The split took the select net into nine clusters on the routed
database, as round 4 of run ``sixth_pass`` had done. At global route the
same net's paths were above the split's 15 ps margin, so the split there
left it.

The flow's final stage (fill, reports, GDS) took about 8 min 30 s.

6. Sign-off and own checks
==========================

``signoff run signoff/channel_encoder.toml -D base=<trial folder> -j 10``
with the configuration of commit 5998b92, on the final database, took
51 min 31 s at a peak of 23.2 GB, beside the netlist checks and a CI run.
It is not a sign-off of the design: the trial folder holds no
``1_synth.v``, since the trial began at placement, so ``equiv``, ``gatesim``
and ``size`` could not run, and the run was not made with ``--record``, so
``record`` compared its figures with release 1.0's.

.. code-block:: text

   SIGNOFF FAIL channel_encoder (not signed off): 22 passed; failed: gatesim, size, equiv, slack, clocks, record
   FAIL  slack        34 of 36 items passed
         fail hold/func/SS: -0.006344 ns (at least 0), scan_in[5] to u_ldpc.u_parity_solve.rotate_select[2]$_DFF_P_/SI; 1 of 60610 endpoints miss
         fail hold/shift/SS: the same endpoint
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.098441 ns (at most 0.05), u_ldpc.rotate_mask[224]$_DFF_P_/CLK at 0.5661, mean 0.4677; 7 of 303 port registers over
         fail port_skew/func/TT/clk: 0.078979 ns; 6 of 303 over
         fail port_skew/func/FF/clk: 0.06875 ns; 6 of 303 over
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed (0 violations, 0 shorts, 0 of 182129 nets open)
   PASS  drc, lvs, grid, ir, power, placement, parasitics, corners, rtl, crossings, mutants, coverage, bench, design

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sixth pass, round 6)
     - Seventh pass
   * - Setup, func, SS / TT / FF
     - +22.2 / +263.8 / +289.8 ps
     - +16.1 / +259.1 / +356.2 ps
   * - Setup, shift, SS
     - +412.3 ps
     - +415.3 ps
   * - Hold, SS / TT / FF (both modes)
     - +6.6 / +8.7 / +3.1 ps
     - -6.3 / +5.4 / +0.6 ps
   * - Port skew, SS
     - 39.1 ps
     - 98.4 ps (7 of 303 port registers over 50 ps)
   * - IR drop, VDD / VSS
     - 1.03% / 2.03%
     - 1.10% / 2.05%
   * - Power, TT, workload
     - 88.36 mW
     - 92.65 mW
   * - Cell area
     - 26,452 um2
     - 27,326 um2
   * - Wire
     - 1,520,849 um
     - 1,564,319 um
   * - Hold buffers
     - about 7,600 in all
     - 6,316 at global route, 64 on the routed database
   * - Routed-database repair
     - six rounds, by hand, about 4 h 40 min
     - one stage, 21 min 22 s

Both misses come from what the flow does not yet model:

* The hold miss is a port path, ``scan_in[5]`` into the first flop of chain
  5. The flow's extraction of the same database gives it +5.6 ps at its
  slow corner and +12.0 ps at its fast one; sign-off times the slow corner
  with 5% OCV on a 450 ps capture clock, which the flow's repair does not
  apply, so the hold floor (endpoints under 3 ps) did not select it. The
  next step is the sign-off's derate in the routed-database repair, so that
  its hold floor sees what sign-off sees.
* The port skew comes from late port registers (``u_ldpc.rotate_mask[224]``
  98.4 ps after the mean at SS): the tree step delays early port registers
  only, and the flow's view of it put every port register within 17 ps of
  the mean. The next step is a port register on a late branch taking its
  clock pin ahead of its leaf buffer, as the gate balancing does for gates.

The project's own checks on the final database (worktree of commit 5998b92):

* Scan shift simulation: 16 chains passed, 0 failed (3 min 32 s).
* Four-state reset simulation on the netlist: 11 passed, 0 failed.
* ECO what-if: payload 333.8 ps at SS against 150 ps (met), output stream
  305.9 ps against 350 ps (not met, worst port ``out_tready``; release 1.0
  298.6 ps); with the ECO's pins and budgets -66.6 ps on the output stream,
  since the what-if keeps ``out_tready``'s repeater at the old pin.
* Layout figures with sign-off's TT extraction (one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree pins over 60 ps (of 45,541)
     - Worst pin
     - Flop skew
     - SRAM lead
   * - SS
     - 11 (release 1.0: 390)
     - 78.4 ps, ``u_rate_matcher.u_cbuf_1.u_read_gate.u_icg/CLK``
     - 171.6 ps
     - 33.6 ps
   * - TT
     - 4 (release 1.0: 199)
     - 74.3 ps, the same pin
     - 139.4 ps
     - 23.0 ps
   * - FF
     - 2 (release 1.0: 163)
     - 73.4 ps, the same pin
     - 121.2 ps
     - 17.2 ps

  The 11 pins at SS are clock gates' clock pins on the macro tree's leaf
  nets (the circular buffers' read gates, the fill gate, an issue row's
  gate), three leaf and repeater inputs, the first turbo accumulator's
  level buffers and the code-block buffer bank 1 macro pin at 60.5 ps. The
  gates count as macros for the tree builder, which clusters them up to
  168 um apart; the step's repeaters end at two in a row. SLVT 4.37% of
  182,395 cells, utilisation of the L 56.25%.

7. Stage times and memory
=========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Peak memory
   * - Clock tree (``do-cts``)
     - 4
     - 25 min 20 s
     - 4.0 GB
   * - Global route
     - 8
     - 3 min 21 s
     - 5.5 GB
   * - Global-route repair, two rounds
     - 8
     - 21 min
     - not recorded
   * - Detailed route
     - 12
     - 32 min 25 s
     - 30.5 GB
   * - Routed-database extraction, repair, incremental route, clean
     - 12
     - 1 min 30 s, 21 min 3 s, 19 s
     - 35.8 GB
   * - Final stage (fill, reports, GDS)
     - 12
     - 8 min 43 s
     - not recorded
   * - Whole sign-off run
     - 10 cores
     - 51 min 31 s
     - 23.2 GB

Synthesis ran as a stage of the new flow in a folder of its own in 6 min
29 s at 4 threads (netlist equal to the release's but for the source paths
in its attributes), and in CI in 6 min 48 s. The ECO revision was not built
on this trial.
