# Athyrium-ENC channel encoder

The channel encoder is the downlink channel-coding block of a small-cell
baseband SoC: LTE turbo, NR LDPC (both base graphs, all 51 lifting sizes) and NR
polar for DCI, from a 64-bit payload stream and two-word descriptors to a 64-bit
stream of rate-matched bits. It is one flat level, `channel_encoder`, in ASAP7
at 1.0 GHz with 11 SRAM macros. The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`.

![Routed floorplan](runs/layout.png)

The picture is the routed layout of run `sixth_pass` (runs/sixth_pass.rst),
the current RTL with the flow of commit 1f70a79, drawn by
`scripts/layout_picture.py` from its final database: each unit's cells by
colour, the SRAMs in grey, the pins by group and the mapper's notch in the
northeast. The channel between the second and third code-block buffer
columns is kept free of cells.

## Targets and results

The table below sets the specification's targets against the measured
figures. The RTL is the frozen RTL with the changes of section 9.1 of
`doc/spec.rst` (commit 3555303); synthesis keeps the RTL's state encoding.
Its bench figures come from `signoff run signoff/channel_encoder.toml
--only design,bench` on commit 3555303 and its size from `make synth`. The
latest layout of this RTL is `sixth_pass` (flow of commit 1f70a79, with the
channel between code-block buffer banks 1 and 2 kept free of cells,
runs/sixth_pass.rst). Its routed-database repair stopped in its detailed
route, so its final database is the detailed router's own result. The
layout figures come from `signoff run --only` in groups on commit 7ee1533,
each with its own output folder; no whole sign-off run has been made on the
current RTL, so `runs/signoff.csv` still holds the first pass's run. The
base revision is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ldpc_bg1_cycles` | at most 300 | 290 | bench on 3555303 |
| `output_bubble_cycles` | 0 | 0 | bench on 3555303, every run |
| `family_change_idle_cycles` | at most 1000 | 971 (DCI to turbo; LDPC to turbo 852; each pair in section 9.1 of `doc/spec.rst`) | bench on 3555303 and on b6b443a, `+case=family_change +pairs=1` |
| Logic cells | sign-off allows 150,000 | 142,464 with the RTL's state encoding kept (commit 2ec9337; 143,826 when synthesis recoded the state machines, commit 3555303) | `make synth`, runs/synth_size_cut.rst, runs/rtl_check.rst |
| Die | at most 79,518 um2 | 79,518 um2 (321.516 x 247.320 um), fixed at the freeze; 51.2% of the L filled after global placement, 54.6% routed, 46.7% of the core in sign-off's placement figures (174,400 placed cells) | `sixth_pass`, sign-off `placement`, layout figures |
| Setup, SS, before routing | 0 or more | -25.8 ps at 6 endpoints (TNS -0.08 ns) and hold +3.3 ps with global-route parasitics after three repair rounds (from -18.2 ps at 6 endpoints and hold -82.1 ps); `fifth_pass` -27.3 ps at 12 endpoints from -103.2 ps at 52 | `sixth_pass` |
| Routing | no marker, no short | the router ended with 0 violations (58 min 15 s, 27.4 GB at eight threads; `fifth_pass` 65 min 18 s, 28.0 GB); sign-off's routing check not run on the current RTL's layouts | `sixth_pass`, `fifth_pass` |
| DRC | no error beyond a stock block's | no judged marker (deck on 165 of the die's 825 windows; 106,743 markers in 16 rules that stock blocks break too, not judged) | `sixth_pass`, sign-off `drc` |
| LVS | every pin on its net | clean: 0 shorts, every port labelled, the GDS holds every wire and cell of the database | `sixth_pass`, sign-off `lvs` |
| Setup and hold with extraction, SS and FF, both modes | 0 or more | setup -30.8 ps at SS in func (8 endpoints, TNS -0.13 ns), hold -10.0 ps at FF (29 endpoints), -9.5 ps at TT (5) and -8.4 ps at SS (3), both modes, without the routed-database repair (not met). The repair on `fifth_pass`'s routed database gave -8.2 ps at 6 endpoints and -5.7 ps at 3 (from -47.3 ps at 143 and -18.8 ps at 41) | `sixth_pass`, sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 13 pins over 320 ps of slew at SS (worst 386.7 ps at a scan input), 6 at TT (worst 321.8 ps), 36 at FF, none on the clock tree (not met); `fifth_pass` 19 at SS, worst 532 ps at LDPC clock leaf buffers | `sixth_pass`, sign-off `electrical` |
| Clocks (sign-off) | port skew at most 50 ps, register clock-pin slew at most 60 ps | clock-pin slew within 60 ps at TT on every register; port skew 79.6 ps at SS (12 of 303 port registers, a rate matcher chain end 79.6 ps early), 58.6 ps at TT (1) without the routed-database repair, whose delay buffers would take those registers to within 25 ps (not met); `fifth_pass` 64.4 ps and one pin at 224.5 ps | `sixth_pass`, sign-off `clocks` |
| Static IR drop, TT | at most 3% per rail | 1.03% on VDD, 2.03% on VSS, at the bumps with the workload's power (88.3 mW) | `sixth_pass`, sign-off `ir` and `power` |
| SLVT cells | at most 25% | 5.0% of the routed cells (11.2% at synthesis) | `sixth_pass`, layout figures |
| Clock-pin slew at TT (own check, every tree pin) | at most 60 ps | 196 tree pins over, worst 120.2 ps at an SRAM clock buffer's input; flop skew 111.0 ps at TT (not met); `fifth_pass` 514 pins, worst 524.7 ps, skew 258.5 ps | `sixth_pass`, layout figures |
| SRAM clock lead on the flops' mean | about 40 ps | 28.8 ps at TT routed | `sixth_pass`, layout figures |
| Hold buffers | as few as the tree allows | 5,236 in three rounds on global-route parasitics (`fifth_pass` 7,309, whose LDPC tree nets ran over the code-block buffer banks) | `sixth_pass` |
| RTL against the netlist | every register shown equal | passes on the final netlist of `sixth_pass` (30,208 of 30,267 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles); `equiv` and `structure` pass | sign-off `rtl`, `equiv`, `structure`, runs/rtl_check.rst |
| ECO readiness (R7) | 350 ps on the output stream, 150 ps on the payload | 279.1 ps on the output stream (not met, worst port `out_tready`) and 323.4 ps on the payload in the base; 164.7 ps and 223.4 ps with the ECO's pins and budgets | `make eco-whatif` on `sixth_pass` |
| Scan chains | 16, flushed | 16 of 16 flushed on the final netlist of `sixth_pass`; 16 of 16 traced on the placed database in CI | `make scan-shift`, `make check-floorplan` |
| Reset simulation | no unknown control output | 11 of 11 on the RTL and on the final netlist of `sixth_pass`, and on both netlists of `fifth_pass` (seeds 1, 2, 3 and 7), since the probe cones are built with the flow's synthesis options | `make reset-x`, `make reset-x-netlist` |
| Coverage | 90% of lines and branches | 96.4% of lines, 93.6% of branches | bench on 1df921f |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 16 of 20 | bench on 1df921f |

The design is one flat level, so there is no flat-timing check across levels.
The SRAMs have no layout in the kit: their GDS cells are empty, DRC sees
only the routing over and around them, and LVS takes each as a black box
with its LEF pins. Their power and their part of the IR drop rest on the
Liberty views and the 1.5 mW that the specification adds for each, so they
are estimates.

## Closed and open

Closed:
- The reference model of every family, compared with py3gpp where that package
  has the function, and the bench cases generated from it.
- RTL of every unit at full size, with unit testbenches against the model,
  frozen and changed since only for the reports in section 9.1 of
  `doc/spec.rst`.
- The family-change figure, 971 against 1,000 at the largest E of every
  family and every rv (sections 2.4, 2.6 and 5.3 of `doc/spec.rst`, review
  findings F1 to F5 in `doc/design_review.rst`).
- The size limit: 143,826 logic cells against 150,000 after hold
  multiplexers gave way to clock gates (runs/synth_size_cut.rst).
- Setup at 1.0 GHz before routing: the turbo engine (-392.9 ps on commit
  c7528e9), the rate matcher (-131.6 ps) and the front end (-46.8 ps) were
  pipelined, and placement of commit 3555303 meets setup with +20.3 ps
  (runs/turbo_timing.rst, runs/rm_timing.rst, runs/third_pass_place.rst).
- The outline is fixed at the freeze's die in the flow (`flow/outline.tcl`),
  which now reports the share of the L that a netlist fills.
- The self-checking top-level testbench: twelve runs, all passing, with
  coverage and mutant counts above the bars.
- The four-state reset simulation under Icarus, on the RTL and on the flat
  netlist.
- Scan: 16 chains stitched by location and regrouped by clock leaf and
  clock latency after the tree, held by `scripts/check_floorplan.py` and
  flushed by `tests/scan_shift`.
- Detailed routing of the current RTL to zero violations in about an hour
  at eight threads and 27 to 29 GB (`fourth_pass`, `fifth_pass`,
  `sixth_pass`); the older RTL had needed three hours and 46.5 GB.
- DRC, LVS, the static drop, power, the grid, macros and placement pass in
  sign-off on `sixth_pass`, and its final netlist is shown equal to the
  synthesised netlist (`equiv`) and to the RTL (`rtl`).
- Hold is repaired on global-route parasitics in rounds
  (`flow/grt_repair.tcl`); the tree carries no non-default rule; the
  code-block buffer stands against the north edge; placement, repair and
  the tree use the platform's wire model scaled by the measured 1.2
  (runs/fourth_pass.rst). Together they took setup at global route from
  -315.8 ps at 1,299 endpoints to -27.3 ps at 12, and after routing from
  -143.6 ps at 584 endpoints to -47.3 ps at 143.
- `make clock-estimate` and `make rc-correlate` compare the tree's and the
  placement's wire estimates with global routing.
- The channel between code-block buffer banks 1 and 2 carries only routes
  (rows cut, `flow/macros.tcl`). On `sixth_pass` global routing took 149 s
  instead of 425 s, the tree's arrivals at global route stayed within
  23.7 ps of its estimate (262.9 ps before), setup at global route was
  -18.2 ps at 6 endpoints before repair (-103.2 ps at 52), and no clock
  tree pin is over the slew limit after routing (runs/sixth_pass.rst).
- A repair stage for the routed database (`make route-repair`, run by
  `make final`) with delay buffers for port registers far ahead of the mean
  clock arrival, tried on a routed example block
  (runs/route_repair_trial.rst) and on `fifth_pass` (runs/sixth_pass.rst,
  section 5).
- The netlist reset simulation: its probe cones are built with the flow's
  synthesis options and SRAM words start at random, and it passes 11 of 11
  on the synthesised and final netlists (runs/fifth_pass.rst, section 6).
- The ECO revision's script (`make eco`), its disturbance list and sign-off
  configuration, and the hand-off views (`make handoff`), tried on the first
  pass's database (runs/eco_trial_first_pass.rst).

Open, each listed in `signoff/pending`:
- Timing after routing (`sixth_pass`): setup -30.8 ps at 8 endpoints, hold
  -10.0 ps at 29, and 13 to 36 data pins over the slew limit, because the
  routed-database repair did not finish. With 15 ps margins it placed about
  11,600 hold buffers, and the incremental detailed route of the 23,439
  changed nets stopped with DRT-1231 after 40 minutes. The repair now routes
  every signal net again when more than 5,000 nets change (commit 7ee1533),
  which has not run yet. On `fifth_pass` the same repair with 5 ps margins
  left -8.2 ps of setup and -5.7 ps of hold in sign-off.
- Sign-off's port skew on `sixth_pass` (79.6 ps at SS against 50 ps, from
  chain ends and port registers on short branches near the clock root; the
  routed-database repair buffers their clock pins but did not finish), and
  sign-off's `routing` check, which has not run on the current RTL's
  layouts (the router itself reported no violation).
- The project's clock-slew figure (196 tree pins over 60 ps at TT, the
  worst on the SRAM clock chains) and the SRAM lead (28.8 ps against about
  40 ps).
- ECO readiness (R7): the output stream has 279.1 ps on the routed base
  against 350 ps (361.9 ps on a clock-tree database of the output stage).
- No whole sign-off run has been made on the current RTL, so
  `runs/signoff.csv` still holds the first pass's run.
- The ECO revision, the hand-off views of the final base and release 1.0
  wait for a routed base that passes.

## Running

The test command, which CI runs through `.ci/run`, is

    bash .ci/run

It installs the Python packages the model imports (py3gpp and pytest), then
runs two lanes side by side. The flow lane synthesizes and places the design
up to global placement (`make ci-place`) and then runs `signoff run --early`
on the placed database. The function lane runs the model's tests, the check
of the committed bench cases, the unit testbenches, the four-state reset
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
three cores before, and 20 min 12 s on commit dccb07d and 18 min 51 s on
commit 065b990 with `CI_THREADS=4` beside layout and sign-off runs on the
same machine.

`make signoff` rebuilds the base revision from the RTL to GDS (`make final`),
writes the bump feed points, and then runs the whole sign-off (`signoff run
signoff/channel_encoder.toml --record`) and the project's own layout checks:
the scan shift simulation through every chain of the final netlist
(`make scan-shift`), the four-state reset simulation on that netlist
(`make reset-x-netlist`), the layout figures (`make layout-figures`) and the
ECO what-if timing (`make eco-whatif`). Detailed routing of the flat netlist
of the current RTL takes about an hour at eight threads and 27 to 29 GB,
and the detailed route of the routed-database repair 31 to 40 minutes at
34 to 36 GB (runs/sixth_pass.rst), so a machine with 48 GB runs them with
nothing large beside them; the whole target takes several hours.

`make eco` builds the ECO revision on a copy of the routed base
(`build/flow/results`, or the folder named by `ECO_BASE`) with
`eco/eco.tcl`, writes its database, netlist, SPEF and GDS to
`build/eco/results`, and lists the instances that it added, moved or resized
with `scripts/eco_disturbance.py`. `make signoff` builds it after the base,
runs `signoff run signoff/channel_encoder_eco.toml --record`, and repeats the
scan shift, netlist reset and layout figure checks on it. `make handoff`
writes the GDS, LEF, Liberty at the slow, typical and fast corners, netlist,
SPEF and SDC of each mode of both revisions into `build/handoff`. Chip
integration is described in `doc/integration.rst`.

Tools the project needs, all installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the sign-off
command. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` behavioural SRAM and clock-gate models |
| `tb/` | top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, unit testbenches, bench cases (`tests/cases/`), reset and scan simulations, fail-once tests of the layout scripts |
| `constraints/` | SDC by mode, and the ECO revision's functional SDC |
| `flow/` | flow configuration and Tcl stages |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending items |
| `eco/` | ECO revision script |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review, integration notes |
