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
