=====================================================================
Thirteenth pass: the base of the repaired RTL, routed; repair route open
=====================================================================

1. Run
======

``make signoff RELEASE=1 FLOW_THREADS=12`` on a clean clone of commit
7c272ec (the repaired RTL of runs/rtl_repairs.rst, with the tree-step
repair of commit 5e4dc9d and the shift mode's free ``scan_en`` of commit
6e4eff1) with an empty build folder, started at 07:56:41 on a replaced
machine of the same kind (15 cores of an Intel Xeon at 2.00 GHz, 48 GB and
32 GB of swap). A CI run of the same commit ran beside it from 10:44 to
11:16 at ``CI_THREADS=3`` (runs/ci_time.rst). The run was meant to build
the base, the ECO revision on it and both sign-off runs in one piece; it
was ended in the routed-database repair (section 4), so no final database,
ECO revision or sign-off run of the repaired RTL exists from it.

The stage times below come from the stage stamps (``scripts/stage.py``).
Every stage took longer than in run ``eleventh_pass`` on the earlier
machine (synthesis 6 min 36 s, placement 12 min 49 s, tree 18 min 30 s,
global route 22 min 48 s, detailed route 30 min 56 s there).

=====================  ============  ==============================
Stage                  Time          Peak memory (largest process)
=====================  ============  ==============================
synthesis              15 min 18 s   7.3 GB
floorplan              1 min 34 s    1.1 GB
placement              27 min 26 s   2.4 GB
tree                   55 min 26 s   3.9 GB
global route, repair   46 min 6 s    6.3 GB
detailed route         1 h 21 min    30.7 GB
=====================  ============  ==============================

Of the tree step's 55 minutes, ``flow/cts_post.tcl`` took 52 (3,126 s),
of which 509 s were its setup repair; the rest is its Tcl passes over the
tree nets (slew repair, gate balancing, SRAM chains, port registers), each
with a new estimate of the parasitics.

2. Tree and global route
========================

Synthesis, floorplan, placement and the tree step gave the same results as
run ``twelfth_pass`` after its tree-step repair (runs/twelfth_pass.rst,
section 2): 6 clock gates moved short of an SRAM or the notch and fixed,
and from the step's log:

.. code-block:: text

   cts_post: tree as built: 435 tree pins over 45 ps, worst 100.3 ps at clkbuf_4_6_0_u_front_end.u_packer.held_clk/A
   cts_post: after slew repair: 7 tree pins over 45 ps, worst 64.8 ps at clkbuf_2_3_0_u_front_end.u_packer.held_clk/A
   cts_post: after the SRAM chains: 9 tree pins over 45 ps, worst 102.5 ps at u_desc_queue.u_ram.u_macro/rclk
   cts_post: legalised and repaired: 19 tree pins over 45 ps, worst 102.2 ps at u_desc_queue.u_ram.u_macro/rclk
   clock_edits: port registers from -24.5 ps to 28.8 ps against the mean 505.0 ps

The descriptor queue's read clock pin is driven by a chain of one
BUFx24 stage (``sram_clock_buffer_4_0`` at (19.9, 185.4) um) that reaches
the pin at (16.2, 228.9) um, 47 um away on the macro's west edge. The
chain's pass 2 cut it from two stages to one to meet the SRAM's arrival
target, and the tree's slew repair gives a macro's clock pin no repeater.
An estimate of the tree step's database on M5 alone (OpenROAD, SS
libraries, functional SDC) gives 84.9 ps at that pin with 17.9 ps at the
buffer's output, so the slew is the wire's. It is not a sign-off limit
(sign-off judges register clock pins) but it counts in the project's
clock-slew check of every tree pin, which is already a listed miss.

Global route ended with no overflow (M2 at 59.88% of its resource). Its
repair, from the stage's log:

.. code-block:: text

   first            setup -11.3 ps   hold -124.9 ps   27 setup and 5,607 hold endpoints
   round 1          setup +15.0 ps   hold  -87.2 ps   5,810 hold buffers, 15,916 cells added
   round 2          setup +15.2 ps   hold +10.0 ps    715 hold buffers, 2,546 cells added
   fresh parasitics setup  +1.4 ps   hold  +4.0 ps    18,462 cells added in all

3. Detailed route
=================

Detailed routing at 12 threads ended with 0 violations after 7 iterations
(57,442 after the first, mostly end-of-line keep-outs and rechecks on M2),
1,577,677 um of wire and 2,112,004 vias, in 1 h 21 min 34 s at a peak of
30.7 GB.

4. Routed-database repair: the incremental route did not converge
==================================================================

``flow/route_repair.tcl`` on the flow's extraction of the routed database:

.. code-block:: text

   routed      setup -9.7 ps   hold -7.1 ps
   split       setup -9.7 ps   hold -7.1 ps
   settled     setup +11.9 ps  hold -1.6 ps
   floor       113 delay buffers for the hold floor, 94 for the port hold floor
   415 cells added, 31 resized, 828 nets to route again

The incremental detailed route stopped twice with DRT-1231 (a pin without
an access point: a scan-enable pin of a turbo accumulator flop, then a D
pin of a turbo segment-buffer flop). Each time the script took off the
wires of the nets at the named pins' instances (3, then 4 nets) and ran
the route again. The third route started at 9,446 violations, fell to
6,226 and then stayed at 6,049 from its fifth iteration to its last
(the 65th):

.. code-block:: text

   violations  2,929 shorts, 1,754 end-of-line keep-outs, 386 metal spacing,
               328 rechecks, 299 cut spacing, 265 end-of-line spacing, 88 cut shorts
   where       over the whole core, most in x 80 to 200 um and y 120 to 200 um

The first route had reached 2,637 violations at 80% of its first
iteration when DRT-1231 stopped it, against 3,208 at the start and 0 at
the end of the same repair in run ``eleventh_pass``. The counts point at
the retries: the router appears to keep the wires that a stopped route
had written (the third route began at 9,446, above either stopped route),
while the next incremental route reroutes only the nets whose wires are
missing, so that the violations between wires of nets outside that set
cannot move. This is an inference from the counts, not yet checked on the
database. The next step is to take off, before each retry, the wires of
every net in the repair's set (the 828 nets and those of the named pins),
not only those at the named pins, and to run the stage again from the
routed database (its stamp is kept), judging it by the router's count.
``flow/route_repair.tcl`` now retries so; that retry has not run yet.

The repair wrote its database with 6,049 markers (setup +11.7 ps and
hold -9.4 ps on the flow's extraction), and the first cleaning round of
``flow/route_clean.tcl`` rerouted the nets at the markers: its first
iteration ended at 13,170 violations. The run was ended in that round's
second iteration with the session's time.

5. Not done
===========

No final database, GDS, ECO revision, sign-off run, own layout check,
hand-off view or port-slack table of the repaired RTL exists. The README's
layout and sign-off figures stay those of run ``eleventh_pass`` (release
1.1, RTL before the repairs).
