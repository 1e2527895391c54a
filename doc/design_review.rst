.. ============================================================================
.. design_review.rst -- review findings and what covers them
.. ============================================================================

==================================
Channel encoder: design review
==================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
Each finding that held is listed below with its failing case, its severity,
the fix and the test or run that covers it. Findings R1 to R10 come from the
first review of the plan. Findings S1 to S4 come from a second reading of the
plan against the requirements. Findings F1 to F5 come from the review of the
turbo redesign for the family-change figure (specification, sections 2.4,
2.6 and 5.3), made on the proposal before its RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A DCI followed by an LTE block with K = 6144, both offered at once. With
       a pre-pass and an encoding pass, the first turbo output came about
       1,750 cycles after the DCI.
     - serious
     - One encoding pass with zero-start windows and start-state correction;
       the first block of a transport block loads over both ping-pong halves;
       the loader has priority on the buffer port.
     - bench case ``family_change`` (``FIGURE family_change_idle_cycles``);
       unit bench of the turbo engine. Met after the redesign of S5: 950 idle
       cycles for K = 6144 at every rv and N_IR, and 977 for K = 6080, the
       worst single code block, on commit 9b79c06
   * - R2
     - NR TBS 256 gives BG2 with Zc = 36. One column in three 128-bit words
       carries at most 36 valid bits a read, so an 18-beat output had at least
       14 bubbles. Turbo with K below about 2,040 failed the same way.
     - serious
     - Dense circular-buffer fill for LDPC and polar through a write packer;
       turbo packs several columns into a word where windows hold few rows.
     - bench cases ``ldpc_bg2``, ``smoke`` and ``turbo``
       (``FIGURE output_bubble_cycles``); unit bench of the rate matcher
   * - R3
     - NR, QPSK, one BG1 block with E = 12,672. The first beat must carry
       e0, e6336, e1, e6337, but the plan streamed e0, e1, e2.
     - serious
     - The read side keeps one pointer per row of the bit interleaver of
       TS 38.212, section 5.4.2.2.
     - bench case ``nr_qm``; unit bench of the rate matcher
   * - R4
     - From a random start with the turbo engine idle, its clock gate stayed
       closed through the synchronous reset, leaving stale half-full flags.
     - serious
     - The synchronised reset is ORed into every gate's enable; valid and
       handshake flags stay on ungated clocks.
     - bench runs with ``+reset=core`` during traffic on every family; the
       four-state reset simulation ``tests/reset_x``, which also requires
       every clock gate to be open while the reset is asserted
   * - R5
     - The LDPC estimate left out the 37 kbit shift ROM, so the outline sized
       for 6,500 um2 of cells would start near 49% utilisation.
     - minor
     - Estimates include the ROM; the outline and ``LDPC_ROW_UNITS`` are set
       from the first synthesis.
     - first synthesis record in ``runs/``
   * - R6
     - About 1,200 SRAM inputs need hold padding at the fast corner.
     - minor
     - Superseded by S2: the macro clock pins are clocked about 40 ps early.
     - hold at FF after the clock tree (``runs/first_pass.rst``): 37 of the
       10,012 hold buffers serve SRAM inputs
   * - R7
     - 150 ps of base slack on the output ports covers only the tighter ECO
       output delay, not the 80 to 250 um of added route.
     - minor
     - The base closes with 350 ps on the output-stream ports and 150 ps on
       the payload ports, and is timed with the ECO's pins as a what-if. The
       output stage has a select pair for each 16-bit group and takes
       ``out_tready`` into ten flops. Before detailed placement the flow
       puts a BUFx6f port buffer beside each port gate, makes the port flops
       SDFHx4 and repairs the stream against the margin.
     - ``make eco-whatif``. Met on the clock-tree database of run
       ``output_stage_r7``: 361.9 ps on the output stream and 348.5 ps on the
       payload, and 111.0 and 248.5 ps with the ECO's pins and budgets. Not
       met on the signed-off base (``sixth_pass`` after repair rounds 1 to
       6): 298.6 ps on the output stream and 327.8 ps on the payload; a
       repeater trial on ``out_tready``'s net gained at most 5.7 ps
       (``runs/eco_whatif_repeater.rst``). The ECO built on that base closes
       its budgets with 159.4 ps on the output stream and 229.4 ps on the
       payload at SS (``runs/eco_round6.rst``). Not met on release 1.1's
       base (run ``eleventh_pass``, ``make signoff RELEASE=1`` of commit
       afc62df): 279.4 ps on the output stream and 331.4 ps on the payload;
       the ECO built on it closes its budgets (58.3 ps on the output
       stream and 230.0 ps on the payload at SS). Before this, 131.2 ps at
       ``out_tready`` (first pass, final database) and 203.8 ps through the
       port multiplexer (second pass, clock-tree database)
   * - R8
     - A DCI with K = 63 and E = 108 gives N = 128, and N/256 rows truncated
       to zero rows, so every position was frozen.
     - minor
     - One row per mask (its low N bits) for N up to 256, two rows for
       N = 512.
     - bench case ``polar`` with N = 64 to 512 (a DCI never gives N = 32,
       since K is at least 36)
   * - R9
     - Each 32-bit register write to the mask memory was a read-modify-write
       on the port the polar engine reads, so a mask in use could tear.
     - minor
     - Masks are staged in a core-side register and committed between polar
       blocks.
     - bench run ``+regs=1``; unit bench of the polar engine
   * - R10
     - A = 256 gives Kb = 8 but K = 10 Zc. With Kb + 4 rows per block, the
       core parity sat where the BG2 core rows read information columns 8
       and 9, and k0 for rv 1 to 3 was two columns off.
     - minor
     - The schedule and the circular-buffer index use the graph's full
       information width; columns from Kb upwards are zero and NULL.
     - bench case ``ldpc_bg2`` with Kb = 6, 8, 9, 10 at every rv
   * - S1
     - DCI blocks A and B use mask row 5. B's descriptor is popped while A
       encodes, then a commit for row 5 lands between A and B. B was encoded
       with the new mask, although the plan says a block uses the mask
       committed before its descriptor is popped.
     - serious
     - While a commit is pending no DCI descriptor is popped, and the row is
       written only after every popped DCI has read its mask. Both rows of an
       N = 512 mask commit together.
     - bench run ``+regs=1``; unit bench of the polar engine
   * - S2
     - The macro needs its inputs held 50 ps after its own clock edge plus
       10 ps of uncertainty. With the macro clock 40 ps late, new data must
       not arrive before 100 ps, which adds hold delay on about 1,200 inputs
       and takes 40 ps from the read paths.
     - serious
     - The macro clock pins are clocked about 40 ps early. The 40 ps is taken
       from setup on the address, data and enable paths into the SRAMs, and
       the read paths gain it.
     - hold at FF and the count of hold buffers after the clock tree
       (``runs/first_pass.rst``): SRAMs clocked 28 to 34 ps before the flops'
       mean, 37 hold buffers at SRAM inputs
   * - S3
     - Word 0 of descriptor A is accepted, then ``rst_n`` is pulsed. The
       scheduler still holds word 1 valid, and the encoder paired A's word 1
       with B's word 0 from then on.
     - serious
     - Bit 0 of each descriptor word marks word 0. After a reset unmarked
       words are discarded. The payload source restarts at a transport-block
       boundary after a core reset.
     - bench run with ``+reset=core`` between the two descriptor words
   * - S4
     - BG1 blocks with K = 8448, Qm = 2 and E = 6,402 leave 2 bits of the
       first block in a beat that also needs 62 bits of the second block. The
       figure counted about 175 bubbles although no complete beat was ready.
     - serious
     - A beat shared by two code blocks is ready only once both blocks' bits
       are available, so the wait before it is not a bubble. The limit stays
       0 for every ready beat.
     - bench cases ``ldpc_bg1`` and ``nr_qm`` with E not a multiple of 64
   * - S5
     - The R1 fix writes each window's parity during the pass and corrects it
       at read-out. A run of 64 bits in the parity part covers 32 rows of one
       interleaver column, but a window holds only R/8 rows of a column (24 at
       K = 6144), so every such run holds bits from the last 32 steps of the
       pass. With shorter runs the output bubbles (R2). The built engine
       gathers the parity after the pass and idles 1,958 cycles from LDPC to
       turbo.
     - serious
     - The second parity is written in natural order during the pass, the
       columns are turned through a tile of eight columns, and the rate
       matcher reads a turbo half while it fills (specification, sections
       2.4 and 2.6). Reviewed as F1 to F5. DCI to turbo now idles 970 cycles,
       LDPC to turbo 851.
     - bench run ``+case=family_change +pairs=1`` (every pair, rv 0 to 3,
       G = 65,534 and G = 2)
   * - S6
     - The SRAM clock pins are driven by BUFx2 chains, and the clock tree is
       built for M5 wires but routed on any layer. On the final database 57
       tree pins of ``clk`` are over the 60 ps slew limit at TT, 25 of them
       at leaf buffers under the turbo engine's clock gate (worst 116.0 ps)
       and 23 on the SRAM chains.
     - serious
     - Open. The chains have BUFx4 stages spread from their tap to the macro,
       and clock nets are routed on M5 to M7. On the clock-tree database of
       the second pass 43 tree pins are over 60 ps (worst 106.9 ps at the
       root behind the ``clk`` port), 35 of them at leaf buffers and five on
       the SRAM clock chains. The tree step now builds the tree to a slew
       target with BUFx12 chain stages (specification, section 6.2); on the
       trial run seventh_pass 11 tree pins are over 60 ps at SS, 4 at TT and
       2 at FF on the final database, against 390, 199 and 163 in release
       1.0 (runs/seventh_pass.rst).
     - ``make layout-figures`` on the final database
   * - S7
     - Scan chains stitched by location join flops on different clock
       branches, and the skew between neighbours needs 8,370 hold buffers on
       shift paths, most of the 10,012 in the design.
     - minor
     - Open. After the clock tree each chain is regrouped by leaf net, so
       that neighbours share a branch (``flow/scan_reorder.tcl``). On the
       first pass's placement that cut the hold buffers after the tree from
       9,571 to 2,815. The second pass, with 61 more clock gates, took 4,710.
       The groups run latest clock first, except that each chain now starts
       with the group nearest the mean arrival, since its first register is
       a port register for sign-off (98 ps late on run seventh_pass;
       runs/eighth_pass.rst).
     - hold buffer count of the clock-tree and global-route stages
       (``runs/first_pass.rst``)
   * - F1
     - K = 6144, rv 0, with the fill grant late. The first encoder writes z
       over c in slot rows 0 to 15, and the proposal gave only a port
       priority. It could rewrite a row before the last systematic group had
       read it, so systematic bits of later groups would come from z.
     - serious
     - The first encoder starts only once every systematic segment has been
       emitted, which is after every capture of c. A late grant delays the
       first encoder and the parity, not the data.
     - unit bench ``tests/unit/turbo``, run ``late`` (fill granted up to
       1,200 cycles after the job, 57 cases against the model)
   * - F2
     - LDPC to turbo, K = 6144, rv 0, E = 12,800, streaming read. The fill
       and the read use the same single-port macros of a half, and the mux
       lets a write win silently, so a read in the same cycle returns the
       previous word.
     - serious
     - The read has the port while its row holds at most 448 bits, the fill
       otherwise. A word is not taken in a cycle in which a run is taken, nor
       a run in a cycle in which a word is taken.
     - bench cases ``family_change +pairs=1``, ``turbo`` and ``workload``,
       every beat against the model; rate-matcher unit bench with turbo words
       given in layout order with their frontier (27 runs)
   * - F3
     - K = 6144, rv 1, E = 12,800. A fill of about 50 bits a cycle from one
       tile cannot keep 24 words ahead of a read of 64 bits a cycle, and
       word 75 of segment B comes one cycle before it is needed, or about 30
       cycles late when the port is shared.
     - throughput
     - A capture store and an emit store: the next group is captured while
       the last is emitted, and the first parity group's z half is taken
       during the pass. The read starts once 12 parity words are written, so
       the lead is counted from the parity fill and not from the systematic
       words. No bubble in any bench run. The margin rests on simulation and
       is not proved.
     - ``FIGURE output_bubble_cycles`` 0 in every bench run, with the
       family-change blocks at rv 0 to 3 and G = 65,534 and G = 2
   * - F4
     - An idle encoder, a DCI with A = 12 and E = 50, then a turbo block with
       A = 6,120, G = 12,800 and rv 3. The DCI's last beat comes only about
       16 cycles after the turbo job, not 138 as the proposal's budget
       assumed, so the proposal's 1,024 cycles from the job miss 1,000.
     - budget
     - The time after the pass was cut: chain at the last step, merge only
       where a window ends inside a word, z half of the first parity group
       taken during the pass, merges overlapped. The phases of
       specification section 5.3 give 950 for this pair, 50 cycles of
       margin.
     - bench run ``+case=family_change +pairs=1``, DCI to turbo K = 6144 at
       rv 0 to 3: 950 on commit 9b79c06
   * - F5
     - A turbo transport block of two K = 6144 blocks, rv 3, E = 12,800. The
       next block's fill starts while the first block's half is still read,
       and the run list took the segment sizes live from the engine, so the
       first block's segment B ended at the next block's length.
     - serious
     - The rate matcher keeps the layout of each half, taken from the engine
       with the half's words.
     - bench case ``turbo`` (two K = 6144 blocks with 16 fillers at rv 0 to
       3), bench case ``workload``
