.. ============================================================================
.. integration.rst -- what chip integration needs of the block
.. ============================================================================

=========================================
Channel encoder: integration notes
=========================================

1. Design
=========

The channel encoder is one flat hard block, ``channel_encoder``, in ASAP7,
with a core clock of 1.0 GHz, a 200 MHz register clock and 11 SRAM macros.
Its outline is an L: the bounding box is 1.3:1, and its northeast corner (35%
of the width, 40% of the height) is a notch that belongs to the modulation
mapper. The die at RTL freeze is 321.516 x 247.320 um with a notch of 112.5 x
99.1 um, and the core is inset by 2.16 um on every side, along the notch too.
The notch holds no rows, cells, signal routing or power.

The block is delivered in two revisions. The base revision has the output
stream on the notch's inner vertical edge. The ECO revision moves the output
stream to the east edge below the notch and tightens two port budgets. Both
come from the same RTL, and the ECO revision is made by a script on the
routed base database (section 8).

Every figure in this document comes from the final routed database of its
revision, and names the run that made it.

2. Pins
=======

Every pin is a stub 0.5 um deep on the M4 or M5 track grid, drawn at the
layer's wire width, with its outer edge on the die boundary or, for the base
output stream, on the notch's inner vertical edge. Bit 0 of a bus
is placed first in the direction of placement. The exact coordinates are in
the hand-off LEF of each revision. The pins of the base revision are placed as
given in the table below.

==================  =====  =========================================  ============================================
Edge                Layer  Ports, in order of placement               Placement
==================  =====  =========================================  ============================================
West                M4     ``pld_tdata[0:63]``, ``pld_tlast``,        south to north from 10 um above the core,
                           ``pld_tvalid``, ``pld_tready``,            at (core height - 20 um) / 133, rounded
                           ``desc_data[0:63]``, ``desc_valid``,       down to whole 0.048 um tracks
                           ``desc_ready``
South, west half    M5     ``scan_in[0:15]``, ``reg_clk``,            west to east from 10 um east of the core
                           ``reg_rst_n``, ``reg_req``, ``reg_we``,    edge, at 0.768 um
                           ``reg_addr[0:15]``, ``reg_wdata[0:31]``,
                           ``reg_ack``, ``reg_rdata[0:31]``
South, centre       M5     ``scan_en``, ``rst_n``, ``clk``            west to east at 0.768 um, ``clk`` on the
                                                                      die's centre line
South, east half    M5     ``scan_out[0:15]``                         west to east from 10 um east of the centre
                                                                      line, at 0.768 um
Notch inner edge    M4     ``out_tdata[0:63]``, ``out_tlast``,        south to north from 2 um above the notch's
                           ``out_tready``, ``out_tvalid``             south edge, at (notch height - 2.16 um -
                                                                      4 um) / 67, rounded down to whole tracks
==================  =====  =========================================  ============================================

The ECO revision keeps every pin but the output stream, which it places as
given in the table below. The pitch is the base revision's.

==================  =====  =========================================  ============================================
Edge                Layer  Ports, in order of placement               Placement
==================  =====  =========================================  ============================================
East below notch    M4     ``out_tdata[0:63]``, ``out_tlast``,        north to south from 4.16 um below the
                           ``out_tready``, ``out_tvalid``             notch's south edge, on the M4 track grid,
                                                                      at the base pitch
==================  =====  =========================================  ============================================

A corridor 10.8 um wide along the east core edge below the notch was kept free
of logic in the base revision for the ECO's routes and buffers.

3. Clocks
=========

There are two clocks, given in the table below. They are asynchronous to each
other and have no fixed phase. Every signal between them crosses through a
two-flop synchroniser or a request and acknowledge handshake with held data,
so the top needs no timing between the two clocks at the block's ports.

=============  ======  =============  ==============  ==========================================
Clock          Pin     ``func``       ``shift``       Ports timed against it
=============  ======  =============  ==============  ==========================================
``clk``        south   1.000 ns       10.0 ns         ``desc_*``, ``pld_*``, ``out_*``,
                                                      ``scan_en``, ``scan_in[0:14]``,
                                                      ``scan_out[0:14]``
``reg_clk``    south   5.000 ns       10.0 ns         ``reg_*``, ``scan_in[15]``, ``scan_out[15]``
=============  ======  =============  ==============  ==========================================

Each clock drives its own tree inside the block, built from BUFx12 buffers.
The SRAMs were planned about 40 ps before the flops, and lead the flops'
mean by 23.0 ps at TT on the final base of release 1.1 (``make
layout-figures`` in run ``eleventh_pass``, ``make signoff RELEASE=1`` of
commit afc62df). The insertion delay from each clock pin to the mean of its
port registers is contained in the Liberty models of section 9, and is
given in the table below from the base's sign-off run with ``--record`` in
run ``eleventh_pass`` (the ECO revision keeps the tree, and its run gives
the same means).

=============  ==========  ==========  ==========  ======================
Clock          SS          TT          FF          Port skew at SS
=============  ==========  ==========  ==========  ======================
``clk``        463.9 ps    349.6 ps    284.5 ps    20.4 ps of 303 ports
``reg_clk``    106.6 ps    79.2 ps     63.5 ps     1.6 ps of 83 ports
=============  ==========  ==========  ==========  ======================

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes.

4. Port budgets
===============

Every budget counts from the mean clock arrival at the block's port
registers, so the top's clock must reach the block's clock pin at the point
that balances the top's registers against that mean. The budgets of both
revisions are given in the table below. Each is the delay outside the block,
in both directions, and the early delay is 0 everywhere.

=========================  ===========  ===========  ==========
Ports                      Base         ECO          Clock
=========================  ===========  ===========  ==========
``desc_*``                 450 ps       450 ps       ``clk``
``pld_*``                  400 ps       500 ps       ``clk``
``out_*``                  400 ps       550 ps       ``clk``
``reg_*``                  2.5 ns       2.5 ns       ``reg_clk``
``scan_in``, ``scan_out``  400 ps       400 ps       own clock
every port in ``shift``    4.0 ns       4.0 ns       own clock
``scan_en`` in ``shift``   1 ns bound   1 ns bound   none
=========================  ===========  ===========  ==========

``scan_en`` must be held low in ``func``, where it is not timed. In
``shift`` it has no budget like the other ports. It must change only while
``clk`` and ``reg_clk`` are both stopped, at least 1 ns after the last edge
of either and 1 ns before the next, because it reaches the flops and clock
gates of both clocks. A buffer tree of its own, built in the tree step,
brings it to every scan flop's SE pin and every clock gate's test enable
within 1 ns, the bound of the ``shift`` constraints.

Inputs are timed with a BUFx4 driver and outputs with a 10 fF load. No logic
stands between a pin and its first or last register, except the output
stream's two-way multiplexer on ``out_tdata`` and ``out_tlast`` and the four
flops that ``out_tready`` reaches. The worst slack of each port group on
the final base database is given in the table below, from
``flow/port_slacks.tcl`` (OpenSTA with the flow's extraction of the final
database, each corner in a session of its own, the base's functional
constraints), run on the final base of run ``eleventh_pass`` (release
1.1, ``runs/port_slacks_base.csv``). The ECO revision's figures are in
section 8.

==============  ==========  ==========  ==========  ==========  ==========  ==========
Ports           Setup, SS   Setup, TT   Setup, FF   Hold, SS    Hold, TT    Hold, FF
==============  ==========  ==========  ==========  ==========  ==========  ==========
``desc_*``      +282.6 ps   +355.0 ps   +391.8 ps   +47.8 ps    +26.6 ps    +12.2 ps
``pld_*``       +331.4 ps   +404.1 ps   +440.7 ps   +46.2 ps    +26.3 ps    +12.3 ps
``out_*``       +279.4 ps   +344.0 ps   +377.1 ps   +86.1 ps    +62.7 ps    +51.9 ps
``reg_*``       +839.1 ps   +884.3 ps   +909.9 ps   +46.0 ps    +28.4 ps    +15.1 ps
==============  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup port of ``out_*`` is ``out_tready`` at every corner. ``reg_rst_n``
is timed by a maximum delay alone and gives the register group's setup
figure.

5. Resets
=========

Both resets are active low. Each is synchronised by two flops in its own
domain and then acts synchronously, so assertion and release may come at any
time. A reset of one domain alone leaves the other working. The minimum
lengths in the table below are set by what each reset must clear.

==============  ===========  ======================================================
Reset           Clock        Minimum low time
==============  ===========  ======================================================
``rst_n``       ``clk``      16 ``clk`` cycles, and at least two ``reg_clk`` cycles
``reg_rst_n``   ``reg_clk``  8 ``reg_clk`` cycles
==============  ===========  ======================================================

While ``rst_n`` is low, ``desc_ready``, ``pld_tready`` and ``out_tvalid`` are
low. While ``reg_rst_n`` is low, ``reg_ack`` is low. The behaviour of each
reset is specified in the interface specification, section 8.

6. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domain of its own. The grid is an M8 and M9 mesh with straps 1.6 um wide at a
6.4 um pitch, tied down to the M1 and M2 rails and to the SRAM pins. Power
enters at bumps on M9 as given in the table below.

==========  ========  ========================  ==========================================
Rail        Pitch     First bump from the die   Feeds
==========  ========  ========================  ==========================================
``VDD``     50 um     (25 um, 25 um)            every VDD strap of M9 wholly under its
                                                16 um pad
``VSS``     50 um     (50 um, 50 um)            every VSS strap of M9 wholly under its
                                                16 um pad
==========  ========  ========================  ==========================================

Bumps over the notch belong to the mapper and feed nothing in the block.
The specification allows 3% static drop on each rail, counting 1.5 mW for
each accessed SRAM. That limit is the block's own share, and the top's grid
drop comes on top of it. The figures of the final databases are given in the
table below, from the sign-off run with ``--record`` of each revision in
run ``eleventh_pass`` (release 1.1).

===================================  ==========  ==========
Figure                               Base        ECO
===================================  ==========  ==========
Static drop on ``VDD``, TT           1.10%       1.10%
Static drop on ``VSS``, TT           2.05%       2.05%
Power at TT over the workload run    92.64 mW    92.62 mW
===================================  ==========  ==========

The workload is the testbench's sustained run (``+case=workload``), and
sign-off takes the activity from it. The SRAM power comes from their typical
Liberty views.

7. Scan
=======

Scan is full, with 16 chains of SDFH flops shifted by ``scan_en`` high. Chains
0 to 14 run on ``clk`` and chain 15 on ``reg_clk``, and no chain mixes clocks.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The SDFH flop has only an
inverted output, so every hop inverts, and the lengths and inversion of each
chain are given in the specification, section 6.1. ``scan_en`` also opens
every clock gate. The five synchroniser stages are plain flops outside the
chains. In the ``shift`` mode both clocks run at 10 ns, and every port has
40% of the period outside the block.

8. ECO revision
===============

The ECO revision is built by ``make eco`` from the routed base database. Its
differences from the base are given in the table below.

==================================  ===================================================
Item                                ECO revision
==================================  ===================================================
Output stream pins                  east edge below the notch, north to south
                                    (section 2)
Payload budget                      500 ps in and out
Output stream budget                550 ps in and out
RTL, netlist function, scan chains  unchanged
Clock trees                         unchanged: no clock cell added, moved or resized
SRAMs and flops                     unchanged in place, and no flop added
Cells added or moved                at most 2% of the base's standard cells, listed
                                    in ``runs/eco_disturbance.csv``: 24 added and 1
                                    moved of 190,332 (3,807 allowed)
Nets rerouted                       the output stream's nets and the nets of the
                                    cells that the ECO adds or moves
==================================  ===================================================

The buffer that ``out_tready`` drives moves with the pin to the east edge,
and a moved port whose hold at FF is under 45 ps on the placement estimate
gets up to eight delay buffers (``eco/eco.tcl``); in release 1.1
``out_tready`` got six and 18 other output-stream pins one each. Scan
shift keeps the base constraints.

The worst slack of each port group of the ECO revision is given in the
table below, from ``flow/port_slacks.tcl`` on the ECO's final database with
its own functional constraints (payload 500 ps, output stream 550 ps), on
the ECO of run ``eleventh_pass`` (release 1.1, ``runs/port_slacks_eco.csv``).

==============  ==========  ==========  ==========  ==========  ==========  ==========
Ports           Setup, SS   Setup, TT   Setup, FF   Hold, SS    Hold, TT    Hold, FF
==============  ==========  ==========  ==========  ==========  ==========  ==========
``desc_*``      +281.3 ps   +355.1 ps   +391.9 ps   +46.2 ps    +26.6 ps    +12.1 ps
``pld_*``       +230.0 ps   +304.2 ps   +340.8 ps   +44.6 ps    +26.3 ps    +12.2 ps
``out_*``       +58.3 ps    +149.4 ps   +194.5 ps   +73.8 ps    +53.7 ps    +42.4 ps
``reg_*``       +839.1 ps   +884.3 ps   +909.9 ps   +46.0 ps    +28.4 ps    +15.1 ps
==============  ==========  ==========  ==========  ==========  ==========  ==========

Against the base at SS, the payload loses 101.4 ps of setup, about its
budget's 100 ps, and the output stream 221.1 ps: its budget takes 150 ps,
and the six delay buffers that ``out_tready`` needed for its hold margin at
the new pin took its setup from 228.4 to 98.0 ps on the ECO's placement
estimate (``eco/eco.tcl`` log of run ``eleventh_pass``). Release 1.0's ECO,
with two delay buffers on ``out_tready``, kept 159.4 ps.
The ECO revision has its own sign-off
configuration, which holds it to the locked limits, its port budgets and the
base database's clock tree, logic, ports and outline.

9. Hand-off views
=================

``make handoff`` writes the views of both revisions into
``build/handoff/base`` and ``build/handoff/eco``. They are given in the table
below.

==============================  ==================================================  =========
File                            Contents                                            Estimate
==============================  ==================================================  =========
``channel_encoder.gds``         layout, SRAM cells empty                            no
``channel_encoder.lef``         abstract with pins and obstructions                 no
``channel_encoder_slow.lib``    timing model at SS, 0.63 V, 100 C                   yes
``channel_encoder_typ.lib``     timing model at TT                                  no
``channel_encoder_fast.lib``    timing model at FF                                  yes
``channel_encoder.v``           final netlist                                       no
``channel_encoder.spef``        extracted parasitics                                no
``channel_encoder_func.sdc``    functional constraints as signed off                no
``channel_encoder_shift.sdc``   scan shift constraints as signed off                no
==============================  ==================================================  =========

The SRAMs have only a typical Liberty view, which the block's timing uses at
every corner with a 10% derate. The slow and fast models therefore rest on it
and are estimates. The timing models are written without the ports' driving
cell, one corner in each session. The SDC files are written by the timer from
the project's constraints of each mode (the ECO revision's own functional
constraints for its views), so every port budget carries the register clock
pin that it counts from, and the source comments are left out. The platform's SRAM macros have no layout,
so their cells in the GDS are empty and must be merged from the macro
supplier's layout.

10. Known limits
================

The limits known at this time are listed below.

* Both revisions of release 1.1 are from one ``make signoff RELEASE=1``
  (run ``eleventh_pass``; the README gives the verdicts). Two of the
  project's own layout checks are not met and stand in
  ``signoff/pending``: the clock slew of every clock tree pin (5 pins over
  60 ps at SS, 1 at TT and 1 at FF, worst 73.1 ps at SS, all at one clock
  gate of the rate matcher; sign-off's own bar on register clock pins is
  met with 38.2 ps), and the base's margin for a later output-stream
  change (below).
* Release 1.1 carries the RTL before the repairs of the run record
  *Throughput, STATUS and error-path repairs*. The repaired RTL (commit
  9b79c06) has been laid out (run ``sixteenth_pass``) but not yet signed
  off: its sign-off runs miss hold at FF by 4.3 ps on one scan input, and
  its views are not handed off. On that RTL a change of code family idles
  the output stream for up to 977 cycles (DCI to turbo with K = 6080) when
  the second transport block has one code block, within the
  specification's 1,000. With several code blocks in the second block the
  idle time reaches 1,952 cycles (DCI to turbo with eight code blocks of
  K = 6144), which misses the 1,000 (specification, section 5.1).
* The base's margin for the ECO on the output stream is 279.4 ps at SS
  against the review's 350 ps (the payload has 331.4 ps against 150 ps);
  the ECO revision still closes its tighter budgets with 58.3 ps
  (section 8).
* The kit's technology LEF has no overlap layer, so the abstract is a
  rectangle. The notch carries no obstruction in it, and the top must allow
  the mapper inside the block's bounding box.
* Timing at SS and FF rests on the SRAMs' typical views (section 9).
