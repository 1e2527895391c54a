==================================================
Throughput, STATUS and error-path repairs
==================================================

1. Reports
==========

Seven defects were reported at the ports against the RTL of commit
b22c284, each with a case from reset: bubbles inside LDPC code blocks at
Qm 6 to 10, bubbles inside turbo code blocks read while they fill,
``ldpc_bg1_cycles`` of 412 with a turbo block behind an eight-block BG1
block and 462 at C = 14, STATUS bit 0 low while beats wait in the output
stage, E of 2\ :sup:`17` or more per code block accepted, and a dropped
A = 0 descriptor taking the next block's payload. Each was first turned into
a failing run of the top-level bench (commits 20d5342 and df88aba, with the
Ncb field and the measuring conditions of specification section 5.1 in
81fff16). The figure limits now fail a bench run, not only sign-off's
goals. The failures on the RTL of b22c284 are given in the table below.

=====  ======================================  ===========================================================
Item   Bench run                               Failure on b22c284
=====  ======================================  ===========================================================
1      ``+case=ldpc_bg1``                      output_bubble_cycles 16 above the bound of 0 (eight small
                                               blocks at Qm 6 to 10)
2      ``+case=turbo``                         output_bubble_cycles 13 above the bound of 0 (6 cycles
                                               before beat 30 at K = 3840, rv 3)
3      ``+case=ldpc_bg1``                      412 cycles between code-block starts, turbo block behind
4      ``+case=ldpc_bg1``                      401 at C = 10, 462 at C = 14
5      ``+case=smoke ... +hold=200``           STATUS read 00000000: not busy while the first beat of
                                               TB 2 waits at the output
6      ``+case=errors +ready=random +gaps=1``  output beat 174 expected ... got ... (C = 2, E = 133,072
                                               encoded)
7      scratch cases of the same blocks        watchdog: no transfer for 20000 cycles (each A = 0
                                               descriptor alone; in the errors case it sits behind item 6)
=====  ======================================  ===========================================================

2. Causes and repairs
=====================

Items 1 and 2 (rate matcher). At six and eight rows the lanes that the rows
left unused now extend rows 0 to 3, or 0 and 1, to 512 bits. Each cycle the
read side picks, among the rows able to take a read, the one with the least
data held or in flight, from a pairwise order registered from the rooms of
the cycle before. Reads take what fits the room. A turbo half below
K = 6144 is read during its fill only once its first segment is complete
and the words still to come, at three cycles each plus 32, are written
before the read reaches the last parity word, since the engine's fill
pauses between parity groups there (34 cycles at K = 3840).

Items 3 and 4 (code-block buffer and front end). Turbo loads and
parity-phase captures wait while the LDPC engine has requested in either of
the last two cycles. Second-parity writes keep the first place, because
they have no holding register. A block of more than eight code blocks
releases every job once its eighth code block has been written, instead of
one job each time the slots were full.

The buffer's refusals moved a turbo schedule and exposed a data error that
the random 200-block scratch case of a rate-matcher sweep found at TB 117
(turbo K = 48, rv 1, Ncb 69): in a block of at most ten interleaver rows
both held tail bits of the second encoder can fall in one packer word,
which holds one patch. Bisection over the repair commits gave correct data
on the parent of 462607e and the error from 462607e on. Such blocks now read
their systematic columns after the chain (35a0705), and the turbo unit
bench holds refusals for up to 60 cycles on 140 short blocks
(``+refuse_run=60``): 139 of 140 passed before the repair, 140 after.

Items 5 to 7. STATUS busy adds the descriptor queue, the job FIFO and the
two output registers. The E check takes product bits 23:16 with the carry.
A descriptor with A = 0 starts no payload drain.

Icarus 13 stopped on two constructs of the rate-matcher repair (a member
select of a variably indexed array, and variable indices into two packed
dimensions), which Verilator and Yosys took. Commit c4ad537 writes them
without those constructs, so that the four-state reset simulation runs.

3. Figures
==========

The figures before and after are given in the table below, from the bench
runs of ``design.json`` (Verilator, ``+verilator+seed+1``).

=================================================  ==================  ==================
Figure                                             b22c284             c4ad537
=================================================  ==================  ==================
output_bubble_cycles, worst bench run              16                  0
ldpc_bg1_cycles                                    462                 291
family_change_idle_cycles (DCI to turbo)           971                 971
LDPC to turbo, second block one code block         852                 952
family_change_multi_idle_cycles (LDPC to turbo)    1932                1932
Steady workload, end of traffic                    not comparable      116,720.5 ns
=================================================  ==================  ==================

The workload case gained no blocks, but its cycle record moved in all 117
transport blocks and was written again with the others (commit 1baf6ad). The rate matcher's random sweeps, run
from scratch cases outside the repository, gave the largest bubbling Ncb
of LDPC code blocks as 393 (Qm 2), 273 (Qm 4), 300 (Qm 6), 274 (Qm 8)
and 307 (Qm 10) over 1,200 small-Ncb blocks, none at 400 or more, and no
bubble in about 2,950 other LDPC and 870 turbo code blocks with Ncb above
192 bits. This is the basis of the 400-bit bound of specification section
5.1, from simulation only.

Sign-off's function checks in CI (``--only lock,design,bench,coverage,mutants``)
on commit 86f6a36 caught 27 of 30 and 19 of 20 mutants. The new survivor,
``rtl/rm_read_issue.sv`` 258 (``ahead[8]`` stuck at 0, which lets rows 0
and 8 both be picked at Qm 10), survived every bench run; two Qm 10 blocks
at rv 2 in the case ``nr_qm`` (commit a3f8cf4) fail with a hand-built copy
of it. In the CI run on commit 5a639d2 the check caught 28 of 30 and 19 of
20, the three survivors being those of specification section 8.1, and
coverage was 96.7% of lines and 94.0% of branches.

4. Scan enable in the shift mode
================================

The shift constraints held ``scan_en`` at 1, so OpenSTA passed no edge
through the clock gates and no check reached an SE pin. They now leave it
free with its 4.0 ns input delay (commit 6e4eff1). On the CI placement of
commit cc0f43f all 30,062 SE pins have a setup path from ``scan_en`` in
shift, and ``check_setup -unconstrained_endpoints`` passes in both modes;
with the case analysis put back it reports 29,444 unconstrained endpoints
and fails.

5. Read side at small Ncb
=========================

A later report gave one-cycle bubbles inside LDPC code blocks with Ncb of
400 to 3,600 bits on commit 670155c, at Qm 2, 6, 8 and 10 and at one, two
and three row units, with eight single code blocks given by their
descriptor. The blocks were added to the case ``nr_qm`` (commits 7aea7fb
and c750577), where they bubble as often back to back as offered one at a
time, and ``make bubble-rows`` runs that case at one and three row units.

============================================  ===================  ===================
Run                                           670155c              0aeda1d and later
============================================  ===================  ===================
``+case=nr_qm +gaps=1``, two row units        13 cycles, 8 blocks  0
``make bubble-rows``, one and three units     13 cycles each       0
Unit case ``ldpc_short``                      13 cycles            0
Unit sweep, seeds 1 to 12 (3,600 blocks)      109 blocks, 544      0
Unit sweep, seeds 13 to 262 (75,000 blocks)   not run              0
============================================  ===================  ===================

Cause. Each row is chosen again only once its pointer is written back,
about every third cycle, and its data arrives about nine cycles after the
choice. Each pass over a small Ncb was cut at the fillers and at the wrap
into three or more reads, and two rows held only 512 bits against about
290 in flight, so a row's supply was barely above the 32 bits a cycle that
it gives the output. At six and more rows the 256-bit rows were read in
pieces of 6 to 42 bits for the same reasons.

Repair (commits 72ef9ba to 754951e). Two rows take the idle lanes 8 and 9
(768 bits a row) and four rows 512 bits, with streaming still started at
448 and 320 bits. A read covers a 128-bit window from any 64-bit boundary,
the low macro of the half being addressed one word on when the window
starts in its upper half. A read that meets the fillers or the wrap inside
its window resumes after them in the same read, through a second window
mask and rotator in the row buffers. A read short of room takes what the
room holds, from 32 bits. From six rows on, a pair whose second window
meets a cut is not taken. Specification section 2.6 gives the rules.

The unit sweep (``make -C tests/unit/rm sweep``) draws single LDPC code
blocks from the model with Ncb of 400 to 4,000 bits at every Qm, rv and
number of layers, a third of them with every row reaching the fillers and
the wrap together. The bench figures did not move: ``ldpc_bg1_cycles``
291, ``family_change_idle_cycles`` 971, ``family_change_multi_idle_cycles``
1,932 at two row units (1,917 at one and 1,954 at three). First beats moved
by -83 to +6 cycles in eight of the ten steady cases, whose cycle records
were written again (commit 726a52c). The claim of 64 bits a cycle rests on
simulation, not on a proof.

6. Turbo read start with a limited circular buffer
==================================================

A later report gave gaps of 35 to 41 cycles inside turbo code blocks of
K = 6144 at rv 2 and 3 whose Ncb is limited by N_IR, with five transport
blocks given by their descriptor words. The five blocks and 12 random
blocks of the same kind were added to the case ``turbo`` (commit 707f870).
On the RTL before the repair that run failed with ``output_bubble_cycles``
655 (17 bubbles, 430 cycles of them in the five listed blocks). The sweep
``make turbo-sweep`` (``scripts/turbo_sweep.py``) draws random turbo
transport blocks through the top-level bench, one at a time and back to
back.

=================================================  ====================  =========================
Run                                                before (469ff75)      after (85a8dd5 and later)
=================================================  ====================  =========================
``+case=turbo``                                    655 cycles, 17 gaps   0
``make turbo-sweep``, seeds 1 to 162, random       217 code blocks,      0
(39,643 code-block runs)                           5,506 cycles
Same, with the engine repair alone (845d281)       92 code blocks, 544   \-
``--scan`` single blocks (39,732 runs)             not run               0
=================================================  ====================  =========================

Cause. The turbo tile chose its next group of eight columns by comparing
the segment's budget, which fell chunk by chunk, with the rest of the
group, which fell by whole columns. A segment ending a few bits into the
next group turned to the next segment in mid-column and overwrote the
group it had just captured, which was captured again about 37 cycles
late. The rest also counts the null rows, so such a segment gets its last
group only when its emission reaches it. At K = 6144 the rate matcher
started the read of a half still being filled at the engine's stream
flag, whatever Ncb, and the read reached that late group.

Repair. The tile compares the budget as it stood at the start of the
emitted column (commit 845d281). The early read start at K = 6144 is kept
only for the whole circular buffer (Ncb = Kw = 18,528) with E past the
first segment, from a registered term; every other turbo block waits for
the frontier condition that smaller K used already (commit 85a8dd5).
``ldpc_bg1_cycles`` 291, ``family_change_idle_cycles`` 971 and
``family_change_multi_idle_cycles`` 1,932 at two row units did not move.
In the case ``turbo`` one record moved (TB 9, two K = 6144 blocks with Ncb
12,000: first beat 52 cycles later, since it waits for the frontier) and
the five behind it moved 11 cycles earlier; the other cases' records
match. The claim rests on simulation, not on a proof.

7. Turbo read start with a limited circular buffer, second repair
==================================================================

The repair of section 6 kept the early read start at K = 6144 only for the
whole circular buffer, so every K = 6144 block whose N_IR limits Ncb below
Kw waited for the frontier to pass its first segment. Its first beat came
up to 99 cycles later than the same block's with Ncb = Kw, and a change of
family into such a block idled the output for up to 1,070 cycles (DCI to
turbo, rv 2, N_IR 18,400), above the limit of 1,000. The sweep's new
comparison (``make turbo-sweep``, ``--latency``) failed on the RTL of
11e1c87 (seeds 1 to 10):

.. code-block:: text

   late: latency seed 3 (K 6144, Ncb 12103, k0 6562, E 15150, rv 2, Qm 6, N_L 1): first beat after 1009 idle cycles, 952 with Ncb = Kw
   turbo_sweep latency: 3259 single blocks with Ncb < Kw against Ncb = Kw, 3176 of them K = 6144 read from the parity part, 1491 of these more than 4 cycles later, 0 runs without a record

Cause. The restriction stood in for a fault of the tile. The rest of the
group that the prefetch compares with the segment's budget was counted at
386 bits (193 systematic) for every column, null bits included. A parity
segment that ends up to about 16 bits into the next group therefore looked
as if it ended in the current one, and its last group was captured only
when its emission reached it. With the early start restored on the tile of
section 6 alone (with E past the first segment), seeds 1 to 20 with the
listed blocks and the scan left 68 bubbled code blocks of 1 to 8 cycles,
all at rv 2 and 3 with Ncb < Kw. The two that were traced end their first
segment 3 and 17 bits into a group. A second, smaller delay comes
from the stream flag. When the first parity segment has fewer than 12 words,
the flag waits for words of the next parity segment, whose first group is
captured only after the first segment ends. With the tile repaired and the
flag alone, 146 scan blocks at rv 3 started up to 30 cycles later than with
Ncb = Kw.

Repair. The tile subtracts the null bits of the group's remaining columns
(the dummy row, the null head rows and the wrap of pair column 31) from the
rest, which makes the compare exact at K = 6144 (specification section
2.4). The rate matcher reads every K = 6144 half from the stream flag, or
once the frontier has passed a first parity segment and the systematic
segment after it (section 2.6). The column counts are registered from the
capture store's column, and their sums at the transfer of a group, so the
new terms sit between flops.

The figures before and after are given in the table below. The pairs were
run with the bench (``+pairs=1``) on scratch cases of the descriptors of
the family change, second block G = 65,534 or E = 12,800 a code block, over
rv 0 to 3, at two row units. One and three row units give the same figures
with a DCI first, and 15 cycles less and 22 more with an LDPC first to the
multi-block turbo TBs (1,917 and 1,954 after). The late blocks of
``--latency`` are counted over seeds 1 to 10 before and 1 to 162 after, and
the sweep's bubbles before are those of section 6 (85a8dd5, the same RTL).

==================================================  ================  ================
Run                                                 before (11e1c87)  after (39a7158)
==================================================  ================  ================
DCI to turbo, rv 2, N_IR 18,400                     1,070             971
LDPC to turbo, rv 2, N_IR 18,400                    1,051             952
DCI to turbo, rv 0 to 3, N_IR 12,000 to 18,528      971 to 1,070      971
DCI to eight turbo code blocks, N_IR 139,224        1,973 to 2,057    1,973
LDPC to eight turbo code blocks, N_IR 139,224       1,932 to 2,016    1,932
DCI to four turbo code blocks, N_IR 69,612          1,434 to 1,518    1,434
``--latency``, K = 6144 blocks over 4 cycles late    1,491 of 3,176    0 of 4,011
``make turbo-sweep``, bubbled code-block runs       0 of 79,375       0 of 79,375
``ldpc_bg1_cycles``                                 291               291
==================================================  ================  ================

Two cycle records were written again. In ``turbo.hex`` TB 9 (two K = 6144
blocks with Ncb 12,000) starts 52 cycles earlier, as it did before section
6, and TBs 10 to 14 follow 8 to 11 cycles later. The multi-block TBs of
N_IR-limited K = 6144 blocks (TBs 15 to 31) last up to 69 cycles longer,
because their halves are now read while they fill and share the macro port
with the fill, as the whole-buffer halves always did (TB 20 alone: 5,339
cycles against 5,289 before and 5,464 with Ncb = Kw). The case ends 445
cycles later. In ``workload.hex``, which has no K = 6144 block, the records
from TB 58 on move 1 to 33 cycles earlier, so the shift comes from the
tile's count. The mechanism is inferred, not traced: the exact count picks
a segment's own next group in some blocks of K above 5,000, and the turbo
engine's use of the code-block buffer port, which the LDPC engine shares,
moves.

Not checked. The new logic has not been synthesised or placed, so its
timing at 1 GHz and its cell count (about 73 flops) rest on its structure.
The sweep is turbo traffic alone, so captures refused while the LDPC engine
reads its columns are covered only by the mixed bench cases. Turbo blocks
below K = 6144 keep their rule. The sweep reports them without holding
them, and their first beats with Ncb < Kw lie from -816 to +37 cycles
against Ncb = Kw. Blocks of K = 6144 read from the systematic part alone
are not held either, since their first beat follows the columns that k0 and
E select (up to 727 cycles later than with Ncb = Kw in one block whose E
selects a column with a word written only after the chain, inferred from its
columns). The README's targets table, ``signoff/pending`` and specification
section 5.1 still give the figures of commit 06ab6f2 and were not changed
here. The claim rests on simulation, not on a proof.

8. Turbo blocks just below K = 6144
==================================

The family-change case was extended with single turbo code blocks of
K = 5696, 5824, 6016 and 6080 at every rv (commit 6ced63a). On the RTL of
section 7 the bench failed on them at one, two and three row units:

.. code-block:: text

   family change DCI to turbo, TB 138 (A 12, G 37) to TB 139 (A 6056, G 65534, rv 2, N_IR 1048576): 1124 idle cycles
   BENCH FAIL family_change_idle_cycles 1124 above the bound of 1000

Cause. Blocks below K = 6144 kept the read start written before the tile's
count was exact: the frontier past the first segment and a lead of three
cycles a word for the words still to come. The tile itself still counted
the rest of a group at 193 (386) bits a column, so below K = 6144 a
segment's last group was captured only when its emission reached it.

Repair, in two steps. First (commit 960df58) the tile counts the rest at R
(2R) bits a column less the null bits, exact at every K (specification
section 2.4), and the rate matcher reads every half of K = 3837 or more,
where a column has three or four chunks, as it reads K = 6144 (section
2.6). Below K = 3837 the old rule stays. That left the engine's own latency
at these sizes: a trace of its phase register showed the merge after the
pass at 50 cycles at K = 6080 against 2 at K = 6144, seven words merged one
read and write at a time, and a load 15 cycles longer. Second (commit
9b79c06) the merges overlap, with up to three reads in flight and each word
written back in the cycle its read returns, and the loader reads a segment
buffer's next batch while the buffer is written (section 2.4). The merge
takes 19 cycles at K = 6080 and the load 147, and every load is 20 cycles
shorter, K = 6144 included (section 5.3).

The figures are given in the table below, from ``make family-change-rows``
(the same at one, two and three row units) and ``make turbo-sweep`` at
seeds 1 to 162 with five threads.

==================================================  ========  ========  ========
Run                                                 6ced63a   960df58   9b79c06
==================================================  ========  ========  ========
DCI to turbo K = 6080, rv 2                         1,124     1,028     977
DCI to turbo K = 6080, rv 0                         1,029     1,028     977
DCI to turbo K = 6016, rv 2                         1,104     1,008     965
DCI to turbo K = 6144, every rv and N_IR            971       971       950
Back to back, worst change of the case              1,053     1,040     998
DCI to eight turbo code blocks, every rv and N_IR   1,973     1,973     1,952
``--latency``, blocks over 981 idle cycles          not held  54        0
``--latency``, K = 6144 blocks over 4 cycles late    0         0         0
``make turbo-sweep``, bubbled code-block runs       0         0         0
``ldpc_bg1_cycles``                                 291       291       291
==================================================  ========  ========  ========

The 6ced63a figures of the bench case are the case's at rv 2 and the same
case at rv 0. The sweep's idle bound (981, the bound less the 19 cycles that
a DCI adds) failed 960df58 with 54 blocks of K = 5952 to 6080 (at most
1,009). On 6ced63a the sweep was run before the bound existed, with the
figures of section 7. The bench case now meets the bound in every run,
back to back included, and the testbench holds every run of the case to it.

The cycle records of every case but ``ldpc_bg2``, ``nr_qm`` and ``polar``
were written again, and the turbo unit's capture record too, since both
steps move the turbo engine's timing. The LDPC records move only where a
turbo block shares the buffer port (``ldpc_bg1`` with a turbo block
behind), and ``ldpc_bg1_cycles`` stays at 291.

Not checked. The sweep is turbo traffic alone. The new logic (the product
of R with the column count, the compare of K with a constant, 26 merge and
loader flops) was synthesised with the engine alone, where its worst
register path kept +260.6 ps at SS without placement; run
``sixteenth_pass`` laid it out (section 9).

9. Layout of the repairs
========================

Run ``sixteenth_pass`` (runs/sixteenth_pass.rst) laid out the RTL of
commit 9b79c06 with every repair above, built the ECO revision on it and
ran both sign-off runs in one ``make signoff``. Both failed only hold at
FF, by 4.3 ps on one scan input, so the repaired RTL is not signed off
yet; every other check of both runs passed, the bench figures among them
(``ldpc_bg1_cycles`` 291, ``family_change_idle_cycles`` 977,
``output_bubble_cycles`` 0). The family change with a second block of
several code blocks is not met (``signoff/pending``).
