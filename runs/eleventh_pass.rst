=====================================================================
Eleventh pass: one make signoff RELEASE=1 from a clean checkout
=====================================================================

1. Run
======

``make signoff RELEASE=1`` on a clean clone of commit afc62df with an
empty build folder, started at 03:00:40 and run to its end in one piece,
with no step started or repeated by hand inside it. Every stage of the base
and the ECO ran at the flow's 12 threads, and each sign-off run at 7 jobs.
The clone had the specification's locked limits beside it, so sign-off's
``lock`` check ran and passed in all four runs.

Beside the run, outside ``make signoff`` and reading only its finished
databases: ``make handoff-base`` (05:20 to 05:29, 2 threads, 3.4 GB),
``make layout-picture`` (05:30), ``flow/port_slacks.tcl`` on the base
(05:40) and, during the ``--release`` runs, ``make handoff-eco`` (07:23 to
07:33, 2 threads) and ``flow/port_slacks.tcl`` on the ECO. ``make handoff``
wrote all nine files of each revision.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Peak memory (largest process)
   * - synthesis
     -
     - 6 min 36 s
     - 7.0 GB
   * - floorplan
     -
     - 45 s
     - 1.1 GB
   * - placement
     -
     - 12 min 49 s
     - 2.3 GB
   * - clock tree
     -
     - 18 min 30 s
     - 3.8 GB
   * - global route and its repair
     -
     - 22 min 48 s
     - 6.3 GB
   * - detailed route
     -
     - 30 min 56 s
     - 29.0 GB
   * - routed-database repair
     -
     - 24 min 55 s
     - 35.7 GB
   * - final (fill, report, GDS)
     - 05:06:42
     - 8 min 17 s
     - 6.5 GB
   * - ECO (beside the base's ECO what-if)
     - about 05:36
     - 28 min 42 s
     - 28.3 GB
   * - both ``--record`` runs side by side, with the netlist simulations
       and the layout figures
     - 07:00
     - about 1 h 24 min
     - machine: 48.2 GB of memory and 19.0 GB of swap at 06:23
   * - both ``--release`` runs side by side
     - 07:30:50
     - about 31 min
     -

Stage times and peaks are those that ``scripts/stage.py`` wrote into each
stage's stamp; the machine's memory was sampled every 20 s. The base took
2 h 6 min from an empty build folder to its GDS, and the whole target
4 h 30 min 36 s (``time -v``), within the 6 hours that the flow is held
to. The largest single process was the routed repair's, 35.7 GB
(37,444,496 kB by ``time -v``).

Synthesis, floorplan, placement, the tree and global route gave the same
databases as run ``tenth_pass`` (the same synthesised netlist and
placement files byte for byte, and the same logs of the tree and
global-route steps but for times). Detailed routing at 12 threads is not
repeatable to the wire: this run's router wrote 107,153 vertical and
157,244 horizontal wires in its first pass against 107,088 and 157,092,
so the routed figures below differ from ``tenth_pass``'s by a few
picoseconds.

2. Base: what each stage did
============================

Tree and global route as in run ``tenth_pass`` (runs/tenth_pass.rst,
section 2): 5 tree pins over 45 ps after the tree step's slew repair,
port registers from -17.9 to +16.4 ps of the mean arrival, and two
global-route repair rounds adding 18,603 cells (6,211 hold buffers), ending
at setup +6.1 ps and hold +2.7 ps on global-route parasitics.

Detailed route: 0 violations. Routed-database repair
(``flow/route_repair.tcl``, on the flow's extraction of the routed
database):

.. code-block:: text

   routed      setup -4.1 ps   hold -6.9 ps
   split       setup +3.7 ps   2 long nets split by load clusters, 11 buffers
   port registers from -21.4 to +20.3 ps of the mean; 1 clock delay buffer
   resizer     18 hold buffers
   settled     setup +10.0 ps  hold -4.1 ps   (extraction back on every net whose pins are as routed)
   floor       144 delay buffers on endpoints under 6 ps, 60 on paths from input ports
   407 cells added, 5 resized, 723 nets routed again: 3,208 router violations at first, 0 at the end
   repaired    setup +10.7 ps  hold +3.8 ps   (flow's extraction after the incremental route)

ECO (``make eco``): 67 pins on M4 at the east edge; ``out_tready`` began
at -10.0 ps of hold on the estimate and got 6 delay buffers, and 18 other
output-stream pins one each (24 in all, hold 45.0 ps on the estimate at
every moved port); payload setup 222.4 ps and output stream 98.0 ps on the
estimate; its router ended at 0 markers.

3. Sign-off runs
================

.. code-block:: text

   make signoff-run          SIGNOFF PASS channel_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make eco-signoff-run      SIGNOFF PASS channel_encoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make release-run          SIGNOFF PASS channel_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make eco-release-run      SIGNOFF PASS channel_encoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` is not applicable in a run that writes the record
(``runs/signoff.csv``, committed from these runs); the ``--release`` runs
compare their figures with it, and ``record`` passed in both (20 of 20
figures within 2% of the record). ``make signoff`` ended with status 2,
since three of the project's own checks miss their bars (``eco-whatif``,
``layout-figures`` and ``eco-layout-figures``, section 4); every other
step passed.

.. code-block:: text

   ===============================  ==========================  ==========================  ==========================
   Figure                           Release 1.0 base            eleventh_pass base          eleventh_pass ECO
   ===============================  ==========================  ==========================  ==========================
   Setup, func, SS / TT / FF        +22.2 / +263.8 / +289.8 ps  +10.7 / +269.3 / +315.1 ps  +10.7 / +149.4 / +194.5 ps
   Setup, shift, SS                 +412.3 ps                   +409.9 ps                   +409.9 ps
   Hold, both modes, SS / TT / FF   +6.6 / +8.7 / +3.1 ps       +6.4 / +11.8 / +3.8 ps      +6.4 / +11.8 / +3.8 ps
   Port skew, clk, SS               39.1 ps                     20.4 ps                     20.2 ps
   Register clock-pin slew, TT      58.1 ps                     38.2 ps                     38.2 ps
   Routing                          0 / 0 / 0                   0 violations, 0 shorts,     0 violations, 0 shorts,
                                                                0 opens of 181,652 nets     0 opens
   Wire, vias                       1,520,849 um, 2,041,074     1,564,515 um, 2,108,652     1,559,757 um, 2,109,080
   DRC                              no judged marker            no judged marker            no judged marker
                                                                (109,732 stock markers)
   LVS                              clean                       clean                       clean
   IR drop VDD / VSS, TT            1.03% / 2.03%               1.10% / 2.05%               1.10% / 2.05%
   Power, TT, workload              88.36 mW                    92.64 mW                    92.62 mW
   Placed cells                     177,022                     181,918                     181,942
   Mutants, all / control           28 of 30 / 19 of 20         28 of 30 / 19 of 20         28 of 30 / 19 of 20
   RTL check, registers             30,208 of 30,267            30,209 of 30,267            30,209 of 30,267
   Equivalence to synthesis         29,936 of 29,936            29,936 of 29,936            29,936 of 29,936
   ECO disturbance                  2 added, 1 moved            -                           24 added, 1 moved of
                                                                                            190,332 (3,807 allowed)
   Bench figures                    290 / 971 / 0               290 / 971 / 0               290 / 971 / 0
   (ldpc_bg1 / family change /
   bubbles)
   ===============================  ==========================  ==========================  ==========================

The ECO's ``frozen`` check found 0 changes to ports, clock tree, logic and
outline, with 24 cells added, 1 moved, 0 resized or removed and 92 nets
rerouted.

4. Own checks
=============

.. code-block:: text

   make scan-shift              16 of 16 chains flushed (base)
   make reset-x-netlist         11 passed, 0 failed (base)
   make eco-scan-shift          16 of 16 chains flushed
   make eco-reset-x-netlist     11 passed, 0 failed
   make eco-disturbance         PASS: 24 added, 1 moved (25 of 3,807 allowed), 0 resized, 0 removed
   make eco-whatif              FAIL: output stream 279.4 ps at SS against 350 (out_tready); payload 331.4 ps against 150
   make layout-figures          FAIL: clk tree pins over 60 ps: 5 at SS (73.1 ps), 1 at TT (68.9 ps), 1 at FF (67.9 ps)
   make eco-layout-figures      FAIL: the same figures (the ECO keeps the base's tree)

Layout figures of the base, each corner in both modes: worst clk tree pin
``u_rate_matcher.u_cbuf_1.u_read_gate.u_icg/CLK`` at every corner; reg_clk
none over (worst 24.2 ps at TT); flop clock skew 173.2 / 139.8 / 121.0 ps
at SS / TT / FF; SRAM lead 33.5 / 23.0 / 17.3 ps against about 40; SLVT
4.35% of 181,918 cells; utilisation of the L 56.2%. The layout-figures
check fails at TT only, where its bar is; the counts at SS and FF are
given for the record. Both misses stay in ``signoff/pending``.

Port slacks (``flow/port_slacks.tcl``, the flow's extraction of each final
database, each corner in a session of its own): ``runs/port_slacks_base.csv``
and ``runs/port_slacks_eco.csv``, written from this run's databases.

The layout picture (``runs/layout.png``) was drawn by ``make
layout-picture PICTURE_RUN=eleventh_pass`` from this base's final database,
and the hand-off views of both revisions (``make handoff-base``, ``make
handoff-eco``) were written from this run's databases.

5. Left open
============

* The clock slew of one to five tree pins at the rate matcher's code-block
  buffer read gate, the SRAM lead, and the ECO what-if on the output stream
  (``signoff/pending``).
* The routed result is not repeatable to the wire from one run to the next
  (detailed routing at 12 threads); the figures above are this run's.
