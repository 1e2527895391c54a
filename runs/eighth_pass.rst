=====================================================================
Eighth pass: the first make signoff from a clean checkout, stopped
=====================================================================

1. Run
======

``make signoff RELEASE=1`` on a clean clone of commit a943157 with an empty
build folder, started at 15:40. Every stage ran at the flow's 12 threads.
For parts of the run a CI run at three threads (15:48 to 16:20) and a trial
of the tree step at four threads (from 16:38) ran beside it, so its stage
times are those of a shared machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory (largest process)
   * - synthesis
     - 6 min 30 s
     - 7.0 GB
   * - floorplan
     - 43 s
     - 1.1 GB
   * - placement
     - 12 min 50 s
     - 2.3 GB
   * - clock tree
     - 32 min 6 s
     - 3.9 GB
   * - global route and its repair
     - 87 min 24 s
     - 6.8 GB
   * - detailed route
     - stopped by hand after 3 minutes, at 18:10
     -

Times and peaks are those that ``scripts/stage.py`` wrote into each stage's
stamp. The whole machine used at most 33.6 GB (sampled every 20 s), at the
start of detailed routing with the tree trial beside it.

Synthesis and placement gave the placement of run ``sixth_pass`` again: the
tree step's first count is the same as in run ``seventh_pass``, which
started from that placement (333 tree pins over 45 ps, worst 91.4 ps at
``clkbuf_leaf_322_clk_regs/A``, and after the slew repair 4 pins over, worst
70.5 ps).

2. What the tree step did
=========================

The flow of a943157 counted the first register of each scan chain among the
port registers and moved a late port register's clock pin to the net ahead
of its leaf buffer, up to four buffers up in each of three rounds. It made
99 such moves. The LDPC engine's chain heads sit at the end of a long branch
with three repeaters, and the moves hung them on those repeaters' nets:
``u_ldpc.rotate_mask[224]`` then saw 269.7 ps of clock slew on the tree's
estimate (203.1 ps after the slew repair that follows legalisation), and
``u_ldpc.rotate_mask[288]`` went from 73.8 ps late to 72.7 ps early, beyond
what four delay buffers take back.

Global routing's repair then started from -146.5 ps of setup at 3,008
endpoints and -246.3 ps of hold on the moved registers' paths (run
``seventh_pass``: -7.8 ps at 5 endpoints and -108.8 ps), and ended, after
three rounds, 19,315 added cells and 84 minutes, at -46.9 ps of setup on its
estimate (run ``seventh_pass``: +5.9 ps after two rounds and 21 minutes). With a register
clock pin at about 200 ps of slew, sign-off's clock-slew limit of 60 ps could
not be met, so the run was stopped in detailed routing, and the machine
given to the trial of the fix (section 4).

3. Cause and fix
================

The late port registers were the chains' first registers, and they were
late by construction: ``flow/scan_reorder.tcl`` takes each chain's leaf
groups latest clock first, so that a change of group steps to an earlier
clock, and so it put the latest group at the head of every chain. The first
register of a chain is reached from its ``scan_in`` port in every mode, so
sign-off holds it within 50 ps of the mean arrival like any port register
(run ``seventh_pass``: 98.4 ps late at SS).

Commit be2d284:

* Each chain of ``clk`` starts with the leaf group clocked nearest the mean
  arrival; the rest keep the latest-first order, so each chain has one
  change of group that steps to a later clock. On a probe of the trial's
  tree database all 15 chains of ``clk`` then started within 0.2 ps of the
  mean on the estimate (the sixteenth chain is the register clock's).
* A move of a late port register's clock pin is taken back when the net it
  moved to passes 45 ps of slew on the estimate or the register turns more
  than 25 ps early (``flow/clock_edits.tcl``).

4. Trial ninth_pass
===================

The flow of be2d284 from the tree step on, on the eighth pass's placement,
each stage with the flow's command and settings in an experiment folder.
The tree ran at 4 threads (27 min 54 s, 3.9 GB), beside the eighth pass's
global-route repair; the later stages at 12 threads.

Tree step: 15 chains start with the group nearest the mean; 0 clock pins
moved and 3 delay buffers placed for port registers, which then lay from
-17.9 ps (``u_turbo.address_window[9]``) to +16.4 ps
(``u_front_end.u_stream.link_data[32]``) around the mean of 503.1 ps on the
estimate. The tree's slew is that of run ``seventh_pass``: after
legalisation and its repair 6 tree pins over 45 ps, worst 86.6 ps at code
block buffer bank 1's SRAM clock pin, on the estimate.

Global route (12 threads): 3 min 14 s, 5.5 GB. Its repair (12 threads,
20 min): from -3.5 ps of setup and -99.6 ps of hold on the global-route
estimate to +6.1 ps and +2.7 ps after two rounds, with 6,211 hold buffers
among 18,603 added cells (run ``seventh_pass``: -7.8 ps and -108.8 ps to
+5.9 ps and +3.3 ps, 6,316 hold buffers, 19,256 cells).

Detailed route (12 threads): 31 min 15 s, 30.4 GB, 0 violations, 2,102,018
vias (run ``seventh_pass``: 32 min 25 s, 30.5 GB, 0 violations).

Routed-database repair (12 threads; extraction, repair with one
incremental detailed route, and the marker check: 23 min 53 s, the repair's process 35.3 GB):
on the flow's extraction of the router's database setup was -1.1 ps and hold
-7.5 ps. The port registers lay from -20.6 ps to +20.5 ps around the mean, so
1 delay buffer and no clock move followed; 43 delay buffers went in for the
hold floor and 49 for the port paths' floor of 15 ps; 296 cells added in
all, 2 resized and 495 nets routed again, with 0 markers left. After the
repair the flow's extraction gives setup +11.7 ps and hold -0.6 ps (run
``seventh_pass``: +16.1 ps and +0.6 ps, and sign-off then -6.3 ps of hold at
SS on a port path).

The final stage (fill, reports, GDS) took 8 min 37 s.

``signoff run signoff/channel_encoder.toml -D base=<trial results> --only
slack,clocks -j 8`` on commit 2a1dab3 (25 min, a part run and so no
sign-off): ``clocks`` PASS 16 of 16, port skew 20.4 ps at SS, 16.7 ps at TT,
14.7 ps at FF (0 of 303 port registers over; run ``seventh_pass``: 98.4 ps),
register clock-pin slew at most 37.7 ps at TT; ``slack`` FAIL 34 of 36:
setup +11.7 ps at SS, +267.4 ps at TT, +315.0 ps at FF, shift +409.7 ps;
hold +2.7 ps at SS and +11.3 ps at TT, and -0.6 ps at FF at one endpoint in
both modes, ``u_turbo.u_tile.g_segment[12].g_half[0].g_slot[5].bits[3]`` to
``u_turbo.u_tile.held[2214]/D`` (the flow's extraction gave the same
-0.6 ps after its repair, whose hold target was 0 ps and whose floor, run
after the resizer's hold repair, took only endpoints under 3 ps; this
endpoint was not among the 43 that it took, so it held at least 3 ps on
the repair's estimate).

5. Left open
============

* ``make signoff`` from a clean checkout of the fixed flow, in one piece.
* Hold on the trial's routed database: -0.6 ps at FF at one endpoint, on
  sign-off's extraction and the flow's alike; the routed repair's hold floor
  took only endpoints under 3 ps on its estimate. A trial of the repair up to
  its estimate on this run's routed database (the flow of commit 2175f33
  with reports added) showed the cause: the path is -0.6 ps on the routed
  extraction, the resizer's hold repair buffered the launching flop's net
  and took the buffer out again, and that net then kept a placement estimate
  that gave the path +13.2 ps. The flow after this run gives every net whose
  pins are as routed its extraction back before the floor is chosen, and
  chooses endpoints under 6 ps. The same trial at 6 ps with commit
  2175f33's placement of each floor buffer at its cell's location put one
  at the corner of bank 0's SRAM, ahead of its data pin ``wd_in[98]``, and
  took that path to -45.2 ps of setup on the estimate; each buffer now goes
  at its pin, and one that takes setup under the margin is taken back. With
  both changes the trial's estimate ended at setup +10.8 ps and hold
  +6.0 ps, with 164 floor buffers and 49 on port paths, and
  ``held[2214]/D`` at +32.0 ps behind one buffer.
* The combined ``--record --release`` sign-off runs and the ECO's build
  inside ``make signoff`` have not run yet.
