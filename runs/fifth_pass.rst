=====================================================
Fifth pass of the base revision
=====================================================

1. Run
======

The RTL of commit 3555303 with the flow of commit df7ce78: the tree without
non-default rule and hold repaired on global-route parasitics (commit
279fe3e), the code-block buffer banks against the north edge and the signal
wire model scaled by 1.2 (runs/fourth_pass.rst, sections 4 and 5). Placement
and the tree ran at 4 threads, the repair at 4 and detailed routing at 8,
beside other runs on the same machine, so the times below are longer than an
unloaded machine gives.

One fault of this run's floorplan was found after it: ``place_macro`` moved
the three banks up onto its 0.048 um grid, so they stand 24 nm above the
core's top edge (inside the die, 2.136 um from its edge). CI's floorplan
check failed on it, and commit dccb07d places the banks one grid step lower
and stops the flow on a macro outside the core. This database keeps the
fault; the next layout is built without it.

2. Synthesis to global route
============================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - (netlist of the fourth pass)
     - 51.3% of the L filled
   * - Global placement
     - 8 min 57 s
     -
   * - Clock tree
     - 11 min 26 s
     - flops' mean clock arrival 507.8 ps at SS, SRAM target 467.8 ps;
       setup repair 51 buffers
   * - Global route
     - 12 min 1 s (425 s in ``global_route``)
     - no overflow, 1,917,407 um; setup -103.2 ps at 52 endpoints, hold
       -220.2 ps at 2,193 endpoints, 1,007 slew violations

3. Repair on global-route parasitics
====================================

Three rounds of ``flow/grt_repair.tcl`` at 4 threads. The figures after
each round are with a fresh global-route estimate of every net:

.. list-table::
   :header-rows: 1

   * - Round
     - Design repair
     - Setup repair
     - Hold repair
     - Cells added
     - Setup after (ps, endpoints, TNS)
     - Hold after (ps)
   * - 1
     - 1,342 buffers in 505 nets, 53 s
     - 273 s
     - 7,291 buffers, 568 s
     - 11,788
     - -75.2, 23, -0.40 ns
     - -23.3 (4 endpoints)
   * - 2
     - 1 buffer, 56 s
     - 81 s
     - 16 buffers, 61 s
     - 202
     - -47.4, 20, -0.22 ns
     - +1.4
   * - 3
     - 58 s
     - 79 s
     - 2 buffers, 37 s
     - 11
     - -27.3, 12, -0.06 ns
     - +1.4

15 slew violations were left after each round. The repair added 12,001
cells in all.

4. Detailed routing and final database
======================================

``do-5_2_route`` of the flow at 8 threads took 65 min 18 s at a peak of
28.0 GB and ended with 0 violations: 1,534,176 um of wire (M2 232,372, M3
484,057, M4 389,558, M5 237,049, M6 147,756, M7 43,382 um) and 2,060,410
vias. The routed-database repair (``make route-repair``) was not run;
``do-finish`` and ``do-gds`` wrote the final database and GDS.

5. Sign-off groups
==================

``signoff run signoff/channel_encoder.toml --only GROUP --out
build/signoff/cbn_NAME`` in four groups side by side on the final database.
A group whose only failure is a pending row with nothing under it is shown
here as passing; those rows left ``signoff/pending``.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       23 of 23 items passed
   PASS  lvs          0 shorts, 0 of 171263 nets open, 0 of 322 ports unlabelled
                      (black boxes taken as their LEF pins: the five SRAM masters)
   PASS  power        88.52 mW at the workload (clock 16.90 mW, leakage 1.77 mW)
   PASS  ir           drop/VDD 1.0964 % (at most 3), drop/VSS 1.9609 % (at most 3)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.047295 ns, u_ldpc.select_a[1]$_SDFF_PP0_/QN to
              u_ldpc.g_row_unit[0].u_row_unit.u_rotator.rotated[167]$_DFF_P_/D;
              143 of 61127 endpoints miss, by 1.689 ns in all
         fail hold/func/TT: -0.007207 ns, u_rate_matcher.u_rows.lane_data[8][193]$_SDFF_PP0_/QN to
              u_ldpc.u_parity_solve.pair_inverted[264]$_SDFF_PP1_/SI; 3 endpoints
         fail hold/func/FF: -0.018771 ns, the same path; 41 of 60610 endpoints miss, by 0.2016 ns in all
         (shift mode: the same hold figures; setup passes)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 19 pins over; worst clkbuf_leaf_7_u_ldpc.engine_clk/A 0.5319 ns (at most 0.32)
         (15 pins at TT, 35 at FF, the same in shift)
   PASS  drc          no judged marker; the deck ran on 165 of the die's 825 windows, and
                      110763 markers lie in 17 rules that stock blocks break too (not judged)
   OPEN  clocks       12 of 16 items passed
         fail port_skew/func/SS/clk: 0.064401 ns (at most 0.05),
              u_rate_matcher.u_fill.wr_data[83]$_DFFE_PN_/CLK at 0.4121, mean 0.4765;
              9 of 303 port registers over (TT: 0.053429 ns, 5 over)
         fail slew/func/TT: 224.47 ps (at most 60), u_turbo.row_buffer[125]$_DFF_P_/CLK;
              1 of 29936 pins over (the same in shift)
   PASS  rtl          every item but the pending row passed; not a full proof: 62 of 91727
                      compare points rest on 20000 random cycles (the CRC unit's data terms)
   PASS  equiv        6 of 6 items passed
   PASS  structure    6 of 6 items passed

The two slowest slews are the inputs of the leaf buffers that the tree net
of runs/fourth_pass.rst, section 5 feeds over the code-block buffer banks,
so the detour that global routing predicted is in the routed wire too.

6. Own checks
=============

* ``make scan-shift`` on the final netlist: 16 chains passed, 0 failed.
* ``make reset-x-netlist`` on the final netlist: 6 of 11 passed, 5 failed
  (``core_reset_end``, ``state_known_idle``, ``ports_known_traffic``,
  ``smoke_output_beats``, ``state_idle_after_traffic``): ``core_busy`` and
  ``fe_busy`` read 1 at the end of reset and after 300 idle cycles, and
  output beat 19 of the smoke traffic carried an unknown nibble. The
  synthesised netlist of the same RTL (``1_synth.v``) fails the same five,
  so the layout is not the cause; the RTL passes all 11 (``make
  reset-x``).

  The cause was in the bench. Its probe cones were synthesised without the
  flow's ``-nofsm`` and memory passes, so they recoded the front end's
  state machines to one-hot and read the netlist's binary state bits
  (000 in idle) as a busy state. The netlist's own flops were idle. The
  unknown nibble came from a read of a code-block buffer word that was
  never written: the RTL masks it with known bits, while the netlist's
  ``(A | S) & ~S`` stays unknown in a four-state simulator. With the cones
  built from the flow's options (make now stops when they differ) and every
  SRAM word starting at a random value, as the flops already did, the
  final and the synthesised netlist pass 11 of 11 (seeds 1, 2, 3 and 7).
  With every flop and word at x (``FLOP_START=x``) they pass 7 of 11, the
  four misses of the pessimism described in tests/reset_x/README.md. The
  fixed bench fails on a netlist whose front-end state flop is tied
  (5 checks), on one whose circular-buffer write enable is tied low (the
  output beats), and stops when the cone options are changed.
* ``make layout-figures`` on the final database with sign-off's TT
  parasitics, func mode: utilisation of the L 54.47%, SLVT 5.01% of cells,
  flop clock arrivals 304.2 to 562.7 ps (skew 258.5 ps), SRAMs 30.7 ps ahead
  of the flops' mean (target about 40 ps), and 514 of 40,816 clk tree pins
  over 60 ps of slew, worst 524.7 ps at ``clkbuf_leaf_7_u_ldpc.engine_clk/A``
  (``reg_clk``: worst 44.1 ps, skew 9.9 ps).
