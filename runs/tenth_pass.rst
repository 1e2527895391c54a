=====================================================================
Tenth pass: make signoff from a clean checkout, base and ECO
=====================================================================

1. Run
======

An earlier start on commit 2175f33 (20:33) was stopped by hand in
placement once a trial of its routed repair up to the estimate, on run
``ninth_pass``'s routed database, showed -45.2 ps of setup from a floor
buffer at an SRAM's corner (runs/eighth_pass.rst, section 5).

``make signoff RELEASE=1`` on a clean clone of commit 7fcfda9 with an empty
build folder, started at 21:14:06. Every stage ran at the flow's 12
threads. A CI run at three threads ran beside synthesis and placement
(21:14 to 21:32).

The base was built in one piece. The ECO stage then stopped twice, and
``make signoff RELEASE=1`` was started again in the same clone after each
fix, at the newer commit; the stage stamps compare the content of every
input, so each of these starts found the base's eight stages up to date
and began at the ECO:

.. list-table::
   :header-rows: 1

   * - Commit
     - Started
     - Ended
     - What it did
   * - 7fcfda9
     - 21:14:06
     - 23:33:09
     - every base stage; the ECO stopped after 5 min 11 s on its own check
       (FLW-0923: ``out_tready`` held 15.9 ps on the estimate after three
       delay buffers, against the margin of 45 ps); the base's ECO what-if
       ran and missed its bar (section 5)
   * - b56b030
     - 23:37
     - 00:03
     - ECO with up to eight delay buffers per moved port: built and routed
       to 0 markers, then stopped in its GDS merge after 25 min 56 s (under
       make signoff's ``-j 6`` the merge read ``6_final.def`` before the
       report step had written it)
   * - 9c48e8f
     - 00:05
     - 00:31
     - ECO built (27 min 11 s, 28.3 GB); then sign-off refused both runs
       (``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own``: ``--record`` and ``--release`` do
       not go in one run), and the two four-state reset simulations of the
       netlists failed without a result, since the four netlist simulations
       built their shared cell models at once and declared every cell
       twice; the two scan shift simulations passed, and the ECO's
       disturbance list passed
   * - cf8b14e
     - 00:42
     - 02:14
     - the steps of ``make signoff`` started by hand (below), since the
       Makefile is an input of the ECO stage and its change rebuilt the ECO

Commit cf8b14e builds the cell models once ahead of the simulations and
runs the ``--release`` runs after the ``--record`` runs (``make signoff
RELEASE=1``). A start of ``make signoff`` at cf8b14e removed the ECO folder
to rebuild it, and was stopped; to save the time of the ECO's wait, its
steps were then started by hand in the same clone at cf8b14e: ``make eco``
beside ``make signoff-run SIGNOFF_JOBS=7`` and the base's own checks
(``make netlist-cells``, ``scan-shift``, ``reset-x-netlist``,
``eco-whatif``), then ``make eco-signoff-run SIGNOFF_JOBS=7`` with the ECO's
own checks (``eco-scan-shift``, ``eco-reset-x-netlist``,
``eco-disturbance``), and each revision's layout figures after its sign-off
run. The ECO and the base's sign-off run overlapped in memory: the machine
used up to 48.0 GB of memory and 15.4 GB of swap during the ECO's detailed route (sampled every 20 s).

So no single ``make signoff`` of one commit ran from an empty build folder
to its end: the base's figures come from the build of 7fcfda9 and the ECO's
from the build of 9c48e8f on that base. The flow files of the base are the
same at the four commits (only ``eco/eco.tcl`` and the Makefile changed),
and the ECO built at 9c48e8f and again at cf8b14e gave the same list of
added and moved cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory (largest process)
   * - synthesis
     - 7 min 2 s
     - 7.0 GB
   * - floorplan
     - 43 s
     - 1.1 GB
   * - placement
     - 13 min 13 s
     - 2.3 GB
   * - clock tree
     - 18 min 56 s
     - 3.8 GB
   * - global route and its repair
     - 23 min 25 s
     - 6.2 GB
   * - detailed route
     - 30 min 37 s
     - 28.8 GB
   * - routed-database repair
     - 25 min 31 s
     - 34.3 GB
   * - final (fill, report, GDS)
     - 8 min 20 s
     - 6.5 GB
   * - ECO (cf8b14e, beside the base's sign-off run)
     - 32 min 45 s
     - 28.3 GB

Times and peaks are those that ``scripts/stage.py`` wrote into each stage's
stamp. The base from an empty build folder to its GDS took 2 h 13 min
(2 h 19 min with the stopped ECO stage); the largest process of the first
start was the routed repair's, 34.3 GB (35,993,664 kB by ``time -v``).

2. Base: what each stage did
============================

Synthesis, floorplan and placement gave the placement of runs
``sixth_pass`` to ``ninth_pass`` again, and the tree step gave the tree of
the trial ``ninth_pass`` (runs/eighth_pass.rst): 15 scan chains start with
the leaf group nearest the mean arrival, 333 tree pins over 45 ps as built
(worst 91.4 ps) and 5 after the slew repair and the gate balancing (worst
73.7 ps); port registers from -17.9 to +16.4 ps of the mean arrival with 3
delay buffers ahead of clock pins and no clock pin moved; after
legalisation 6 tree pins over 45 ps on the estimate, worst 86.6 ps at bank
1's SRAM clock pin.

Global-route repair: 5,590 hold endpoints and 544 slew violations at
first; two rounds added 18,603 cells (6,211 of them hold buffers) and ended
at setup +6.1 ps and hold +2.7 ps on global-route parasitics.

Detailed route: 0 violations.

Routed-database repair (``flow/route_repair.tcl``, on the flow's
extraction of the routed database):

.. code-block:: text

   routed      setup -8.2 ps   hold -7.5 ps
   split       setup +1.2 ps   4 long nets split by load clusters, 15 buffers
   port registers from -21.1 to +21.0 ps of the mean; 1 clock delay buffer
   resizer     17 hold buffers
   settled     setup +10.4 ps  hold -2.6 ps   (extraction back on every net whose pins are as routed)
   floor       197 delay buffers on endpoints under 6 ps, 55 on paths from input ports
   463 cells added, 16 resized, 867 nets routed again: 0 violations, 0 markers
   repaired    setup +11.0 ps  hold +2.7 ps   (flow's extraction after the incremental route)

No floor buffer was taken back for setup.

3. Sign-off runs (commit cf8b14e, ``--record``, 7 jobs each)
=============================================================

.. code-block:: text

   make signoff-run      00:42 to 01:37   SIGNOFF PASS channel_encoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make eco-signoff-run  01:14 to 02:05   SIGNOFF PASS channel_encoder_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Both ran in the clone, which has no locked limits beside it, so ``lock``
was not applicable; ``record`` is not applicable in a run that writes the
record (``runs/signoff.csv``, committed from these runs). The ``--release``
runs of these databases have not run.

.. code-block:: text

   ===============================  ==========================  ==========================  ==========================
   Figure                           Release 1.0 base            tenth_pass base             tenth_pass ECO
   ===============================  ==========================  ==========================  ==========================
   Setup, func, SS / TT / FF        +22.2 / +263.8 / +289.8 ps  +11.0 / +264.6 / +317.6 ps  +11.0 / +133.7 / +183.1 ps
   Setup, shift, SS                 +412.3 ps                   +409.5 ps                   (FF +639.5 ps)
   Hold, both modes, SS / TT / FF   +6.6 / +8.7 / +3.1 ps       +5.5 / +11.5 / +2.7 ps      +5.5 / +11.5 / +2.7 ps
   Port skew, clk, SS               39.1 ps                     20.6 ps                     20.5 ps
   Register clock-pin slew, TT      58.1 ps                     37.5 ps                     37.5 ps
   Routing                          0 / 0 / 0                   0 violations, 0 shorts,     0 violations
                                                                0 opens of 181,708 nets
   Wire, vias                       1,520,849 um, 2,041,074     1,564,714 um, 2,109,366     1,559,950 um
   DRC                              no judged marker            no judged marker            no judged marker
                                                                (110,236 stock markers)
   LVS                              clean                       clean                       clean
   IR drop VDD / VSS, TT            1.03% / 2.03%               1.10% / 2.05%               1.10% / 2.05%
   Power, TT, workload              88.36 mW                    92.64 mW                    92.62 mW
   Placed cells                     177,022                     181,974                     181,990
   Mutants, all / control           28 of 30 / 19 of 20         28 of 30 / 19 of 20         (pass)
   RTL check, registers             30,208 of 30,267            30,209 of 30,267            equiv 29,936 of 29,936
   ECO disturbance                  2 added, 1 moved            -                           16 added, 1 moved of
                                                                                            190,388 (3,808 allowed)
   ===============================  ==========================  ==========================  ==========================

The ECO's ``frozen`` check found 0 changes to ports, clock tree, logic and
outline. Its 16 added cells are delay buffers at the moved output-stream
pins (7 of them on ``out_tready``, which began at -13.5 ps of hold on the
estimate); it moved ``out_tready``'s repeater with its pin, and its router
ended at 0 markers.

4. Own checks
=============

.. code-block:: text

   make scan-shift              16 of 16 chains flushed (base)
   make reset-x-netlist         11 passed, 0 failed (base)
   make eco-scan-shift          16 of 16 chains flushed
   make eco-reset-x-netlist     11 passed, 0 failed
   make eco-disturbance         PASS: 16 added, 1 moved (17 of 3,808 allowed), 0 resized, 0 removed
   make eco-whatif              FAIL: output stream 282.3 ps at SS against 350 (out_tready); payload 328.9 ps against 150
   make layout-figures          FAIL: clk tree pins over 60 ps: 5 at SS (73.2 ps), 1 at TT (69.0 ps), 1 at FF (68.0 ps)
   make eco-layout-figures      FAIL: the same figures (the ECO keeps the base's tree)

Layout figures of the base, each corner in both modes: worst clk tree pin
``u_rate_matcher.u_cbuf_1.u_read_gate.u_icg/CLK`` at every corner; flop
clock skew 175.0 / 141.1 / 122.1 ps at SS / TT / FF; SRAM lead
33.4 / 22.9 / 17.3 ps against about 40; SLVT 4.36% of 181,974 cells;
utilisation of the L 56.2%. Release 1.0 had 199 tree pins over 60 ps at TT
(worst 120.2 ps). Both misses stay in ``signoff/pending``.

The layout picture (``runs/layout.png``) was drawn by ``make
layout-picture`` from this base's final database in the clone at commit
9c48e8f. The base's hand-off views (``make handoff-base``) were written
from it at 9c48e8f; the ECO's have not been written.

5. Left open
============

* One ``make signoff`` of one commit from an empty build folder to its
  end: the base was built by one, and the ECO and the sign-off steps ran
  after three fixes (section 1).
* The ``--release`` runs of both databases (``make release-run
  eco-release-run``), the ECO's hand-off views, and release 1.1.
* The clock slew of one to five tree pins, the SRAM lead and the ECO
  what-if on the output stream (``signoff/pending``).
