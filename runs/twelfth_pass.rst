=====================================================================
Twelfth pass: the base of the repaired RTL, tree step stopped twice
=====================================================================

1. Run
======

``make final FLOW_THREADS=12`` on a clean clone of commit c4ad537 (the
repaired RTL of runs/rtl_repairs.rst) with an empty build folder, started
at 03:42:01, beside a CI run and the sign-off mutant check. It was a trial
of the repaired RTL through the layout, not a release run: the ECO
revision and the sign-off runs were not started.

The stages that finished are given in the table below, from the stage
stamps. Synthesis and placement took about twice their times in run
``eleventh_pass``, since CI ran beside them.

==========  ============  ==============================
Stage       Time          Peak memory (largest process)
==========  ============  ==============================
synthesis   13 min 31 s   7.0 GB
floorplan   1 min 23 s    1.1 GB
placement   21 min 8 s    2.3 GB
==========  ============  ==============================

2. Tree step
============

The tree step stopped at 04:19:55 in the legalisation that follows the tree
builder:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_front_end.u_packer.u_held_gate.u_icg
   [ERROR DPL-0036] Detailed placement failed.

The tree builder moves each clock gate to the centre of its output net's
bounding box. It moved this gate from (35.7, 214.4) um, where placement had
left it, to (88.1, 209.4) um, inside code-block bank 1, and the legaliser
found no row within its reach of 500 sites and 100 rows. A scratch tree on
the same placement with the gate FIRM left it in place, while the LDPC
engine's gate, not fixed, moved from (46.3, 120.7) to (126.5, 163.5) um.

The first repair (commit cc55994) kept every gate whose registers' centre
lies on an SRAM or the notch at its placed site. The tree step then passed
its legalisation, but the LDPC engine's gate drove the root of its tree
80 um away:

.. code-block:: text

   cts_post: after slew repair: 13 tree pins over 45 ps, worst 155.1 ps at clkbuf_0_u_ldpc.engine_clk/A

That run was stopped at the end of the tree step. The second repair
(commit 5e4dc9d) moves such a gate towards the centre as far as the free
area allows, 3 um clear of the obstacle, legalises it and fixes it for the
tree builder. It moved 6 gates, the LDPC gate to (115.8, 157.7) um, and the
tree step from the same placement (run started at 04:59:36) gave:

.. code-block:: text

   cts_post: tree as built: 435 tree pins over 45 ps, worst 100.3 ps at clkbuf_4_6_0_u_front_end.u_packer.held_clk/A
   cts_post: after slew repair: 7 tree pins over 45 ps, worst 64.8 ps at clkbuf_2_3_0_u_front_end.u_packer.held_clk/A

against 5 tree pins over 45 ps (worst 73.7 ps) in run ``tenth_pass``.
After the SRAM clock chains and legalisation the step ended with 19 tree
pins over 45 ps, worst 102.2 ps at ``u_desc_queue.u_ram.u_macro/rclk``
(run ``tenth_pass``: 6, worst 86.6 ps). The tree step took 47 min 23 s
(3.8 GB) beside CI.

3. Global route
===============

Global routing ended with no overflow on any layer (M2 at 60.0% of its
resource). The repair, in 37 min 44 s (6.1 GB), read:

.. code-block:: text

   first            setup -10.6 ps   hold -143.3 ps   27 setup and 5,619 hold endpoints, 769 slew violations
   round 1          setup +15.0 ps   hold -102.7 ps   15,913 cells added
   round 2          setup +15.4 ps   hold +10.0 ps    2,612 cells added
   fresh parasitics setup  +1.4 ps   hold  +1.8 ps    18,525 cells added in all

against setup +6.1 ps and hold +2.7 ps with 18,603 cells in run
``tenth_pass``.

4. Not done
===========

Detailed routing had started when the run record was written and is not
part of it. No routed database, sign-off run or own layout check of the
repaired RTL exists yet, and the README's layout figures stay those of run
``eleventh_pass``. The tree's 19 pins over 45 ps on the estimate, with the
SRAM clock pin of the descriptor queue at 102.2 ps, are likely to show in
the project's clock-slew check once routed.
