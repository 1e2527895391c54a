.. ============================================================================
.. spec.rst -- channel encoder design specification
.. ============================================================================

=====================================
Channel encoder: design specification
=====================================

1. Design
=========

The channel encoder is the downlink channel-coding block of a small-cell
baseband SoC. One instance serves every carrier. It encodes transport blocks in
three code families: LTE turbo (DL-SCH), NR LDPC (DL-SCH) and NR polar for DCI.
Transport blocks arrive on a 64-bit payload stream, each announced by a
descriptor from the layer-1 scheduler, and leave as rate-matched bits on a
64-bit output stream to the scrambler. The ports, the descriptor, the streams
and the registers are specified in the interface specification.

The block is one flat level, ``channel_encoder``, in ASAP7. Its targets are
given in the table below.

=====================================  ===========================================
Target                                 Value
=====================================  ===========================================
Core clock ``clk``                     1.0 GHz at SS, 0.63 V, 100 C
Register clock ``reg_clk``             200 MHz, asynchronous to ``clk``
Modes                                  ``func``, and ``shift`` at 100 MHz
Setup and hold uncertainty             30 ps and 10 ps
On-chip variation                      5%, and 10% on the SRAMs
Descriptor link delay                  450 ps in and out
Payload and output stream delay        400 ps in and out (base revision)
Register port delay                    2.5 ns in and out
Vt mix                                 SLVT on at most 25% of cells
Routing layers                         M1 to M7, M8 and M9 for power
Static IR drop                         3% per rail, 1.5 mW per accessed SRAM
Size                                   about 50,000 cells and 11 SRAMs
=====================================  ===========================================

2. Function
===========

2.1 Data flow
-------------

Data flows west to east through the units in the table below. The front end,
the engines and the rate matcher work on different code blocks at the same
time, and across transport blocks, so a change of family does not drain the
pipeline. Only one engine fills the rate matcher at a time.

=================  ==========================================================
Unit               Function
=================  ==========================================================
``desc_queue``     Descriptor port registers, word realignment, a 32-entry
                   queue in the two-port register file
``front_end``      Payload port registers, descriptor checks, transport-block
                   CRC, segmentation, code-block CRC and fillers, per-block
                   parameters, writes into the code-block buffer
``cb_buffer``      256 rows of 384 bits in three banks, eight slots of 32 rows,
                   LDPC column reads ahead of turbo loads and parity-phase
                   captures
``job_dispatch``   In-order hand-off of code-block jobs to the engines and to
                   the rate matcher
``ldpc_engine``    NR LDPC for BG1 and BG2 at all 51 lifting sizes
``turbo_engine``   LTE turbo encoding in eight windows with QPP interleaving
``polar_engine``   DCI CRC, interleaving, frozen mask, transform and sub-block
                   interleaving
``rate_matcher``   Circular buffers in two halves, bit selection, the NR bit
                   interleaver and the 64-bit output packer
``output_stage``   Two output registers used in turn, with a pair of port
                   selects for each 16-bit group
``reg_block``      Register port, clock-domain crossings, status and counters,
                   mask staging and commit
=================  ==========================================================

2.2 Transport block processing
------------------------------

The front end checks each descriptor, takes the transport block's payload and
appends the transport-block CRC. NR uses CRC16 for A up to 3824 and CRC24A
above (TS 38.212, section 7.2.1). LTE uses CRC24A (TS 36.212, section 5.3.2.1).
The block is then segmented. NR segmentation follows TS 38.212, section 5.2.2,
with Kcb of 8448 for BG1 and 3840 for BG2. LTE segmentation follows TS 36.212,
section 5.1.2, with the block sizes of the QPP table. Each code block of a
segmented transport block carries CRC24B. NR filler bits sit at the end of the
code block and LTE filler bits at the start of the first one. Filler bits are
encoded as zeros and are never transmitted.

For each code block the front end computes the job record used by the engines
and the rate matcher. It holds the lifting size Zc and set index, K, K', Kb,
the filler count, E, Ncb and the start position k0. E follows TS 38.212,
section 5.4.2.1, and TS 36.212, section 5.1.4.1.2. Ncb and k0 follow the same
sections. With LBRM, Nref = floor(TBS_LBRM / (C x 2/3)). Divisions use one
sequential divider shared by the transport block's calculations.

When B' is not a multiple of C, K' is rounded up and the last code block is
padded with zeros, which its CRC covers. A transport block's jobs are held
until its payload length has been checked, so that a dropped block produces no
output. A block of more than eight code blocks cannot be held whole, so its
jobs are held until its eighth code block has been written, which is when its
payload has passed the last payload bit of code block 7, and from then on each
job is released as its code block is written. The dispatcher holds four
jobs. When a transport block releases more, the front end takes its next
transport block only after the engines have taken enough of them.

A DCI is not segmented. The front end writes the A payload bits to one buffer
row, and the polar engine appends the CRC.

2.3 LDPC engine
---------------

A code block's information columns of Zc bits are stored one column per
buffer row, with the bits above Zc zero. The schedule always runs the graph's
full information width, 22 columns for BG1 and 10 for BG2. Columns from Kb
upwards hold only filler bits, are never read and count as zero.

Each row unit holds a 384-bit row register. Every cycle one buffer row is read
and broadcast to the row units. Each unit rotates it by its base-graph entry's
shift, V mod Zc (TS 38.212, section 5.3.2), and XORs it into its row register
in one cycle. The broadcast column is doubled once (shifted up by Zc and ORed),
and that copy is shared by the row units. Each unit's rotator is then a single
right shift by s of the doubled column, masked to Zc bits and pipelined in two
stages ahead of the accumulator. The doubling and the rotation take their
shift amounts as one-hot digits from registers, so every level is an AND-OR.
A rotator outputs zero when its row has no entry in the column, so the row
register adds in every cycle without a load enable. Row units work on a pair of rows at a time and read the union of
the pair's columns. The shift values of the eight lifting sets are kept as
logic, generated from the base-graph tables of TS 38.212, Tables 5.3.2-2 and
5.3.2-3.

The core rows 0 to 3 give the four core parity columns, which are solved from
the row sums and written back to the buffer. The solve needs rotations only by
the shifts of the core's double-diagonal entries, which are +1, -1 and, for BG1
set 6 at Zc = 208, -105, so it has no general shifter. The extension rows then read them
like information columns. Each parity column goes through a column FIFO to the
rate matcher. The FIFO holds ``LDPC_ROW_UNITS`` + 2 columns, rounded up to a
multiple of ``LDPC_ROW_UNITS`` (3, 4 and 6 columns at one, two and three row
units), because the rate matcher takes a column one 128-bit slice a cycle and a
two-column FIFO stalled every extension group. Each FIFO entry and each of the
five core-parity registers has its own clock gate in place of a load enable on
its 384 flops. ``LDPC_ROW_UNITS`` sets the number of row units,
from 1 to 3. A BG1 block with Zc = 384 takes 263 to 274 cycles at two row units
in the engine's unit testbench, 314 at one and 245 at three.

The FIFO entries, the total and pair sum of the core-parity solve and its rows
0 and 3 hold the complement of their values. The kit's flops have only an
inverted output, and every reader of these registers takes them true.

2.4 Turbo engine
----------------

The engine encodes with the LTE turbo code of TS 36.212, section 5.1.3.2, in
eight windows of L = K/8 bits, and writes the code block's circular buffer in
read order, so that the rate matcher can read it while the parity is still
being written (section 2.6).

**Load.** The two ping-pong macros hold the block in window-major order. Row n
(bit 8j + w holds c[wL + 4n + j]) lies in macro n mod 2 at address n/2, so
one read serves the eight QPP-interleaved accesses of a cycle, since the QPP
interleaver is contention-free for windows of K/8, and the loader writes two
rows a cycle. It takes 64 offsets of every window at a time from the
code-block buffer into one of two segment buffers of 8 x 64 bits, one or two
slot reads a window. While the bits pass, it adds them up in seven classes of
(K - 1 - i) mod 7. The zero-input state transition has period 7, so the
classes give the first constituent encoder's end state, and with it its tail
bits, before the pass starts. The reads of a segment buffer's next batch
start while the buffer's last four pairs are written, so a K = 6144 block
loads in 132 cycles after an LDPC block (section 5.3).

**Pass.** The second constituent encoder runs once, one step a cycle in each
window, each window from the zero state. Its true start state follows from the
end states of the windows before it (an eight-cycle chain after the last step),
and its parity is corrected by the zero-input response of that state. Window w
shifts its zero-start parity into a 128-bit accumulator. A word aligned to its
natural position is written into one bank of slot rows 16 to 31 in the cycle
after it is complete, so the second parity ends up in natural order in the
slot. Window w runs w x d cycles late, with d = 1 for even L and d = 2 for odd
L. Two windows w and w' then complete words in cycles that differ by (w - w')(d
- L) mod 128, which is never 0 because d - L is odd, so one write a cycle
suffices. The code-block buffer never refuses a second-parity write, which
these writes rely on. It refuses turbo loads and parity-phase captures while
the LDPC engine reads its columns. Where a window ends inside a word, that word
is merged after the chain by a read-modify-write. The ending window's last
bits come from its accumulator, turned into place by the packer's rotator, and
both windows' parts are corrected there. The merges overlap. A read is issued
in every cycle in which no merged word is written, and each word is written
back in the cycle its read returns, so up to three reads are in flight. A read
waits while a merge of the same word is in flight, which happens only where
windows are shorter than a word. The rotator takes no chunk in a cycle in which
a read returns. Every other word lies in one window and is corrected when it is
read into the tile.

**Systematic columns and first encoder.** During the pass the systematic
columns are read from the code block in slot rows 0 to 15 through the column
tile and written to the circular buffer. The bits x'_K and z'_K+1 of the last
row of columns 30 and 31 are known only after the chain, so their two words
are held back and written once patched. In a block of at most ten interleaver
rows both bits can fall in one packer word, which holds one patch, so there
the systematic columns are read only after the chain. Then the first constituent encoder
runs serially, 32 steps a cycle, and writes its parity shifted by one (bit x
holds z[x - 1]) over c, so that z[x - 1] lies beside its partner z'[x] of the
same interleaver row. It must not start before every systematic column has
been read, and it does not need the rate matcher, but the systematic columns
do, so a late fill grant delays the first encoder.

**Column tile.** The corner turn from slot rows to interleaver columns is a
tile of eight read-out columns j to j + 7, 16 segments of twelve data rows,
each row a pair of bits (c or z, and z'). Data row t of a column is its matrix
row less one where row 0 is a dummy, which makes the data rows of slot row m
the rows 12m to 12m + 11 of every column. A capture reads slot row m, and row
16 + m for parity, and writes segment m of all eight columns at once. The
lanes of the eight columns in a 32-bit block are fixed by the sub-block
permutation. Tail bits, z[K - 1] and the wrap of pair column 31 (always NULL,
since Nd is at least 4) come from registers, and data row 192 (K = 6144 only)
is made of them alone. The tile has a capture store and an emit store: a
transfer copies a captured group into the emit store, which then gives one
column after the other while the next group is captured. The next group is
the segment's own when its budget at the start of the emitted column exceeds
the rest of the group, and otherwise the first group of the mode's next
segment. The rest is counted at R bits a column (2R for parity, R being the
interleaver's rows) less the null bits of the group's remaining columns (the
dummy row, the null head rows and the wrap of pair column 31). The count is
exact at every K, so a segment that ends a few bits into the next group has
that group captured in time. Emission takes five
segments a cycle (120 bits), drops the null rows at a column's head (dummy,
fillers) and stops at the segment's end. The emit store holds the complement
of the captured bits, because the kit's flops have only an inverted output and
a true copy would need an inverter for every bit. Once the first encoder is
done, the first parity group's z half is captured, so that after the merge it
needs only its z' half.

The table below gives the tile's sizes.

================================  =============================================
Quantity                          Value
================================  =============================================
Columns a group                   8, from the first column that needs them
Capture of a group                16 slot reads (systematic), 32 (parity)
Storage                           2 x 8 x 16 x 24 bits (capture and emit)
Emission                          120 bits a cycle, 24 words of 128 bits for a
                                  parity group of K = 6144
================================  =============================================

**Layout.** The engine stores min(E, nv) valid bits of w in read order, in up
to three segments that each start on a word boundary: A from k0 to the end of
its part (systematic part, or Ncb), B the other part, C the first part up to
k0. Systematic segments are written during the pass, parity segments after the
merge, each in its column order. A segment starts mid-column only when k0 is
at least Ncb (k0 is taken mod Ncb), and the bits before k0 are then dropped by
the packer. The packer joins the emitted bits into 128-bit words, one a cycle.
A chunk passes a register between the tile and the packer, so that the
tile's read-out and the packer's rotator are timed in separate cycles. The
register adds one cycle to every segment, and the packer is not offered the
next segment until it is empty.
The engine gives the rate matcher the word count and last-word length of each
segment, the frontier (the words written in layout order, a systematic
segment counting only once complete) and a stream flag, set once 12 parity
words are written or the whole layout is.

2.5 Polar engine
----------------

The engine implements the DCI chain of TS 38.212, sections 7.3.2 and 7.3.3, and
the polar code of section 5.3.1 with n_max = 9, I_IL = 1 and n_PC = 0. The
CRC24C is computed over 24 ones followed by the payload, and its last 16 bits
are scrambled with the RNTI. After the input interleaver, the information bits
are placed into the positions that the frozen mask leaves open. The transform
runs one butterfly stage a cycle on a 512-bit register, and the sub-block
interleaver of section 5.4.1.1 writes N bits to the circular buffer. Masks are
loaded by software (interface specification, section 6.3), so the block
follows whatever reliability order the mask encodes.

2.6 Rate matcher
----------------

A half of the circular buffer is two macros, 256 words of 128 bits. The active
engine fills one half while the other streams. LDPC and polar fill densely,
columns back to back, through a write packer that holds the partial word,
because the macros have no bit mask. Turbo writes whole words in the layout of
section 2.4, and may be read while it fills.

The read side streams E bits of each code block from k0, wrapping at Ncb and
skipping filler and dummy bits. For NR it keeps one read pointer for each of
the Qm rows of the bit interleaver, TS 38.212, section 5.4.2.2, each with a
small prefetch. A row must hold the reads in flight, about nine cycles from the
choice of a read to its data. Ten lanes of 256 bits are linked into rows, and
every lane that the Qm in use leaves over extends a row, as given in the table
below. Streaming starts once every row holds its capacity less 64 bits, or
448 bits with two rows, 320 bits with four rows and 192 bits with six and
eight rows, so that the first beat does not wait for the extra lanes.

==========  ====================================================
Rows (Qm)   Prefetch a row
==========  ====================================================
1           768 bits
2           768 bits
4           512 bits
6           512 bits for rows 0 to 3, 256 bits for rows 4 and 5
8           512 bits for rows 0 and 1, 256 bits for rows 2 to 7
10          256 bits
==========  ====================================================

Each cycle the read side chooses, among the rows with room for a read, the row
with the least data held or in flight. The order of the rows is registered from
the counts of the cycle before, with rooms compared in 16-bit units and a
512-bit row at six and eight rows counted less the 256 bits that it holds more,
and a row whose read reaches the counts in the current cycle is chosen last.
The two macros of a half are addressed apart, so a read covers a window of 128
bits from any 64-bit boundary, the upper half of one word and the lower half of
the next. A read takes two windows when they fit, else one window, else as much
of the window as the room holds once that is 32 bits or more, else the part up
to the next 64-bit boundary. It ends at the row's end, and at a wrap or at the
fillers unless the bits after them lie in the same window. Fillers that end
inside the window are skipped, and after a buffer end in the upper half of a
word the lower half is read from word 0. Such a read carries both pieces, and
the row buffers turn the second piece into place with a rotator of its own.
From six rows on, where the port rather than the turnaround of a row limits
the reads, no pair is taken whose second window meets the fillers or a wrap,
so that window is read alone and can resume after the cut. A 512-bit row at
six and eight rows reads part of a window only while it holds less than 192
bits.

The read side has 128 bits a cycle against 64 out, so the output keeps 64 bits
a cycle within a code block whose Ncb is 400 bits or more. With a smaller Ncb
the reads are cut at every wrap and can fall behind the output, so the output
can bubble (section 5.1) while the data stays correct. Such a Ncb needs a
TBS_LBRM far below any that TS 38.214 gives. This rests on simulation and is
not proved. The sweep of the rate-matcher unit testbench (``make -C
tests/unit/rm sweep``) draws single LDPC code blocks with Ncb of 400 to 4,000
bits at every rv, Qm and layer count, a third of them with E/Qm a few bits off
a multiple of the valid bits so that every row meets the fillers and the wrap
at once. Its runs at seeds 1 to 262 with 300 blocks each (``SEEDS=1-262
BLOCKS=300``, 78,600 blocks) leave no bubble. A 64-bit packer joins the code
blocks of a transport block with no padding between them.

A job waits in a one-entry queue until a half is free. The read parameters of a
code block are worked out by a sequential setup of 37 cycles (5 with one row),
which starts once the read of the code block before it has started, because
the parameters have one register set. The setup works on its own copy of the
job, taken as it starts. When a code block streams for fewer
cycles than that, the gap before the next code block grows by the difference.
No bubble arises inside a code block with Ncb of 400 bits or more.

For DCI, Ncb is N and there are no filler bits. With E of at least N the bits
repeat from 0. With puncturing, when K/E is at most 7/16, reading starts at
N - E. Otherwise the first E bits are taken (shortening).

A turbo half is read as runs over its segments' words, from word 0, wrapping
to word 0 after the last word of the last segment until E bits are read. The
layout of each half is kept with the half, taken from the engine with its
words, since the engine may start its next block before the half is read. A
run that does not fit the room of its row is read in parts, because the row is
primed only near full and segment ends leave runs shorter than a word.

A turbo half may be read while it is filled, once the read of the other half
is done. From K = 3837 (121 rows a column) the read starts with the engine's
stream flag (12 parity words written, or the whole layout), or once the
frontier has passed a first parity segment and the systematic segment after
it, whichever comes first, at every Ncb and E. The tile captures each group of
a parity segment while it emits the one before (section 2.4), and with three
or four chunks a column the parity fill keeps up with the 64 bits a cycle of
the read from the 12-word lead. The threshold rests on the sweep below. The
first group of the next parity segment can be
captured late, but in read order a whole systematic segment (K bits, over 60
cycles of the read) lies between the two. A first parity segment of fewer than
12 words is complete before 12 parity words of a longer one would be written.
A block with Ncb below Kw is therefore read as early as the same block with
Ncb = Kw, give or take the few cycles by which the 12th parity word moves with
the column where the first parity segment starts.

Below K = 3837 a parity group of two chunks a column or fewer can take longer
to capture and emit than the read takes for its words, and the fill can fall
to three cycles a word against the two cycles a word of the read. Such a half
is read only once the stream flag is set, the frontier has passed the first
segment of the layout and 3(T - W) + 32 is at most 2D, where T is the number
of words in the half, W the number written, and D the words up to the end of
the last parity word in read order (the first two segments when the first is
systematic, otherwise all T words).

At every K a run is issued only below the frontier. The fill and the read
share the half's single-port macros, so a word write and a read must not
meet: the read has the port while its row holds at most 448 bits, the fill
otherwise, and a word is not taken in a cycle in which a run is taken, nor a
run in a cycle in which a word is taken. The streaming rate is set by this
sharing.

No turbo block with Ncb of 400 bits or more bubbles inside a code block in
any bench case or in the sweep of the top-level testbench (``make
turbo-sweep``). The sweep draws turbo transport blocks with K of 40 to 6144,
every rv, Qm of 2 to 8, one to four layers, one to eight code blocks, Ncb of
400 bits to Kw (a third of the limited ones 1 to 24 bits into a parity
column) and E of Ncb/8 to 2Ncb, and runs them one at a time and back to
back. It adds single blocks of K = 6144 at every rv with Ncb = Kw and every
even E up to Kw, and with Ncb 1 to 24 bits into each parity column. It also
takes every single block with Ncb below Kw and the same block with
Ncb = Kw, each behind an LDPC block of one beat from an idle encoder. It
fails when a K = 6144 block whose E reaches the parity part gives its first
beat more than 4 cycles after its twin, since the 12th parity word and the
priming of the read rows move by that much with the columns where the
segments start and end. It also fails when any of these blocks gives its
first beat more than 981 cycles after the LDPC block's beat, which is the
bound of 1,000 less the 19 cycles that a DCI adds in every pair of section
5.1. Its run at seeds 1 to 162 on commit 9b79c06 covers 79,375 code-block
runs with no bubble, none of 4,011 such K = 6144 blocks starts late, and the
latest first beat of the 10,958 measured blocks comes 958 cycles after the
LDPC block's (K = 6080). Turbo blocks with Ncb of 192
bits or less (K = 40 and 104) can bubble when E is far above Ncb. This rests
on simulation and is not proved.

3. Memories
===========

All SRAMs are ASAP7 platform macros behind wrapper modules, with read data
registered at the macro. The read register loads through a clock gate of its
own in the cycle after a read. The instances are listed in the table below.

=========  ==================  ======================  ==================
Instances  Macro               Organisation            Use
=========  ==================  ======================  ==================
1          fakeregfile_64x64   64 x 64, 1 W + 1 R      descriptor queue
3          fakeram_256x128     256 x 384 together      code-block buffer
2          fakeram7_256x32     2 x 256 x 32            turbo ping-pong
1          fakeram7_64x256     64 x 256                polar frozen masks
4          fakeram_256x64      2 halves of 256 x 128   circular buffers
=========  ==================  ======================  ==================

The capacities cover the worst cases in the table below.

======================================  =========================  ==============
Content                                 Worst case                 Capacity
======================================  =========================  ==============
LDPC code blocks in the buffer          8 x (22 + 4) rows, BG1     256 rows
LDPC circular buffer                    66 x 384 bits              256 words
Turbo circular buffer                   3 x 32 x 193 bits          256 words
Turbo block in the ping-pong macros     6144 bits                  16,384 bits
DCI circular buffer                     512 bits                   256 words
======================================  =========================  ==============

The fakeram Liberty views are typical only, so timing carries a 10% derate on
the macros, and figures that rest on them are estimates.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

There are two asynchronous clock domains and two modes, given in the table
below. SDC clock names are the port names.

=======  ==========  ===========  ==========
Mode     ``clk``     ``reg_clk``  scan_en
=======  ==========  ===========  ==========
func     1.000 ns    5.000 ns     0
shift    10.0 ns     10.0 ns      1 ns bound
=======  ==========  ===========  ==========

Clock gates sit behind the ``clock_gate`` wrapper, an ASAP7 ICG with its test
enable on ``scan_en``. There is one for each engine and row unit and one on the
rate-matcher fill. Wide storage registers of the turbo engine (loader segments
and split first part, second-parity accumulators, tile segments and emit store, row buffer, QPP
recursion, job registers and the packer's words) have gates of their own in
place of hold multiplexers, because the kit has no flop with an enable. So do
the SRAM read registers, the mask staging words, the entries of the payload
FIFO and of the dispatcher, the row packer's held row, and in the rate matcher
the job entry, the job of each half, the fill's staged slice and the read
pointers of each interleaver row. The held row and the payload FIFO entries
are copies of other flops and keep the complement, because the kit's flops
have only an inverted output.
Valid and handshake flags stay on ungated clocks. Scan is
full, in 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``reg_clk``. No
chain mixes clocks, and none ends on a synchroniser's first stage.

Single bits cross between the domains through two-flop synchronisers. Register
accesses, mask staging, commits and status snapshots cross by a
request/acknowledge handshake with held data.

4.2 Resets
----------

Each reset pin is synchronised by two flops in its own domain and then acts
synchronously, so every flop is a plain scan flop. The synchronised reset is
ORed into the enable of every clock gate whose registers have a reset, because
a closed gate would otherwise keep them out of reset. Registers without a
reset, such as the SRAM read registers and the mask staging, load only on
their own condition.

A core reset clears the descriptor queue, the front end, the buffers' control
state, the engines, the rate matcher and the output stage. Transport blocks in
flight are lost. The register-port side keeps working, answers accesses with
read data 0 while the core is in reset, and shows the reset in STATUS bit 8.
A register-port reset clears the register-port side and abandons an access in
flight. The core keeps encoding.

The minimum reset lengths follow from what each reset must clear.

* ``rst_n``: two cycles for the synchroniser, one for the clock-gate latch to
  open, and one for the gated registers to take the reset. The register side
  must also see the core reset through its own two-flop synchroniser, which
  needs the reset to last at least two ``reg_clk`` periods (10 ``clk`` cycles
  at 200 MHz). Together with two cycles of margin this is 16 ``clk`` cycles.
* ``reg_rst_n``: two ``reg_clk`` cycles for the synchroniser, two for the
  handshake flags to return to idle, and two for the core side to see the
  request line low. With two cycles of margin this is 8 ``reg_clk`` cycles.

5. Throughput
=============

5.1 Figures
-----------

The testbench measures the figures in the table below, prints them as
``FIGURE`` lines and fails a run whose figure is over its bound. The bounds
are the specification's limits.

=====================================  =====  =================================================
Figure                                 Bound  Measuring condition
=====================================  =====  =================================================
``ldpc_bg1_cycles``                    300    Largest interval between the transfers of the
                                              beats holding the first bits of code blocks r and
                                              r + 1, r at least 1, in BG1 transport blocks with
                                              K = 8448, Zc = 384 and E from 64 to 12,800, with
                                              ``out_tready`` high and the payload offered
                                              without gaps, for any number of code blocks and
                                              whatever transport blocks follow.
``family_change_idle_cycles``          1000   Largest number of cycles with ``out_tvalid`` low
                                              between the last beat of a transport block and
                                              the first beat of the next one of another family,
                                              with the second one's descriptor and payload
                                              offered before the first one's first output
                                              beat and ``out_tready`` high. The second block
                                              has one code block.
``family_change_multi_idle_cycles``    1000   As ``family_change_idle_cycles``, with a second
                                              block of several code blocks.
``output_bubble_cycles``               0      Cycles with ``out_tready`` high and ``out_tvalid``
                                              low between beats b and b + 1 of one transport
                                              block, where every code block with bits in beat
                                              b + 1 also has bits in beat b. Code blocks with
                                              Ncb below 400 bits are not counted, where Ncb of
                                              a DCI is N.
=====================================  =====  =================================================

A beat shared by the end of one code block and the start of the next is ready
only once both blocks' bits are available. The wait before it therefore belongs
to the start of the second block and is not a bubble, although the first
block's last bit travels in that beat.

``family_change_idle_cycles`` is taken in the bench case ``family_change`` over
every ordered pair of families, each pair offered to an idle encoder (STATUS
bit 0 low, ``+pairs=1``). The first transport block is the shortest of its
family, with the smallest A and G. The second is one code block with the
largest E that the interface specification allows (G = 65,534), at every
redundancy version. The second blocks are listed below.

- Turbo with K = 6144 (A = 6,120) and N_IR of 2^20 (Ncb = Kw), 18,400 and
  12,000, and at rv 2 also 18,528 (Ncb = Kw), 18,527 and 17,403.
- Turbo with K = 5696, 5824, 6016 and 6080 (A = K - 24) and N_IR of 2^20,
  and K = 6016 at rv 2 with N_IR 16,794. Their windows end inside buffer
  words, so the engine merges up to seven words after its pass (section
  2.4), and these sizes take longer than K = 6144.
- LDPC BG1 with K = 8448 and Zc = 384 (A = 8,424).
- A DCI with N = 512 (A = 140, G = 8,192).

The idle cycles of the pairs with a turbo second block are given in the table
below, measured by ``make family-change-rows`` on the RTL of commit 9b79c06.
They are the same at one, two and three row units, at every redundancy
version and at every N_IR listed. Each entry gives the pair with LDPC first,
then the pair with a DCI first.

===============  ============
Turbo K          Idle cycles
===============  ============
5696             905, 918
5824             926, 941
6016             947, 965
6080             958, 977
6144             931, 950
===============  ============

The worst pair is a DCI followed by K = 6080, with 977 idle cycles. The other
pairs take at most 444 cycles (turbo to LDPC BG1 at rv 1 to 3, at one row
unit). Run back to back from reset, without ``+pairs=1``, the case offers
each transport block as soon as the one before it is taken, and its worst
change idles 998 cycles (a DCI followed by turbo K = 6144 with G = 2 at rv 2,
behind a turbo block of G = 2 whose code block the engine is still
encoding). The testbench holds every run of the case to the bound.

``family_change_multi_idle_cycles`` is taken in the same way in the bench
case ``family_change_multi``. Its second blocks follow each other family at
every redundancy version, each code block with E = 12,800. They are listed
below.

- Eight turbo code blocks of K = 6144 (A = 48,936) with N_IR of 148,224
  (Ncb = Kw), 139,224 (Ncb = 17,403) and 114,192 (Ncb = 14,274).
- Four turbo code blocks of K = 6144 (A = 24,456) with N_IR of 74,112
  (Ncb = Kw) and 69,612 (Ncb = 17,403).
- Eight LDPC BG1 code blocks of K = 8448 (A = 67,368).

Their jobs wait for the whole payload (section 2.2), so the idle time grows
with the payload and the engine's latency, as it does between blocks of one
family. The bound is not met for such blocks. The idle cycles are given in
the table below, measured by ``make family-change-rows`` on the RTL of
commit 9b79c06. They are the same at every redundancy version and at every
N_IR listed. Each entry gives the pair with LDPC first (turbo first for the
BG1 blocks), then the pair with a DCI first.

===================  ============  ============  ============
Second block         1 row unit    2 row units   3 row units
===================  ============  ============  ============
8 turbo code blocks  1,896, 1,952  1,911, 1,952  1,933, 1,952
4 turbo code blocks  1,357, 1,413  1,372, 1,413  1,394, 1,413
8 BG1 code blocks    1,653, 1,613  1,611, 1,571  1,590, 1,550
===================  ============  ============  ============

The worst pair is a DCI followed by the eight turbo code blocks, with 1,952
idle cycles at every row-unit setting. That is the figure listed for the
miss (``FAMILY_CHANGE_MULTI_LISTED``), and ``signoff/pending`` lists it.

5.2 LDPC budget
---------------

At two row units the BG1 budget is about 275 to 285 cycles, counted in the
table below, so the schedule is designed against the 300-cycle bound.

============================================  ======
Step                                          Cycles
============================================  ======
Core rows, two pairs over 22 columns          44
Core-parity solve and write-back              10
Extension rows 4 to 45, 21 pairs, unions      190
Buffer writes of the next code block          22
Pipeline fill and drain                       8
============================================  ======

Turbo second-parity writes, merges, first-encoder and pass captures can still
take the buffer port from the LDPC engine, in about 15% of the cycles of a
turbo pass.

5.3 Family change
-----------------

The change to turbo is the tightest case. A K = 6144 block needs its payload,
a load and a pass of 771 cycles before any parity bit is final,
so the time after the pass decides the figure. The engine therefore writes
the second parity in natural order during the pass, turns columns through a
tile of eight columns with the capture of the next group hidden behind the
emission of the last, and lets the rate matcher read the half while it fills
(sections 2.4 and 2.6).

The read waits for 12 parity words in every layout, so the figure is the same
at every redundancy version and N_IR. The table below gives the turbo
engine's phases for the second block of the pair LDPC to turbo at rv 2
(G = 65,534, N_IR 2^20), in cycles of ``clk``. They were read from a trace of
the engine's phase register in a bench case of such pairs, run with
``+pairs=1`` on the RTL of commit 9b79c06. The trace is not part of the
repository.

=====================================  =========  =========
Phase                                  K = 6144   K = 6080
=====================================  =========  =========
Setup                                  7          6
Load                                   132        147
Pass                                   771        763
Start-state chain                      10         10
Merge                                  1          19
Parity phase to 12 parity words        49         51
Idle cycles, LDPC first                931        958
Idle cycles, DCI first                 950        977
=====================================  =========  =========

The load covers 12 batches of 64 offsets a window and waits while the LDPC
block before it reads its columns. At K = 6080 the windows of 760 bits end
inside buffer words, so seven words are merged, with up to three reads in
flight (section 2.4). The windows also start off the 64-bit offsets, so the
load takes two slot reads for some batches. The pair idles 27 cycles longer
than at K = 6144, and 23 cycles inside the bound with a DCI first.

The short-E pair (DCI to turbo, G = 2, rv 2) comes to 927, since its two bits
lie in the parity part.

6. Floorplan and power
======================

The outline is an L. Its bounding box is 1.3:1, and its northeast corner, 35%
of the width by 40% of the height, is the modulation mapper's notch. The L
covers 0.86 of the bounding box, so a core of area A has a bounding box of
height sqrt(A / 1.118) and width 1.3 times that. The core area of the L is the
cell and macro area over 0.46 at the start. The outline was fixed at the RTL
freeze from the synthesised netlist of that RTL (146,092 cells, flops counted
at the size of their scan flops) and the SRAMs' 9,515 um2. The die is
321.516 by 247.320 um (79,518 um2, the specification's limit), the core is
inset by 2.16 um, the notch is 112.5 by 99.1 um, and the L core is
65,761 um2. Later layouts keep this die, and the flow reports the share of
the L that each netlist fills. The notch has no rows, cells,
signal routing or power. The output pins are block pins on the notch's inner
vertical edge, inside the bounding box.

Macros keep their pin edge vertical, since fakeram pins are on M4 along the
left edge. The regions are given in the table below.

=========================  ==================================================
Region                     Contents
=========================  ==================================================
West band                  payload and descriptor port registers, descriptor
                           queue, front end
West centre, north edge    the three code-block buffer macros as columns
                           against the north core edge: banks 0 and 1 back to
                           back (pins west and east), bank 2 one 20 um
                           channel east of them (pins east, facing the LDPC
                           row units). The channel has no rows, so that
                           bank 1's pins leave through it to the south
Centre                     LDPC row units and schedule
South centre               turbo engine and ping-pong macros, polar engine and
                           mask macro near the register port
East, below the notch      circular buffers in two columns of two, pins facing
                           west, rate matcher
Inner corner of the notch  output stage, close to the base and ECO pins
=========================  ==================================================

A corridor along the east core edge below the notch is kept for the ECO's
output routes and buffers.

Global placement spreads the cells to a density of 0.60 with one site of
padding on each side of every cell, in global and in detailed placement. At
0.62 without padding the cells of the second pass formed one mass and left
the west edge, the south and the region below the notch empty, while the
first pass's router met end-of-line and spacing markers at the cells' pins on
M2 and M3. The netlists after the freeze fill about 50% of the fixed L, so
the density is 0.60 rather than the 0.55 of the second pass.
The padding leaves the router a track between the pins of
neighbouring cells. Signals route on M1 to M7. M8 and M9 carry the power
mesh, with M1 and M2 rails. Power enters at bumps on a 50 um pitch for each
rail.

6.1 Scan chains
---------------

Every flop except the five synchronizer stages is replaced by its SDFH scan
flop after floorplanning, and the flops are stitched by location after global
placement. The core flops are split into 15 upright stripes of equal count,
which become chains 0 to 14 in the order of their ``scan_in`` pins along the
south edge. Each chain runs north on the west half of its stripe and back south
on the east half, so both ends lie near the pins. Chain 15 holds the
register-port flops on ``reg_clk``. SDFH has only an inverted output, so every
hop of a chain inverts. ``scan_en`` also enables every clock gate, so gated
flops shift. The synchronizer stages stay plain flops, so no scan path reaches
a crossing's first stage. The chain lengths are given in the table below.

=========  ===========  ===========  ==========
Chains     Clock        Flops each   Inverting
=========  ===========  ===========  ==========
0 to 14    ``clk``      1,629        yes
15         ``reg_clk``  130          no
=========  ===========  ===========  ==========

``scan_en`` reaches about 30,000 SE and clock-gate test-enable pins on both
clocks, so it changes only while both clocks are stopped (integration notes,
section 4). The ``func`` mode holds it at 0 by case analysis. The ``shift``
mode and the flow from the tree step on bound it at 1 ns from the pin to
every such pin, with no hold relation to either clock, and the gated
registers keep their clocks. The tree step replaces the buffer chain that
placement leaves on it with a tree (``flow/cts_pre.tcl``): the pins in
groups of 16 by halving along the longer side, a BUFx4f for each group, and
BUFx12f buffers above in groups of four, six levels in all. On run
``fourteenth_pass``'s placement it reached the last pin in 578.6 ps at SS on
the placement estimate, where the chain took 3.6 ns.

6.2 Clock trees
---------------

The trees are built from BUFx12 buffers and estimated on M5, whose resistance
is far below the platform's clock wire figure, and clock nets are routed on M5
to M7 so that the built tree sees the wires it was designed for. The tree is
built to its targets in the tree step (``flow/cts_pre.tcl``,
``flow/cts_post.tcl``, ``flow/clock_edits.tcl``), on the tree's estimate at
the slow corner, and no clock cell is added or moved after global routing:

* A branch of the tree drives at most 6 sinks (the builder's default is 15),
  and the builder balances the number of buffer levels across the clock
  gates' trees. With 15 sinks the leaf-level branches under the LDPC
  engine's gates drove 12 to 18 leaf buffers over up to 80 um, at up to
  110 ps of slew at SS once routed, and the turbo tile's 32 segment gates
  hung at five depths (run sixth_pass).
* Every tree net whose loads see more than 45 ps of slew at SS on the
  estimate gets the next stronger driver (BUFx12, BUFx16f, BUFx24), and a
  net that still misses with BUFx24 gets a repeater halfway to its loads'
  centre, up to two. The 45 ps lie below the project's clock slew limit of
  60 ps at every pin of the tree by what routing added on run sixth_pass.
  Nets driven by a clock gate are not resized (the gate's cell is fixed by
  its wrapper) and are listed by the step.
* Each of the turbo tile's segment gates is held 5 to 38 ps after the mean
  ``clk`` arrival at its flops: late enough for the tile's setup paths from
  the engine, early enough for the port skew limit of 50 ps. An early gate
  gets a BUFx12 ahead of its clock pin; a late one takes its clock pin from
  the net ahead of its driving buffer.
* The tree builder moves each clock gate to the centre of its registers. A
  gate whose centre lies on an SRAM or the notch is moved beforehand towards
  it as far as the free area allows, legalised and fixed while the tree is
  built, since the builder would put it where no row can take it.
* The SRAM clock pins are taken off the clock net before the tree is built,
  since the tree builder would give the macros a tree of their own, clocked
  well ahead of the flops. After the tree each SRAM clock pin is driven by a
  chain of BUFx12 buffers whose first stage sits at a tree buffer that
  arrives 60 to 180 ps ahead of the target, and whose other stages sit
  beside the macro. The chain length is set by measurement, with each pin's
  own delay a stage, so that the macro clock arrives 46 ps before the flops'
  mean at the slow corner on the estimate; on run sixth_pass the routed lead
  came out 5.7 ps below the lead asked for, and the plan is about 40 ps
  (section 7). BUFx4 stages drove the macros' 25 fF clock pins at up to
  145 ps of slew.
* Registers on port paths, the first register of each scan chain among
  them, are held within 25 ps of the mean of ``clk``, since sign-off holds
  them within 50 ps of it. One that is late takes its clock pin from the net
  ahead of its leaf buffer, or moves with its clock gate where the gate
  drives it, as long as that net stays within 45 ps of slew and the
  register does not turn early; one that is early gets up to four BUFx2
  delay buffers ahead of its clock pin.

Each scan chain is then regrouped by clock leaf net, keeping its flops and its
stripe, so that neighbours on a chain share a branch and the shift paths see
little skew. The leaf groups are taken in bands of 10 ps of clock arrival at
the slow corner, latest band first, and in the chain's old order within a
band, so that a change of band always steps to an earlier clock. The one
exception is the chain's first group, the leaf group of ``clk`` clocked
nearest the mean arrival, since the first register is a port register (from
the scan input) in every mode: on run seventh_pass, whose chains began with
the latest band, those registers were up to 98 ps late at SS. The SDC is
read again, so that the port budgets count from the built tree's mean
arrival, and setup is repaired at the slow and the fast corner. The tree's
nets take no non-default rule: with the builder's default rule on the root
nets, global routing ran the LDPC engine's gated roots three to five times
their length, and those flops were clocked about 100 ps later than the tree
step had estimated.

Hold is repaired after global routing, on global-route parasitics
(``flow/grt_repair.tcl``), together with slew and setup, with margins of
15 ps for setup and 10 ps for hold: on run sixth_pass a repair there to 0 ps
of setup and 10 ps of hold left the routed database at -30.8 ps and -10.0 ps
on its extraction, and on run seventh_pass a hold margin of 15 ps took
20,582 cells in one round on a tree whose gates were not yet balanced. In
the first round, each net with more than 15 ps of wire
delay and at least 6 loads on a path within the setup margin gets a BUFx6f
at the centre of each cluster of its loads (at most 16 loads and 30 um a
cluster, ``flow/net_split.tcl``): on run sixth_pass every failing setup path
of the routed database crossed such a net, and the resizer's own rebuffering
of them came out 40 to 60 ps slower once routed than on its estimate. Each
round starts from the global-route estimate of every net, read back as SPEF
for each corner; the nets that repair changes are estimated from placement
and routed again at the end of the round. Placement, repair and the tree
step use the platform's signal wire model scaled by 1.2, the ratio of
global-route to estimated wire capacitance measured over the signal nets of
the fourth pass (runs/fourth_pass.rst).

The routed database is repaired once on its own extraction
(``flow/route_repair.tcl``, ``make route-repair``): port registers more than
25 ps from the mean arrival are moved or delayed as in the tree step, the
long nets on paths within the setup margin are split by load clusters as at
global route (on run seventh_pass the turbo tile's 130-load select net,
which the resizer's own rebuffering had left 29.3 ps short once routed),
slew is repaired 20% inside its limits, setup to 10 ps, and hold to 0 ps by the
resizer, after which every net whose pins the resizer left as routed gets
its extraction back (on run ninth_pass a net that the resizer buffered and
unbuffered again kept a placement estimate that gave its path +13.2 ps of
hold at FF where its unchanged wires gave -0.6 ps), and each endpoint still
under 6 ps gets its own delay buffers, placed at its pin, up to 8 ps (a
buffer that takes setup under the setup margin is taken back), and each endpoint of a path from an input port up to
15 ps (on run seventh_pass the path from ``scan_in[5]`` held +5.6 ps at SS on
the flow's extraction and -6.3 ps on sign-off's). The nets whose pins changed are routed again in one
incremental detailed route, and ``flow/route_clean.tcl`` routes the nets of
any marker left again. When more than 5,000 nets changed, every signal net is
routed again, since an incremental detailed route of 23,439 nets stopped on
pins of untouched nets without an access point (DRT-1231, runs/sixth_pass.rst).
A smaller route that stops so is run again with the signal wires at the named
pins' cells taken off too, up to three times, and then in full.

6.3 Power grid
--------------

The grid is a mesh of M8 and M9 straps over lower straps that tie the M1 and M2
rails and the SRAM pins to it. The straps are given in the table below (width,
pitch, in um). Each rail carries one strap of each pair.

=========  ==========  ==========  ==========================================
Layer      Width       Pitch       Use
=========  ==========  ==========  ==========================================
M1, M2     0.018       0.54        rails under every cell row
M5         0.12        5.4         core straps across the rails
M6         0.288       10.8        core straps
M7         0.544       21.6        core straps
M8, M9     1.6         6.4         mesh; M9 takes the bumps
M5         0.12        2.16        over each SRAM, across its M4 supply pins
M6         0.288       5.4         over each SRAM
M7         0.544       4.32        over each SRAM, joined to the M8 mesh
=========  ==========  ==========  ==========================================

Power enters at bumps on a 50 um pitch for each rail, the VDD grid offset by
25 um and the VSS grid by 50 um in both directions. A bump feeds every M9 strap
of its rail that lies wholly under its 16 um pad, and bumps over the notch
belong to the mapper and feed nothing (``scripts/power_sources.py``). The
static drop limit is 3% per rail, with 1.5 mW added for each SRAM. The first
pass's grid (M5 at 10.8 um, M6 at 21.6 um, mesh at 12 um, one feed point a
bump) dropped 11.9% on VDD and 12.2% on VSS in sign-off, worst at the
descriptor queue's register file, whose straps met one M6 strap and no M7.
The grid above was chosen on the first pass's placed database with
OpenROAD's drop analysis (analyze_power_grid), fed with sign-off's per-instance power of that
pass (100 mW at TT). It read 1.25% on VDD and 1.78% on VSS there, with
sign-off's M8 and M9 resistance. It has not yet been routed.

7. Timing budgets
=================

Port budgets count from the mean clock arrival at the port registers. They are
given in the table below.

=======================  ===========  ============  =========
Ports                    Input delay  Output delay  Clock
=======================  ===========  ============  =========
``desc_*``               450 ps       450 ps        clk
``pld_*``, ``out_*``     400 ps       400 ps        clk
``reg_*``                2.5 ns       2.5 ns        reg_clk
every port in shift      40%          40%           10 ns
=======================  ===========  ============  =========

An SRAM read costs about 240 ps at the slow corner, so read data is registered
at the macro. Every SRAM input must be held 50 ps after the macro's clock
edge, plus 10 ps of uncertainty. The macro clock pins are therefore clocked
about 40 ps before the register tree, which leaves a hold requirement of about
20 ps that the launching flop's clock-to-output delay covers. The 40 ps is
taken from setup on the address, data and enable paths into the SRAMs, and the
read paths gain it. The LDPC accumulate loop and the QPP recursion close in one
cycle. Long paths are cut in the RTL before layout.

8. Verification
===============

A Python reference model covers the whole chain of every family and makes the
testbench's vectors. The model's NR functions are compared with the py3gpp
package. The self-checking top-level testbench is written from this
specification and the interface specification, independently of the RTL. One
of its runs is the sustained workload that measures the
throughput and gives the activity for power.

The bench also holds the RTL's cycle timing. In every steady run (output
ready held high, no reset, no register traffic, no source gaps) it compares
the cycle of each transport block's first and last output beat, and the sum
of the cycles of all its beats, counted from the start of the traffic, with
a record of that case in ``tests/cycles``. The record is not a requirement of
this specification: it is the RTL's own timing, written by the bench
(``make cycle-record``, ``scripts/cycle_record.py``), so that a change which
moves any output beat by a cycle fails until the record is written again
with its reason. ``make cycle-record-check`` runs every steady case against
its record and checks that the bench fails on a record with one cycle
changed.

Synthesis of the turbo engine prints 168 warnings "Wire ... is used but has
no driver" (84 wire bits, each reported for the module and again for the flat
design). All of them are read multiplexers of the three-entry arrays
``segment_size``, ``segment_budget``, ``segment_drop``, ``segment_column``,
``segment_base`` and ``written`` at a two-bit index of 3, where the arrays have
no entry, so synthesis may give that entry any value. No read is taken at that
index. ``segment_size`` is read only in the layout state that steps
``layout_segment`` from 0 to 2. ``segment_budget``, ``segment_column`` and
``segment_drop`` are read at ``segment_next``, and ``written`` at
``word_segment``, which are 0, 1 or 2 by construction. ``segment_base`` and
``segment_drop`` are also read at ``tile_segment``, which is 3 once the last
segment of a mode is done, but the packer takes these values only at a segment
start, where ``tile_segment`` has just been set from ``segment_next``. This was
worked by hand from the RTL for every state reachable from reset and any port
input, and is not proved formally. The turbo unit testbench holds it with four
immediate assertions, each sampled on the clock edge where its read is taken
and only when it is taken. ``make -C tests/unit/turbo index-check``, part of the
unit test, forces each index to 3 in turn and passes only when that index's
assertion stops the run.

8.1 Surviving mutants
---------------------

Sign-off's mutant check left five mutants alive in the whole run of the base.
The table gives what each changes and how it stands. The errors case now
holds two blocks of more than eight code blocks whose early ``pld_tlast``
ends the payload just before the last payload bit of code block 7, which
the stream must drop (interface specification, section 5), and it catches
the first mutant. A bench and mutant run with that case caught 18 of the 20
control mutants, against 17 before. With the cycle record of section 8 a
run of sign-off's design, bench, gate simulation and mutant checks caught
28 of 30 and 19 of 20, and only the three mutants of ``rtl/ldpc_engine.sv``
708, ``rtl/turbo_cbuf_runs.sv`` 85 and ``rtl/turbo_engine.sv`` 1592 survived.

.. list-table::
   :header-rows: 1

   * - Line
     - Mutation
     - Status
   * - ``rtl/fe_stream.sv`` 415
     - ``pad_touch`` never rises, so such a block is completed with zeros
     - caught by the errors case
   * - ``rtl/ldpc_engine.sv`` 708
     - ``op_d1.valid`` inverted in ``core_in_flight``
     - undecided: the equivalence proof reached PDR frame 36 in 90 minutes
       without a counterexample, so no output changes within 35 cycles of a
       start of zeros. Beyond that the argument worked by hand stands
       unproved: ``op_d1`` holds a valid operation or zeros, and the term can
       only decide ``release_slot`` on a core-unload step that is also a
       systematic capture, which at two row units reads column 0, never
       systematic. At one row unit the argument does not hold
   * - ``rtl/turbo_cbuf_runs.sv`` 85
     - ``listing`` held at 1 in cycles without a step
     - proved equivalent at the ports of the rate matcher, from a start of
       zeros: every use of the lister's outputs is gated by a pending run,
       and the final run is taken whole. At the ports of
       ``turbo_cbuf_runs`` alone it is not equivalent, since the mutated
       lister lists without a start
   * - ``rtl/ldpc_engine.sv`` 321
     - the capture bit of ``op_b`` inverted in ``capture_in_flight``
     - caught by the cycle record: LDPC output starts 1 to 18 cycles later,
       inside every bound of section 5 (``ldpc_bg1_cycles`` stays at 290),
       and the steady runs of the workload, family_change, ldpc_bg2, errors
       and smoke cases differ from their records
   * - ``rtl/turbo_engine.sv`` 1592
     - a capture may issue while the last read is in tag stage 0
     - caught by the turbo unit test's capture run: at K = 384 the capture
       of the segment without a stored row issues earlier, and the last
       word comes 2 to 4 cycles earlier with the same data. No run of the
       top-level testbench catches it, so it still survives sign-off's
       check

The cycle record of section 8 catches the mutant of ``rtl/ldpc_engine.sv``
321: with the mutation applied by hand to a copy of the RTL, 109 of the
workload's 117 transport blocks differ from its record.

The mutants of ``rtl/turbo_cbuf_runs.sv`` 85 and ``rtl/ldpc_engine.sv`` 708
were put to sequential equivalence proofs (run record *Mutant equivalence
proofs*, ``make -C tests/formal/mutants``). Each proof is a miter of the
original and the mutated unit with the same inputs, and every output is
compared in every cycle. Both copies start with every register at zero and
take any inputs, resets among them. The read data of the SRAM macros is a
free input that both copies share, and the macros' pins are compared like
outputs. SBY's ``abc pdr`` engine ended PASS on the rate matcher in 279 s.
A second run of the same model timed out after 1,800 s, because the
solver's schedule depends on the machine's load, so the proof is not fit
for CI. On the LDPC engine no run decided, and the deepest PDR frame was 36 in a
90-minute run. Power-up values other than zero in registers without a reset
are not covered by either proof.

The mutant of ``rtl/turbo_engine.sv`` 1592 changes the turbo engine's
output timing. A block of K = 384 fills exactly one slot row, so its tail
bits lie in a segment without a stored row, and the mutated engine captures
that segment while the last read is still in tag stage 0. In the turbo unit
test's capture run (``make -C tests/unit/turbo``), which holds the first
and last word of each case to a cycle record, all eight K = 384 cases fail
with the mutation applied to a copy of the RTL of commit 9b79c06, and the
run passes on the RTL. On the RTL before the overlapped merges, in the ten
steady runs of the cases and in 12 more runs with random output ready,
source gaps, register traffic or resets (the bench's other sign-off runs
among them), every output beat of the whole encoder came in the same cycle
as without the mutation, with each beat's cycle compared with the
unmutated RTL's under the same seed. That comparison was not repeated on
the present RTL, and no other transport block was run to look for a moved
output beat.

9. Sign-off
===========

The installed ``signoff`` command is the sign-off, configured in
``signoff/channel_encoder.toml``, which includes the specification's locked
limits. What is not met yet is listed in ``signoff/pending`` with its figure.

9.1 RTL freeze
--------------

The RTL is frozen at commit aa08e4d, which is the RTL of the first full layout
pass (``runs/first_pass.rst``). After the freeze an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names that
reason. The outline at freeze is given in the table below.

=============================  ==================================
Quantity                       Value
=============================  ==================================
Die                            344.736 x 265.140 um
Core inset                     2.16 um on every side
Notch                          120.7 x 106.1 um, northeast
Core area of the L             75,981 um2
Utilisation of the L           45.6% after global placement
=============================  ==================================

The changes made after the freeze are given in the table below, each with
the report that called for it.

=========================================  =================================================
Change                                     Reason
=========================================  =================================================
LDPC doubler, rotators, column FIFO and    sign-off ``size``: 177,695 logic cells against
core-parity solve rebuilt with one-hot     150,000 (runs/first_pass.rst)
selects and gated storage
Rate-matcher row buffers, packers and      sign-off ``size``
setup reduced, one-entry job queue
Turbo storage behind clock gates, parity   sign-off ``size``
chunks as shift registers, packer queue
removed
Dispatcher depth 8 to 4, polar             sign-off ``size``
sub-block interleaver by fixed slots
Output stage of two registers used in      finding R7: 131.2 ps against 350 ps at
turn, ``out_tready`` into four flops       ``out_tready`` (``make eco-whatif``)
Duplicate and constant registers removed   sign-off ``rtl``: 547 registers of the RTL
in the descriptor queue, the LDPC job      without a partner in the netlist
and the column limit
LDPC column FIFO holds one lane select     sign-off ``rtl``: 1,537 of 22,865 registers of
and derives the other, rate-matcher        the synthesised netlist not shown equal to the
capacity decoded from the row count        RTL, behind a lane select that synthesis
                                           merged and a capacity table that it recoded
                                           as a state machine
Turbo engine: natural-order second parity  ``family_change_idle_cycles`` 1,863 against
written during the pass, column tile,      1,000 (finding S5)
circular-buffer layout in read order,
rate matcher reads a turbo half while it
fills
Turbo tile and engine selects one-hot,     sign-off ``size``: 163,219 logic cells against
emit store, accumulators and core-parity   150,000 after the turbo change
rows in inverted polarity, merge through
the packer's rotator
Output stage with a select pair for each   finding R7: 203.8 ps against 350 ps through one
16-bit group, ``out_tready`` into ten      select's 71 multiplexers, on the clock-tree
flops                                      database of run ``second_pass``
                                           (``make eco-whatif``)
Turbo engine: packer input register,       placed setup of commit c7528e9 at SS: -392.9 ps
column geometry, capture correction,       from ``tile_column`` into the packer, -361.0 ps
class sums, merge terms and parity word    into the tile's capture store, -144.8 ps into
locations registered ahead of use, layout  the class sums, 4,391 failing endpoints
words one segment a cycle, layout          (run record *Turbo engine setup at 1 GHz*)
registers without reset
SRAM read registers, mask staging, job     sign-off ``size``: 151,569 logic cells against
entries, payload FIFO, held row and        150,000 after the output stage's select pairs
rate-matcher registers behind clock        (commit fec205e)
gates, LDPC core-parity sums and column
FIFO entries in inverted polarity
Rate-matcher setup on its own copy of the  placed setup at SS on commit c7528e9: -131.6 ps
job, filler bounds registered before the   from the read issue into the fill packer, -127.5
cut at Ncb, read-issue bounds compared     ps from the half's job into the setup, -43.7 ps in
side by side, run counts from both room    the row buffers, -36.6 ps from the run list, and
outcomes, fill stage without enable, row   -46.8 and -38.3 ps into the front end's
lanes merged before the drop, front-end    parameters (runs/rm_timing.rst)
B' and symbols per layer registered
Synthesis keeps the state encoding of      sign-off ``rtl`` on the synthesised netlist:
the RTL (Yosys ``-nofsm``, no RTL          10,073 of 29,531 registers not shown equal on
change)                                    commit 1df921f, behind state machines that
                                           synthesis had recoded one-hot
Rate matcher: spare row lanes at six and   ``output_bubble_cycles`` 16 and 13 cycles in
eight rows, row chosen by least data       the bench cases ``ldpc_bg1`` and ``turbo``
held, reads that fit the room; turbo read  (LDPC at Qm 6 to 10, turbo read while it
start below K = 6144 from the fill's lead  fills at rv 1 to 3)
Code-block buffer: LDPC column reads       ``ldpc_bg1_cycles`` 412 with a turbo block
ahead of turbo loads and parity-phase      behind an eight-block BG1 block
captures; short turbo blocks read their
systematic columns after the chain
Front end: jobs of a block over eight      ``ldpc_bg1_cycles`` 462 at C = 14
code blocks released once past code
block 7
STATUS busy counts the descriptor queue,   STATUS read 0 with beats waiting at the
the job FIFO and the output registers      output (bench ``smoke`` with ``+hold=200``)
E of 2\ :sup:`17` or more rejected, and     a block with E of 133,072 encoded; an A = 0
a dropped A = 0 descriptor takes no beat   descriptor taking the next block's payload
                                           (bench ``errors``)
Turbo tile prefetch judged from the        ``output_bubble_cycles`` 35 to 41 cycles in
segment's budget at the column's start;    K = 6144 blocks at rv 2 and 3 with Ncb limited
early turbo read start at K = 6144 only    by N_IR, in 217 of 39,643 code-block runs of
with Ncb = Kw and a second segment         ``make turbo-sweep`` at seeds 1 to 162
Turbo tile's group rest less the null      ``family_change_idle_cycles`` 1,070 (DCI to
bits of its columns; turbo read start at   turbo, rv 2, N_IR 18,400): K = 6144 blocks with
K = 6144 from the stream flag at every     Ncb below Kw started up to 99 cycles later than
Ncb and E, or past a first parity segment  with Ncb = Kw
and the systematic segment after it
Turbo tile's group rest counted at R rows  ``family_change_idle_cycles`` 1,124 (DCI to
a column at every K; turbo read start of   turbo K = 6080, rv 2, bench ``family_change``):
K = 6144 extended to K = 3837 and over     blocks below K = 6144 waited for the frontier
                                           and the fill's lead
Turbo merges overlapped, up to three      ``family_change_idle_cycles`` 1,028 (DCI to
reads in flight; the loader reads a        turbo K = 6080): seven merges one at a time
segment buffer's next batch while it is    took 50 cycles after the pass
written
=========================================  =================================================

Every throughput figure is unchanged by the first five changes but
``family_change_idle_cycles``, which fell from 1884 to 1863, and the
synthesised netlist of those five had 132,800 logic cells. The outline was
fixed from that netlist and is given in the table below. The turbo changes
took the figure to 970 and the netlist to 149,496 logic cells
(commit 4479b74), inside the same outline. With the lane-select and capacity
change as well, synthesis gave 150,432 logic cells (commit 35688b1), over
the specification's limit, and the select pairs took it to 151,569 (commit
fec205e). The size cut (row of the SRAM read registers and clock gates)
brings the netlist to 143,191 logic cells and 29,432 flops (commit 1df921f),
recorded in the run record *Logic cells under the size limit*.

=============================  ==================================
Quantity                       Value
=============================  ==================================
Die                            321.516 x 247.320 um
Core inset                     2.16 um on every side
Notch                          112.5 x 99.1 um, northeast
Core area of the L             65,761 um2
Utilisation of the L           46% at synthesis
=============================  ==================================

The turbo change was measured with the extended bench case
(``+case=family_change +pairs=1``), and the same bench was run on the RTL of
the freeze, again after the turbo area cut (the same figures on commit
f0f541a), after the turbo setup change (commits 0f8acf2 and b6b443a) and
after the size cut (commit 1df921f, which does not hold the turbo setup
change). The idle cycles of each pair are given in the table below, the
largest over rv 0 to 3 (after the turbo change they are the same at every
rv). The short-E pairs have a second block with G = 2. The column Repairs is
the bench on commit c4ad537, after the last five changes of the change table.

=======================  ===============  ===============  ===============  ===============  ===============  ===============
Pair                     Before (freeze)  Turbo change     Area cut         Turbo setup      Size cut         Repairs
=======================  ===============  ===============  ===============  ===============  ===============  ===============
LDPC to turbo            2,642            851              851              852              851              952
DCI to turbo             2,761            970              970              971              970              971
turbo to LDPC            358              397              395              394              395              395
DCI to LDPC              354              354              354              354              354              355
LDPC to DCI              78               78               78               78               78               78
turbo to DCI             117              161              159              158              159              158
LDPC to turbo, G = 2     203              44               44               45               44               145
DCI to turbo, G = 2      1,387            947              947              948              947              948
turbo (G = 2) to LDPC    248              301              301              301              301              302
turbo (G = 2) to DCI     19               47               47               47               47               47
=======================  ===============  ===============  ===============  ===============  ===============  ===============

``ldpc_bg1_cycles`` stays at 290 and ``output_bubble_cycles`` at 0 in every
bench run. Synthesis of the turbo change (``make synth``,
``scripts/synth_counts.py``) gave 163,219 logic cells and 29,560 flops, against
132,800 and 22,774 at the freeze. The area cut brings the count to
149,496 logic cells and 29,432 flops (commit 4479b74), below the limit of
150,000 by 504 cells. The cut is recorded in the run record *Turbo area after
the family-change redesign*. Counts of the flat synthesis move by about 2,000
cells between equivalent netlists, because ABC's result depends on the
netlist's order.

The turbo setup change (last row of the change table) adds about 380 flops:
the packer's input register, the registered column geometry and selects, and
the registers that form the capture and merge corrections a cycle early. Flat
synthesis of commit b6b443a gave 149,368 logic cells and 29,792 flops. It is
recorded, with the placed slack before and after, in the run record *Turbo
engine setup at 1 GHz*.

The size cut (its row in the change table) leaves 6,809 cells below the
limit (143,191 logic cells, commit 1df921f), more than three times that
spread.

The rate-matcher and front-end timing change (last row of the table of
changes) keeps every cycle. It was made on the RTL before the turbo setup
change and the size cut, and its placements carry the turbo engine's misses
of that RTL. The unit tests of both units give the same
cycle counts on every case, and the bench gives the figures of the area cut
above for every family-change pair, with ``ldpc_bg1_cycles`` at 290 and
``output_bubble_cycles`` at 0. On the placed design of commit 37f200a
(``make place FLOW_THREADS=4``, placement parasitics at SS) the rate
matcher's worst group is -2.7 ps. The front end's parameter sequencer still
misses by 58.9 ps, from the block count through the select and subtraction
of the LTE excess. Flat synthesis of that commit gave 150,384 logic cells
and 29,600 flops. The figures of each placement are in the run record
*Rate matcher and front-end parameters at 1 GHz*.

The last row of the change table leaves the RTL as it is. Synthesis keeps
each state register under its RTL name and encoding, so the ``rtl`` check
pairs it by name. On the synthesised netlist of commit 2ec9337 the check
passes, with 30,036 of 30,097 registers proved and 61 resting on random
runs, at 142,464 logic cells and 29,768 flops. It is recorded in the run
record *Sign-off rtl check on the synthesised netlist*.

With the turbo setup change, the size cut and the rate-matcher and
front-end change together (commit 3555303, before the state encoding was
kept), flat synthesis gave 143,826 logic cells and 29,960 flops, the netlist
filled 51.3% of the fixed L, and placement met setup at the slow corner with
20.3 ps to spare (run record *Third pass of the base revision*). The bench
gave 16 of 16 runs with ``family_change_idle_cycles`` at 971,
``ldpc_bg1_cycles`` at 290 and ``output_bubble_cycles`` at 0.
