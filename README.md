# Athyrium-ENC channel encoder

The channel encoder is the downlink channel-coding block of a small-cell
baseband SoC: LTE turbo, NR LDPC (both base graphs, all 51 lifting sizes) and NR
polar for DCI, from a 64-bit payload stream and two-word descriptors to a 64-bit
stream of rate-matched bits. It is one flat level, `channel_encoder`, in ASAP7
at 1.0 GHz with 11 SRAM macros. The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`.

![Routed floorplan](runs/layout.png)

The picture is the routed layout of run `second_pass_spread`
(runs/second_pass_spread.rst), of the RTL before the turbo redesign, drawn
by `make layout-picture` from its database: each unit's cells by colour, the SRAMs in grey, the pins by group
and the mapper's notch in the northeast.

## Targets and results

The table below sets the specification's targets against the measured
figures. The RTL on this branch is the frozen RTL with the changes of
section 9.1 of `doc/spec.rst`, the last of them the setup changes of the
turbo engine, rate matcher and front end and the size cut. Its bench
figures come from `signoff run signoff/channel_encoder.toml --only
design,bench` on commit 3555303, and its size from `make synth` of the same
commit. This RTL has been taken through placement, the clock tree and global
routing (run `third_pass`, runs/third_pass_place.rst) but not routed in
detail. The routed figures therefore come from run `second_pass_spread`,
which placed and routed the netlist of an older RTL (commit 26cea21, before
the turbo redesign) with the flow of commit 296e50d, and from `signoff run
--only` on it. The only whole sign-off run so far is that of `first_pass`
(runs/first_pass.rst, `runs/signoff.csv`). The base revision is not signed
off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ldpc_bg1_cycles` | at most 300 | 290 | bench on 3555303 |
| `output_bubble_cycles` | 0 | 0 | bench on 3555303, every run |
| `family_change_idle_cycles` | at most 1000 | 971 (DCI to turbo; LDPC to turbo 852; each pair in section 9.1 of `doc/spec.rst`) | bench on 3555303 and on b6b443a, `+case=family_change +pairs=1` |
| Logic cells | sign-off allows 150,000 | 143,826 (commit 3555303, state machines recoded by synthesis); 142,464 with the RTL's state encoding kept (commit 2ec9337); 151,569 before the size cut (commit fec205e) | `make synth`, runs/synth_size_cut.rst, runs/rtl_check.rst, `third_pass` |
| Die | at most 79,518 um2 | 79,518 um2 (321.516 x 247.320 um), fixed at the freeze; 51.3% of the L filled at synthesis | `third_pass` |
| Setup, SS, before routing | 0 or more | +20.3 ps after placement, no failing endpoint; +0.16 ps after repair with global-route parasitics, where hold read -95.0 ps at 3,679 endpoints before its repair (not met yet) | `third_pass` on 3555303 |
| Routing | no marker, no short | router clean after six passes (2 h 56 min, 46.5 GB at eight threads), older RTL | `second_pass_spread` |
| DRC | no error beyond a stock block's | no judged marker (deck on 165 of 825 windows), older RTL | `second_pass_spread`, sign-off `drc` |
| LVS | every pin on its net | clean, 0 shorts, 0 opens, older RTL | `second_pass_spread`, sign-off `lvs` |
| Setup and hold with extraction, SS and FF, both modes | 0 or more | setup -22.5 ps at SS in func (11 endpoints), hold -4.6 ps at FF (14 endpoints), older RTL, no repair of the routed database (not met) | `second_pass_spread`, sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 43 to 55 pins over 320 ps of slew, worst 378 ps at FF, older RTL (not met) | `second_pass_spread`, sign-off `electrical` |
| Clocks (sign-off) | port skew at most 50 ps, register clock-pin slew at most 60 ps | port skew 70.0 ps at SS (4 port registers), clock-pin slew 87.2 ps at TT (3 pins), older RTL (not met) | `second_pass_spread`, sign-off `clocks` |
| Static IR drop, TT | at most 3% per rail | 1.08% on VDD, 1.93% on VSS, at the bumps with the workload's power, older RTL | `second_pass_spread`, sign-off `ir` |
| SLVT cells | at most 25% | 11.2% at synthesis (3555303); 5.6% routed (older RTL) | `third_pass`, `second_pass_spread` |
| Clock-pin slew at TT (own check, every tree pin) | at most 60 ps | 280 tree pins over, worst 143.4 ps, older RTL (not met) | `second_pass_spread`, layout figures |
| SRAM clock lead on the flops' mean | about 40 ps | within 12 ps of 40 ps at SS on the tree (estimate); 21.4 ps at TT routed, older RTL | `third_pass` (35cbd57), `second_pass_spread` |
| Hold buffers | as few as the tree allows | 7,745 after the tree (3555303), 8,683 (35cbd57), 3,942 on the older RTL | `third_pass`, `second_pass_spread` |
| RTL against the netlist | every register shown equal | passes on the synthesised netlist of commit 2ec9337 (30,036 of 30,097 registers proved, 61 on random runs); not run on a placed, routed or final netlist of the current RTL | sign-off `rtl`, runs/rtl_check.rst |
| ECO readiness (R7) | 350 ps on the output stream, 150 ps on the payload | 361.9 ps and 348.5 ps, and 111.0 ps and 248.5 ps with the ECO's pins and budgets, on a clock-tree database of the output stage's RTL | `make eco-whatif`, run `output_stage_r7` |
| Scan chains | 16, flushed | 16 of 16 traced on the placed database (3555303 in CI); 16 of 16 flushed on the routed netlist of the older RTL | `make check-floorplan`, `make scan-shift` on `second_pass_spread` |
| Reset simulation | no unknown control output | 11 of 11 on the RTL of 3555303, and 11 of 11 on the routed netlist of `second_pass_spread` | `make reset-x`, `make reset-x-netlist` |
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
- Detailed routing to zero markers of the older RTL (`second_pass_spread`).
  The router needed six passes, about three hours and 46.5 GB at eight
  threads for that netlist (table in runs/second_pass_spread.rst), so the
  build machine needs swap space beside its 47 GB.
- DRC and LVS of that layout pass in sign-off.
- A repair stage for the routed database (`make route-repair`, run by
  `make final`), tried on a routed example block (runs/route_repair_trial.rst).
- The ECO revision's script (`make eco`), its disturbance list and sign-off
  configuration, and the hand-off views (`make handoff`), tried on the first
  pass's database (runs/eco_trial_first_pass.rst).

Open, each listed in `signoff/pending`:
- The current RTL is not routed, so its routing, timing with extraction,
  electrical checks, drop and the comparison of the final netlist with the
  RTL are not known, and the whole sign-off has to run on it. The routed
  figures above belong to the older RTL.
- Clock trees: the gated trees end up to 100 ps after the ungated one on the
  third pass's tree, 7,745 to 8,683 hold buffers followed, and global
  routing moved clock arrivals by up to about 100 ps against the estimate
  the tree was built on (hold -95.0 ps at 3,679 endpoints). The project's
  clock-slew check and sign-off's `clocks` failed on the older RTL's routed
  tree; four changes of the tree builder's settings and a split of slow tree
  nets did not help (runs/clock_split_trial.rst).
- ECO readiness (R7) is met on a clock-tree database of the output stage
  (runs/output_stage_r7.rst) and has to be measured again on the final
  database.
- The ECO revision, the hand-off views of the final base and release 1.0
  wait for a routed base that passes.
- Sign-off's `rtl` check passes on the synthesised netlist of the current
  RTL since synthesis keeps the RTL's state encoding (runs/rtl_check.rst),
  but it has not been run on a placed, routed or final netlist of that RTL.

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
three cores before.

`make signoff` rebuilds the base revision from the RTL to GDS (`make final`),
writes the bump feed points, and then runs the whole sign-off (`signoff run
signoff/channel_encoder.toml --record`) and the project's own layout checks:
the scan shift simulation through every chain of the final netlist
(`make scan-shift`), the four-state reset simulation on that netlist
(`make reset-x-netlist`), the layout figures (`make layout-figures`) and the
ECO what-if timing (`make eco-whatif`). Detailed routing of the flat netlist
needs about 40 GB of memory and more as it runs, so the build machine ran it
with swap space; the whole target takes several hours.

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
