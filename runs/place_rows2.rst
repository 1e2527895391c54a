===========================================
Floorplan and placement at two row units
===========================================

1. Floorplan
============

The outline is sized by ``flow/outline.tcl`` from the synthesised netlist,
with every flop counted at the size of its scan twin. The table below gives
the figures of this run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area of the scan netlist
     - 31,960 um2
   * - SRAM area (11 macros)
     - 9,515 um2
   * - L core at 46%
     - 90,163 um2 (90,471 um2 after snapping)
   * - Bounding box
     - 375.624 x 288.900 um (1.300:1)
   * - Notch
     - 131.5 x 115.6 um, 14.0% of the box
   * - Utilisation of the L after placement
     - 45.4%
   * - SLVT share of the placed cells
     - 17.7%

2. Stray cells in the notch
===========================

The first placement passed every check on the legal placement, but
``scripts/check_floorplan.py`` failed on the global placement that CI
stops at::

   FAIL  notch cells            2 instances in the notch ['place35954', 'u_cb_buffer/place35977']

Both are buffers that timing-driven global placement inserts on Steiner
points. Their nets span the notch, and the two buffers were never spread
out of it again, up to 4.7 um inside. Legalisation moved them out, because
the notch has no rows.

The fix is ``flow/notch_cleanup.tcl``, a hook after global placement that
moves any cell reaching into the notch keep-out to the nearer inner edge
of the L. On the saved global placement it moved 38 cells and the check
passed.

3. Placement results
====================

The table below compares the two placements at the slow corner, with
placement parasitics, ideal clocks, 5% OCV and 30 ps of setup uncertainty.
Legalisation put the 38 moved cells where it had put them before, so the
two detailed placements are the same database and their timing is equal.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Density overflow
     - Notch check on global placement
   * - without the hook
     - -626
     - -608.0
     - 9
     - 0.193
     - 2 cells
   * - with the hook
     - -626
     - -608.0
     - 9
     - 0.193
     - none

Global placement did not reach its routing target. The routability loop
stopped at an estimated congestion of 1.05 with 12% of the tiles
overflowed, which confirms that the block is wire-bound at this size.
Global and detailed routing were not run.

4. Limiting paths
=================

3,333 endpoints miss setup. The worst path of each group is listed below,
with the slack of the first run.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
     - Worst path
   * - -626
     - 584
     - ``u_turbo/u_count/k_reg[4]`` to ``u_turbo/u_packer/queue_data[0][172]``,
       about 65 cells: a carry chain in ``u_count`` feeds the packer's
       queue enables
   * - -225
     - 239
     - ``u_rate_matcher/u_issue/cand_distance[13]`` to
       ``u_rate_matcher/u_rows/room[87]``, a compare in ``u_issue`` and a
       carry chain in ``u_rows`` in one cycle
   * - -214
     - 2
     - ``u_turbo/u_count/k_reg[4]`` to ``u_rate_matcher/u_fill/last_taken``
   * - -211
     - 1,536
     - ``u_turbo/gather_row[2]`` through the ``u_cb_buffer`` port priority
       to ``u_ldpc/u_parity_solve/parity[2][29]``: the turbo request, the
       LDPC ready and the enables of the 1,536 parity flops fall in one
       cycle
   * - -169
     - 34
     - ``u_rate_matcher/u_turbo_runs/u_count/k_reg[3]`` to
       ``u_rate_matcher/u_turbo_runs/remaining[15]``
   * - -112
     - 312
     - ``u_turbo/gather_row[2]`` to the ``wd_in`` pins of the three
       code-block buffer macros
   * - -74
     - 70
     - ``u_rate_matcher/u_issue/cand_distance[13]`` to
       ``u_rate_matcher/u_issue/second_tail[5]``
   * - -24
     - 542
     - ``u_turbo/k[2]`` through the ``u_cb_buffer`` ready to
       ``u_front_end/u_packer/row_a[248]``

The turbo counter and packer, the rate matcher's issue and row logic, and
the combinational request and ready path through the code-block buffer
arbitration are the paths that must be cut in the RTL. Hold meets with
ideal clocks.

5. Checks
=========

``make ci-flow`` ran its checks on the global placement in both modes, and
``scripts/check_floorplan.py`` on the global and the legal placement. The
results are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SDC names, func and shift
     - 0 unmatched
   * - ``check_setup``, func
     - clean
   * - ``check_setup``, shift (without unconstrained endpoints)
     - clean
   * - Macros (orientation, status, core, notch, grid, overlap)
     - 11 SRAMs, no problem
   * - Supply pins and SRAM grid vias
     - all connected
   * - Floorplan and scan checks, legal placement
     - 17 passed
   * - Floorplan and scan checks, global placement
     - 17 passed
   * - ``signoff run --early`` on the global placement
     - SIGNOFF PARTIAL, lock, placement (taps), exceptions, constrained
       and sdc passed

The floorplan check was also run on a copy of the global placement with
``out_tvalid`` moved to the west edge. It failed as it should::

   FAIL  pin sides              1 ports off their edge ['out_tvalid']
   FAIL  output pin order       found ['out_tvalid', 'out_tdata[0]', 'out_tdata[1]', 'out_tdata[2]']
   15 passed, 2 failed

In shift mode OpenSTA passes no clock edge through an ICG whose SE is held
at 1, so 10,736 endpoints behind the clock gates read as unconstrained
there. The flow's own check leaves unconstrained endpoints out in shift
mode, and sign-off judges that mode.

6. Not checked
==============

Clock tree, routing, parasitic extraction, the fast corner, IR drop and
DRC were not run. The SRAM timing rests on their typical-only views, so
every slack above is an estimate. The scan chains are not stitched yet,
and every SI pin is tied to its own flop's QN until they are.
