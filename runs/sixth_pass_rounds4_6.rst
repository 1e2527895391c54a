=====================================================================
Segment clocks and long nets: rounds 4 to 6 of the sixth pass's repair
=====================================================================

1. Run
======

Rounds 4, 5 and 6 of ``make route-repair`` were run on the database that
rounds 1 to 3 left (runs/sixth_pass_repair.rst), at 8 threads, with the
scripts of commit cbbe770 and the sixth round's margins of the commit that
adds this record. Each round read the flow's extraction of the round before
(``flow/route_extract.tcl``), which on the third round's database gave the
same setup as sign-off's whole run (-45.5 ps at 50 endpoints, TNS -0.893
ns). The final stage (fill, report, GDS) was then run by the flow's
``finish`` target. A trial of round 4 on sign-off's SS and FF extraction,
stopped at the estimate (``ROUTE_REPAIR_ESTIMATE_ONLY``), came first.

2. Cause
========

The 50 failing endpoints were turbo tile flops, all reached from
``u_turbo.slot_rows_used[0]``. Two things made the paths long.

The tile's 32 segment clock gates reached their flops between 444 and
547 ps at SS (the flops' mean for each gate), against a mean of 486 ps over
the 29,816 clk registers. The tree builder had hung the gates on leaf
buffers at five depths (306 to 410 ps at the gates' clock pins), so the
early segments took up to 74.6 ps from the engine-to-tile paths, and the
late ones held the tile's port registers 63.3 ps after the mean, which
broke sign-off's port skew.

Every failing path also crossed one select net, where a BUFx24 drove 110
loads in a 16.7 um square with 79 to 89 ps of wire delay on sign-off's
extraction (20.7 fF of wire, 9.9 kohm in 311 segments, on thin layers), and
then one of the tile's capture nets (up to 78.5 ps from a driver about
100 um from its 20 loads).

3. Fix
======

``flow/route_repair.tcl`` has two new steps ahead of the usual repair, used
by round 4 (``ROUTE_REPAIR_MARGINS_4`` in ``flow/flow.mk``):

- Each turbo tile clock gate is held 5 to 38 ps after the mean clk
  arrival. A gate whose flops are early gets a BUFx12 ahead of its clock
  pin (about 25 ps, as the tree builder's own delay buffers), and a late one
  takes its clock pin from the net ahead of its driving buffer; a buffer
  left without loads goes. Gates share upstream nets, so the step passes
  over them twice. The edits are made in the database, after which the
  estimator refused the resizer (EST-0104), so every net is estimated
  again and the extraction read back before the repair.
- Each net with more than 15 ps of wire delay and at least 6 loads on a
  path within the setup margin gets one BUFx6f at the centre of each
  cluster of its loads (at most 16 loads and 30 um a cluster).

Rounds 5 and 6 are the usual repair on the flow's extraction, for the hold
that round 4's moved clock pins left.

4. Round 4
==========

.. code-block:: text

   route_repair: gates held between 491.0 and 524.0 ps, mean clk arrival 486.0 ps
   route_repair: 10 clock buffers ahead of gates, 32 gate clock pins moved ahead of a buffer
   route_repair: gates                    worst slack max -45.1   min -19.4
   route_repair: net net20046 with 22 loads over 17.6 um split in 2
   route_repair: net net44237 with 110 loads over 16.7 um split in 7
   route_repair: net net18794 with 20 loads over 15.4 um split in 2
   route_repair: 11 buffers on long nets
   route_repair: split                    worst slack max 23.9
   route_repair: latest port register u_turbo.u_tile.g_segment[3].g_half[1].g_slot[3].bits[7] at 516.6 ps, 30.6 ps after the mean
   [INFO RSZ-0046] Found 1107 endpoints with hold violations.
   route_repair: 1195 cells added, 0 resized, 2284 nets to route again
   route_repair: repaired                 worst slack max 22.2   min -4.5

The gates' flops ended between 494.2 and 523.8 ps. The clock moves alone
left the worst setup path where it was (-45.1 ps), since it also crossed
the select net, and the split took the estimate to +23.9 ps. Once routed
and extracted the database read +22.2 ps, 1.7 ps below the estimate: the
split nets are short, unlike the long select net that rounds 1 to 3
rebuffered. The moved clock pins took hold to -19.4 ps at FF on the
estimate (scan inputs and tile data inputs), and the hold repair placed
about 1,170 buffers for it.

The detailed route stopped once on DRT-1231 at a tile flop's D pin and ran
again with that cell's signal nets taken off, ending at 102 markers that
the router's passes 7 to 64 no longer reduced. ``route_clean.tcl`` cleared
them in two rounds (149 nets routed again). The round took 1 h 9 min at a
peak of 35.5 GB, and its clean 29 min at 29.2 GB.

5. Rounds 5 and 6
=================

Round 5 (setup margin 10 ps, hold 5 ps) found 42 hold endpoints below its
margin, added 31 cells and routed 61 nets again in 25 minutes, with no
marker left. Its database read +22.2 ps of setup and -0.4 ps of hold at 3
endpoints (two ``u_turbo.u_packer`` slot bits behind one AOI21 and a hold
buffer, and a tile flop into ``u_turbo.u_tile.held[2214]``).

A first try of round 6 at an 8 ps hold margin found 500 endpoints under it
and placed 492 buffers, most among the tile's flops. Its detailed route
stopped on DRT-1231 at one tile flop's D pin, ran again with that cell's
nets taken off, and stopped on another (``u_turbo.u_tile.held[210]``),
after which the script fell back to routing every signal net again. That
run was stopped, and the fifth round's database kept. Round 6 now repairs
hold to 0 ps and then gives each endpoint still under 3 ps its own delay
buffers up to 8 ps, and the route retries up to three times on DRT-1231
before a full reroute. Two tries of that step crashed (``insert_buffer``
ahead of the resizer's hold repair, in the global router's net list, and
a freed path end once a buffer went in) before the script took the
endpoints' pins first.

.. code-block:: text

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   route_repair: hold of u_turbo.u_tile.held[1396]$_DFF_P_/D 0.7 ps to 13.6 ps
   route_repair: hold of u_rate_matcher.turbo_layout[0][47]$_DFFE_PP_/D 2.0 ps to 11.9 ps
   route_repair: hold of u_ldpc.u_parity_solve.rotate_select[0]$_DFF_P_/SI 2.4 ps to 17.2 ps
   route_repair: hold of u_turbo.u_tile.held[732]$_DFF_P_/D 2.6 ps to 18.9 ps
   route_repair: hold of u_turbo.u_tile.held[2986]$_DFF_P_/D 2.8 ps to 26.0 ps
   route_repair: 6 cells added, 0 resized, 12 nets to route again

The route ended with 0 markers after its second pass, and
``route_clean.tcl`` found none. The round took 23 min 30 s, of which the
incremental detailed route, whose first passes cover the whole die, took
about 15 minutes at a peak of 34 GB. The extracted database read +22.2 ps
of setup and +3.1 ps of hold.

6. Rounds compared
==================

The figures are the flow's extraction of each round's database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 3
     - Round 4
     - Round 5
     - Round 6
   * - Setup, SS
     - -45.5 ps (50 endpoints)
     - +22.2 ps
     - +22.2 ps
     - +22.2 ps
   * - Hold, FF
     - 0.0 ps
     - -4.5 ps
     - -0.4 ps
     - +3.1 ps
   * - Latest port register after the mean
     - 63.3 ps (sign-off, SS)
     - 30.6 ps (estimate)
     - 25.9 ps
     - 25.9 ps
   * - Cells added
     - 109
     - 1,195
     - 31
     - 6
   * - Nets routed again
     - 197
     - 2,284 and 149
     - 61
     - 12
   * - Time at 8 threads
     - 27 min 53 s
     - 1 h 9 min and 29 min
     - 25 min
     - 23 min 30 s

7. Final stage and sign-off
===========================

The flow's ``finish`` target (fill, report, GDS) took 8 min 14 s. The whole
sign-off run (``make signoff-run SIGNOFF_JOBS=12``, commit b9225ec) took
46 minutes and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS channel_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 3 (commit 86ecca0)
     - Round 6 (commit b9225ec)
   * - Setup, SS / TT / FF, func
     - -45.5 / +155.5 / +261.4 ps
     - +22.2 / +263.8 / +289.8 ps
   * - Hold, SS / TT / FF
     - +5.3 / +4.5 / +0.03 ps
     - +6.6 / +8.7 / +3.1 ps
   * - Port skew, SS
     - 63.3 ps (10 of 303 over)
     - 39.1 ps (0 over)
   * - Register clock-pin slew, TT
     - 58.1 ps
     - 58.1 ps
   * - Routing
     - 0 / 0 / 0, 1,519,590 um
     - 0 / 0 / 0, 1,520,849 um, 2,041,074 vias
   * - IR drop, VDD / VSS
     - 1.03 / 2.03%
     - 1.03 / 2.03%
   * - Power, TT workload
     - 88.32 mW
     - 88.36 mW
   * - Placed cells
     - 175,795
     - 177,022

The project's own checks on the same database: scan shift 16 of 16 chains,
the four-state reset simulation 11 of 11, the layout figures with 199 tree
pins over 60 ps of slew at TT (worst 120.2 ps on an SRAM clock chain; flop
skew 96.0 ps, SRAM lead 28.5 ps, SLVT 4.95%), and the ECO what-if with
298.6 ps on the output stream against 350 ps. The ECO revision was not
built again on this database, and no ``--release`` run was made on it.
