===========================
Mutant equivalence proofs
===========================

1. Runs
=======

Sign-off's mutant check of the release run left three mutants alive
(``mutants/mutants.csv`` of that run):

.. code-block:: text

   1,all,survived,,"rtl/ldpc_engine.sv:708: u_ldpc.op_d1[26] inverted in 'op_d1.valid && op_d1.unload_core', in the logic of u_ldpc.core_in_flight"
   19,all,survived,,"rtl/turbo_cbuf_runs.sv:85: u_rate_matcher.u_turbo_runs.listing stuck at 1 in 'if (step) begin', in the logic of u_rate_matcher.u_turbo_runs.listing"
   101,control,survived,,"rtl/turbo_engine.sv:1573: '!capture_tag_valid[0]' stuck at 1, in the logic of u_turbo.capture_synthetic"

Each of the first two was put to a sequential equivalence proof of the
original against the mutated unit, and the third was run in the turbo unit
testbench. The proofs are run by ``make -C tests/formal/mutants``, which calls
``tests/formal/mutants/mutant_proof.py`` once for each proof. The tools were
Yosys 0.69+post with its built-in ``read_slang``, SBY v0.68, ABC 1.01 (the
``yosys-abc`` of that Yosys), Z3 4.13.3 and Verilator 5.046. Every proof ran
on engine ``abc pdr`` with ``aigsmt z3``, so no Yices run decides anything,
with one solver thread each.

The table below gives the proofs and their results. Wall times are those
of SBY, and elaboration and miter building add 1 to 11 s.

==========================  =============  ==========  ==========  =====================  ===========
Proof                       Change         Flop bits   Shared      Result                 Wall time
==========================  =============  ==========  ==========  =====================  ===========
``rate_matcher_85``         mutant 19      5,770       5,717       PASS, frame 25         279 s
``rate_matcher_85``, again  mutant 19      5,770       5,717       time-out, frame 15     1,802 s
``ldpc_engine_708``         mutant 1       7,187       7,187       time-out, frame 36     5,402 s
``turbo_cbuf_runs_85``      mutant 19      53          0           FAIL, step 2           1 s
``ldpc_engine_fail``        fail-once      7,187       7,187       FAIL, step 0           6 s
``rate_matcher_fail``       fail-once      5,770       5,717       FAIL, step 0           11 s
==========================  =============  ==========  ==========  =====================  ===========

Flop bits are those of one copy, and shared bits are kept once (section 2).
PDR works on frame k only once no counterexample of fewer than k cycles
exists, so its deepest frame less one is a bound. The two rate-matcher runs
read the same model (the AIGER files have the same MD5 sum) with the same
engine. ABC's PDR, as SBY starts it, gives each of the two assertions a time
slice and starts a new pass when the slice runs out, so its course depends
on the machine's load, which was a load average of 11 to 13 during the
second run. Two more runs of 3,000 s each, one with the same engine and one
with ``&scorr`` ahead of PDR, timed out at frames 12 and 14 beside the LDPC
runs. The proof is therefore decided, but its run time is not reproducible,
and it is not fit for CI.

The long runs were started with a longer time-out than the ``.sby`` files
hold, and the fail-once proofs with the Makefile:

.. code-block:: text

   python3 tests/formal/mutants/mutant_proof.py --build DIR --timeout 5400 rate_matcher_85
   python3 tests/formal/mutants/mutant_proof.py --build DIR --timeout 5400 ldpc_engine_708
   make -C tests/formal/mutants BUILD=DIR rate_matcher_85
   make -C tests/formal/mutants -j2 BUILD=DIR fail-once

2. Model
========

Each proof copies ``rtl/`` into its build folder and makes a second copy in
which one exact statement text is replaced. The run stops if that text is
found other than once. The replacements stand for the sign-off's changes,
which act on one pin of one cell of Yosys' elaborated netlist. That netlist
(``mutants/rtl.json`` of the release run) was read to find the cell of each:

==================  ===================================  ==================================================
Mutant              Sign-off cell and pin                Text change in the copy
==================  ===================================  ==================================================
1                   ``$logic_and``, pin A                ``(op_d1.valid && ...`` to ``(!op_d1.valid && ...``
                    (``op_d1[26]``, the valid bit)
19                  ``$mux`` with S = ``step``, pin A    ``if (!step) listing <= 1'b1;`` before
                    (``listing``, the value held         ``if (step) begin``
                    without a step)
101                 ``$logic_not``, pin Y                ``!capture_tag_valid[0]`` to ``1'b1`` on its line
==================  ===================================  ==================================================

Both copies are elaborated alone with ``read_slang``, ``proc``, ``flatten``
and ``memory_map``, at the parameters of the build (two LDPC row units). The
netlist is then prepared in Python:

* A flop on a gated clock becomes a flop on the root clock that loads only
  while the gate's enable or test enable is high, which is the clock gate's
  function at the edge. Gates in series take the AND of their enables.
* The SRAM macros (``fakeram_256x64`` in the rate matcher) are cut out. Their
  read data is an input that both copies share, and their pins are outputs
  of the unit that are compared like its ports. A pass therefore holds for
  any read data, not only for the macro's. The wrappers around them (read
  register, clock gate) stay in the model.
* A part select past the end reads 0 in both copies (Yosys gives x). A
  read of an array past its last entry, and any other net without a
  driver, becomes an input that both copies share. x constants are 0 in
  both copies, as in the sign-off's own proof.

Yosys' ``miter -equiv`` joins the copies: same inputs, every output
compared in every cycle. Both copies start with every register at zero, the
start that the sign-off's mutant proofs use, and the inputs (reset, scan
enable and the macros' read data among them) are free in every cycle.

A register outside the mutated instance is kept once. The mutated copy reads
the original copy's register, and the next values that the two copies
compute for it are asserted equal in every cycle. In the first cycle in
which the two whole copies would hold different values in such a register,
that assertion fails, so a pass holds for the two whole copies. For mutant 1
every register is kept once, since the mutation is in logic between
registers. For mutant 19 the registers of ``u_turbo_runs`` are kept twice.
Without this step the solver had to find the equality of thousands of
register pairs itself. On the LDPC miter with both copies' registers kept
apart, ABC's ``&scorr`` merged 116 of 14,233 latches, and PDR after it
reached frame 16 in four minutes and was stopped. With the registers
assumed equal in every cycle instead of kept once, PDR reached frame 32 of
the LDPC miter in the 1,800 s time-out.

3. Mutant 19: ``rtl/turbo_cbuf_runs.sv`` 85
==========================================

At the ports of ``turbo_cbuf_runs`` the mutant is not equivalent. The proof
``turbo_cbuf_runs_85`` fails at step 2: after a cycle without a start the
mutated lister sets ``listing``, takes a step, and presents a run that the
original never lists.

.. code-block:: text

   SBY [turbo_cbuf_runs_85] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_13 at  step 2
   SBY [turbo_cbuf_runs_85] DONE (FAIL, rc=2)

Its smallest enclosing module is ``rate_matcher``, whose read issue takes a
run only while a turbo read is in progress and its final run is not taken.
The proof ``rate_matcher_85`` covers the whole rate matcher, with only the
four macros cut out, and ends PASS:

.. code-block:: text

   SBY [rate_matcher_85] engine_0: Proved output 0 in frame 25.
   SBY [rate_matcher_85] engine_0: Proved output 1 in frame 25.
   SBY [rate_matcher_85] engine_0: Status returned by engine: PASS
   SBY [rate_matcher_85] DONE (PASS, rc=0)

The mutant therefore changes no output of the rate matcher from a start of
zeros, under any inputs.

4. Mutant 1: ``rtl/ldpc_engine.sv`` 708
======================================

The LDPC proof is undecided. The mutation changes ``release_slot`` only in
``JOB_DRAIN`` with the queue empty, the solve idle and no write-back wanted,
and then only when ``op_d1`` holds a core unload that no later stage holds,
or when ``op_d1`` has its unload bit set and its valid bit low. Whether such
a state is reachable is what the proof has to decide, and PDR did not
decide it in these runs:

==========================================  ==========  ===================  =============
Run                                         Engine      Time                 Deepest frame
==========================================  ==========  ===================  =============
Registers kept once, two assertions         abc pdr     5,402 s, time-out    36
Registers kept once, two assertions         abc pdr -c  98 min, stopped      30
Registers assumed equal in every cycle      abc pdr     1,800 s, time-out    32
Registers kept apart, ``&scorr`` first      abc pdr     4 min, stopped       16
==========================================  ==========  ===================  =============

No counterexample was found, so the mutant changes no output of the LDPC
engine within 35 cycles from a start of zeros, under any inputs. It was
not proved beyond that bound, and the argument worked by hand in the
specification, section 8.1, was not checked by these runs either.

The first LDPC miter, which started both copies from the same arbitrary
state with a reset in the first cycle, failed at step 2 (section 7), which
is why all runs start from zeros.

5. Mutant 101: ``rtl/turbo_engine.sv`` 1573
==========================================

The mutant is not equivalent at the ports of the turbo engine. A block of
K = 384 fills exactly one slot row, so its tail bits lie in a segment with
no stored row, and the capture of that segment follows the last capture
read. The mutated engine captures that segment while the read is in tag
stage 0, one cycle earlier, and its output words come earlier. The data
was unchanged in every case run. The turbo unit testbench's sweep run with ``+stall=0
+grant_wait=0`` differed in one case of 188, K = 384, and a sweep of every
K up to 1,536 with 0 and 30 fillers differed only at K = 384.

The unit test now has a capture run (K = 352, 384 and 416, with 0 and 30
fillers and every redundancy version, no stalls) that holds each case's
first and last word to the cycle of ``tests/unit/turbo/capture_cycles.hex``,
written by ``make -C tests/unit/turbo capture-record``. ``make -C
tests/unit/turbo`` runs it and also ``capture-check``, which moves case 0's
record by one cycle and passes only when that case fails. On the RTL the run
gives 24 passed, and with the mutation applied to a copy of the RTL it gives
16 passed, 8 failed, every K = 384 case:

==========  ====  =======  ========================  ========================
Case        F     k0       Original first, last      Mutant first, last
==========  ====  =======  ========================  ========================
8           0     26       110, 240                  105, 229
9           0     338      119, 226                  119, 218
10          0     650      99, 221                   95, 214
11          0     962      129, 257                  129, 250
12          30    26       111, 244                  110, 233
13          30    338      119, 227                  119, 219
14          30    650      105, 222                  100, 215
15          30    962      134, 267                  134, 260
==========  ====  =======  ========================  ========================

Cycles are counted from the job's acceptance. The sign-off's mutant check
runs the top-level testbench only, so this mutant still survives there.

6. Fail-once
============

The same proofs were run on three non-equivalent changes, and each must end
FAIL (``make -C tests/formal/mutants fail-once``):

* ``turbo_cbuf_runs_85``, mutant 19 at the ports of ``turbo_cbuf_runs``
  (section 3).
* ``ldpc_engine_fail``, ``slot_free <= !release_slot``, with the LDPC
  proof's script. It fails at step 0 on the assertion of the registers kept
  once.
* ``rate_matcher_fail``, the sign-off's mutant 24 (``half_full[0]``
  inverted in ``busy``, which the bench catches), with the rate-matcher
  proof's script. It fails at step 0 on the comparison of the outputs.

The three took 1, 11 and 22 s with elaboration (``make -j2 fail-once``).

7. Not proved
=============

* The proofs start from zeros. Other power-up values of registers without a
  reset are not covered. A first LDPC miter that started both copies from
  the same arbitrary state with a reset in the first cycle failed at step 2:
  from a state in ``JOB_DRAIN`` with garbage in ``op_d1``, ``release_slot``
  and so ``activate`` differ in the reset cycle, the job and parity-solve
  registers without a reset load different values, and ``req_data`` differs
  while ``req_valid`` is low.
* The macros' read data is free, so the proofs hold for any macro, but they
  say nothing about the macros themselves.
* x values of the RTL (constants, part selects past the end) are 0 in
  both copies. Other choices that synthesis could make were not covered.
* Mutant 1 was run at two LDPC row units only.
* Mutant 101 has no proof. The unit test shows that it changes the turbo
  engine's output timing. Whether it moves an output beat of the whole
  encoder for some transport block was not run beyond the 22 bench runs of
  the specification, section 8.1.
