==============================================
Synthesis at one, two and three LDPC row units
==============================================

1. Runs
=======

The top parameter ``LDPC_ROW_UNITS`` was synthesised at 1, 2 and 3 from one
copy of the RTL, with the flow settings of ``flow/config.mk`` (slow corner,
LVT then SLVT, hierarchical, no adder map, ABC area script). The counts come
from ``scripts/synth_counts.py`` on each ``1_synth.odb``. Logic cells leave
out buffers and tie cells, and the area leaves out the 11 SRAMs
(9,515 um2 together).

.. list-table::
   :header-rows: 1

   * - Row units
     - Cells
     - Logic cells
     - Flops
     - SLVT cells
     - Cell area (um2)
   * - 1
     - 226,483
     - 208,886
     - 24,428
     - 22.7%
     - 26,362
   * - 2
     - 259,515
     - 239,185
     - 26,589
     - 23.1%
     - 30,022
   * - 3
     - 292,772
     - 269,976
     - 28,748
     - 23.9%
     - 33,535

Each row unit adds about 33,000 cells. One row unit is nearest to the planned
50,000 cells, but every setting is four to six times that figure. The locked
size is 100,000 cells, and sign-off allows the synthesised netlist 1.5 times
that in logic cells (150,000), so every setting fails the size check.

2. Where the cells are
======================

The table below splits the two-row-unit netlist by top-level instance and
sets it against the estimate of the plan.

.. list-table::
   :header-rows: 1

   * - Instance
     - Estimate
     - Cells
     - Flops
     - Cell area (um2)
   * - ``u_ldpc``
     - 26,000
     - 87,694
     - 7,201
     - 9,912
   * - ``u_rate_matcher``
     - 7,000
     - 70,761
     - 8,373
     - 8,282
   * - ``u_turbo``
     - 7,000
     - 39,252
     - 3,502
     - 4,332
   * - ``u_front_end``
     - 6,000
     - 33,402
     - 3,609
     - 3,873
   * - ``u_polar``
     - 4,000
     - 9,401
     - 1,141
     - 1,090
   * - ``u_job_dispatch``
     - (top)
     - 5,768
     - 1,157
     - 735
   * - ``u_reg_block``
     - 1,500
     - 5,575
     - 786
     - 672
   * - ``u_cb_buffer``
     - 500
     - 4,265
     - 393
     - 673
   * - ``u_desc_queue``
     - 400
     - 1,213
     - 290
     - 164
   * - ``u_output_stage``
     - 500
     - 790
     - 133
     - 100

The largest single blocks are the rate matcher's row buffers
(``u_rate_matcher/u_rows``, 39,634 cells and 4,458 flops), the turbo engine
itself (29,805 cells), each LDPC row unit (20,380 cells), the LDPC parity
solve (19,230 cells) and the LDPC column FIFO (11,381 cells). The two job
FIFOs of depth 8 (``u_job_dispatch`` and ``u_rate_matcher/u_job_fifo``) hold
the whole job record in flops, 1,157 flops each.

3. Consequence for the floorplan
================================

The outline is sized from the netlist, so it follows the count. At two row
units the scan netlist has 31,960 um2 of cells, and the L core at 46% comes
to 90,163 um2 in a 375.6 by 288.9 um bounding box, against about 230 by
177 um in the plan.

4. Choice of LDPC_ROW_UNITS
===========================

The rule of the plan picks the setting nearest 50,000 cells, which is one row
unit (226,483). No setting comes near that figure, because every unit is
several times its estimate, and a row unit accounts for only about 33,000 of
the 260,000 cells. One row unit also misses the specification's limit of 300
cycles for a BG1 block (314 cycles in the LDPC unit testbench, against 263 to
274 at two units). ``LDPC_ROW_UNITS`` therefore stays at 2, the value the
300-cycle figure assumes, while the units are reduced. The choice is to be
made again from the counts once the netlist is near its target size.
