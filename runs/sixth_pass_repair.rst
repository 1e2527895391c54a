=================================================
Routed-database repair of the sixth pass, in rounds
=================================================

1. Run
======

``make route-repair`` was run on the routed database of run ``sixth_pass``
(runs/sixth_pass.rst: RTL 3555303, flow 1f70a79, detailed router's result
with 0 violations) at 8 threads, with the scripts of commits a9b4834 to
bdca05e and the third round's margins of the commit that adds this record.
The first round read sign-off's SS and FF parasitics of the sixth pass's
final database (``ROUTE_REPAIR_SPEF_DIR``); the later rounds read the flow's
extraction of the round before (``flow/route_extract.tcl``), which gave the
same setup as sign-off on the router's database (-30.8 ps). Each step was
started by hand in the order that ``make route-repair`` now runs them, and
``route_clean.tcl`` of the first round was started twice (section 3). The
final stage (fill, report, GDS) was then run by the flow's ``finish``
target.

The margins of each round are given in the table below (setup and hold in
ps, slew and capacitance in percent of the limit).

.. list-table::
   :header-rows: 1

   * - Round
     - Parasitics read
     - Setup
     - Hold
     - Slew
   * - 1
     - sign-off's SS and FF extraction of the router's database
     - 15
     - 10
     - 5
   * - 2
     - flow's extraction of round 1's database
     - 10
     - 3
     - 5
   * - 3
     - flow's extraction of round 2's database
     - 15
     - 3
     - 20

2. Round 1
==========

Before repair the database read -30.8 ps of setup (TNS -0.128 ns) and
-10.0 ps of hold, as in sign-off. At FF 1,396 endpoints lay within 10 ps of
hold, and 13,937 within 15 ps, which set the hold margin (the failed first
repair of the sixth pass placed about 11,600 hold buffers at 15 ps).

.. code-block:: text

   route_repair: 26 delay buffers ahead of port registers' clock pins
   [INFO RSZ-0038] Inserted 21 buffers in 13 nets.
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
       final |  0 |  1 |  0 | ... |  25.138 | ... u_turbo.word_register\[30\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1429 endpoints with hold violations.
       0 | ... | -16.127 | -156.168 | u_turbo.u_tile.held[2367]$_DFF_P_/D
       final | ... | 10.004 | 0.000 | u_turbo.u_tile.held[2872]$_DFF_P_/D
   route_repair: 1279 cells added, 1 resized, 2508 nets to route again

The resizer's hold table counts buffers a pass, so the 1,232 hold buffers are
the cells added less the 26 delay and 21 slew buffers. The 15 port
registers are the same as in the sixth pass's first repair.

The incremental detailed route stopped again in its third pass, on the same
pin as before:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2928.      (pass 0, 9 min 30 s)
   [INFO DRT-0199]   Number of violations = 173.       (pass 1, 8 min 3 s)
   [ERROR DRT-1231] Pin u_turbo.u_tile.held\[218\]$_DFF_P_/SE does not have access point
   route_repair: detailed route stopped (DRT-1231) on 1 pins, 4 more nets routed again

The second start, with the four signal nets of that flop's pins also
unrouted, passed that pin, but it came down to 173 markers by its fifth
pass and ended with them (3,134, 345, 313, then 173 in every later pass).
The step took 51 min 9 s at a peak of 35.1 GB.

3. Markers of round 1
=====================

The 173 markers were 98 shorts, 39 end-of-line keep-outs, 22 metal
spacings, 8 cut spacings, 4 end-of-line spacings and 2 cut shorts, spread
over the die, most on M2 between a new net and an old one. ``route_clean.tcl``
takes the nets named at each marker (222 nets, supplies left out), removes
their wires and routes them again. Its first start read the marker report
as a Tcl list, which dropped the backslashes of 15 names with brackets; it
was stopped in its first pass, and the names are now split on white space.
The second start freed all 222 nets and routed them to 0 markers (1,174,
then 49, 11 and 0) in 20 min 21 s at a peak of 30.5 GB.

Its script file was changed on disk while it ran, and the OpenROAD run failed
after writing the database on reading the changed file (``invalid command
name "s_routed]}"``); the database had been written by then, and round 2
read it.

4. Round 2
==========

The flow's extraction of round 1's database read -53.7 ps of setup (TNS
-0.718 ns) and -1.9 ps of hold. The worst path runs from
``u_turbo.req_kind[2]`` through ``place20043`` (BUFx24, 130 loads, 97.3 fF)
into the turbo tile, and 165 ps of it lie on that net's wire. Round 1 had
changed the net and routed it again, and its far loads read 363 to 375 ps
of slew against the 320 ps limit (in sign-off of the router's database
that net was not among the slew misses).

.. code-block:: text

   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.      -> +11.457 ps on the estimate
   [INFO RSZ-0046] Found 7 endpoints with hold violations.       -> +3.488 ps on the estimate
   route_repair: 7 cells added, 2 resized, 20 nets to route again
   [INFO DRT-0199]   Number of violations = 148.  1.  1.  0.

The route of 20 nets took 16 minutes, since the router's first two passes
cover the whole die (8 min 12 s and 7 min 42 s). The step took 30 min 9 s
at a peak of 35.0 GB. Extracted again, the database read -54.8 ps of setup
(TNS -0.733 ns), hold -1.9 ps, and the same net's loads 339 ps of slew: the
placement estimate of the buffered net had put it under the limit.

5. Round 3
==========

With 20% of slew margin the repair buffered 57 nets:

.. code-block:: text

   [INFO RSZ-0038] Inserted 105 buffers in 57 nets.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.      -> +10.693 ps on the estimate
   [INFO RSZ-0046] Found 10 endpoints with hold violations.      -> +3.501 ps on the estimate
   route_repair: 109 cells added, 11 resized, 197 nets to route again
   [INFO DRT-0199]   Number of violations = 1579.  73.  17.  2.  2.  0.

The step took 27 min 53 s at a peak of 35.5 GB, and ``route_clean.tcl``
found no marker. Extracted again, the database read -45.5 ps of setup at
50 endpoints (TNS -0.893 ns), hold 0.0 ps, and no slew or capacitance miss.

Every one of the 50 endpoints is a turbo tile flop reached from
``u_turbo.slot_rows_used[0]``, and its path has two causes. The select net
behind ``place20043`` now runs through two BUFx24 wire buffers, the second
of which drives 110 loads spread over the tile (83.5 fF) and puts 158.9 ps
of wire on its far load; and the tile's segment clocks reach the capture
flops at 391.1 ps while ``u_turbo``'s engine clock launches at 465.7 ps,
74.6 ps of skew against the path:

.. code-block:: text

     2    3.4   18.8   57.1  815.4 v place20043/Y (BUFx24_ASAP7_75t_SL)
    20   14.8   18.6   28.8  844.1 v wire44207/Y (BUFx24_ASAP7_75t_SL)
   110   83.5   24.1   31.7  875.8 v wire44238/Y (BUFx24_ASAP7_75t_SL)
     8    8.4   48.4  158.9 1034.7 v _278969_/Y (AND2x2_ASAP7_75t_SL)
   ...
                237.3   78.5 1390.4 v u_turbo.u_tile.g_segment[3].g_half[1].g_slot[2].bits[2]$_DFF_P_/D
                       391.1 1391.1   clock network delay (propagated)
                               -45.5   slack (VIOLATED)

Each round repaired this net on a placement estimate that the route then
exceeded by 40 to 60 ps, so further rounds of the same repair are not
expected to close it. A fix belongs before routing: a fanout limit that
makes the select a tree of local buffers, and the tile's segment clocks
balanced against the engine clock. Neither was tried in this run.

6. Rounds compared
==================

The figures below are the flow's extraction (one RC corner, read for SS and
FF) of each round's database, except the first column, which is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's database
     - Round 1
     - Round 2
     - Round 3
   * - Setup, SS
     - -30.8 ps (8 endpoints)
     - -53.7 ps
     - -54.8 ps
     - -45.5 ps (50 endpoints)
   * - Setup TNS, SS
     - -0.128 ns
     - -0.718 ns
     - -0.733 ns
     - -0.893 ns
   * - Hold, FF
     - -10.0 ps (29 endpoints)
     - -1.9 ps
     - -1.9 ps
     - 0.0 ps
   * - Slew misses
     - 13 pins at SS
     - about 50 pins, 375 ps
     - about 50 pins, 339 ps
     - 0
   * - Cells added
     - 0
     - 1,279
     - 7
     - 109
   * - Nets routed again
     - 0
     - 2,508 and 222
     - 20
     - 197
   * - Time at 8 threads
     - 0
     - 51 min 9 s and 20 min 21 s
     - 30 min 9 s
     - 27 min 53 s

7. Final stage and sign-off
===========================

The flow's ``finish`` target (fill, final report, GDS) took 8 min 36 s on
round 3's database. ``make power-sources`` wrote the same feed points as
before. The whole sign-off run, ``make signoff-run SIGNOFF_JOBS=8`` on
commit 86ecca0, took 50 min 24 s:

.. code-block:: text

   FAIL  routing      6 of 7 items passed   (only: nothing fails under the pending row: remove the row)
   FAIL  electrical   13 of 14 items passed (only: nothing fails under the pending row: remove the row)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.045458 ns, u_turbo.slot_rows_used[0]$_DFF_P_/QN to
              u_turbo.u_tile.g_segment[3].g_half[1].g_slot[2].bits[2]$_DFF_P_/D; 50 of 61127 endpoints miss, by 0.8932 ns in all
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.063345 ns (at most 0.05),
              u_turbo.u_tile.g_segment[3].g_half[0].g_slot[2].bits[3]$_DFF_P_/CLK at 0.5192, mean 0.4558; 10 of 303 port registers over
   PASS  lock, size, structure, bench, design, equiv, coverage, placement, grid, gatesim, lvs,
         parasitics, corners, crossings, power, mutants, drc, rtl, constrained, exceptions, sdc,
         macros, ir, goals
   SIGNOFF FAIL channel_encoder (not signed off): 24 passed; failed: routing, electrical; open: slack, clocks

The two failures are the pending rows of routing and electrical, which no
longer have anything to cover; they were removed after the run, so the
same database now stands at two open items. The figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - -45.5 ps
     - +155.5 ps
     - +261.4 ps
   * - Hold, func and shift
     - +5.3 ps
     - +4.5 ps
     - +0.03 ps
   * - Setup, shift
     - +412.3 ps
     - +575.8 ps
     - +655.5 ps

Routing: 0 router violations, 0 shorts, 0 of 174,287 nets open, 1,519,590 um
of wire and 2,033,844 vias. DRC: no judged marker on 165 of 825 windows,
106,849 markers in 16 stock rules. LVS clean. IR drop 1.03% on VDD and
2.03% on VSS, both at the descriptor queue's register file. Power 88.32 mW
at TT on the workload. Placement: 175,795 cells, 26,360 um2. The rtl check
proved 30,208 of 30,267 registers' next states and found no difference in
64 random runs.

The project's own checks on the same database, on commit 0e05482:

* ``make scan-shift``: 16 chains passed, 0 failed.
* ``make reset-x-netlist``: 11 passed, 0 failed.
* ``make layout-figures`` with sign-off's TT parasitics: utilisation of the
  L 54.79%, SLVT 4.97% of 175,795 cells, flop clock arrivals 304.7 to
  398.8 ps at TT (skew 94.1 ps, against 111.0 ps before the repair's delay
  buffers), SRAMs 28.6 ps ahead of the flops' mean, and 194 of 40,747 clk
  tree pins over 60 ps of slew, worst 120.2 ps at
  ``sram_clock_buffer_1_1/A``. The check fails on the tree slew.
* ``make eco-whatif``: payload 326.6 ps against 150 ps and output stream
  298.5 ps against 350 ps in the base (fails); with the ECO's pins and
  budgets -75.9 ps on the output stream, through the repeater that round 3
  placed at the old ``out_tready`` pin (``wire44324``, at (205.7, 191.7) um,
  250 um from the new pin), and +226.6 ps on the payload.
