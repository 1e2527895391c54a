=============================================
Placement of the flat netlist after area cuts
=============================================

1. Run
======

The RTL of commit 27a3cb4 (the reduced LDPC engine, rate matcher, turbo
engine, front end and dispatcher) was synthesised flat with the speed script
and placed with ``make place place-timing`` at two LDPC row units, six
threads. Timing is at the slow corner with placement parasitics, ideal clocks,
scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty.

2. Results
==========

The table below sets the run against the first placement
(``runs/place_rows2.rst``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``place_rows2``
     - ``place_flat``
   * - Cells after synthesis
     - 259,515
     - 195,712
   * - Logic cells (no buffers or ties)
     - 239,185
     - 177,433
   * - Flops
     - 26,589
     - 24,570
   * - SLVT cells
     - 23.1%
     - 12.8%
   * - Cell area of the scan netlist
     - 31,960 um2
     - 25,343 um2
   * - L core at 46%
     - 90,163 um2
     - 75,777 um2
   * - Bounding box
     - 375.6 x 288.9 um
     - 344.7 x 265.1 um
   * - Setup WNS / TNS
     - -626 ps / -608.0 ns
     - -9.2 ps / -0.062 ns
   * - Failing endpoints
     - 3,333
     - 19
   * - Hold WNS (ideal clocks)
     - 9 ps
     - 9.3 ps

``scripts/check_floorplan.py`` passed all 17 checks on the global placement
(utilisation 45.5% of the L, nothing in the notch or the ECO corridor, pins
on their edges, 24,570 scan flops).

3. Limiting path
================

Every failing endpoint is a data flop of the LDPC column FIFO. The lane
select decoded from ``u_ldpc.op_b`` fans out to 4 x 384 flops through a
buffer tree, which costs about 370 ps of the period::

   u_ldpc.op_b[26]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   95.8
   ... place19730 .. wire26338 (BUFx3 .. BUFx24)        725.3
   u_ldpc.u_column_fifo.entry_data[2][325]/D            950.6
   data required time                                   941.4
   slack (VIOLATED)                                      -9.2

The next RTL change registers the lane selects close to the FIFO, one copy
for each group of columns.

4. What was not run
===================

Clock trees, routing, extraction and the fast corner were not run. All
slacks rest on the typical-only SRAM views and ideal clocks, so they are
estimates. The netlist is still above the specification's ceiling of
100,000 cells (150,000 logic cells allowed by sign-off).
