=====================================================
Sixth pass of the base revision
=====================================================

1. Run
======

The RTL of commit 3555303 with the flow of commit 1f70a79: the fifth pass's
flow with the channel between code-block buffer banks 1 and 2 kept free of
cells. Synthesis gave the same netlist as the fifth pass (same checksum of
``1_synth.v``). Every stage ran at 8 threads from an empty build folder,
beside other runs on the same machine. The routed-database repair of
commits 0ce83d0 and b640fe4 stopped in its detailed route (section 6), so
the final database was written from the detailed router's own result.

2. Cause and fix
================

On the fifth pass the LDPC engine's tree nets that cross the code-block
buffer banks were routed at several times their length, and gave the worst
slews, most hold buffers and the port skew (runs/fourth_pass.rst, section
5). The global routes of that pass, counted per gcell of 0.57 um from the
routing guides, showed why. The placer had filled the 20 um channel between
banks 1 and 2 with LDPC logic, while bank 1's pins also leave through it. M5
in the channel carried 9.5 to 10.7 nets a gcell against about 8.6 free
tracks, and the global router needed 12 extra iterations to remove the
overflow there, moving the clock nets of the LDPC engine out over and around
the banks.

The rows across the channel are now cut, as at the notch
(``flow/macros.tcl``), so the channel carries only routes. A hard placement
blockage over it was tried first: global placement ignored it and left 725
cells in the channel. With the rows cut, 90 timing buffers of global
placement stood there, and detailed placement moved them out.

The mean number of nets per used gcell, from the guides of the unrepaired
global route of each pass, is given below.

.. list-table::
   :header-rows: 1

   * - Region
     - Fifth pass, M5 / M6 / M7
     - Sixth pass, M5 / M6 / M7
   * - Channel between banks 1 and 2
     - 6.78 / 2.94 / 3.62
     - 2.83 / 2.92 / 1.66
   * - Band south of the banks (y 137 to 161 um)
     - 8.02 / 5.76 / 3.61
     - 5.65 / 5.16 / 2.22
   * - West of bank 0
     - 6.88 / 2.42 / 3.47
     - 4.97 / 1.78 / 2.07
   * - East of bank 2
     - 6.38 / 3.20 / 3.23
     - 5.74 / 2.03 / 2.48
   * - Over the banks
     - 3.55 / 4.27 / 1.95
     - 2.50 / 3.24 / 1.44

3. Placement to global route
============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (4 threads)
     - Sixth pass (8 threads)
   * - Global placement
     - 8 min 57 s
     - 9 min 5 s
   * - Utilisation of the L after global placement
     - 51.3%
     - 51.2%
   * - Clock tree
     - 11 min 26 s
     - 9 min 43 s; flops' mean arrival 495.1 ps at SS, SRAM target 455.1 ps
   * - ``global_route``
     - 425 s, 12 extra iterations, 1,917,407 um
     - 149 s, 3 extra iterations, 1,855,933 um
   * - Setup, global-route parasitics, before repair
     - -103.2 ps, 52 endpoints
     - -18.2 ps, 6 endpoints
   * - Hold, the same
     - -220.2 ps, 2,193 endpoints
     - -82.1 ps, 3,818 endpoints
   * - Clock arrival rise from the tree's estimate to global route,
       median / 90th / 99th percentile / largest
     - 14.4 / 49.6 / 106.7 / 262.9 ps
     - 8.1 / 12.1 / 14.9 / 23.7 ps
   * - Latest register clock arrival at global route
     - 778.1 ps
     - 569.6 ps

The clock arrivals at global route come from ``make clock-estimate``. The
LDPC tree nets no longer leave their bounding box, and the tree that the
builder estimated is the one that routing gives.

4. Repair on global-route parasitics
====================================

Three rounds of ``flow/grt_repair.tcl`` took 31 min 35 s in all. The
figures after each round are with a fresh global-route estimate of every
net.

.. list-table::
   :header-rows: 1

   * - Round
     - Design repair
     - Hold repair
     - Cells added
     - Setup after (ps, endpoints, TNS)
     - Hold after (ps)
   * - 1
     - 1,152 buffers in 314 nets, 51 s
     - 5,202 buffers, 254 s
     - 13,064
     - -25.8, 6, -0.08 ns
     - -2.3 (2 endpoints)
   * - 2
     - 44 s
     - 34 buffers, 33 s
     - 229
     - -18.2, 6, -0.05 ns
     - +3.3
   * - 3
     - 46 s
     - 26 s
     - 4
     - -25.8, 6, -0.08 ns
     - +3.3

The repair added 13,297 cells, against 12,001 on the fifth pass, of which
5,236 are hold buffers (7,309). Read back from SPEF at the start of each
round, the same global routes gave -4.9 ps at one endpoint, so the six
endpoints sit within the difference between the two estimates and were
left to the repair of the routed database.

5. Repair of a routed database, tried on the fifth pass
=======================================================

``make route-repair`` (``flow/route_repair.tcl``) had run on a routed gcd
block only. On a copy of the fifth pass's routed database, with sign-off's
SS and FF parasitics of that pass, it first stopped twice:

* ``repair_design`` stopped with RSZ-0074 on global-route estimates, since
  a routed database keeps no global routes of its routed nets.
* ``repair_timing`` stopped with GRT-0703 in incremental global routing
  after it removed a buffer.

The script now estimates changed nets from placement, keeps buffers, removes
the wires of every net whose pins changed or moved, and routes only those
nets globally and in detail. At 4 threads, with 5 ps margins:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Design repair
     - 15 slew violations, 11 buffers
   * - Setup repair
     - -47.3 ps at 201 endpoints (own figure) to +6.0 ps, 10 buffers, 119
       resized
   * - Hold repair
     - 94 buffers, +5.0 ps
   * - Cells added, resized, nets routed again
     - 169, 81, 542
   * - Detailed routing of those nets
     - 31 min 13 s, peak 33.6 GB, 0 violations
   * - Whole step
     - 49 min 51 s

Sign-off's slack group on the result (``--only slack,clocks,electrical``):

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.008242 ns, u_ldpc.select_a[18]$_SDFF_PP0_/QN to
              u_ldpc.g_row_unit[1].u_row_unit.u_rotator.rotated[90]$_DFF_P_/D; 6 of 61127 endpoints miss
         fail hold/func/FF: -0.005697 ns, u_rate_matcher.u_rows.lane_data[8][128]$_DFF_P_/QN to
              u_ldpc.u_parity_solve.pair_inverted[282]$_SDFF_PP1_/SI; 3 of 60610 endpoints miss
   OPEN  electrical   17 pins over at SS, the LDPC clock leaf buffers' inputs (531.6 ps)

Setup went from -47.3 ps at 143 endpoints to -8.2 ps at 6, and hold from
-18.8 ps at 41 to -5.7 ps at 3. The margins are now 15 ps for setup and for
hold. The repair does not touch tree nets, so the slews on the detoured LDPC
tree net stayed.

Port skew was added to the same step. Registers on port paths whose clock
arrives more than 25 ps ahead of the mean of ``clk`` get BUFx2 delay
buffers ahead of their clock pins, up to four each. On the fifth pass's
routed database, with placement estimates, 21 buffers moved 12 registers
from up to 72 ps early to within 25 ps. On the sixth pass at global route,
288 port registers of ``clk`` lay between 98.7 ps early and 28.6 ps late,
4 of them more than 50 ps early (chain ends and rate matcher stage
registers on short branches near the clock root).

6. Detailed routing and the routed-database repair
==================================================

``do-5_2_route`` of the flow at 8 threads took 58 min 15 s at a peak of
27.4 GB and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 55,391
     - 18 min 4 s
   * - 1
     - 6,695
     - 19 min 2 s
   * - 2
     - 4,349
     - 11 min 38 s
   * - 3
     - 56
     - 4 min 34 s
   * - 4 to 6
     - 2, 2, 0
     - 36 s

The wire came to 1,518,130 um (M2 227,488, M3 473,915, M4 395,731, M5
232,379, M6 160,771, M7 27,843 um) with 2,022,390 vias, against 1,534,176 um
on the fifth pass.

With the flow's extraction the routed database read -30.8 ps of setup (TNS
-0.13 ns) and -10.0 ps of hold. ``make route-repair`` (15 ps margins) then
moved 15 port registers of ``clk`` from up to 86 ps early to within 25 ps of
the mean arrival with 26 delay buffers, repaired 13 slew violations with 21
buffers, reached +25.1 ps of setup, and placed about 11,600 hold buffers
(13,956 endpoints were within the 15 ps margin at FF; the resizer's table
counted 110). 11,755 cells were added and 23,439 nets lost their wires. The
incremental detailed route of those nets stopped in its third pass, 40 min
in, at a peak of 35.5 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12155.     (pass 0, 12 min 24 s)
   [INFO DRT-0199]   Number of violations = 1018.      (pass 1)
   [ERROR DRT-1231] Pin u_turbo.u_tile.g_segment\[8\].g_half\[1\].g_slot\[7\].bits\[1\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_turbo.u_tile.held\[218\]$_DFF_P_/SE does not have access point

Both pins belong to nets that the repair had not touched, next to new
cells. Commit 7ee1533 routes every signal net again when more than 5,000
nets changed, and falls back to that when an incremental route stops. It
has not run yet. The 15 ps hold margin, which was set from the fifth pass's
loss of 10.7 ps between the repair's estimate and sign-off, is too coarse
for a routed database: the next run uses it on fewer endpoints or a smaller
margin, judged at the repair step before routing.

A first start of the repair had replaced the extracted parasitics of every
net by a placement estimate after each port-skew buffer; commit 0ce83d0
removed that estimate before the run above.

7. Sign-off groups and own checks
=================================

``signoff run signoff/channel_encoder.toml --only GROUP --out FOLDER`` on the
final database (the detailed router's result, finished by ``do-finish`` of
the flow), four groups side by side, on commit 7ee1533:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.030766 ns, u_turbo.req_kind[2]$_SDFF_PP0_/QN to
              u_turbo.u_tile.g_segment[1].g_half[1].g_slot[3].bits[2]$_DFF_P_/D; 8 of 61127 endpoints miss, by 0.128 ns in all
         fail hold/func/FF: -0.00996 ns, u_rate_matcher.u_issue.remaining[8][12]$_DFFE_PP_/QN to
              u_turbo.u_tile.g_segment[2].g_half[1].g_slot[0].bits[4]$_DFF_P_/SI; 29 of 60610 endpoints miss
         fail hold/func/TT: -0.009519 ns, 5 endpoints; hold/func/SS: -0.00837 ns, 3 endpoints (shift alike)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_ldpc.u_parity_solve.total_inverted[205]$_SDFF_PP1_/SI 0.3867 ns
         fail slew/func/TT: 6 pins over; worst _248877_/A 0.3218 ns
         fail slew/func/FF: 36 pins over; worst _248877_/A 0.3412 ns (shift alike)
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/SS/clk: 0.079621 ns (at most 0.05), u_rate_matcher.u_fill.stage_bits[5]$_SDFF_PP0_/CLK
              at 0.3805, mean 0.4602; 12 of 303 port registers over
         fail port_skew/func/TT/clk: 0.058554 ns (at most 0.05), the same register; 1 of 303 over
   PASS  parasitics, corners
   PASS  drc          no judged marker; the deck ran on 165 of the die's 825 windows, and 106,743
                      markers lie in 16 rules that stock blocks break too, not judged
   PASS  placement, grid, macros
   PASS  lvs          0 shorts, 0 of 322 ports without a label, GDS and database agree
   PASS  power        88.28 mW on the workload at TT
   PASS  ir           drop/VDD 1.0337 %, drop/VSS 2.0297 % (at most 3)
   PASS  rtl          30208 of 30267 registers' next states proved, 0 differences in 64 random runs of 20000 cycles
   PASS  equiv, structure
   N/A   antenna      the kit has no antenna rules

No clock tree pin is among the slew misses, against 17 LDPC leaf buffer
inputs at up to 532 ps on the fifth pass, and every register clock pin is
within sign-off's 60 ps at TT (one at 224.5 ps on the fifth pass). The port
skew comes from registers that the routed-database repair would have
delayed (section 6). The routing check was not run.

The project's own checks on the same database:

* ``make scan-shift``: 16 chains passed, 0 failed.
* ``make reset-x-netlist``: 11 passed, 0 failed.
* ``make layout-figures`` with sign-off's TT parasitics: utilisation of the
  L 54.61%, SLVT 5.00% of 174,400 cells, flop clock arrivals 288.1 to
  399.1 ps at TT (skew 111.0 ps, fifth pass 258.5 ps), SRAMs 28.8 ps ahead
  of the flops' mean, and 196 of 40,695 clk tree pins over 60 ps of slew,
  worst 120.2 ps at ``sram_clock_buffer_1_1/A`` (fifth pass 514, worst
  524.7 ps). Four figures are over their bar.
* ``make eco-whatif``: payload 323.4 ps against 150 ps and output stream
  279.1 ps against 350 ps (worst port ``out_tready``) in the base, 223.4 ps
  and 164.7 ps with the ECO's pins and budgets; hold 16.3 ps and 48.3 ps at
  FF.
