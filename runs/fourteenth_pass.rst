=====================================================================
Fourteenth pass: the read-side repair routed, a trial base
=====================================================================

1. Run
======

``make final FLOW_THREADS=12`` on a clean clone of commit bca1753 (the
rate matcher's read-side repair of runs/rtl_repairs.rst, section 5) with
an empty build folder, started at 20:31 and ended at 02:49 the next day,
377 minutes in all. Before its routed-database repair began, the clone was
brought to commit 5f5e19e, whose only flow change is the repair's handling
of DRT-1231 stops (``flow/route_repair.tcl``, ``flow/route_clean.tcl``);
the stages before it kept their stamps. The trials of section 6 and a CI
run ran beside it, the trials at 12 threads during its global route and
detailed route.

The base is a trial and not the release layout: the turbo read-start
repair (section 6 of runs/rtl_repairs.rst) changed the RTL after it, and
run ``fifteenth_pass`` lays the repaired RTL out again. Its ECO revision was
not built.

=====================  ============  ==============================
Stage                  Time          Peak memory (largest process)
=====================  ============  ==============================
synthesis              20 min 44 s   7.0 GB
floorplan              1 min 52 s    1.1 GB
placement              22 min 50 s   2.3 GB
tree                   53 min 2 s    3.9 GB
global route, repair   1 h 50 min    6.8 GB
detailed route         1 h 22 min    31.9 GB
routed repair          1 h 8 min     38.7 GB
final                  18 min 1 s    6.6 GB
=====================  ============  ==============================

The global route took 7 min 39 s and its repair 1 h 43 min, against 46
minutes for both in run ``thirteenth_pass``. The repair ran while a trial
of section 6 detailed-routed at 12 threads beside it, which is the likely
cause; it was not measured alone.

2. Synthesis, placement and tree
================================

Synthesis gave 163,962 cells and 31,806 um2 of cell area (159,615 cells and
31,345 um2 on the RTL of run ``thirteenth_pass``). Placement ended at
-86.7 ps of setup on its estimate (output stage ``group_select`` paths to
the ports; -73.7 ps in run ``thirteenth_pass``), which the tree step's
repair and the port budgets of the built tree take up.

From the tree step's log:

.. code-block:: text

   cts_post: tree as built: 393 tree pins over 45 ps, worst 137.8 ps at u_ldpc.rotate_mask[224]$_DFF_P_/CLK
   clock_edits:   left clock_slew_repeater_17_net at 105.9 ps
   cts_post: after slew repair: 5 tree pins over 45 ps, worst 105.9 ps at u_ldpc.rotate_mask[224]$_DFF_P_/CLK
   cts_post: legalised and repaired: 20 tree pins over 45 ps, worst 106.1 ps at u_ldpc.rotate_mask[224]$_DFF_P_/CLK

The flop ``u_ldpc.rotate_mask[224]`` stands at (175.4, 206.7) um, where
placement left it. The tree builder hung its clock pin on a branch net whose
other loads, two leaf buffers and a dummy load, lie at y = 67 to 96 um. The
slew repair put one repeater halfway between the driver and the centre of
all four loads, at (174.3, 106.5) um, which left 100 um of wire to the
flop. Read from the step's database by OpenROAD.

The slew repair now splits such a net (``flow/clock_edits.tcl``, commit
19ac2af). Loads more than 40 um from every load of another group form
groups, the group nearest the driver stays on it, and each other group gets
a repeater of its own. Run again on this step's final database with the
step's estimate (SS), the old repair left 16 tree pins over 45 ps and 6 over
60 ps, and the new one 8 and 2. The worst pin is then 86.6 ps at a
code-block buffer SRAM clock pin, which the repair leaves to the SRAM
chains.

3. Global route and detailed route
==================================

Global route ended with no overflow (32.81% of the resource used,
1,927,029 um). Its repair, from the stage's log:

.. code-block:: text

   first             setup -10.4 ps   hold -98.0 ps   9 setup and 4,080 hold endpoints
   round 1           setup +16.9 ps   hold -48.5 ps   14,982 cells added
   round 2, 3        setup +16.9 ps   hold +10.0 ps
   fresh parasitics  setup  -0.4 ps   hold  +3.5 ps   17,983 cells added in all

Detailed routing ended with 0 violations (59,096 after the first
iteration), 1,582,958 um of wire and 2,162,686 vias.

4. Routed-database repair
=========================

``flow/route_repair.tcl`` on the flow's extraction of the routed database:

.. code-block:: text

   routed     setup  +4.2 ps   hold -8.4 ps
   settled    setup +11.1 ps   hold +0.1 ps
   floor      139 delay buffers for the hold floor, 7 for the port hold floor
   313 cells added, 6 resized, 558 nets to route again
   repaired   setup +12.5 ps   hold +6.0 ps

The incremental detailed route started at 2,652 violations after its
first iteration and ended at 0, with no DRT-1231 stop, so the hand-over to
``flow/route_clean.tcl`` was not used.

5. Sign-off of the base
=======================

``signoff run signoff/channel_encoder.toml --record -j 4`` on the final
database, in the run's clone (commit 5f5e19e), in 143 minutes. Its figures
were not kept in runs/signoff.csv, which holds the release's. It ended
``SIGNOFF FAIL channel_encoder (not signed off): 26 passed; failed: slack,
clocks``:

.. code-block:: text

   FAIL  slack   setup/shift/SS: -4.7765 ns (at least 0), scan_en to u_reg_block.cross_we$_DFFE_PP_/SE;
                 128 of 91747 endpoints miss (the same at TT and FF)
   FAIL  clocks  slew/func/TT: 75.17 ps (at most 60), u_ldpc.rotate_mask[224]$_DFF_P_/CLK; 1 of 30122 pins over
                 (the same in shift)

=====================================  ==============  ==============  ==============
Figure                                 SS              TT              FF
=====================================  ==============  ==============  ==============
setup, func                            +12.5 ps        +206.9 ps       +238.6 ps
hold, func and shift                   +11.8 ps        +9.6 ps         +6.0 ps
setup, shift                           -4,776.5 ps     -4,324.6 ps     -4,096.9 ps
=====================================  ==============  ==============  ==============

Every other check passed, among them bench, gatesim, mutants, coverage,
equivalence, the RTL check, crossings, DRC, LVS, routing, the grid and IR
drop (2.11%), with 163,951 cells at synthesis, 27,856 um2 of cell area,
1,583,265 um of wire and 93.4 mW. Port skew was 77.0 ps, flop clock skew
116.1 ps and clock latency 469.0 ps.

The clock miss is the flop of section 2. The shift miss is the 128
register-port flops on ``reg_clk``: ``scan_en`` had its 4 ns input delay on
``clk`` only, so its paths to them were a crossing, held to the 1 ns bound
of every path from ``clk`` to ``reg_clk``. The report also showed the reach
of ``scan_en`` itself: placement had buffered its 30,000 pins as a chain,
1.2 ns to the register port and, on the tree step's database, 3.6 ns to the
farthest pin (30 buffers). Two SDC answers were read on this database or on
CI's placement before the one kept:

=================================================  ===========================================
Shift constraints for ``scan_en``                  Outcome
=================================================  ===========================================
input delay on both clocks, false paths between    shift setup +405 ps at SS (sign-off's STA
them for ``scan_en``                               script on this database); sign-off's early
                                                   run failed constrained (the clk to reg_clk
                                                   paths unbounded) and exceptions
input delay 0, ``set_max_delay`` 1 ns from the     early run passes exceptions, constrained and
pin, no hold relation, static crossing entry       sdc; needs a tree that reaches every pin in
(commit e3ac502)                                   1 ns, which the chain does not
=================================================  ===========================================

The kept constraints bound ``scan_en`` like the resets, and the tree step
now builds a buffer tree for it (``flow/cts_pre.tcl``, commit e3ac502). On
this run's placement that tree reached the last pin in 578.6 ps at SS on
the placement estimate (2,523 buffers in six levels; 702 chain buffers
taken out), against 3.6 ns for the chain. Run ``fifteenth_pass`` is the
first to carry it.

6. Routed-repair trials on the thirteenth_pass database
=======================================================

The routed-database repair of run ``thirteenth_pass`` stopped with
DRT-1231 (runs/thirteenth_pass.rst, section 4). Three trials followed on its
routed database, with the stage's stamp kept:

=============================================  =============================================
Trial                                          Outcome
=============================================  =============================================
retry in the same process, every net of the    began at the stopped route's 2,637
repair's set without wires (commit 5408d30)    violations and rose to 4,399
fresh process for the nets without wires       stopped again with DRT-1231 in its first
(``flow/route_clean.tcl``, commit 6a81fb1)     iteration, at ``u_turbo.g_segment_buffer[0]``
                                               ``.g_segment_window[3].entry[61]/D``
pin access worked out again before each route  the repair's route stopped with DRT-1231 at
(commit 469ff75)                               ``u_turbo.g_accumulator[7].bits[111]/SE``; the
                                               hand-over route stood at 3,382 violations when
                                               the kernel ended it for memory, beside this
                                               run's detailed route
=============================================  =============================================

The recomputed pin access did not prevent the stop, so commit d30f20b
takes it out again. The stop is met on the thirteenth_pass database and not
on this run's, and its cause is not known. The repair keeps the hand-over
of commit 6a81fb1 for a stop, which has not yet routed to 0 on any
database.

7. Not done
===========

The ECO revision on this base, its sign-off run, the own checks (layout
figures, ECO what-if, scan shift and netlist reset simulations), the port
slacks and the hand-off views were not run, since the RTL changed after
this run.
