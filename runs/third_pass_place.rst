=====================================================
Third pass of the base revision
=====================================================

1. Run
======

The RTL of commit c7528e9 (the turbo redesign for the family-change figure,
the rate-matcher and LDPC changes for the ``rtl`` check and the output stage
of finding R7, doc/spec.rst section 9.1) was synthesised and placed with
``make place FLOW_THREADS=8`` and the flow of the same commit. It is the
first placement of that RTL. The layouts before it (``second_pass``,
``second_pass_spread``) were built from commit 26cea21, before the turbo
redesign, and the syntheses of the redesign (runs/synth_turbo_area.rst) and
of the output stage (runs/output_stage_r7.rst) reported only cell counts and
port paths.

2. Result
=========

Synthesis gave 166,742 cells, 151,569 of them logic cells, and 29,432 flops,
the same counts as commit fec205e. Global placement took 10 min 46 s, and the
L was at 40% after it. Setup at the slow corner misses by far more than the
flow can repair. The placement stage's repair (``flow/port_buffers.tcl``)
took the worst slack from -392.9 ps to -279.9 ps and left 4,371 endpoints
failing:

.. code-block:: text

   0*    |  0   |    0 |   0 |  0 |   0 | +0.0% | -392.940 | -46333.3 | -1211110.5 | 4391 | u_turbo.u_packer.g_held\[0\].slot_data\[109\]$_DFF_P_/D
   final | 26   | 2239 | 119 | 40 | 223 | +0.1% | -279.886 | -33073.9 |  -918202.4 | 4371 | u_turbo.u_tile.g_segment\[0\].g_half\[1\].g_slot\[2\].bits\[8\]$_DFF_P_/D

The table below gives the worst slack of each group of failing paths, by
start and end register, on the database before that repair (SS, ideal clocks,
placement parasitics).

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack (ps)
     - Endpoints
   * - ``u_turbo.tile_column``
     - ``u_turbo.u_packer``
     - -392.9
     - 583
   * - ``u_turbo.tile_column``
     - ``u_turbo.word_register``
     - -382.0
     - 127
   * - ``u_turbo.capture_tag_segment``
     - ``u_turbo.u_tile``
     - -361.0
     - 3,072
   * - ``u_turbo.tile_column``
     - turbo tile control registers
     - -278.2 to -144.1
     - 72
   * - ``u_turbo.load_tag_bit``
     - ``u_turbo.class_sum``
     - -144.8
     - 7
   * - ``u_rate_matcher.u_issue``
     - ``u_rate_matcher.u_fill``
     - -131.6
     - 129
   * - ``u_rate_matcher.half_job``
     - ``u_rate_matcher.u_setup``
     - -127.5
     - 20
   * - ``u_desc_queue.dq_word0``
     - ``u_front_end.u_params``
     - -46.8
     - 1
   * - others in the rate matcher, front end and turbo engine
     - 
     - -43.7 to -0.4
     - 437

The turbo paths run through 30 to 35 gates from the tile's column and
capture registers, across the one-hot read-out and capture selects that
cut the tile's area. The rate matcher's paths pass an adder and compare and
then a select that is buffered to about 50 loads.

3. Consequence
==============

This RTL cannot close at 1.0 GHz by repair, so the clock tree, routing and
sign-off were not run on it. The turbo engine and the rate matcher were
pipelined where the table shows (run records *Turbo engine setup at 1 GHz*
and *Rate matcher and front-end parameters at 1 GHz*). The unit loop
``make unit-timing UNIT=<module>`` (flow/unit_timing.tcl) synthesises one
module alone and lists its register groups at the slow corner without wires.
On this RTL it gave -158.5 ps for the turbo tile's capture group and +7.1 ps
for ``tile_column`` to the packer, so placement adds about 250 ps to such a
path.

This placement also used a die of 341.280 x 262.440 um, since
``flow/outline.tcl`` still sized the outline from the netlist, against the
321.516 x 247.320 um fixed at the freeze. The outline is now fixed in that
script, which reports the utilisation of the L instead.

4. Placement of the turbo setup change and the size cut
=======================================================

Commit 35cbd57 joins the turbo engine's setup change (commit b6b443a) and
the size cut (commit 1df921f, run record *Logic cells under the size limit*)
with the fixed outline and a placement density of 0.60. It was taken through
placement with ``make place FLOW_THREADS=6``. The table below compares the
two placements (SS, ideal clocks, placement parasitics, after the placement
stage's repair).

.. list-table::
   :header-rows: 1

   * - Commit
     - Logic cells
     - Flops
     - Die (um)
     - Utilisation of the L
     - Worst setup (ps)
     - Failing endpoints
   * - c7528e9
     - 151,569
     - 29,432
     - 341.280 x 262.440
     - 46% (larger die)
     - -279.9
     - 4,371
   * - 35cbd57
     - 142,815
     - 29,792
     - 321.516 x 247.320
     - 50.9%
     - +5.0
     - 0

Global placement took 9 min 7 s on six threads. The placement stage's own
port step (``flow/port_buffers.tcl``) prints -79.9 ps after its repair, but
that figure is against its 800 ps port budgets, not the project's
constraints.

5. Clock tree of 35cbd57
========================

``make cts FLOW_THREADS=8`` built the tree on that placement in 12 min 25 s.
The SRAM clock chains ended within 12 ps of their target (40 ps before the
flops' mean of 526.1 ps at SS) after three passes. Before repair, setup was
-202.3 ps at the enable pins of the new clock gates (the gate's clock pin
sits early on the tree, so its enable has less time) and at the scan outputs,
and repair took it to +0.4 ps. Hold repair found 4,778 endpoints (worst
-68.2 ps, mostly data inputs of the descriptor queue and the payload stream
behind the SRAMs and gated entries) and inserted 8,683 hold buffers, against
3,942 in ``second_pass_spread``.

The flops' clock arrival ranged from 440.6 to 599.6 ps at SS. Grouped by the
clock gate above each flop, the mean arrival of the 133 groups spread from
537.7 ps (a ping-pong read gate) through 540.6 ps (8,039 flops with no gate)
to 639.0 ps (the LDPC row unit 0's gate, 768 flops), so the gated trees end
up to 100 ps after the ungated one. That difference is the likely cause of
the doubled hold buffers, since the 50 clock gates that the size cut added
made more gated trees. The hold buffers were not traced path by path. A tree built with ``-balance_levels`` gave the same arrivals and the
same 11,719 hold endpoints before repair as the flow's own tree.

6. Placement, tree and global route of 3555303
==============================================

Commit 3555303 adds the rate matcher's and front end's setup change (run
record *Rate matcher and front-end parameters at 1 GHz*) to 35cbd57. It was
taken from synthesis with ``make global-route FLOW_THREADS=8``. Synthesis
gave 158,249 cells, 143,826 of them logic cells, and 29,960 flops. The L
was at 51.3%, global placement took 10 min 17 s, and setup after the
placement stage's repair was +20.3 ps at SS with no failing endpoint.

The clock tree took 11 min 51 s. Setup after the tree's repair was +0.4 ps
at SS, and hold repair found 4,973 endpoints and inserted 7,745 hold
buffers. Global routing with the layer adjustments of 0.65 on M2, 0.50 on
M3 and 0.15 above needed extra iterations and then ended with no overflow,
33.6% of the routing resources and 1.962 m of wire, in 895 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              626435        387107           61.80%             0 /  0 /  0
   M3             1350418        741419           54.90%             0 /  0 /  0
   M4             1744053        714472           40.97%             0 /  0 /  0
   M5             1780694        521207           29.27%             0 /  0 /  0
   M6             1352355        284818           21.06%             0 /  0 /  0
   M7             1319573         94675            7.17%             0 /  0 /  0
   Total          8173528       2743698           33.57%             0 /  0 /  0

With global-route parasitics, ``repair_design`` found 898 slew and 61
capacitance violations and inserted 2,149 buffers in 894 nets (41 min on one
thread), and setup repair ended at +0.16 ps (the LDPC rotator inputs of row
unit 1 again). Hold repair then found 3,679 endpoints, worst -95.0 ps at the
scan inputs of LDPC row unit 1, although the tree's own repair had left hold
met with a margin of 10 ps on the M5 estimate. The clock wires of global
routing therefore move the arrivals by up to about 100 ps against the
estimate that the tree was built and repaired on, which matches the slew
that extraction read on the routed tree of ``second_pass_spread``. The run
was stopped during that hold repair (418 buffers in, 170 iterations), so no global-route
database of this RTL was written.

7. Not run
==========

Detailed routing, the routed-database repair and every sign-off check on
the current RTL.

On c7528e9: the clock tree, routing and every sign-off check; the hold side
was not looked at. On 35cbd57 the later stages are in the sections below.
