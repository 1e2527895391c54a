=====================================================================
Sixteenth pass: one make signoff RELEASE=1 of the repaired RTL
=====================================================================

1. Run
======

``make signoff RELEASE=1 FLOW_THREADS=12`` on a clean clone of commit
619df93 (RTL of commit 9b79c06, with every repair of runs/rtl_repairs.rst)
with an empty build folder, started at 02:23 and run in one piece, with no
step started or repeated by hand inside it. The clone had the
specification's locked limits beside it, so sign-off's ``lock`` check ran.
Beside it ran the sweep of ``make turbo-sweep`` (five threads, during
synthesis and placement) and one CI run at ``CI_THREADS=3`` (placement and
tree step).

The stage times are given in the table below, from the stage stamps.

=====================  ============  ==============================
Stage                  Time          Peak memory (largest process)
=====================  ============  ==============================
synthesis              9 min 20 s    7.0 GB
floorplan              1 min 2 s     1.1 GB
placement              16 min 40 s   2.3 GB
tree                   23 min 59 s   3.9 GB
global route, repair   25 min 29 s   6.4 GB
detailed route         33 min 45 s   29.4 GB
routed repair          31 min 10 s   35.5 GB
final                  10 min 8 s    6.6 GB
ECO                    28 min 41 s   28.6 GB
=====================  ============  ==============================

The base took 2 h 36 min, to 04:59. The two ``--record`` runs then ran side
by side with the netlist simulations from about 05:23, and ``make
signoff`` ended at 06:26 after 243 minutes with status 2. The machine held
up to 14 GB of swap during the two sign-off runs.

2. Base: what each stage did
============================

Synthesis gave 164,822 cells and 31,924 um2 of cell area (164,924 and
31,926 um2 in run ``fifteenth_pass``). After placement and the port
buffers, setup on the placement estimate was -62.6 ps at SS before the
later repairs.

From the tree step's log:

.. code-block:: text

   scan_enable_tree: 2532 buffers in 6 levels, 2 on the port buffer input272
   cts_post: tree as built: 487 tree pins over 45 ps, worst 100.5 ps at clkbuf_leaf_316_clk_regs/A
   cts_post: after slew repair: 1 tree pins over 45 ps, worst 49.5 ps at wire31215/A
   cts_post: legalised and repaired: 3 tree pins over 45 ps, worst 86.6 ps at u_cb_buffer.u_bank_1.u_macro/clk

The worst pin after the step is the clock pin of code-block buffer bank 1,
whose macro faces the rowless channel between the second and third
code-block buffer columns. The chain's last stage, placed 5 um from the
macro's edge, was legalised to the first site beyond the channel, 39 um
from the pin (read from the tree database by OpenROAD). With the tree
step's M5 wire model the pin reads 69.4 ps at TT on the estimate, against
11.4 ps at the buffer's output.

Global route ended with no overflow (32.94% of the resource used,
1,936,846 um). Its repair added 16,552 cells in two rounds and ended at
setup +1.5 ps and hold +5.9 ps on fresh global-route parasitics.

Detailed routing ended with 0 violations after four passes (58,682,
7,870, 5,451, 110, 0). The routed-database repair read, on the flow's
extraction of the routed database:

.. code-block:: text

   routed      setup  +8.8 ps   hold -3.3 ps
   split       setup +16.5 ps   1 long net split by load clusters, 4 buffers
   settled     setup +21.2 ps   hold -0.7 ps
   floor       120 delay buffers on endpoints, 27 on paths from input ports
   282 cells added, 7 resized, 516 nets to route again

Its incremental route stopped with DRT-1231 on
``u_ldpc.u_doubler.doubled[243]$_DFF_P_/SE``. The repair took the wires
off that pin's nets and handed the database to ``flow/route_clean.tcl``,
which routed the 520 nets without wires in a process of its own (2,483,
84, 41 and 0 violations) and found 0 markers after it.

The ECO (``make eco``) put the 67 output-stream pins on M4 at the east
edge, from y = 144.060 to 55.356 um at 1.344 um, moved ``out_tready``'s
repeater with its pin, and gave ``out_tready`` 8 delay buffers for the
45 ps hold margin at BC (52.3 ps on the estimate after them). On its
estimate the payload kept +199.0 ps of setup at WC and the output stream
+82.2 ps. Its router ended at 0 markers.

3. Sign-off runs
================

.. code-block:: text

   make signoff-run        SIGNOFF FAIL channel_encoder (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make eco-signoff-run    SIGNOFF FAIL channel_encoder_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The one failed item of each run is hold at FF, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.004276 ns (at least 0), u_turbo.g_segment_buffer[1].g_segment_window[3].entry[59]$_DFF_P_/QN to u_cb_buffer.u_bank_0.rdata[88]$_DFF_P_/SI; 1 of 61200 endpoints miss, by 0.004276 ns in all

The launching flop's inverted output drives the scan input directly, both
SDFHx1 LVT. The capture clock reaches its pin 64 ps after the launch
clock, through the code-block buffer's read gate, against a data path of
54.8 ps. The routed-database repair times hold on the flow's own
extraction and gave this endpoint no delay cell. Since the ``--record``
runs failed, ``make signoff`` did not start the ``--release`` runs, and
the runs wrote their figures to ``runs/signoff.csv``. The figures of both
revisions are given in the table below, beside run ``eleventh_pass``'s
base (release 1.1, the RTL before the repairs).

===============================  ==========================  ==========================  ==========================
Figure                           eleventh_pass base          sixteenth_pass base         sixteenth_pass ECO
===============================  ==========================  ==========================  ==========================
Setup, func, SS / TT / FF        +10.7 / +269.3 / +315.1 ps  +7.3 / +207.0 / +241.0 ps   +7.0 / +147.3 / +197.9 ps
Setup, shift, SS                 +409.9 ps                   +379.2 ps                   +379.2 ps
Hold, both modes, SS / TT / FF   +6.4 / +11.8 / +3.8 ps      +17.8 / +10.1 / -4.3 ps     +17.8 / +10.1 / -4.3 ps
Port skew, clk, SS               20.4 ps                     22.2 ps                     22.2 ps
Register clock-pin slew, TT      38.2 ps                     35.1 ps                     35.1 ps
Routing                          0 violations, 0 shorts,     0 violations, 0 shorts,     0 violations, 0 shorts,
                                 0 opens of 181,652 nets     0 opens of 188,189 nets     0 opens of 188,197 nets
Wire, vias                       1,564,515 um, 2,108,652     1,592,054 um, 2,177,033     1,589,834 um, 2,177,643
DRC                              no judged marker            no judged marker            no judged marker
LVS                              clean                       clean                       clean
IR drop VDD / VSS, TT            1.10% / 2.05%               1.10% / 2.12%               1.10% / 2.12%
Power, TT, workload              92.64 mW                    93.76 mW                    93.75 mW
Placed cells                     181,918                     188,633                     188,641
Logic cells (size check)         143,330                     149,833                     149,833
Mutants, all / control           28 of 30 / 19 of 20         28 of 30 / 19 of 20         28 of 30 / 19 of 20
RTL check, registers             30,209 of 30,267            30,520 of 30,574            30,520 of 30,574
Equivalence to synthesis         29,936 of 29,936            30,231 of 30,231            30,231 of 30,231
ECO disturbance                  -                           -                           8 added, 1 moved of
                                                                                         197,047 (3,941 allowed)
Bench figures                    290 / 971 / 0               291 / 977 / 0               291 / 977 / 0
(ldpc_bg1 / family change /
bubbles)
===============================  ==========================  ==========================  ==========================

The ECO's ``frozen`` check found 0 changes to ports, clock tree, logic and
outline, and its disturbance figures count 80 nets rerouted. The logic
cells stand 167 under sign-off's limit of 150,000.

4. Own checks
=============

.. code-block:: text

   make scan-shift              16 chains passed, 0 failed (base)
   make reset-x-netlist         11 passed, 0 failed (base)
   make eco-scan-shift          16 chains passed, 0 failed
   make eco-reset-x-netlist     11 passed, 0 failed
   make eco-disturbance         PASS: 8 added, 1 moved (9 of 3,941 allowed), 0 resized, 0 removed
   make eco-whatif              FAIL: output stream 313.4 ps at SS against 350 (out_tready); payload 302.9 ps against 150
   make layout-figures          FAIL: clk tree pins over 60 ps: 2 at SS (68.4 ps), 2 at TT (63.1 ps), 1 at FF (61.8 ps)
   make eco-layout-figures      FAIL: the same counts at TT and FF, 67.7 ps at SS (the ECO keeps the base's tree)

``make signoff`` skipped both layout-figure steps, since they follow the
failed sign-off runs, so they were run by hand after it from the runs'
TT extractions. Layout figures of the base, each corner in both modes:
the clk tree pins over 60 ps are ``u_cb_buffer.u_bank_2.u_read_gate.u_icg/CLK``
(67.7 / 63.1 / 61.8 ps at SS / TT / FF) and the leaf buffer of an LDPC
parity-solve clock gate (68.4 / 61.9 ps at SS / TT); reg_clk none over (worst
19.9 ps at TT); flop clock skew 112.4 / 89.3 / 76.1 ps at SS / TT / FF;
SRAM lead 38.5 / 28.3 / 22.6 ps against about 40; SLVT 4.34% of 188,633
cells; utilisation of the L 57.6%. The check fails at TT only, where its
bar is. The SRAM pin of code-block buffer bank 1 (section 2) is not among
the pins over 60 ps on the extracted database.

Port slacks (``flow/port_slacks.tcl``, the flow's extraction of each final
database, each corner in a session of its own, run beside the run after
its base and ECO were built): ``runs/port_slacks_base.csv`` and
``runs/port_slacks_eco.csv``. The ECO's output stream keeps +48.6 ps of
setup at SS within its 550 ps budget, and the payload +204.6 ps.
The layout picture (``runs/layout.png``) was drawn by ``make
layout-picture PICTURE_RUN=sixteenth_pass`` from this base's final
database, and ``make handoff-base`` wrote all nine views of the base into
the run's build folder. The ECO revision's hand-off views were not written.

5. Not done
===========

The hold miss above, and with it the ``--release`` runs of both
revisions. The next step is a delay cell on the scan input of
``u_cb_buffer.u_bank_0.rdata[88]`` by an ECO on both routed databases,
then both sign-off runs again. ``signoff/pending`` lists the miss.
