==============================================
Second pass placed again, spread over the L
==============================================

1. Run
======

The netlist of the second pass (RTL of commit 26cea21, runs/second_pass.rst)
was placed again with the flow of commit 296e50d and taken through the clock
tree, global routing and detailed routing with ``make final`` on eight flow
threads (``FLOW_THREADS=8``). Two things changed against the second pass.

* Global placement aims at a density of 0.55 instead of 0.62, with one site of
  padding on each side of every cell in global and in detailed placement.
  At 0.62 the second pass packed the cells into one mass and left the west
  edge, the south and the region below the notch empty. The first pass's
  router had stopped on end-of-line and spacing markers at the cells' pins on
  M2 and M3 (runs/first_pass.rst).
* Each scan chain takes its clock-leaf groups in bands of 10 ps of clock
  arrival at the slow corner, latest band first (doc/spec.rst, section 6.2),
  so that a change of band steps to an earlier clock.

The router's pass limit (two passes in the first pass) was removed, so the
router runs until it is clean or reaches its own limit of 64 passes.

2. Stages
=========

The table below follows the design through the stages. Timing is the flow's
own estimate, at SS for setup and FF for hold. Cell counts and areas leave out
taps and filler.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS
     - Hold buffers
     - Notes
   * - placement
     - 139,868
     - 20,417
     - not reported
     -
     - global placement 574 s
   * - clock tree
     - 149,147
     - 21,589
     - +0.06 ps
     - 3,942
     - 4,710 in the second pass
   * - global route
     - 150,755
     - 21,764
     - +0.17 ps
     - 692 more
     - no overflow, 23.8% of the routing resources, 1.55 m of wire

The placed picture shows the cells over the whole L, with only narrow strips
along the west and south edges left free. Global routing took 30 minutes
against 41, and its pin access 13 s against 402 s. The lower layers carry
most of the demand (M2 43.2%, M3 40.1%, M4 19.1%, M5 13.7%).

3. Hold buffers after the tree
==============================

The 3,942 hold buffers of the tree stage were traced to the pins they feed on
the clock-tree database. Scan inputs take 1,548 of them, on 1,131 of the
3,608 changes of clock leaf along the chains, and none sits between two flops
of one leaf. Most of those changes step to a leaf that is not later at FF, so
the hold loss comes from the 5% OCV on the two branches below their common
point rather than from skew. Functional paths take the rest (D pins 493,
port input buffers and the first gates behind them about 1,400).

4. Layer adjustments for the next run
=====================================

Global routing was run again on the clock-tree database with other layer
adjustments (pin access and ``global_route`` only, two threads, no repair),
to move demand off M2 and M3 where the detailed router's markers sit. The
table below gives the demand in routing tracks.

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 to M7
     - M2
     - M3
     - M4
     - M5
     - Overflow
     - Wire
   * - 0.25 / 0.25 / 0.25 (this run)
     - 647,835
     - 815,611
     - 298,789
     - 218,258
     - 0
     - 1.548 m
   * - 0.50 / 0.40 / 0.20
     - 482,434
     - 677,760
     - 402,665
     - 336,356
     - 0
     - 1.548 m
   * - 0.65 / 0.50 / 0.15
     - 348,989
     - 620,776
     - 518,739
     - 400,463
     - 0
     - 1.554 m

The last row went into ``flow/global_route_pre.tcl`` for the next run. Its
effect on the detailed router has not been measured yet.

5. Detailed routing
===================

The router finished clean: no marker after six passes, in 2 h 56 min of
wall time on eight threads (``5_2_route``, 10,417 s in ``detailed_route``),
with a peak of 46.5 GB. The machine has 47 GB and swap, and other jobs ran
beside it, so about 24 GB of swap were in use during passes 0 to 2 and their
times are longer than the router alone would take. Pin access took 13 s. The
table below gives each pass from the router's log.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Wall time
     - Memory at its end (GB)
   * - 0
     - 59,781
     - 57 min
     - 38.0 (peak 42.6)
   * - 1
     - 8,649
     - 66 min
     - 32.5 (peak 45.4)
   * - 2
     - 6,051
     - 33 min
     - 32.1
   * - 3
     - 114
     - 14 min
     - 28.0
   * - 4
     - 5
     - 1.4 min
     - 28.0
   * - 5
     - 0
     - 0.7 min
     - 28.1

Pass 0 left about the same markers as in the first pass (70,950), mostly
end-of-line keep-out on M2 (22,983), M2 shorts (5,125) and M2 end-of-line
spacing (4,338), and pass 1 left 8,649 against 9,132. The spread placement
and the padding therefore did not change the first passes much. The first
pass's router was stopped after pass 1, where it still had 9,132 markers,
and this run shows that passes 3 to 5 clear them. The routed design has
1.255 m of wire and 1.80 million vias, 321 mm of it on M2 and 500 mm on M3.

The layer adjustments of section 4 were set for the next run to cut the
first passes' M2 work. Their global route was repeated on this run's
clock-tree database with the stage's repair (``5_1_grt`` in a folder of its
own, four threads, 32 min). It gave no overflow, setup +1.1 ps and 691 hold
buffers (692 with the platform's adjustments), with 1.552 m of wire. No
detailed route has been run on it.

6. Sign-off on the routed database
==================================

``signoff run signoff/channel_encoder.toml --only`` with the layout, timing
and netlist checks ran on the routed database, from a checkout of commit
296e50d so that the RTL was the one the layout was built from. The bench,
coverage, mutant and gate-simulation checks were left out, since they rest
on the RTL and not on this layout. The table below gives each check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - routing
     - pass
     - every net routed, no open, no short, 1.255 m of wire
   * - drc
     - pass
     - no judged marker; the deck ran on 165 of the die's 825 windows
   * - lvs
     - pass
     - no short, no open; SRAMs as black boxes with their LEF pins
   * - ir
     - pass
     - 1.08% on VDD (7.6 mV), 1.93% on VSS (13.5 mV), 550 and 440 feed points
   * - power
     - pass
     - 90.3 mW at TT on the workload, 50.3 mW of it in the SRAMs
   * - slack
     - open
     - setup -22.5 ps at SS in func (11 endpoints, LDPC rotator of row unit 1);
       hold -4.6 ps at FF in func and shift (14 scan inputs)
   * - electrical
     - open
     - 43 to 55 pins over 320 ps of slew, worst 378 ps at FF
   * - rtl
     - open
     - 1,537 registers, the known LDPC column FIFO and rate-matcher cause of
       this RTL (fixed in the current RTL)
   * - equiv, structure, crossings, grid, placement, macros, parasitics,
       corners
     - pass
     -
   * - clocks
     - fail
     - port skew 70.0 ps at SS against 50 ps (4 of 295 port registers, at
       u_ldpc.rotate_mask[60]); register clock-pin slew 87.2 ps at TT against
       60 ps (3 pins)
   * - sdc, constrained, exceptions
     - pass
     -

The project's layout figures (``make layout-figures`` with sign-off's TT
extraction) give the table below for the clock ``clk`` at TT in func.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - Utilisation of the L
     - 47.9%
     -
   * - SLVT cells
     - 5.6%
     - at most 25%
   * - Flop clock arrival, min / mean / max
     - 220.6 / 264.6 / 325.5 ps
     -
   * - Skew at the flops
     - 104.9 ps
     -
   * - SRAM lead on the flops' mean
     - 21.4 ps
     - about 40 ps
   * - Tree pins over 60 ps of slew
     - 280, worst 143.4 ps
     - none

The slews over 60 ps sit at the inputs of leaf buffers on tree-level nets
that carry up to 16 leaf buffers over 30 to 90 um. The tree step had
estimated them under 40 ps with M5 wires, so the estimate used while the
tree is built is far from the extracted routing, and the tree needs smaller
branches or stronger drivers at those levels.

The routing, drc, lvs and ir checks failed only because ``signoff/pending`` of that
commit still carried rows for them, which the tool asks to remove. The own
scripts ran on the same database: ``make scan-shift`` flushed 16 of 16
chains and ``make reset-x-netlist`` passed 11 of 11.

The setup and hold misses are of the size that a repair of the routed
database should take, and the slew misses sit on high-fanout nets whose
estimated slew before routing was inside the 20% margin. That repair, a
scripted stage on the routed database, has not been written yet.
