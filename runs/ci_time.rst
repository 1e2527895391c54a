=======
CI time
=======

1. Runs
=======

CI was reported to take 31 to 40 minutes against an aim of 20. Each run below
started from a fresh clone of the commit named, with an empty ``HOME``, and
was held to three cores of the build machine by ``taskset``. The machine ran
other layout jobs at the same time, so every time below is longer than CI
would see alone, and only times taken under the same limit are compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Load average
   * - ``before``
     - 7ce2543
     - the steps of the old ``.ci/run`` one after another, each under
       ``/usr/bin/time``, placement with ``FLOW_THREADS=3``
     - 2.2 at the start, not sampled later
   * - ``lanes``
     - 2a73605
     - ``CI_THREADS=3 .ci/run`` under ``/usr/bin/time``
     - 8.1 to 22.4, median 16.1
   * - ``final``
     - 4c8dafe
     - ``CI_THREADS=3 .ci/run`` under ``/usr/bin/time``
     - 9.4 to 17.9, median 15.3

The early sign-off run used three cores in all three runs and took 5:23 in
``before`` against 7:13 and 6:50 later, so the later runs met a busier
machine and their gains are understated.

2. Where the time went
======================

The old ``.ci/run`` ran its steps one after another. The table below gives
run ``before`` step by step, with the flow split by its logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall (m:s)
     - CPU (s)
   * - ``model-test``, ``cases-check``, pip
     - 0:14
     - 15
   * - ``unit-test``
     - 2:48
     - 282
   * - ``reset-x``
     - 0:23
     - 23
   * - ``signoff-function``
     - 15:40
     - 2,504
   * - ``ci-flow``: synthesis
     - 8:02
     - 506
   * - ``ci-flow``: outline and floorplan to power grid
     - 0:53
     - 67
   * - ``ci-flow``: global placement
     - 11:13
     - 971
   * - ``ci-flow``: checks, functional then shift
     - 1:27
     - 122
   * - ``signoff-early``
     - 5:23
     - 480
   * - ``check-floorplan``
     - 0:15
     - 15
   * - total
     - 46:34
     - 4,987

Inside ``signoff-function`` the tool runs its checks side by side, so their
times overlap. The mutants decide its length.

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 938 s

Synthesis is one Yosys run on the flat design, and half of it is one ABC
mapping on one core.

.. code-block:: text

   Time spent: 49% 1x abc (236 sec), 19% 215x opt_expr (95 sec), ...

Global placement is timing- and routability-driven, and extra threads barely
help it. It took 626 s on three threads in ``before`` and 670 s and 613 s on
one thread in the later runs, with the same database each time (the flow's
own summary gives the same checksum, ``5ffe8d7442e3cc69d5bd``, and the logs
differ only in times and thread count). The early sign-off run first times
six timing runs (two modes at three corners), as many at once as it has cores,
and then audits the two modes one after the other, which took 3.5 to 4.1
minutes of its length in every run. Nothing was done twice. Synthesis ran once, the placement
targets found their inputs up to date, and each testbench was compiled once
for each parameter set that it runs.

3. Changes
==========

The flow (synthesis to global placement) and the function checks share no
input, so ``.ci/run`` now runs them as two lanes side by side. The flow lane
runs ``make ci-place`` and then ``signoff-early``. The function lane runs
``model-test``, ``cases-check``, ``unit-test``, ``reset-x`` and
``signoff-function``, then waits for the placement and runs ``ci-checks``
and ``check-floorplan``. ``CI_THREADS`` (14 by default) is split between
them. The flow lane gets ``CI_THREADS / 7`` threads, one or two, since
placement does not use more, and the function lane gets the rest, passed to
the unit testbenches' compiles and to ``signoff -j``. The early run keeps
the tool's default core count, which its six timing runs bound.

Each step writes its own log, which is printed whole with the step's status
and time when the step ends, under a lock so that the lanes do not
interleave. The run ends with a summary of every step, and a step that
failed, or never wrote its status, fails CI. The steps after the placement
run even when the placement failed, as before, and then fail on the missing
database.

``ci-flow`` is now ``ci-place`` followed by ``ci-checks``, which runs the
functional and shift checks in two OpenROAD runs at once (87 s to 46 s on a
placed database) with ``make -k`` so that one failure does not stop the
other. A deliberately broken shift SDC (one unmatched port) failed the shift
check and the target while the functional check still ran and passed.
``ci-checks`` has no prerequisite, so that CI never starts a second
placement after a failed one. ``unit-test`` now runs every unit and fails at
the end if any failed, where it used to stop at the first. With a unit that
does not exist it reported one of two units failed and exited with status 2.
``signoff-function`` writes to ``build/signoff/channel_encoder.function``,
so that it no longer empties the whole sign-off run's folder.

No check, bench run, mutant, case or coverage item was dropped, and no bound
changed. The function checks gave the same figures and the same eight
surviving mutants (three of 30 over all modules, five of 20 in control
logic) at two cores as at three.

4. Results
==========

The table below compares the runs step by step. In the lanes the step times
overlap, and the total is the wall time of the whole ``.ci/run``.

.. list-table::
   :header-rows: 1

   * - Step
     - ``before`` (m:s)
     - ``lanes`` (m:s)
     - ``final`` (m:s)
   * - ``model-test``, ``cases-check``
     - 0:13
     - 0:14
     - 0:19
   * - ``unit-test``
     - 2:48
     - 2:53
     - 3:48
   * - ``reset-x``
     - 0:23
     - 0:19
     - 0:27
   * - ``signoff-function``
     - 15:40 (3 cores)
     - 24:23 (2 cores)
     - 23:39 (2 cores)
   * - ``ci-place`` (``ci-flow`` before)
     - 20:24
     - 21:36
     - 21:24
   * - ``ci-checks``
     - 1:27
     - 0:52
     - 0:54
   * - ``signoff-early``
     - 5:23
     - 7:13
     - 6:50
   * - ``check-floorplan``
     - 0:15
     - 0:17
     - 0:17
   * - whole run
     - 46:34
     - 29:00
     - 29:27
   * - CPU of the whole run (s)
     - 4,987
     - 4,765
     - 4,804

On three cores the run fell from 46.6 to 29.5 minutes, and the two lanes
ended within 15 s of each other (flow 28:14, function 28:13 before its last
two checks).

5. Open
=======

CI was not run with its default 14 threads, because the measurements were
held to three cores. From the steps above, the flow lane would still take
about 25 to 27 minutes at this load (placement about 21, early run about 4.5
with six timing runs at once), while the function lane would need about 8 on
12 threads. The same steps one after another on 15 cores come to about 35
minutes, which matches the 31 to 40 reported. These two figures are
estimates, not runs.

The aim of 20 minutes was therefore not reached then. What was left is one chain of
mostly single-threaded work (synthesis with its single ABC mapping, global
placement, and the early run's two audits), which the CI scripts cannot
shorten without changing the flow's settings or the checks themselves.

6. Placement for CI
===================

Global placement was the longest step of the flow lane (11 to 21 minutes).
CI places only to judge the floorplan, the constraints, the taps and the
chains (``ci-checks``, ``signoff run --early``, ``check-floorplan``), and
none of them rests on where timing or congestion move a cell. ``make
ci-place`` therefore places without the timing- and routability-driven
modes. On the synthesised netlist of commit c7528e9 that placement took
100 s on two threads against about 11 minutes, and the early sign-off run
and both modes of ``ci-checks`` passed on it.

Two faults showed up on that placement, and both were fixed in the flow and
the check rather than in CI. Five cells lay in the ECO corridor, whose
blockage is soft and so unseen by global placement: a step after global
placement now moves such cells west of the corridor, as it does for the
notch (``flow/notch_cleanup.tcl``). And ``scripts/check_floorplan.py`` took
5 min 53 s, because without timing-driven buffering the scan enable is one
net of 30,000 pins, which the check read again for each flop while it traced
that flop's enable to its port. It now keeps each net's port once found and
takes 5 s, with the same 22 results, and a copy with one flop's enable cut
off still fails the scan-enable check.

The table below gives the runs of ``.ci/run`` from a clean clone with an
empty ``HOME`` after these changes. Run ``ci1`` was held to
``CI_THREADS=6`` on a machine running a layout and two other jobs, and ran
before the cache in the floorplan check.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ci1``, commit 35cbd57 (m:s)
     - ``ci2``, commit f89af0e (m:s)
   * - ``model-test``, ``cases-check``
     - 0:14
     - 0:17
   * - ``unit-test``
     - 1:56
     - 2:02
   * - ``reset-x``
     - 0:23
     - 0:23
   * - ``signoff-function``
     - 11:45 (5 threads)
     - 7:37 (12 threads)
   * - ``ci-place``
     - 13:05
     - 15:04
   * - ``ci-checks``
     - 0:52
     - 0:59
   * - ``signoff-early``
     - 2:44
     - 3:18
   * - ``check-floorplan``
     - 5:40
     - 0:05
   * - whole run
     - 20:58
     - 18:24

Run ``ci2`` used the default 14 threads while one single-threaded layout
job ran beside it. Inside ``ci-place`` synthesis took 10:15, the floorplan
steps about 1:30 and global placement 2:41. Both lanes now end within a
minute of each other, and the run stays under the aim of 20 minutes. No
check, bench run, mutant or coverage item was dropped. Synthesis, one Yosys
run with one ABC mapping, is now the longest single step.

7. Run on commit dccb07d
========================

``.ci/run`` from a clean clone of commit dccb07d with an empty ``HOME`` and
``CI_THREADS=4`` (one flow thread, three function threads), while a detailed
route at eight threads and sign-off runs used the rest of the machine:

.. code-block:: text

   model-test         passed  0:15
   cases-check        passed  0:04
   unit-test          passed  2:50
   reset-x            passed  0:29
   signoff-function   passed  15:14
   ci-place           passed  15:24
   ci-checks          passed  1:12
   signoff-early      passed  3:39
   check-floorplan    passed  0:06
   9 passed, 0 failed in 20:12

The run before it, on commit 2f65e69, failed ``check-floorplan`` and
``ci-checks``: the code-block buffer banks stood 24 nm above the core edge.
Commit dccb07d moved them inside, and the macro step now stops on a macro
outside the core.

On commit 065b990, which cuts the rows across the channel between two
code-block buffer columns, a clean clone with an empty ``HOME`` and
``CI_THREADS=4`` beside a sign-off run and an ECO trial on the same machine
gave:

.. code-block:: text

   model-test         passed  0:14
   cases-check        passed  0:04
   unit-test          passed  2:45
   reset-x            passed  0:29
   signoff-function   passed  14:05
   ci-place           passed  14:39
   ci-checks          passed  1:05
   signoff-early      passed  3:21
   check-floorplan    passed  0:07
   9 passed, 0 failed in 18:51

On commits bdca05e and 9f33d1e, again from a clean clone with an empty
``HOME`` and ``CI_THREADS=4``, the first beside the routed-database repair
at 8 threads and the second beside the ECO revision's route and a sign-off
release run:

.. code-block:: text

   step               bdca05e  9f33d1e
   model-test         0:12     0:11
   cases-check        0:02     0:03
   unit-test          1:59     1:52
   reset-x            0:20     0:17
   signoff-function   14:07    12:42
   ci-place           12:34    10:48
   ci-checks          0:58     0:41
   signoff-early      2:38     2:26
   check-floorplan    0:06     0:04
   total              17:46    15:51   (9 passed, 0 failed each)

On commits 8cf0f07 and 17693cd, from a clean clone with an empty ``HOME``
and ``CI_THREADS=4``, the first beside a routed-database repair round at 8
threads and the second alone:

.. code-block:: text

   step               17693cd
   model-test         0:10
   cases-check        0:03
   unit-test          1:49
   reset-x            0:17
   signoff-function   10:36
   ci-place           9:48
   ci-checks          0:42
   signoff-early      2:02
   check-floorplan    0:04
   total              13:42   (9 passed, 0 failed)

The run on 8cf0f07 passed 9 of 9 in 14:11; its step times were not kept.

Commit 0e8683f added the step ``cycle-record-check`` (the bench's cycle
records and their fail-once test). On commit 0e8683f, from a clean clone
with an empty ``HOME`` and ``CI_THREADS=2``, beside the two ``--release``
runs at 7 cores each, CI passed 10 of 10 in 38:38. On commit 68480ba, from
a clean clone with an empty ``HOME`` and ``CI_THREADS=4``, alone on the
machine:

.. code-block:: text

   step                 68480ba
   model-test           0:11
   cases-check          0:02
   cycle-record-check   0:22
   unit-test            1:42
   reset-x              0:18
   signoff-function     9:58
   ci-place             9:16
   ci-checks            0:42
   signoff-early        2:02
   check-floorplan      0:04
   total                13:20   (10 passed, 0 failed)

Commit d4b2f0a runs synthesis and the floorplan as content-stamped stages
(``scripts/stage.py``) and adds the turbo unit bench's index and capture
checks. From a clean clone with an empty ``HOME`` and ``CI_THREADS=4``,
beside a whole sign-off run at 10 cores:

.. code-block:: text

   step                 d4b2f0a
   model-test           0:10
   cases-check          0:02
   cycle-record-check   0:26
   unit-test            1:44
   reset-x              0:18
   signoff-function     10:20
   ci-place             9:36   (synthesis stage 6:48)
   ci-checks            0:42
   signoff-early        2:10
   check-floorplan      0:04
   total                13:47   (10 passed, 0 failed)

Commit a943157 (the tree step's port registers, the routed repair's port
hold floor, stage stamps with peak memory). From a clean clone with an
empty ``HOME`` and ``CI_THREADS=3``, beside the tree step of ``make
signoff`` at 12 threads (run ``eighth_pass``):

.. code-block:: text

   step                 a943157
   model-test           0:11
   cases-check          0:02
   cycle-record-check   0:33
   unit-test            2:08
   reset-x              0:18
   signoff-function     13:42
   ci-place             9:42
   ci-checks            0:42
   signoff-early        2:04
   check-floorplan      0:04
   total                17:41   (10 passed, 0 failed)

Commit 2a1dab3, the same way with ``CI_THREADS=4``, beside the trial's
final stage and a sign-off run at 8 cores: 13 min 31 s, 10 of 10 passed.

Commits 2175f33, 7fcfda9 and 9c48e8f, each from a clean clone with an empty
``HOME``:

.. code-block:: text

   commit    CI_THREADS  beside                                        total
   2175f33   3           make signoff of 2175f33, stopped in placement 13:39   (10 passed, 0 failed)
   7fcfda9   3           synthesis and placement of run tenth_pass      17:56   (10 passed, 0 failed)
   9c48e8f   3           the ECO build of run tenth_pass               17:26   (10 passed, 0 failed)
   afc62df   4           nothing (the machine idle)                    13:57   (10 passed, 0 failed)
   d5d99f0   4           nothing (the machine idle)                    13:54   (10 passed, 0 failed)
   86f6a36   3           synthesis to tree step of twelfth_pass        27:21   (10 passed, 0 failed)
   5a639d2   3           tree step of run twelfth_pass                 27:01   (10 passed, 0 failed)
   7c272ec   3           detailed route of run thirteenth_pass         32:01   (10 passed, 0 failed)
   5f5e19e   3           run fourteenth_pass's tree step and a trial   31:40   (11 passed, 0 failed)
   06ab6f2   6           run fourteenth_pass's sign-off, placement     29:04   (10 passed, 1 failed)
   baa6b64   3           tree step and global route of fifteenth_pass  28:59   (11 passed, 0 failed)
   2e089e0   3           synthesis to placement of two layout runs     16:11   (9 passed, 3 failed)
   bef498c   3           placement and tree step of sixteenth_pass     25:03   (12 passed, 0 failed)
   a5fce87   3           layout figures of sixteenth_pass's revisions  23:30   (12 passed, 0 failed)

The two runs of the repaired RTL took about twice as long as the runs
before, with the layout run beside them on 12 threads of the 15.
signoff-function took 19:18 and 18:28, against 13:42 on commit a943157.

Commit 7c272ec ran on a replaced machine of the same kind (15 cores of an
Intel Xeon at 2.00 GHz), beside the detailed route of run
``thirteenth_pass`` on 12 threads: ci-place 24:30 and signoff-function
20:36 of the 32:01.

Commit 5f5e19e adds the step bubble-rows (1:59), which builds the bench at
one and three row units. It ran beside the placement and tree step of run
``fourteenth_pass`` and a routed-database repair trial on the database of
run ``thirteenth_pass``, each at 12 threads: signoff-function 20:11 and
ci-place 20:05 of the 31:40.

Commit 06ab6f2 failed signoff-early: its shift constraints timed
``scan_en`` against both clocks with false paths between them, which the
early run's constrained and exceptions checks rejected (runs/fourteenth_pass.rst,
section 5). Commit baa6b64 carries the bound that replaced them, and passed
every step, signoff-function in 19:25 and ci-place in 18:38.

Commit 2e089e0 adds the step family-change-rows (0:56) and failed three
steps on its RTL, whose bench case ``family_change`` idled 1,028 cycles
against the bound (cycle-record-check, family-change-rows and
signoff-function, the last with its coverage and mutant runs stopped by the
failing bench run). Commit bef498c carries the RTL that meets the bound and
passed every step, signoff-function in 17:33 and ci-place in 13:10.

