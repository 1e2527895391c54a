==================================================
Rate matcher and front-end parameters at 1 GHz
==================================================

1. Runs
=======

The placed design of main commit c7528e9 missed setup at SS in the rate
matcher and in the front end's parameter sequencer, although every register
path of both units had more than 250 ps of slack when the unit was
synthesised alone (``make unit-timing``). The misses came from wire, fanout
buffers and from structures that flat synthesis built differently.

Four placements were made on the RTL of this record with ``make place
FLOW_THREADS=4`` (flat synthesis, timing-driven global placement and the
flow's repair at placement). Each was read on ``3_place.odb`` with placement
parasitics, ideal clocks, SS, a period of 1,000 ps and 30 ps of uncertainty,
by a short OpenSTA script that is not part of the repository and gives the
worst slack for each pair of start and end register groups. The figures of
c7528e9 were read the same way on ``3_4_place_resized.odb``, before the last
repair at placement, with eight flow threads. The second placement was also
read on ``3_4_place_resized.odb`` and gave the same misses as on
``3_place.odb`` within 6 ps. Unit figures are from ``make unit-timing``
with ``UNIT_SLACK=400``.

The table below lists the runs.

==========  ===============================  ================================
Placement   RTL commit                       Rate-matcher and front-end misses
==========  ===============================  ================================
1           d68c490                          eight groups, worst -86.8 ps
2           1c2e849                          three groups, worst -141.0 ps
3           01c1c22                          two groups, worst -51.3 ps
4           37f200a                          one group, worst -58.9 ps
==========  ===============================  ================================

2. Cause
========

On c7528e9 a word write of the turbo fill was refused while a run of the
same half had the port. The refusal waited for the run's room, a 10-bit
subtraction of the run read in the last cycle, and then drove the enables
of the 136 write-data and address flops of the fill packer through
BUFx10 and BUFx6f chains (-131.6 ps). The setup took its job through the
half select, so ``setup_half`` drove about 100 multiplexers and the filler
start followed through a subtraction, a compare and a select (-127.5 ps).

The first placement removed those two but showed paths that had passed
before. The prepare stage of the read issue chained three compares and
selects from the candidate pointer::

   u_rate_matcher.u_issue.cand_position[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   96.4
   _254129_/Y (AOI221x1_ASAP7_75t_L)                                           334.2
   _254154_/Y (NOR2x1_ASAP7_75t_L)                                             697.3
   u_rate_matcher.u_issue.part_length[3]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)    1021.7
   -86.8   slack (VIOLATED)

The consume of the row buffers fed a 4-bit decrement of the target word
before the decode that selects 2,560 lane bits (-29.9 ps), the slice
handshake of the fill packer stood at the end of the LDPC column data path
(-49.7 ps), and the LTE excess in the front end came from the block count through
B' and a subtraction in the cycle that shifts it (-54.3 ps).

In the second placement synthesis built the 24-bit accumulation of the
front end's multiplier as a ripple of MAJx2 cells::

   u_front_end.u_params.multiply_addend[0]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)   65.8
   _232026_/Y (MAJx2_ASAP7_75t_L)                                                921.8
   u_front_end.u_params.product[23]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)         1083.2
   -141.0   slack (VIOLATED)

The start of each read row compared its index with the filler start and then
selected the row's distance through one shared subtractor, with the compare
buffered to 44 loads (-41.7 ps).

3. Fix
======

Every change keeps the cycle behaviour. The unit tests of both units give
the same cycle counts as before on every case, and the bench figures are
unchanged.

* The word write is refused from the pending run without the room term. An
  urgent row has at least 320 bits of room and a run in flight takes at most
  255, so the run always requests then (commit 8680489).
* The filler bounds are registered before the cut at Ncb, which is made in
  the next setup state (8680489).
* The run count of a turbo read is formed for both outcomes of the room
  compare beside the compare (8680489), and the length register of the
  last run is zero when no run was read, so that no select stands before
  the room subtraction (4901a61).
* The setup reads its own copy of the job, taken from the pending half as it
  starts, so ``setup_half`` is gone (4901a61).
* The prepare stage makes the three compares of each bound side by side
  (4901a61).
* The fill stage loads every cycle on the gated clock and is read only under
  its valid flag (4901a61).
* The row lanes merge the segment before the drop, which then shifts the
  merged word, so the consume only selects a lane's next value (4901a61).
* Whether a row start lies above the fillers is registered with the start
  index, with the next one found from the sum (ba7f01e).
* In the front end, K of a polar block is read from the registered B, the
  symbols per layer and polar E are registered at decode, B' is a register,
  TBS_LBRM is read from ``n_ir``, and the multiplier shifts its partial
  product under a held 16-bit operand (d68c490, 1c2e849, 01c1c22). The
  middle of the lifting-size search is a register (a5cd0ce), and so is the
  dividend of the block sizes, ceil(B / C) for NR and ceil(B' / C) for LTE
  (37f200a).

4. Results
==========

The table below gives the worst slack of each group that missed on c7528e9
or in one of the placements, placed and with the unit alone. A dash in the
unit columns means no path of the group under 400 ps.

=====================================  ========  ======  ======  ======  ======  ======  ======
Group (start -> end)                   c7528e9   Pl. 1   Pl. 2   Pl. 3   Pl. 4   Unit    Unit
                                                                                 before  after
=====================================  ========  ======  ======  ======  ======  ======  ======
u_issue -> u_fill                      -131.6    > 20    268.6   127.4   212.8   -       -
half_job or setup_fields -> u_setup    -127.5    > 20    124.5   117.1   106.2   -       -
setup_half -> u_setup                  -30.6     -82.2   gone    gone    gone    -       gone
u_rows -> u_rows                       -43.7     12.5    35.0    42.4    38.4    -       -
u_turbo_runs -> u_issue                -36.6     > 20    102.5   65.9    46.5    -       -
u_issue -> u_issue                     -29.7     -86.8   -41.7   -18.7   -2.7    273.3   347.0
u_issue -> turbo_layout                -27.3     > 20    368.4   276.2   364.7   -       -
u_issue -> u_turbo.written             -20.0     > 20    402.9   319.0   483.1   -       -
u_issue -> u_turbo_runs                > -0.4    -37.4   118.6   73.7    50.9    -       -
u_out -> u_rows                        > -0.4    -29.9   60.7    128.0   137.0   -       -
u_ldpc.u_column_fifo -> u_fill         > -0.4    -49.7   60.2    107.0   43.5    -       -
dq_word0 -> u_params                   -46.8     -4.1    -32.7   197.1   244.4   port    port
dq_word1 -> u_params                   > -15.7   -27.2   485.2   456.9   447.8   port    port
u_params -> u_params                   -38.3     -54.3   -141.0  -51.3   -58.9   333.2   361.9
=====================================  ========  ======  ======  ======  ======  ======  ======

The unit columns are commit f0f541a (the RTL of c7528e9) and the last commit
of each unit, ba7f01e for the rate matcher and 37f200a for the front end.
With the unit alone the worst register path of the rate matcher went from
254.0 ps (``u_setup.divisor`` to ``u_setup.step``) to 347.0 ps, and that of
the front end from 308.4 ps (``u_stream.beat_index``) to 312.7 ps (the same group). The
descriptor words are ports of the front end there, with 500 ps of input
delay, so those groups are not judged alone. Groups that no change touched
move by up to 80 ps between syntheses of the unit: on commit 01c1c22 the
lifting-size search of the front end had 228.6 ps, and it has more than
400 ps since its middle is kept in a register (commit a5cd0ce).

Flat synthesis (``scripts/synth_counts.py``) gave 150,384 logic cells and
29,600 flops on commit 37f200a (150,754 and 29,575 on 01c1c22), against
151,569 logic cells on c7528e9.
The changes add about 140 flops (the setup's copy of the job, B', the
dividend and the registered bounds), and ABC's spread between equivalent
netlists is larger than the logic they add.
The bench (``signoff run signoff/channel_encoder.toml --only design,bench``)
gives ``family_change_idle_cycles`` 970, ``ldpc_bg1_cycles`` 290 and
``output_bubble_cycles`` 0, as before, with every family-change pair as in
the specification's section 9.1. ``make reset-x`` passes 11 of 11.

5. Not done
===========

* The front end's parameter sequencer still misses by 58.9 ps on placement
  4 (commit 37f200a). The path is not B' but the select of the minuend of
  the LTE excess: the block count is decoded to ``single_block``, which
  selects K+ or the product ahead of a 22-bit subtraction and the shift into
  ``blocks_minus``. Registering the excess in the split state, which always
  comes first, is the next step. It was not made, because no placement was
  left to confirm it.
* The read issue's worst group is -2.7 ps on placement 4 and was -18.7 ps on
  placement 3, on the same RTL. The front end's stream unit, which was not
  changed, shows -14.4 ps on placement 4. Groups move by up to 30 ps between
  placements of equivalent netlists.
* The placements use four flow threads and ``3_place.odb``, while the
  figures of c7528e9 are from eight threads and ``3_4_place_resized.odb``.
  The second placement, read at both points, differed by at most 6 ps in
  these groups.
* Not run: the clock tree, routing and the sign-off timing, the sign-off
  ``rtl`` check that pairs the new and removed registers (``setup_fields``,
  ``init_upper``, ``wrap_bound``, ``b_prime``, ``ceil_dividend``,
  ``per_symbol``, ``polar_e``, ``multiply_held``, ``search_middle``, with
  ``setup_half`` and ``multiply_addend`` gone), equivalence, coverage and
  mutants.
* The turbo engine's groups are unchanged by this work and still miss by up
  to 223.5 ps on placement 4.
