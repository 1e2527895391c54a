=====================================
Flat and hierarchical synthesis
=====================================

1. Runs
=======

The RTL of the commit that added the flow was synthesised three ways at two
LDPC row units, with every other setting of ``flow/config.mk`` unchanged. The
counts come from ``scripts/synth_counts.py`` on each ``1_synth.odb``. The
hierarchical figure is the first synthesis of ``runs/synth_row_units.rst``,
which ran on an earlier copy of the RTL, so its difference to the flat runs
also holds RTL changes made in between.

.. list-table::
   :header-rows: 1

   * - Run
     - Hierarchy
     - ABC script
     - Cells
     - Logic cells
     - Flops
     - SLVT cells
     - Cell area (um2)
   * - ``synth_rows2``
     - kept per module
     - area
     - 259,515
     - 239,185
     - 26,589
     - 23.1%
     - 30,022
   * - ``synth_flat_area``
     - flat
     - area
     - 216,297
     - 199,342
     - 24,781
     - 9.4%
     - 24,564
   * - ``synth_flat_speed``
     - flat
     - speed
     - 210,984
     - 191,959
     - 24,775
     - 12.2%
     - 24,905

2. Diagnosis
============

With every module kept, each job FIFO and record register holds every field
of the 143-bit job, although each consumer reads only some of them, and
constants cannot cross module boundaries. Flattening lets synthesis remove
about 1,800 flops and the logic behind them. The speed script gave slightly
fewer cells than the area script on the flat netlist.

3. Decision
===========

``flow/config.mk`` now synthesises flat with the speed script. Cell names
keep their instance paths, so the per-unit figures of later runs are taken
from the name prefixes. Placed timing of the flat netlist has not been run at
the time of this record. The size is still far over the specification's
ceiling of 100,000 cells, and the units are being reduced in the RTL.
