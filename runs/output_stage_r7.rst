=================================================
Output stream for the ECO margin (finding R7)
=================================================

1. Run
======

Run ``output_stage_r7`` took the RTL of commit 9c8e7b9 and the flow of commit
2c8883b from synthesis to the clock tree with ``make cts FLOW_THREADS=4``.
``make eco-whatif`` then read its clock-tree database (``4_cts.odb``) with
placement parasitics. Setup figures are at SS and hold figures at FF. The
design review asks for 350 ps of base slack on the output-stream ports and
150 ps on the payload ports, and for no setup violation with the ECO's pins
and budgets. The same database of run ``second_pass`` is the starting point.
Five clock-tree databases were built on the way, and all of them are listed
in section 4.

2. Cause
========

On the second pass the worst output-stream path ran from one port select
through its fanout of 71 multiplexers to a BUFx2 port buffer that drove the
route to the pin::

   u_output_stage.select_b$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   69.0  468.4
   place17226/Y (BUFx10_ASAP7_75t_L)                              67.9  536.2
   _142253_/Y (OAI22x1_ASAP7_75t_L)                               53.5  589.8
   output325/Y (BUFx2_ASAP7_75t_L)                               160.6  819.3
   -267.8   slack (VIOLATED)

Per-port slacks, read in sessions of the same script on that database, showed
that the rest of the stream missed the bar as well: ``out_tready`` had 309.7 ps, ``out_tvalid`` 332.0 ps
and ``out_tdata[63]`` 244.9 ps. Placement puts each port buffer at its pin,
so the weak gate or flop behind it drives up to 90 um of wire inside the
block, and nothing in the flow aims beyond zero slack.

3. Fix
======

3.1 Gated port register, dropped
--------------------------------

Commit 39965af gave every output pin a flop with no logic after it. The port
data flops sat on a clock gate whose enable was ``rst | out_tready |
~out_tvalid``, so ``out_tready`` reached the gate and three flops. The data
ports were no longer the worst paths, but ``out_tready`` into the gate enable
was::

   out_tready (in)                                                  1.7  829.7
   input146/Y (BUFx2_ASAP7_75t_L)                                  21.0  850.8
   place16200/Y (BUFx3_ASAP7_75t_L)                                53.5  915.7
   _257876_/Y (NAND2x1_ASAP7_75t_L)                                87.6 1003.3
   u_output_stage.u_port_gate.u_icg/CLK                                 1306.4
   library setup time                                             -53.4 1223.0
   218.6   slack (MET)

The gate is clocked 84 ps ahead of the flops it feeds, and its enable needs
45 to 53 ps of setup, so a gate enable has about 80 ps less than a flop's D
input. From the wire delays of these runs, no place for the ``out_tready``
input buffer was expected to meet both the base bar and the ECO's longer
route, so the design was not kept.

3.2 Select pairs and the port step
----------------------------------

Commit 9c8e7b9 returns to the two output registers used in turn and gives each
16-bit group of ``out_tdata`` its own one-hot select pair, with ``out_tlast``
in the top group. The pairs are equal, so each ``always_ff`` carries
``keep``, and the synthesised netlist holds all eight select flops.
``out_tready`` reaches the eight selects, ``out_tvalid`` and the registered
ready. Flat synthesis gave 146,435 cells, 133,021 of them logic cells and
22,780 flops (``scripts/synth_counts.py``), against 132,800 logic cells and
22,774 flops on the second pass.

``flow/port_buffers.tcl`` runs before detailed placement
(``PRE_DETAIL_PLACE_TCL``). It makes every output-stream port buffer a BUFx6f
beside the gate that drives it and removes the repair buffers between them
(24 in this run). It makes the 139 flops that launch output-stream paths
SDFHx4, moves the ``out_tready`` input buffer to the middle of its loads as a
BUFx4, and repairs the stream against budgets of 800 ps with SDFHx2 to x4
allowed. The 800 ps are the specification's 400 ps, the 350 ps bar and 50 ps
that the clock tree later takes from these paths. The step ended at
-2.2 ps against 800 ps, and the budgets were set back to 400 ps::

   port_buffers: 66 output buffers made BUFx6f_ASAP7_75t_L beside their drivers, 24 repair buffers removed
   port_buffers: 139 port flops, 139 made SDFHx4
   port_buffers: out_tready buffer made BUFx4_ASAP7_75t_L at (210.9, 141.5) um, 8 loads
   worst slack max -78.74
   worst slack max -2.19

The worst port of the stream is now ``out_tready``, through three gates into
a select flop::

   out_tready (in)                                                 47.0  865.6
   input146/Y (BUFx12f_ASAP7_75t_SL)                               33.1  898.7
   _255217_/Y (AND3x1_ASAP7_75t_L)                                 21.7  920.4
   _255218_/Y (AO21x1_ASAP7_75t_L)                                 28.1  948.5
   _255219_/Y (NAND2x1_ASAP7_75t_L)                                13.5  962.0
   361.9   slack (MET)

4. Results
==========

The builds are given in the table below. All of them are clock-tree
databases read by ``make eco-whatif``, and the ECO column holds the slack with
the ECO's pins and budgets. Builds B to D ran versions of the port step that
were not committed, and the notes say how each differed from the committed
one.

.. list-table::
   :header-rows: 1

   * - Build
     - Output stream, base
     - Output stream, ECO
     - Payload, base and ECO
     - Hold, stream
     - Notes
   * - ``second_pass``
     - 203.8 ps (``out_tdata[32]``)
     - -267.8 ps (``out_tdata[62]``)
     - 351.6, 251.6 ps
     - 23.5 ps
     - one select pair, BUFx2 port buffers at the pins
   * - A, commit 39965af
     - 218.6 ps (``out_tready``)
     - -220.6 ps (``out_tready``)
     - 342.8, 242.8 ps
     - 24.3 ps
     - gated port register, section 3.1
   * - B
     - 243.9 ps (``out_tdata[62]``)
     - 8.1 ps (``out_tdata[62]``)
     - 344.0, 244.0 ps
     - 20.7 ps
     - select pairs, BUFx6f beside the gates, no repair; a select flop's
       128 ps clock to output into 13 loads
   * - C
     - 284.2 ps (``out_tdata[47]``)
     - -66.0 ps (``out_tready``)
     - 343.9, 243.9 ps
     - 14.0 ps
     - with the repair, ``out_tready`` buffer halfway to its pin; a hold
       buffer landed on the pin's own wire, and a scan hop gave an SDFHx1
       166 ps
   * - D
     - 349.3 ps (``out_tdata[39]``)
     - 111.3 ps (``out_tdata[39]``)
     - 343.4, 243.4 ps
     - 13.0 ps
     - port flops SDFHx3; the same kind of scan hop gave 112 ps
   * - ``output_stage_r7``
     - 361.9 ps (``out_tready``)
     - 111.0 ps (``out_tready``)
     - 348.5, 248.5 ps
     - 20.0 ps
     - port flops SDFHx4; every margin met

In ``output_stage_r7`` the lowest data port is ``out_tdata[47]`` at 375.7 ps
and 144.2 ps with the ECO, and ``out_tvalid`` has 382.5 ps and 139.9 ps.

The clock-tree stage itself, read again with ``constraints/func.sdc`` and
placement parasitics, has a worst setup slack of +2.1 ps at SS with no
negative endpoint, and +8.0 ps of hold at FF. The flow's own repair reported
+0.6 ps of setup and +10.0 ps of hold after 4,286 hold buffers. The database
has 148,848 cells and 21,563 um2 of cell area, without taps and filler
(149,085 cells and 21,546 um2 on the second pass), and 5.4% of its cells are
SLVT.

5. What was not checked
=======================

The run stops at the clock tree. Routing, extraction and the what-if on a
final database are not run, so the margins above rest on placement
parasitics. The scan regrouping after the tree decides which port flop gets
a long hop, and the 12 ps between builds D and ``output_stage_r7`` is of the
same size as that spread. Sign-off's ``clocks`` and ``gatesim`` checks were
not run on this netlist, so the port flops' skew against the mean is not
judged. Its ``rtl`` check was run alone on the clock-tree netlist, through a
scratch copy of the configuration that pointed the final database at
``4_cts.odb``::

   FAIL  rtl          5 of 6 items passed, 666 s
         fail registers: 1537 of 22868 registers' next states differ from the RTL: u_ldpc.u_column_fifo.entry_data[0], ... and 1532 more

These are the LDPC column FIFO's 1,536 data bits and the rate matcher's
``streaming`` flag, as on the second pass. The check also left 123 registers
of the front end, the engines and the rate matcher undecided. None of these
is in the output stage, so the eight select flops pair with the RTL and are
proved. The
unit tests, ``make reset-x`` and ``signoff run --only design,bench`` passed on
commit 9c8e7b9, with ``ldpc_bg1_cycles`` at 290 and ``output_bubble_cycles``
at 0. ``signoff run --only coverage,mutants`` on the same RTL gave 96.4% of
lines and 93.5% of branches, and caught 27 of 30 mutants and 15 of 20 in
control logic, as on the second pass. The one mutant drawn in the output
stage was proved equivalent, and no survivor lies in it.
