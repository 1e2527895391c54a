=====================================
Logic cells under the size limit
=====================================

1. Cause
========

With the output stage's select pairs for finding R7 (commit fec205e), the
flat synthesis of the RTL gave 151,569 logic cells against the limit of
150,000 that sign-off's ``size`` check sets. A repeat of ``make synth
FLOW_THREADS=2`` on commit c7528e9, which holds the same RTL, gave the same
figure:

.. code-block:: text

   flow_dir,cells,logic_cells,flops,slvt_pct,macros,cell_area_um2
   build/flow_base,166742,151569,29432,11.8,11,22462

Flat counts of equivalent netlists differ by about 2,000 cells
(runs/synth_turbo_area.rst), so the aim was 146,500 or less, and no unit
could be left out or reduced in function.

The cells of the flat netlist were counted by the registers that each cell
feeds, a cell that feeds several registers being split between them. Two
kinds of logic stood out beside the datapaths:

* 10,310 of the 29,432 flops had their own output in the logic in front of
  their D input. Most of them were hold multiplexers of registers that load
  only now and then: the read registers of the eleven SRAM wrappers (1,024
  bits), the mask staging words (512), the row packer's held row (384), the
  dispatcher's entries (336), the payload FIFO (195) and several registers
  of the rate matcher.
* 7,442 inverters were driven by a flop. The kit's flops have only an
  inverted output, so a register whose readers want it true costs an
  inverter for each bit, unless synthesis can take the inversion into the
  gate behind it.

The units and their largest register groups before the change were these
(cells by the register they feed):

.. code-block:: text

   u_turbo                                 40653
   u_ldpc                                  38219
   u_rate_matcher                          35947
   u_front_end                             19193
   u_rate_matcher.u_rows.lane_data         10174   2560 flops   1574 inverters behind flops
   u_ldpc.u_parity_solve.head               3334    384 flops    744 inverters behind flops
   u_reg_block.commit_data                  1638    512 flops
   u_job_dispatch.entries                   1318    336 flops
   u_front_end.u_packer.wr_data             1279    384 flops

The LDPC row units, the rotator path into them and the output stage were
left as they are, because they hold the worst setup paths of the last
layout and finding R7.

2. Fix
======

Every register below loads through a clock gate of its own in place of its
hold multiplexer, as the turbo engine's wide storage already did. Each change
was mapped alone first, with a Yosys run of the unit that used the flow's
Liberty files, ``dfflibmap`` and ABC speed script, and then checked in the
flat synthesis.

* The read register of each SRAM wrapper, enabled by the read of the cycle
  before (11 gates).
* The 16 mask staging words, the four dispatcher entries, the three payload
  FIFO entries and the row packer's held row. The held row and the payload
  entries are copies of other flops and keep the complement.
* In the rate matcher, the job entry, the job of each half, the fill's
  staged slice and the position, distance and side of each of the ten
  interleaver rows.
* The turbo loader's split first part.
* The total and the pair sum of the LDPC core-parity solve and the column
  FIFO entries keep the complement, as rows 0 and 3 already did, so that
  every reader takes the flops' inverted outputs.

The netlist holds 131 clock gates against 81. The gates of the held row, the
dispatcher's entries and the loader's first part take the reset into their
enables like the engines' gates. The others leave it out, because their
registers have no reset, and the mask staging keeps its words through a core
reset as before. The specification's sections 2.3, 3, 4.1, 4.2 and 9.1
describe the change.

The units mapped alone, buffers and ties left out, gave the logic cells in
the table below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (c7528e9)
     - After (1df921f)
   * - ``reg_block``
     - 3,755
     - 2,869
   * - ``front_end``
     - 20,111
     - 18,256
   * - ``job_dispatch``
     - 1,819
     - 1,177
   * - ``ldpc_parity_solve``
     - 8,058
     - 7,454
   * - ``rate_matcher``
     - 35,007
     - 33,348

3. Results
==========

The table below gives the flat synthesis (``make synth FLOW_THREADS=2``,
``scripts/synth_counts.py``). The three middle rows are working copies that
were not committed as such. The first held the gates of the held row, the
dispatcher and the staging words and of each half's job and turbo layout.
The second dropped the half's gates and added the LDPC complements, the
payload FIFO and gates on the fill's slice and write word, with the staging
words, the slice and the write word as complements. The third added the SRAM
wrappers and the column FIFO.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - c7528e9
     - 166,742
     - 151,569
     - 29,432
     - 22,462
   * - first working copy
     - 161,965
     - 147,294
     - 29,432
     - 22,096
   * - second working copy
     - 161,811
     - 147,020
     - 29,432
     - 22,117
   * - third working copy
     - 158,333
     - 143,998
     - 29,432
     - 21,770
   * - 1df921f
     - 157,365
     - 143,191
     - 29,432
     - 21,674

The flat netlist of 1df921f, counted by unit in the same way as in section 1:

.. code-block:: text

   u_turbo            40067   (40653 before)
   u_ldpc             36766   (38219)
   u_rate_matcher     34030   (35947)
   u_front_end        17582   (19193)
   u_polar             5519   (6100)
   u_reg_block         2429   (3416)
   u_job_dispatch       661   (1367)
   u_cb_buffer          421   (1216)

The count is 6,809 cells below the limit and 3,309 below the aim.
``signoff run signoff/channel_encoder.toml --only size`` passed on it (2 of
2 items, 157,365 cells), and the row ``channel_encoder:size`` left
``signoff/pending``. The flop count is unchanged, because no register was
added or removed.

4. Checks
=========

On commit 1df921f, ``make unit-test THREADS=2`` passed in every unit (LDPC 24,
turbo 416, rate matcher 27, front end 22, cells, SRAMs, polar and registers
12), and ``make reset-x`` passed 11 of 11.
``signoff run signoff/channel_encoder.toml --only design,bench`` passed 16 of
16 with ``ldpc_bg1_cycles`` 290, ``output_bubble_cycles`` 0 and
``family_change_idle_cycles`` 970. Every pair of the extended case
``+case=family_change +pairs=1`` gave the figure of the area cut
(specification, section 9.1), 970 for DCI to turbo at worst.
``signoff run --only coverage,mutants`` passed with 96.4% of lines, 93.6% of
branches and 27 of 30 mutants caught, 16 of 20 in control logic.

Sign-off's ``rtl`` check was run on the synthesised netlists of both commits,
with a scratch copy of the configuration whose database was ``1_synth.odb``.
Neither passes, and the two fail alike:

.. code-block:: text

   c7528e9   FAIL registers: 10083 of 29532 registers' next states differ from the RTL
             fail macros: 3 of 1212 macro inputs differ from the RTL: u_cb_buffer.u_bank_2.u_macro/ce_in, ...
   1df921f   FAIL registers: 10073 of 29531 registers' next states differ from the RTL
             fail macros: 3 of 1212 macro inputs differ from the RTL: u_cb_buffer.u_bank_2.u_macro/ce_in, ...

The registers left unproved are those of the turbo tile (6,144), the
loader's segment buffers (1,024), the second-parity accumulators (896), the
packer (596), the row buffer (384), the front end's payload stream, whose
state machine synthesis recoded (258), the read registers of the second bank
of each circular-buffer half (128), whose read flag synthesis merged with the
first bank's, and a few dozen control registers of the turbo engine. The two
lists differ only in some dozens of control bits of the turbo engine and the
CRC units. Apart from the circular-buffer read registers, which were
unmatched before the change as well, none of the registers that this change
gated or inverted is among them. The check passed on the RTL before the
turbo redesign, so the failure came with that redesign and stands in
``signoff/pending`` under ``channel_encoder:rtl``.

5. What did not work
====================

* The synthesis script gave no cut. On the rate matcher alone the ABC area
  script gave 36,814 logic cells against 35,007 with the speed script, and
  Yosys without FSM recoding 35,036. Yosys' own Brent-Kung carry map in
  place of the Kogge-Stone map gave 42,785 against 42,845 on the turbo
  engine alone. ``flow/config.mk`` and ``flow/synth_canonicalize.tcl`` are
  unchanged.
* The turbo tile's capture select stays as it was. Predecoded lane masks
  gave 12,127 logic cells for the tile alone against 12,326, registered lane
  masks 12,954 and a binary lane index 14,395.
* Kept as complements, the mask staging words and the fill's staged slice
  only moved their inverters to the other side of the flops in the flat
  netlist (256 and 128 inverters), and both went back to true polarity.
* Gates on the fill's write word and on each half's turbo layout were
  dropped. Their enables would take the turbo word handshake, through the
  read side's ``run_contends``, into a gate enable, which has about 80 ps
  less than a flop's D input (runs/output_stage_r7.rst).
* Single steps stay within the noise of the flat count. The second working
  copy was 274 cells below the first, although its changes saved about
  1,800 cells in the units' own mappings.

6. Not run
==========

No placement or timing was run on this netlist. The enable paths of the 50
new clock gates, their effect on the clock tree, whose skew and slew items
are still open in ``signoff/pending``, on the shift hold buffers of finding
S7 in ``doc/design_review.rst``, and the SRAM read paths, which now reach the
flops without a multiplexer, are not measured.

``flow/outline.tcl``, read alone on each synthesised database, gives the L at
46% utilisation shown below. Both exceed the die goal of 79,518 um2 that was
fixed at the freeze, so the outline of the current RTL has to be settled
before its layout. The floorplan was not run.

.. code-block:: text

   c7528e9   cell area 24608.1 um2, macro area 9514.8 um2, outline 341.280 x 262.440 um (89,566 um2)
   1df921f   cell area 23819.6 um2, macro area 9514.8 um2, outline 337.068 x 259.200 um (87,368 um2)
