# Athyrium-ENC channel encoder

The channel encoder is the downlink channel-coding block of a small-cell
baseband SoC: LTE turbo, NR LDPC (both base graphs, all 51 lifting sizes) and NR
polar for DCI, from a 64-bit payload stream and two-word descriptors to a 64-bit
stream of rate-matched bits. It is one flat level, `channel_encoder`, in ASAP7
at 1.0 GHz with 11 SRAM macros. The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`.

![Routed floorplan](runs/layout.png)

The picture is the routed base of run `sixteenth_pass` (runs/sixteenth_pass.rst,
commit 619df93), drawn by `scripts/layout_picture.py` from its final database: each
unit's cells by colour, the SRAMs in grey, the pins by group and the mapper's notch in
the northeast. The channel between the second and third code-block buffer columns is
kept free of cells.

## Status

The RTL on `main` carries repairs made after release 1.1
(runs/rtl_repairs.rst): output bubbles inside LDPC code blocks with Ncb of
400 to 3,600 bits and inside turbo code blocks read while they fill (the
rate matcher's read side and the turbo tile's group prefetch, specification
sections 2.4 and 2.6), the turbo read start at every K and N_IR,
overlapped turbo merges, `ldpc_bg1_cycles` with a turbo block behind or
more than eight code blocks, STATUS busy while beats wait at the output,
E of 2^17 or more, and A = 0 descriptors. Its last RTL change is commit
9b79c06, and the bench figures of the targets table below are that RTL's.
In the shift mode `scan_en` is bounded at 1 ns from its pin to every SE
and clock-gate test pin, and the tree step gives it a buffer tree
(specification section 6.1).

Run `sixteenth_pass` (runs/sixteenth_pass.rst) laid out this RTL: one
`make signoff RELEASE=1 FLOW_THREADS=12` on a clean clone of commit 619df93
(RTL of 9b79c06) with an empty build folder, started at 02:23 and run in one
piece. The base took 2 h 36 min, and the target ended after 243 min with
status 2. Both sign-off runs with `--record` failed on one item only:

- `signoff run signoff/channel_encoder.toml --record`: `SIGNOFF FAIL
  channel_encoder: 27 passed; failed: slack`;
- `signoff run signoff/channel_encoder_eco.toml --record`: `SIGNOFF FAIL
  channel_encoder_eco: 28 passed; failed: slack`.

The miss is hold at the fast corner in both modes, -4.3 ps on one endpoint
of 61,200: the scan input of `u_cb_buffer.u_bank_0.rdata[88]`, driven
directly by `u_turbo.g_segment_buffer[1].g_segment_window[3].entry[59]`.
Every other check passes in both revisions, the bench figures, equivalence,
the RTL check, routing, DRC, LVS, IR drop and the clocks among them, and so
do the scan shift and netlist reset simulations and the ECO's disturbance
list. Two of the project's own checks miss as in release 1.1 and stand in
`signoff/pending`: the clock slew of every tree pin (2 pins over 60 ps at
TT, worst 63.1 ps) and the base's ECO what-if on the output stream
(313.4 ps against 350 ps). Since the `--record` runs failed, `make signoff` did not start the
`--release` runs. The hold miss stands in `signoff/pending`, in rows added
after the run (by sign-off's rule a run with them ends OPEN, not PASS; no
run was made with them), and the next step
is a delay cell on that scan input by an ECO on the routed databases. The
design is therefore not signed off on this RTL. The last signed-off
layout is release 1.1 (run `eleventh_pass`, commit afc62df, section
"Release 1.1"), on the RTL before the repairs.

The layout and sign-off figures in the two tables below come from run
`sixteenth_pass`, and the bench figures from the RTL of commit 9b79c06.
Earlier runs of the repaired RTL did not reach a sign-off run of both
revisions: `fourteenth_pass` (commit bca1753) failed the shift mode's
`scan_en` paths, and `fifteenth_pass` (commit e3ac502) stopped in detailed
routing when its machine was shut down (runs/fourteenth_pass.rst,
runs/fifteenth_pass.rst).

## Targets and results: base revision

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ldpc_bg1_cycles` | at most 300 | 291, including a turbo block behind and 9 to 14 code blocks | bench on 9b79c06, `+case=ldpc_bg1` |
| `output_bubble_cycles` | 0, code blocks with Ncb of 400 bits or more | 0 in every bench run, with the small-Ncb blocks of `nr_qm` at one, two and three row units, in 78,600 random code blocks with Ncb of 400 to 4,000 bits in the rate matcher's unit testbench, and in 79,375 turbo code-block runs of the top-level sweep | bench on 9b79c06, every run and `make bubble-rows`; `make -C tests/unit/rm sweep` seeds 1 to 262 on 0aeda1d; `make turbo-sweep` seeds 1 to 162 on 9b79c06 |
| `family_change_idle_cycles` | at most 1000, second block of one code block | 977 (DCI to turbo K = 6080; K = 6144 950 at every rv and N_IR; back to back 998), the same at one, two and three row units | `make family-change-rows` on 9b79c06 |
| `family_change_multi_idle_cycles` | at most 1000, second block of several code blocks | 1,952 (DCI to turbo with eight code blocks of K = 6144, at every rv and N_IR and row-unit setting), not met, in `signoff/pending` | `make family-change-rows` on 9b79c06 |
| Logic cells | sign-off allows 150,000 | 149,833 cells, buffers and ties aside (164,811 at synthesis) | sign-off `size` |
| Die | at most 79,518 um2 | 79,517 um2 (321.516 x 247.320 um); 188,633 placed cells | sign-off `placement` |
| Routing | no marker, no short | 0 router violations, 0 shorts, 0 opens of 188,189 nets; 1,592,054 um of wire, 2,177,033 vias | sign-off `routing` |
| DRC | no error beyond a stock block's | no judged marker (112,508 markers in rules that stock blocks break too, not judged) | sign-off `drc` |
| LVS | every pin on its net | clean (0 shorts, 0 opens of 188,191 nets) | sign-off `lvs` |
| Setup, both modes | 0 or more | func +7.3 ps at SS, +207.0 ps at TT, +241.0 ps at FF; shift +379.2 ps at SS | sign-off `slack` |
| Hold, both modes | 0 or more | +17.8 ps at SS, +10.1 ps at TT, -4.3 ps at FF in both modes (not met: one endpoint, the scan input of `u_cb_buffer.u_bank_0.rdata[88]`; in `signoff/pending`) | sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | sign-off `electrical` |
| Clocks (sign-off) | port skew at most 50 ps, register clock-pin slew at most 60 ps | port skew 22.2 ps at SS, 18.3 ps at TT, 15.4 ps at FF (0 of 303 port registers over); register clock-pin slew at most 35.1 ps | sign-off `clocks` |
| Static IR drop, TT | at most 3% per rail | 1.10% on VDD, 2.12% on VSS, at the bumps with the workload's power | sign-off `ir` |
| Power, TT, workload | reported | 93.76 mW (SRAMs 50.3 mW by their Liberty and 1.5 mW each) | sign-off `power` |
| RTL against the netlist | every register shown equal | 30,520 of 30,574 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles; `equiv` (30,231 of 30,231 registers) and `structure` pass | sign-off `rtl`, `equiv`, `structure` |
| Coverage | 90% of lines and branches | 96.6% of lines, 94.2% of branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 19 of 20; survivors in section 8.1 of `doc/spec.rst` | sign-off `mutants` |
| SLVT cells | at most 25% | 4.34% of 188,633 placed cells; utilisation of the L 57.6% | `make layout-figures` |
| Clock-pin slew (own check, every tree pin) | at most 60 ps | clk: 2 tree pins over at SS (68.4 and 67.7 ps), 2 at TT (63.1 and 61.9 ps), 1 at FF (61.8 ps), at `u_cb_buffer.u_bank_2.u_read_gate.u_icg/CLK` and at the leaf buffer of an LDPC parity-solve clock gate (not met); reg_clk none; flop skew 112.4 / 89.3 / 76.1 ps at SS / TT / FF | `make layout-figures` |
| SRAM clock lead on the flops' mean | about 40 ps | 38.5 / 28.3 / 22.6 ps at SS / TT / FF | `make layout-figures` |
| Hold buffers | as few as the tree allows | 6,434 at global route; in the routed-database repair 147 floor delay buffers (120 on endpoints, 27 on paths from input ports) and 122 slew buffers | `make final`, runs/sixteenth_pass.rst |
| ECO readiness (R7) | 350 ps on the output stream, 150 ps on the payload, in the base | output stream 313.4 ps (not met, worst port `out_tready`; attempts in `signoff/pending`); payload 302.9 ps | `make eco-whatif` |
| Scan chains | 16, flushed | 16 of 16 flushed on the final netlist | `make scan-shift` |
| Reset simulation | no unknown control output | 11 of 11 on the final netlist | `make reset-x-netlist` |

The design is one flat level, so there is no flat-timing check across levels.
The SRAMs have no layout in the kit: their GDS cells are empty, DRC sees
only the routing over and around them, and LVS takes each as a black box
with its LEF pins. Their power and their part of the IR drop rest on the
Liberty views and the 1.5 mW that the specification adds for each, so they
are estimates, and so are the slow and fast timing of paths through them,
since their Liberty views are typical only.

## Targets and results: ECO revision

The ECO revision was built by `make eco` inside run `sixteenth_pass` on
that run's base, and its sign-off run was made in the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pins | east edge below the notch, mapper's order, base layer and pitch | 67 pins on M4 from y = 144.060 to 55.356 um at 1.344 um | `make eco` |
| Disturbance | at most 2% of the base's cells added or moved; no clock cell, flop or SRAM changed | 8 added (delay buffers on `out_tready` at its new pin), 1 moved (`out_tready`'s repeater, with its pin), of 197,047 (3,941 allowed); 0 resized or removed; 80 nets rerouted | `make eco-disturbance`, `runs/eco_disturbance.csv`; sign-off `frozen` |
| Frozen against the base | ports, clock tree, logic, outline | 0 changes in each | sign-off `frozen` |
| Equivalence to the frozen RTL | proved | 30,231 of 30,231 registers proved equal to the synthesised netlist; `rtl` passes | sign-off `equiv`, `rtl` |
| Setup, both modes | 0 or more | func +7.0 ps at SS, +147.3 ps at TT, +197.9 ps at FF; shift +379.2 ps at SS | sign-off `slack` |
| Hold, both modes | 0 or more | +17.8 ps at SS, +10.1 ps at TT, -4.3 ps at FF in both modes (not met: the base's endpoint, which the ECO does not touch; in `signoff/pending`) | sign-off `slack` |
| ECO port budgets | payload 500 ps, output stream 550 ps | payload +204.6 ps, output stream +48.6 ps of setup at SS; hold +18.4 ps and +54.0 ps at FF; every group at every corner in `runs/port_slacks_eco.csv` | `flow/port_slacks.tcl`, `runs/port_slacks_eco.csv` |
| Routing | no marker, no short | 0 rule violations, 0 shorts, 0 opens of 188,197 nets (1,589,834 um, 2,177,643 vias); the ECO's router ended at 0 markers | sign-off `routing` |
| DRC, LVS | as the base | no judged marker; LVS clean | sign-off `drc`, `lvs` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | sign-off `electrical` |
| Clocks | as the base | port skew 22.2 ps at SS (0 of 303 port registers over), register clock-pin slew at most 35.1 ps | sign-off `clocks` |
| Static IR drop, TT | at most 3% per rail | 1.10% on VDD, 2.12% on VSS; 93.75 mW at TT on the workload | sign-off `ir`, `power` |
| Scan chains | 16, flushed | 16 of 16 | `make eco-scan-shift` |
| Reset simulation | no unknown control output | 11 of 11 | `make eco-reset-x-netlist` |
| Layout figures | as the base | 2 tree pins over 60 ps at TT, worst 63.1 ps (not met, as the base), SLVT 4.34%, SRAM lead 28.3 ps at TT | `make eco-layout-figures` |

## Release 1.1

Release 1.1 is the commit that carries this section (see `git log` for
the release note). It holds the base and ECO revisions of run
`eleventh_pass`, built by `make signoff RELEASE=1` from a clean checkout of
commit afc62df in one piece, and the hand-off views of both (`make
handoff`, written from these two databases beside the run's sign-off
steps). The runs that support it (runs/eleventh_pass.rst, section 3):

- `signoff run signoff/channel_encoder.toml --record`: `SIGNOFF PASS
  channel_encoder: 28 passed` (`runs/signoff.csv`).
- `signoff run signoff/channel_encoder_eco.toml --record`: `SIGNOFF PASS
  channel_encoder_eco: 29 passed` (`runs/signoff.csv`).
- `signoff run signoff/channel_encoder.toml --release`: `SIGNOFF PASS channel_encoder: 29 passed`.
- `signoff run signoff/channel_encoder_eco.toml --release`: `SIGNOFF PASS channel_encoder_eco: 30 passed`.

Against release 1.0 every sign-off bar still passes. Setup at SS is
+10.7 ps against +22.2 ps, hold at FF +3.8 ps against +3.1 ps, port skew
20.4 ps against 39.1 ps, register clock-pin slew 38.2 ps against 58.1 ps,
IR drop 1.10% / 2.05% against 1.03% / 2.03%, and power 92.64 mW against
88.36 mW (runs/eleventh_pass.rst, section 3). The project's clock-slew
check finds 1 tree pin over 60 ps at TT against 199, and the ECO what-if
279.4 ps against 298.6 ps; both stay in `signoff/pending`. Setup at SS
is lower than release 1.0's and stays above 0. The ECO's output stream
keeps +58.3 ps of setup at SS within its 550 ps budget (159.4 ps in
release 1.0), since `out_tready` needed six delay buffers at its new pin
for the ECO's 45 ps hold margin.

## Release 1.0

Release 1.0 is commit 8213540 (see `git log` for its release note). It holds the base revision of run `sixth_pass` after repair
rounds 1 to 6 and the ECO revision built on it, with the hand-off views of
both (`make handoff`, written from these two databases). Both revisions are
signed off; the runs that support the release (runs/release_1_0.rst):

- `signoff run signoff/channel_encoder.toml --release` on commit 0e8683f:
  `SIGNOFF PASS channel_encoder`.
- `signoff run signoff/channel_encoder_eco.toml --release` on commit
  0e8683f: `SIGNOFF PASS channel_encoder_eco`.
- `signoff run signoff/channel_encoder.toml --record` on commit b9225ec
  (`runs/signoff.csv`): `SIGNOFF PASS channel_encoder: 28 passed`
  (runs/sixth_pass_rounds4_6.rst, section 7).
- `signoff run signoff/channel_encoder_eco.toml --record` on commit feef579
  (`runs/signoff.csv`), section 6 of runs/eco_round6.rst.

Two of the project's own checks miss their bars in both revisions and are
listed in `signoff/pending` with their figures and three recorded attempts
each: the clock slew of every tree pin at TT (199 pins over 60 ps), and the
base's ECO margin on the output stream (298.6 ps against 350 ps), which the
ECO revision itself does not need, since it closes its budgets with
159.4 ps.

Release 1.0's databases were built in steps started by hand
(runs/sixth_pass_repair.rst, runs/sixth_pass_rounds4_6.rst), and no `make
signoff` of its commit rebuilds them; release 1.1 closes that gap.

The figures of release 1.0 as they were given for it:

### Release 1.0: base revision

The RTL is the frozen RTL with the changes of section 9.1 of `doc/spec.rst`
(commit 3555303); synthesis keeps the RTL's state encoding. The layout is
`sixth_pass` (flow of commit 1f70a79, runs/sixth_pass.rst), repaired on its
routed database in six rounds with the scripts of commits a9b4834 to
c6f3692 (runs/sixth_pass_repair.rst, runs/sixth_pass_rounds4_6.rst). Unless
a row says otherwise, a figure comes from the whole sign-off run on commit
b9225ec or from the project's own checks on the same final database, run on
commit b9225ec.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ldpc_bg1_cycles` | at most 300 | 290 | sign-off `bench` |
| `output_bubble_cycles` | 0 | 0 | sign-off `bench`, every run |
| `family_change_idle_cycles` | at most 1000 | 971 (DCI to turbo; LDPC to turbo 852; each pair in section 9.1 of `doc/spec.rst`) | sign-off `bench`; bench on b6b443a, `+case=family_change +pairs=1` |
| Logic cells | sign-off allows 150,000 | 143,330 cells, buffers and ties aside (142,464 logic cells at synthesis of 2ec9337, runs/synth_size_cut.rst) | sign-off `size` |
| Die | at most 79,518 um2 | 79,517 um2 (321.516 x 247.320 um); 177,022 placed cells, 47.0% of the core in sign-off's placement figures | sign-off `placement` |
| Routing | no marker, no short | 0 router violations, 0 shorts, 0 opens, 1,520,849 um of wire, 2,041,074 vias | sign-off `routing` |
| DRC | no error beyond a stock block's | no judged marker (106,507 markers in rules that stock blocks break too, not judged) | sign-off `drc` |
| LVS | every pin on its net | clean: 0 shorts, 0 opens, every port labelled, GDS and database agree | sign-off `lvs` |
| Setup, both modes | 0 or more | func +22.2 ps at SS, +263.8 ps at TT, +289.8 ps at FF; shift +412.3 ps at SS | sign-off `slack` |
| Hold, both modes | 0 or more | +6.6 ps at SS, +8.7 ps at TT, +3.1 ps at FF, in both modes | sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | sign-off `electrical` |
| Clocks (sign-off) | port skew at most 50 ps, register clock-pin slew at most 60 ps | clock-pin slew at most 58.1 ps; port skew 39.1 ps at SS (0 of 303 port registers over) | sign-off `clocks` |
| Static IR drop, TT | at most 3% per rail | 1.03% on VDD, 2.03% on VSS, at the bumps with the workload's power | sign-off `ir` |
| Power, TT, workload | reported | 88.36 mW (SRAMs 50.3 mW by their Liberty and 1.5 mW each) | sign-off `power` |
| RTL against the netlist | every register shown equal | 30,208 of 30,267 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles; `equiv` and `structure` pass | sign-off `rtl`, `equiv`, `structure` |
| SLVT cells | at most 25% | 4.34% of 188,633 placed cells; utilisation of the L 57.6% | `make layout-figures` |
| Clock-pin slew at TT (own check, every tree pin) | at most 60 ps | 199 tree pins over, worst 120.2 ps at an SRAM clock chain buffer, most of the rest at leaf buffers behind the LDPC clock gates (not met); flop skew 96.0 ps at TT | `make layout-figures` |
| SRAM clock lead on the flops' mean | about 40 ps | 38.5 / 28.3 / 22.6 ps at SS / TT / FF | `make layout-figures` |
| Hold buffers | as few as the tree allows | 5,236 in three rounds on global-route parasitics, 1,232 in the first round of the routed-database repair, about 1,170 in round 4 after its clock moves, and 37 in rounds 5 and 6 | runs/sixth_pass.rst, runs/sixth_pass_repair.rst, runs/sixth_pass_rounds4_6.rst |
| ECO readiness (R7) | 350 ps on the output stream, 150 ps on the payload, in the base | output stream 298.6 ps (not met, worst port `out_tready`; three attempts in `signoff/pending`, the last in runs/eco_whatif_repeater.rst); payload 327.8 ps | `make eco-whatif` |
| Scan chains | 16, flushed | 16 of 16 flushed on the final netlist | `make scan-shift` |
| Reset simulation | no unknown control output | 11 of 11 on the final netlist | `make reset-x-netlist` |
| Coverage | 90% of lines and branches | 96.5% of lines, 93.7% of branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 19 of 20 with the bench's cycle record (18 of 20 in the run on b9225ec); survivors in section 8.1 of `doc/spec.rst` | sign-off `mutants`, `--release` run on 0e8683f |

The design is one flat level, so there is no flat-timing check across levels.
The SRAMs have no layout in the kit: their GDS cells are empty, DRC sees
only the routing over and around them, and LVS takes each as a black box
with its LEF pins. Their power and their part of the IR drop rest on the
Liberty views and the 1.5 mW that the specification adds for each, so they
are estimates, and so are the slow and fast timing of paths through them,
since their Liberty views are typical only.

### Release 1.0: ECO revision

The ECO revision (`make eco`, runs/eco_round6.rst) was built on the
signed-off base by the scripts of commit feef579. Unless a row says
otherwise, its figures come from its whole sign-off run (`make
eco-signoff-run`, `signoff run signoff/channel_encoder_eco.toml --record`,
on commit feef579, whose only misses were the two pending rows that the
run showed to be met and a tool error in the mutant check; section 6 of the
run record), from its `--release` run on commit 0e8683f, and from the
project's own checks on its final database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pins | east edge below the notch, mapper's order, base layer and pitch | 67 pins on M4 from y = 144.060 to 55.356 um at 1.344 um, `out_tdata[0]` north to `out_tvalid` south | `make eco` |
| Disturbance | at most 2% of the base's cells added or moved; no clock cell, flop or SRAM changed | 2 added (hold buffers at `out_tready`), 1 moved (`out_tready`'s repeater, with its pin), of 185,436 (3,709 allowed); 0 resized or removed; 75 nets rerouted | `make eco-disturbance`, `runs/eco_disturbance.csv`; sign-off `frozen` |
| Frozen against the base | ports, clock tree, logic, outline | 0 changes in each | sign-off `frozen` |
| Equivalence to the frozen RTL | proved | 29,936 of 29,936 registers and 101 of 101 outputs proved equal to the synthesised netlist; `rtl` passes | sign-off `equiv`, `rtl` |
| Setup, both modes | 0 or more | func +22.2 ps at SS, +229.9 ps at TT, +266.5 ps at FF; shift +412.3 ps at SS | sign-off `slack` |
| Hold, both modes | 0 or more | +5.9 ps at SS, +6.1 ps at TT, +3.1 ps at FF, in both modes | sign-off `slack` |
| ECO port budgets | payload 500 ps, output stream 550 ps | payload +229.4 ps, output stream +159.4 ps of setup at SS; hold +13.7 ps and +17.9 ps at FF; every group at every corner in `runs/port_slacks_eco.csv` | `flow/port_slacks.tcl` |
| Routing | no marker, no short | 0 rule violations, 0 shorts, 0 opens (1,516,094 um, 2,041,380 vias); the ECO's router ended at 0 markers | sign-off `routing` |
| DRC, LVS | as the base | no judged marker (106,438 stock markers); LVS clean | sign-off `drc`, `lvs` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over | sign-off `electrical` |
| Clocks | as the base | port skew 38.2 ps at SS (0 of 303 port registers over), register clock-pin slew at most 58.1 ps | sign-off `clocks` |
| Static IR drop, TT | at most 3% per rail | 1.03% on VDD, 2.03% on VSS; 88.33 mW at TT on the workload | sign-off `ir`, `power` |
| Scan chains | 16, flushed | 16 of 16 | `make eco-scan-shift` |
| Reset simulation | no unknown control output | 11 of 11 | `make eco-reset-x-netlist` |
| Layout figures | as the base | the base's: 199 tree pins over 60 ps at TT (not met), SLVT 4.95%, SRAM lead 28.2 ps, utilisation of the L 54.93% | `make eco-layout-figures` |

The own ECO checks ran on commit feef579 on the ECO's final database; the
layout figures read the parasitics of the ECO's sign-off run.

## Closed and open

Closed:
- The reference model of every family, compared with py3gpp where that package
  has the function, and the bench cases generated from it.
- RTL of every unit at full size, with unit testbenches against the model,
  frozen and changed since only for the reports in section 9.1 of
  `doc/spec.rst`.
- The family-change figure with a second block of one code block, 977
  against 1,000 at the largest E of every family and every rv, with turbo
  second blocks of K = 5696 to 6144 and N_IR whole and limited, in pairs and
  back to back (sections 2.4, 2.6, 5.1 and 5.3 of `doc/spec.rst`, review
  findings F1 to F5 in `doc/design_review.rst`).
- The RTL repairs of runs/rtl_repairs.rst, each with a bench run that failed
  before it and passes after it: no output bubble inside a code block with
  Ncb of 400 bits or more, `ldpc_bg1_cycles` 291 with a turbo block behind
  and with up to 14 code blocks, STATUS busy until a block's last beat,
  E of 2^17 or more rejected, A = 0 descriptors owning no beat.
- `scan_en` bounded in the shift mode at 1 ns from its pin to every SE pin
  and clock-gate test enable, with no hold relation, and `check_setup
  -unconstrained_endpoints` clean in both modes on the CI placement;
  sign-off's early run passes exceptions, constrained and sdc with it.
- The size limit: 143,330 cells against 150,000, buffers and ties aside
  (142,464 logic cells at synthesis).
- The self-checking top-level testbench, with coverage and mutant counts
  above the bars, and the four-state reset simulation on the RTL and on the
  final netlist.
- Scan: 16 chains stitched by location and regrouped by clock leaf and
  clock latency after the tree, held by `scripts/check_floorplan.py` and
  flushed through every chain of the final netlist by `tests/scan_shift`.
- Release 1.0's sign-off of the base: SIGNOFF PASS on commit b9225ec, with setup
  +22.2 ps and hold +3.1 ps at their worst corners, port skew 39.1 ps,
  routing (0 violations, shorts and opens), DRC, LVS, electrical limits,
  IR drop (1.03% and 2.03%), power, the grid, macros, placement, crossings,
  the RTL check and equivalence.
- Release 1.0's routed-database repair: six rounds on run `sixth_pass`,
  started by hand (runs/sixth_pass_repair.rst,
  runs/sixth_pass_rounds4_6.rst). Round 4 held the turbo tile's 32 segment
  clock gates 5 to 38 ps after the mean clock arrival and split the long
  nets of the near-failing paths into clusters of loads, which took setup
  at SS from -45.5 ps to +22.2 ps; rounds 5 and 6 repaired the hold that
  the moved clock pins left. These steps now stand in the tree step, the
  global-route repair and one routed-database repair (section "Flow").
- The synthesis warnings on the turbo engine's three-entry arrays: no read
  index leaves its array where the read is used (specification, section 8),
  held by index assertions in the turbo unit bench with a fail-once check.
- Release 1.0's ECO revision: built by `make eco` on the signed-off base in 34
  minutes (2 hold buffers added and 1 repeater moved with its pin, 3 of the
  3,709 cells allowed), routed to 0 markers, and signed off with setup
  +22.2 ps at SS, hold +3.1 ps at FF, its port budgets met with 229.4 ps
  and 159.4 ps, equivalence to the frozen RTL proved and the frozen clock
  tree, ports, logic and outline unchanged (runs/eco_round6.rst).
- The hand-off views of both revisions (`make handoff`), written for
  release 1.0 from its databases and for release 1.1 from run
  `eleventh_pass`'s.
- Both revisions' `--release` runs of release 1.0.
- One `make signoff RELEASE=1` from a clean checkout, in one piece: run
  `eleventh_pass` on commit afc62df (release 1.1), both revisions built,
  both `--record` and both `--release` runs, and every own check run. Run
  `sixteenth_pass` on the repaired RTL also ran in one piece, to the
  failed `--record` runs above.
- The routed-database repair's hand-over route after a DRT-1231 stop: in
  run `sixteenth_pass` the repair's incremental route stopped on one pin
  without access, and `flow/route_clean.tcl` routed the 520 nets without
  wires to 0 violations in a process of its own.

Open (the first four stand in `signoff/pending`):
- The family change with a second block of several code blocks:
  `family_change_multi_idle_cycles` 1,952 against 1,000 (DCI to turbo with
  eight code blocks of K = 6144, at every rv, N_IR and row-unit setting),
  since a block's jobs wait for its whole payload (section 2.2 of
  `doc/spec.rst`); the same-family pairs idle as long.
- Sign-off of the repaired RTL. Run `sixteenth_pass` (commit 619df93)
  built both revisions, and both `--record` runs failed only hold at FF,
  -4.3 ps on one scan input (`u_cb_buffer.u_bank_0.rdata[88]`), in both
  modes; the rows stand in `signoff/pending`. The next step is a delay
  cell there by an ECO on the routed databases, then both sign-off runs
  and their `--release` runs again. The logic cells stand at 149,833
  against sign-off's 150,000.
- The project's clock-slew figure on every tree pin and the SRAM lead: on
  run `sixteenth_pass`, 2 / 2 / 1 tree pins over 60 ps at SS / TT / FF
  (worst 63.1 ps at TT, the code-block buffer's bank 2 read gate, whose
  clock pin sits on the macro tree's leaf net); SRAM lead 28.3 ps at TT
  against about 40.
- ECO readiness (R7): 313.4 ps on the output stream in the base against
  350 ps (run `sixteenth_pass`), from the distance between the base pin
  and the output stage and the output stage's early clock
  (runs/eco_whatif_repeater.rst).
- The detailed router at 12 threads does not give the same wires from one
  run to the next, so a second `make signoff` of the same commit gives
  routed figures a few picoseconds apart (runs/eleventh_pass.rst, section
  1); the release's figures are those of run `eleventh_pass`.
- Surviving mutants: the bench meets the mutant bars. Of the five survivors
  of the base's whole run, the errors case now catches `rtl/fe_stream.sv`
  line 415, and the bench's cycle record (section 8 of `doc/spec.rst`)
  catches `rtl/ldpc_engine.sv` line 321. `rtl/turbo_engine.sv` line 1592 is
  not equivalent: it issues a K = 384 capture early and moves its last
  words 2 to 4 cycles, which the turbo unit bench's capture run now
  catches (`tests/unit/turbo`, with a fail-once check); sign-off's mutant
  check runs the top-level bench only, so it still counts it as a
  survivor. `rtl/turbo_cbuf_runs.sv` line 85 is proved equivalent at the
  rate matcher's ports from a start of zeros (SBY, abc pdr with aigsmt z3,
  PASS in 279 s; three later runs of the same model timed out, so the proof
  is not in CI). `rtl/ldpc_engine.sv` line 708 is undecided: its proof
  timed out at PDR frame 36, and the hand argument of section 8.1 stands
  unproved (runs/mutant_proofs.rst, `make -C tests/formal/mutants`).

## Running

The test command, which CI runs through `.ci/run`, is

    bash .ci/run

It installs the Python packages the model imports (py3gpp and pytest), then
runs two lanes side by side. The flow lane synthesizes and places the design
up to global placement (`make ci-place`) and then runs `signoff run --early`
on the placed database. The function lane runs the model's tests, the check
of the committed bench cases, the check of the bench's cycle records
(`make cycle-record-check`), the case `nr_qm` at one and three LDPC row
units with its output-bubble count (`make bubble-rows`), both family-change
cases at one, two and three row units (`make family-change-rows`), the unit
testbenches, the four-state reset
simulation and `signoff run signoff/channel_encoder.toml --only
lock,design,bench,coverage,mutants`, and once the placement exists, the
flow's own checks in both modes (`make ci-checks`) and the floorplan check.
`CI_THREADS` (14 by default) sets the threads that the lanes share. Each
step's log is printed whole when the step ends, with its status and time, and
the run ends with a summary and a line `N passed, N failed`. `make test` runs
the same steps one after another.

Synthesis and the early sign-off run follow one another in the flow lane,
and CI places without the timing- and routability-driven modes, since its
checks judge the floorplan, constraints and chains only. From a clean clone
with an empty `HOME`, CI took 18 min 24 s on commit f89af0e with the default
threads (run `ci2` in the run record "CI time"), against 29.5 minutes on
three cores before, and with `CI_THREADS=4` beside layout and sign-off runs
on the same machine 18 min 51 s on commit 065b990, 17 min 46 s on commit
bdca05e, 15 min 51 s on commit 9f33d1e, 14 min 11 s on commit 8cf0f07 and
13 min 42 s on commit 17693cd, and alone on the machine 13 min 20 s on
commit 68480ba with the cycle-record step, 10 of 10 steps passed, and on
commit d4b2f0a, with the staged synthesis and the turbo unit bench's new
checks, 13 min 47 s beside a whole sign-off run, 10 of 10 passed, and on
commit a943157 with `CI_THREADS=3` beside the tree step of `make signoff`
17 min 41 s, 10 of 10 passed, and on commit afc62df with `CI_THREADS=4`
alone on the machine 13 min 57 s, 10 of 10 passed (runs/ci_time.rst).
On commit 5f5e19e, with the step `bubble-rows` added, CI took 31 min 40 s
at `CI_THREADS=3` beside two layout runs of 12 threads, 11 of 11 passed,
on commit baa6b64, with the scan-enable bound and the turbo case's new
blocks, 28 min 59 s at `CI_THREADS=3` beside the tree step and global route
of run `fifteenth_pass`, 11 of 11 passed, and on commit bef498c, with the
step `family-change-rows`, 25 min 3 s at `CI_THREADS=3` beside the placement
and tree step of run `sixteenth_pass`, 12 of 12 passed, and on commit
a5fce87, with the sign-off records of that run, 23 min 30 s at
`CI_THREADS=3` beside its layout-figure runs, 12 of 12 passed.

## Flow

`make signoff` builds the base revision from the RTL to GDS (`make final`:
synthesis, floorplan, placement, clock tree, global route and its repair,
detailed route, one repair of the routed database, fill and GDS), writes
the bump feed points, builds the ECO revision on it (`make eco`), and then
runs both whole sign-off runs with `--record` side by side, 7 cores each
(`RELEASE=1` then runs both again with `--release`, once both records are
written, since sign-off takes the two flags only in runs of their own),
with the project's own checks on both final netlists: the scan shift
simulation through every chain (`make scan-shift`), the four-state reset
simulation (`make reset-x-netlist`), the layout figures (`make
layout-figures`, after each sign-off run, whose TT extraction it reads), the
ECO what-if (`make eco-whatif`) and the ECO's disturbance list. Every step
runs, and any failure fails the target.

Every stage of the base and of the ECO runs at `FLOW_THREADS` (12), so that
a rebuild gives the same databases; the detailed router peaked at 30.5 GB
at 12 threads on run `seventh_pass`. A stage runs again only when the
content of its inputs changed: the stamp of the stage before it, its
scripts and its settings (`scripts/stage.py`, stamps in
`build/flow/results/stamps`), so a build folder got back from an earlier
run restarts from the stage that changed, whatever the files' dates.
`STAGE_FORCE=1` runs a stage again regardless.

In run `eleventh_pass` (runs/eleventh_pass.rst), `make signoff
RELEASE=1` from a clean checkout of commit afc62df at 12 threads ran to
its end in 4 h 30 min 36 s: synthesis 6 min 36 s (7.0 GB), floorplan 45 s,
placement 12 min 49 s (2.3 GB), tree 18 min 30 s (3.8 GB), global route
and its repair 22 min 48 s (6.3 GB), detailed route 30 min 56 s (29.0 GB),
routed repair 24 min 55 s (35.7 GB), final 8 min 17 s (6.5 GB): the base
in 2 h 6 min; then the ECO in 28 min 42 s (28.3 GB), the two `--record`
runs side by side with the own checks in about 1 h 24 min (the machine
at 48.2 GB of memory and 19.0 GB of swap at their peak), and the two
`--release` runs side by side in 31 minutes (07:00 to 07:31), both ending SIGNOFF PASS. Each stage's stamp records its time and the
peak memory of its largest process.

`make eco` builds the ECO revision on a copy of the routed base
(`build/flow/results`, or the folder named by `ECO_BASE`) with
`eco/eco.tcl`, writes its database, netlist, SPEF and GDS to
`build/eco/results`; `make eco-disturbance` lists the instances that it
added, moved or resized with `scripts/eco_disturbance.py`. Its stamp follows
the base's final stage, so it is built again when the base or the ECO's
own files change. `make signoff` builds it after the base,
runs `signoff run signoff/channel_encoder_eco.toml --record`, and repeats the
scan shift, netlist reset and layout figure checks on it. `make handoff`
writes the GDS, LEF, Liberty at the slow, typical and fast corners, netlist,
SPEF and SDC of each mode of both revisions into `build/handoff`. Chip
integration is described in `doc/integration.rst`.

Tools the project needs, all installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Z3 (the mutant proofs), Python 3
with NumPy, and `signoff`, the sign-off
command. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` behavioural SRAM and clock-gate models |
| `tb/` | top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, unit testbenches, bench cases (`tests/cases/`) and the bench's cycle records (`tests/cycles/`), reset and scan simulations, fail-once tests of the layout scripts |
| `constraints/` | SDC by mode, and the ECO revision's functional SDC |
| `flow/` | flow configuration and Tcl stages |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending items |
| `eco/` | ECO revision script |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review, integration notes |

Scripts kept in the tree outside the build and CI: `flow/eco_whatif_repeater.tcl`,
the trial of runs/eco_whatif_repeater.rst, which names cells of release
1.0's routed base and runs at commit 6a03d0f. The present layout is a new
run from the RTL, not a metal change of an earlier one, so no earlier ECO
patch or metal change is needed by it; `eco/eco.tcl` and
`eco/eco_route.tcl` build the ECO revision on the present base.
