=============================================
Turbo area after the family-change redesign
=============================================

1. Cause
========

The turbo redesign for the family-change figure (specification, section 2.4)
added a column tile of 6,144 flops, eight 128-bit second-parity accumulators,
a merge and a word packer. Synthesis of its last commit, 2f4d486, with
``make synth FLOW_DIR=$PWD/build/flow0 FLOW_THREADS=2`` and
``scripts/synth_counts.py`` gave 163,219 logic cells against the limit of
150,000:

.. code-block:: text

   flow_dir,cells,logic_cells,flops,slvt_pct,macros,cell_area_um2
   build/flow0,179373,163219,29560,11.3,11,23530

The redesign's own record gave 158,556 for commit 7f0a0f5. The next commit
but one, 70d624f, rewrote the tile in flat vectors for Icarus, and its
read-out became a select by a computed bit index over all 3,072 bits of the
emit store. That is the likely cause of the difference, but 7f0a0f5 was not
synthesised again.

The netlist held 14,568 inverters. 5,304 of them stood between the QN output
of one flop and the D input of the next, because the kit's flops have only an
inverted output and a true copy or shift needs an inverter for every bit.
Counted by the flop that they feed, the largest groups were these:

.. code-block:: text

   3072 u_turbo.u_tile.held            (copy of the capture store)
   1016 u_turbo.g_accumulator.bits     (shift)
    384 u_ldpc.u_parity_solve.row_0    (copy of a row unit's register)
    384 u_ldpc.u_parity_solve.row_3

2. Fix
======

The changes below were made one at a time, each against the turbo unit bench
(416 runs) and, where it touched them, the LDPC (24) and rate-matcher (27)
unit benches. The tile was also mapped alone with yosys, the flow's
``dfflibmap`` and its ABC speed script, outside the flow, to compare forms.

* The emit store keeps the complement of the capture store, and each
  accumulator inverts at every shift, so that its odd bits hold the
  complement.
* The core-parity rows 0 and 3 of the LDPC engine keep the complement of the
  row units' registers.
* The merge borrows the packer's rotator, turned left by the ending window's
  end position, for the cycles in which it waits on its read, in place of a
  128-bit shifter of its own. Its result goes straight into the word register.
* The tile's read-out selects the column and then the chunk, both as one-hot
  masks, and each slot picks its bit of a block under a one-hot mask of its
  lane.
* The accumulator select, the loader's pair of the segment buffers and its
  32-bit word of the slot row are one-hot AND-OR selects.

The tile alone gave the logic cells below (buffers left out).

.. list-table::
   :header-rows: 1

   * - Form of the tile
     - Logic cells
   * - 2f4d486
     - 19,325
   * - read-out by column, then chunk
     - 17,812
   * - emit store as complement
     - 14,132
   * - capture by lane masks
     - 13,768
   * - one-hot read-out
     - 12,134

3. Results
==========

The table below gives the flat synthesis after each step (``make synth``,
``scripts/synth_counts.py``).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 2f4d486
     - turbo redesign
     - 179,373
     - 163,219
     - 29,560
     - 23,530
   * - 0966844
     - complements, tile read-out by column
     - 168,454
     - 153,074
     - 29,560
     - 22,698
   * - 1d2a502
     - merge through the packer's rotator
     - 166,338
     - 151,262
     - 29,432
     - 22,479
   * - 9061d33
     - tile capture and read-out one-hot
     - 168,370
     - 153,019
     - 29,432
     - 22,684
   * - 4479b74
     - engine selects one-hot
     - 164,743
     - 149,496
     - 29,432
     - 22,372

A second ``make synth`` of 4479b74 into ``build/flow``, with two flow threads,
gave the same 149,496 logic cells, so the flow repeats itself on one netlist.
``signoff run signoff/channel_encoder.toml --only size`` then passed (2 of 2
items, 164,743 cells).

The count of 4479b74 is 504 cells below the limit, less than the spread
between equivalent netlists (section 4), so a later change anywhere in the
design can take it over the limit again.

Every commit after 2f4d486 passed the turbo unit bench. The bench
(``signoff run signoff/channel_encoder.toml --only design,bench``) passed 16
of 16 at 4479b74 with ``family_change_idle_cycles`` 970,
``ldpc_bg1_cycles`` 290 and ``output_bubble_cycles`` 0, and ``make reset-x``
passed 11 of 11.

4. What did not work
====================

* Capture by the two aligned groups, each rotated into column order, gave
  15,208 logic cells for the tile alone, and capture by a five-bit lane index
  for each slot 15,133, both against 14,132.
* The rate matcher's row-buffer lanes and write data as complements
  (54f2650) took the lanes' inverters from 1,682 to 301, but the flat count
  rose from 151,262 to 153,834, and the rate matcher alone rose from 19,043
  to 19,767 logic cells in a trial mapping.
* The loader's segment buffers as complements kept their 512 inverters
  (0966844) and were undone in 1d2a502.
* On top of 4479b74, the rate matcher's complements gave 150,444 logic cells,
  and together with the loader's complemented segment buffers 150,318, both
  above the 149,496 of 4479b74 and above the limit. Neither was committed.
* The merge's bank select of the read word as a one-hot AND-OR gave 149,950.
  It was not committed.
* Flat counts of equivalent netlists differ by about 2,000 cells. The tile's
  one-hot read-out saved 1,634 cells when mapped alone, yet 9061d33 came out
  1,757 cells above its parent. Single steps below that size cannot be told
  apart by one flat run.

5. Not run
==========

Only synthesis was run. Placement, timing and the rest of sign-off were not
run on these netlists, so the setup effect of the one-hot selects and of the
merge's longer path through the packer's rotator is not known. Coverage,
mutants and gate-level simulation were not rerun.
