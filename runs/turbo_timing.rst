=================================
Turbo engine setup at 1 GHz
=================================

1. Cause
========

The placed design of commit c7528e9 (``make place FLOW_THREADS=8``, flat
synthesis, timing-driven placement) missed setup at SS by up to 392.9 ps,
with 4,391 failing endpoints, before the flow's last repair at placement.
Most of them were in the turbo engine, whose redesign for the family-change
figure had not been placed before. Its worst groups by start and end
register are given in the table of section 4.2. The engine synthesised alone
(``make unit-timing UNIT=turbo_engine``, SS, no wires, on commit f0f541a,
whose RTL is that of c7528e9) showed the same paths, already short of the
+250 ps that placement takes from them.

The column count of the tile was formed from the permuted column index, the
dummies and the chunk, then compared with the segment's budget, and the
result chose the turn of the packer's rotator in the same cycle. The worst
path of the unit ran 33 gates from ``dummies`` to the budget register::

   dummies[4]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)          82.0    82.0
   _51367_/Y (BUFx6f_ASAP7_75t_SL)                       25.0   376.3
   _51685_/Y (AOI221x1_ASAP7_75t_SL)                     38.8   627.1
   _67689_/Y (BUFx2_ASAP7_75t_SL)                        42.8  1004.9
   tile_budget[13]$_DFFE_PP_/D                                1043.5
   -92.9   slack (VIOLATED)

The other groups had the same form: a window search on the segment index
ahead of the 384-bit correction of the capture data, the sum of a 64-bit read
shifted by its bit offset into the seven class sums, three limits of the
layout chained in one cycle, and the window select of the merge ahead of the
word register.

2. Fix
======

Each path was cut where a value could be formed a cycle early, or by one
register in the data path. Every change is listed in section 9.1 of the
specification with this reason.

* A register between the tile and the packer takes each chunk with its count
  and flags, so that the read-out and the rotator have a cycle each. It adds
  one cycle to every segment.
* The column geometry (counts of the four chunks, null rows, tail flags) is
  registered from ``tile_column``, which is stable for at least a cycle before
  ``TILE_EMIT``. The budget is compared once, by one subtraction.
* The read-out column and chunk go to the tile as registered one-hot selects,
  and each slot's capture lane as a registered index.
* The correction pattern of each bank is formed from the first tag stage, so
  that only the 384-bit XOR follows the read.
* The class sums are added a cycle after their read returns, with the limit
  and the first class registered from the first tag stage. The load's word
  select is decoded from the same stage.
* The layout works out one segment's words a cycle, and its registers take no
  reset, which keeps the reset's fanout off their enables
  (``reset_out -> search_position``, -29.9 ps placed).
* The word completion of each window is registered from the delay line's
  earlier tap, and each window keeps its slot row and bank as it goes, in
  place of a divide by three after the select.
* The merge registers its address when it chooses the window, and its
  correction patterns, bank and masks in the cycle after.

The second commit followed the placement of the first. Its placement, before
the last repair, showed the held column, the stagger of the delay line and the
capture lanes as the worst turbo groups::

   u_turbo.held_column[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   94.7    94.7
   place21414/Y (BUFx10_ASAP7_75t_L)                         138.6   506.6
   place21413/Y (BUFx5_ASAP7_75t_L)                          105.5   612.1
   _185802_/Y (OAI21x1_ASAP7_75t_L)                           28.5  1011.3
   -67.4   slack (VIOLATED)

The start point ``window_start[7][0]`` of the placed reports is taken to be
the stagger register, which synthesis can merge with it since both load bit 0
of the window length. The netlist's names do not show this, but the group
was gone once the word completion no longer waited on the stagger select.

3. Runs
=======

The unit was synthesised alone with ``make unit-timing UNIT=turbo_engine
FLOW_THREADS=2`` (flow/unit_timing.tcl), and the whole design was placed with
``make place FLOW_THREADS=3`` into a build folder of its own for each commit.
The placed groups were listed from ``3_place.odb`` and
``3_4_place_resized.odb`` with ``estimate_parasitics -placement`` (SS, ideal
clocks, 30 ps uncertainty) by worst slack for each start and end register
group. The flat count is from ``scripts/synth_counts.py``. The placement
log's own ``worst slack max -108.33`` (b6b443a) is that of the output-stream
port step, which repairs against budgets of 800 ps and then sets them back,
and is not a figure of the specification's constraints.

4. Results
==========

4.1 Unit alone
--------------

The table below gives the worst slack of the engine's register groups in
``make unit-timing``. A group that is not listed under its bar is shown as
above it. The bar was 250 ps for the first two commits and 400 ps for the
last.

=============================================  ==========  ==========  ==========
Group (start -> end)                           f0f541a     0f8acf2     b6b443a
=============================================  ==========  ==========  ==========
capture_tag_segment -> u_tile bits             -158.5      above 250   above 400
dummies -> u_packer (word_data, held gates)    -113.4      above 250   above 400
dummies -> tile_budget                         -92.9       above 250   above 400
stored_bits -> words                           -52.8       above 250   above 400
tile_column -> word_register                   -50.8       above 250   above 400
tile_column -> capture_issue_segment           -28.1       above 250   above 400
merge_window -> word_register                  -15.3       above 250   above 400
tile_column -> u_packer slot_data              +7.1        above 250   above 400
window_start -> req_bank                       +121.2      above 250   above 400
capture_tag_segment -> capture_turned          (new)       +294.4      +307.1
layout_segment -> words                        (new)       +300.5      +311.1
tile_column -> pack_data                       (new)       +337.0      above 400
Worst register-to-register group               -113.4      +294.4      +307.1
rd_data -> class_sum, class_pending (port)     -352.8      -85.6       -101.2
=============================================  ==========  ==========  ==========

Every register-to-register group of the engine is above +250 ps at both
commits. The groups under +250 ps that remain start at the ports
(``rd_data``, ``req_ready``, ``word_ready``, ``rd_valid`` and ``rst``),
which carry 500 ps of input delay there. Port ``rst -> capture_returned`` at
+140.1 ps is the worst of the reset.

4.2 Placed design
-----------------

The table below gives the worst slack of the turbo groups on the placed
database, before the last repair at placement (``3_4_place_resized.odb``)
and after it (``3_place.odb``). The figures of c7528e9 are those of the main
checkout's placement, read before the last repair. A group that the reports
do not list is shown as above its bar: 0 ps for c7528e9 and 50 ps for the
new commits.

==========================================  =======  ========  ========  ========  ========
Group (start -> end)                        c7528e9  0f8acf2   0f8acf2   b6b443a   b6b443a
                                            before   before    after     before    after
==========================================  =======  ========  ========  ========  ========
tile_column -> u_packer (slot_data)         -392.9   above 50  above 50  above 50  above 50
tile_column -> word_register                -382.0   above 50  above 50  above 50  above 50
capture_tag_segment -> u_tile (bits)        -361.0   above 50  above 50  above 50  above 50
tile_column -> tile control registers       -278.2   above 50  above 50  above 50  above 50
load_tag_bit -> class_sum, class_pending    -144.8   +12.2     +41.6     above 50  above 50
window_start -> req_bank                    -36.0    above 50  above 50  above 50  above 50
segment_size -> words                       -30.6    above 50  above 50  above 50  above 50
reset_out -> search_position                -29.9    above 50  above 50  above 50  above 50
held_column -> pack_data                    (new)    -67.4     +20.3     above 50  above 50
tile_column -> pack_data                    (new)    -27.3     +10.8     above 50  above 50
window_start -> word_register               above 0  -23.6     +5.3      above 50  above 50
window_start -> u_packer                    above 0  -18.9     +3.3      above 50  above 50
dummies -> u_tile                           above 0  -22.3     +7.5      above 50  above 50
load_tag_bit -> g_segment_buffer            above 0  -4.4      +17.2     above 50  above 50
store_column -> u_tile                      above 0  -0.4      +3.7      above 50  above 50
capture_tag_segment -> capture_turned       (new)    +9.2      -1.2      +34.5     +31.3
slot_rows_used -> u_tile                    above 0  +9.8      +11.7     +41.4     +36.0
merge_onehot -> word_register, u_packer     (new)    above 50  above 50  +18.9     +21.0
word_complete -> word_register, u_packer    (new)    (new)     (new)     +23.5     +28.3
u_rate_matcher.u_rows -> u_turbo.u_packer   above 0  +2.0      -6.6      above 50  above 50
Worst slack of the design                   -392.9   -67.4     -6.6      +18.9     +21.0
Failing endpoints of the design             4,391    392       13        0         0
==========================================  =======  ========  ========  ========  ========

Both placements of b6b443a pass setup at every endpoint, with 21.0 ps of
worst slack after the repair. The rate-matcher groups of the c7528e9 table
(down to -131.6 ps) did not fail in either placement, although the rate
matcher's RTL is that of c7528e9. They are not shown as closed here, since a
placement with another turbo engine is a different placement.

4.3 Function and size
---------------------

The turbo unit bench passed 416 of 416 runs, and ``make reset-x`` 11 of 11,
at both commits. The top bench
(``signoff run signoff/channel_encoder.toml --only design,bench``) passed
16 of 16 at both, with ``ldpc_bg1_cycles`` 290, ``output_bubble_cycles`` 0
and ``family_change_idle_cycles`` 971. The same bench on f0f541a gave 970,
so the packer's input register costs one cycle of the margin. The pairs
from turbo to LDPC and to DCI came out one cycle shorter, at 394 and 158. Each pair is given in section 9.1 of the specification.

The flat synthesis gave the counts below. The changes add about 380 flops.
The logic cells fell, but by less than the spread of about 2,000 cells
between equivalent netlists, so no share of that is claimed for the change.

=========  ==========  ===========  ==========
Commit     Cells       Logic cells  Flops
=========  ==========  ===========  ==========
c7528e9    not read    151,569      not read
0f8acf2    165,836     150,554      29,723
b6b443a    164,436     149,368      29,792
=========  ==========  ===========  ==========

5. Not run
==========

The clock tree, routing and sign-off's timing of the routed database were not
run on these commits, and hold was not read. The group
``u_rate_matcher.u_rows -> u_turbo.u_packer`` ends in the packer but starts
at the rate matcher's ready, and was left as it is. The rate-matcher groups of
the c7528e9 table belong to its own change.
