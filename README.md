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
(runs/second_pass_spread.rst), drawn by `make layout-picture` from its
database: each unit's cells by colour, the SRAMs in grey, the pins by group
and the mapper's notch in the northeast.

## Targets and results

The table below sets the specification's targets against the measured
figures. The RTL on this branch is the frozen RTL with the changes of
section 9.1 of `doc/spec.rst`, the last of them the size cut. Its bench
figures come from `signoff run signoff/channel_encoder.toml --only
design,bench` on commit 1df921f, and its size from `make synth`. No layout
of this RTL exists yet. The layout figures come from run
`second_pass_spread`, which placed and routed the netlist of the previous
RTL (commit 26cea21) with the flow of commit 296e50d,
and from `signoff run --only` on it (layout, timing and netlist checks, not
the bench). The only whole sign-off run so far is that of `first_pass`
(runs/first_pass.rst, `runs/signoff.csv`). The base revision is not signed
off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ldpc_bg1_cycles` | at most 300 | 290 | bench on b6b443a and on 1df921f |
| `output_bubble_cycles` | 0 | 0 | bench on b6b443a and on 1df921f, every run |
| `family_change_idle_cycles` | at most 1000 | 971 (DCI to turbo; LDPC to turbo 852; each pair in section 9.1 of `doc/spec.rst`) | bench on b6b443a, `+case=family_change +pairs=1` |
| Logic cells | sign-off allows 150,000 | 142,464 with the RTL's state encoding kept (commit 2ec9337), 142,815 without (56815d9); 143,191 after the size cut (commit 1df921f); 149,368 with the turbo setup change alone (commit b6b443a); 151,569 before both (commit fec205e, not met) | `make synth`, sign-off `size`, runs/synth_size_cut.rst, runs/rtl_check.rst |
| Die | at most 79,518 um2 | 79,518 um2 (321.516 x 247.320 um), fixed at the freeze | every layout |
| Routing | no marker, no short | router clean after six passes (2 h 56 min, 46.5 GB at eight threads); sign-off's routing check passes: every net routed, no open, no short, no rule of the technology LEF broken | `second_pass_spread` |
| DRC | no error beyond a stock block's | no judged marker (deck on 165 of 825 windows) | `second_pass_spread`, sign-off `drc` |
| LVS | every pin on its net | clean, 0 shorts, 0 opens | `second_pass_spread`, sign-off `lvs` |
| Setup and hold, SS and FF, both modes | 0 or more | setup -22.5 ps at SS in func (11 endpoints), hold -4.6 ps at FF in both modes (14 endpoints), with no repair of the routed database yet (not met) | `second_pass_spread`, sign-off `slack` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 43 to 55 pins over 320 ps of slew, worst 378 ps at FF (not met) | `second_pass_spread`, sign-off `electrical` |
| Clocks (sign-off) | port skew at most 50 ps, register clock-pin slew at most 60 ps | port skew 70.0 ps at SS (4 port registers), clock-pin slew 87.2 ps at TT (3 pins) (not met) | `second_pass_spread`, sign-off `clocks` |
| Static IR drop, TT | at most 3% per rail | 1.08% on VDD, 1.93% on VSS, at the bumps with the workload's power | `second_pass_spread`, sign-off `ir` |
| Utilisation of the L | 46% at the start | 47.9% routed | `second_pass_spread`, layout figures |
| SLVT cells | at most 25% | 5.6% | `second_pass_spread`, layout figures |
| Clock-pin slew at TT (own check, every tree pin) | at most 60 ps | 280 tree pins over, worst 143.4 ps (not met) | `second_pass_spread`, layout figures with sign-off's extraction |
| SRAM clock lead on the flops' mean | about 40 ps | 21.4 ps at TT | `second_pass_spread`, layout figures |
| RTL against the final netlist | every register shown equal | passes on the synthesised netlist of commit 2ec9337 (30,036 of 30,097 registers proved, 61 on random runs); no layout of the current RTL checked yet | sign-off `rtl`, runs/rtl_check.rst |
| ECO readiness (R7) | 350 ps on the output stream, 150 ps on the payload | 361.9 ps and 348.5 ps, and 111.0 ps and 248.5 ps with the ECO's pins and budgets, on a clock-tree database of the output stage's RTL | `make eco-whatif`, run `output_stage_r7` |
| Scan chains | 16, flushed | 16 of 16 flushed on the routed netlist | `make scan-shift` on `second_pass_spread` |
| Reset simulation | no unknown control output | 11 of 11 on the RTL of fec205e (CI), and 11 of 11 on the routed netlist of `second_pass_spread` | `make reset-x`, `make reset-x-netlist` |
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
- The family-change figure, 970 against 1,000 at the largest E of every
  family and every rv, after the turbo engine was rebuilt (sections 2.4, 2.6
  and 5.3 of `doc/spec.rst`, review findings F1 to F5 in
  `doc/design_review.rst`), at 149,496 logic cells. The turbo engine's setup
  change (section 9.1) adds one cycle, to 971.
- The size limit: 143,191 logic cells against 150,000 after hold
  multiplexers gave way to clock gates (runs/synth_size_cut.rst), 6,809
  below the limit against a spread of about 2,000 between equal netlists.
- The self-checking top-level testbench: twelve runs, all passing, with
  coverage and mutant counts above the bars.
- The four-state reset simulation under Icarus, on the RTL and on the flat
  netlist.
- Scan: 16 chains stitched by location and regrouped by clock leaf and
  clock latency after the tree, held by `scripts/check_floorplan.py` and
  flushed by `tests/scan_shift`.
- Detailed routing to zero markers (`second_pass_spread`), with the cells
  spread over the L. The router needs six passes, about three hours and
  46.5 GB at eight threads for this netlist (table in
  runs/second_pass_spread.rst), so the build machine needs swap space beside
  its 47 GB when other jobs run.
- DRC and LVS of that layout pass in sign-off.
- The ECO revision's script (`make eco`), its disturbance list and sign-off
  configuration, and the hand-off views (`make handoff`), tried on the first
  pass's database (runs/eco_trial_first_pass.rst).

Open, each listed in `signoff/pending`:
- No layout of the current RTL exists yet. Its routing, timing with
  extraction, drop and `rtl` comparison on the final netlist are therefore
  not known, and the whole sign-off has to run on it.
- On the routed `second_pass_spread`: setup -22.5 ps and hold -4.6 ps with
  extraction, 43 to 55 pins over the slew limit, and sign-off's `clocks`
  (port skew 70.0 ps against 50 ps, three register clock pins over 60 ps of
  slew). The scripted repair of
  the routed database is not written yet.
- The project's clock-slew check on `second_pass_spread`: 280 tree pins over
  60 ps at TT, worst 143.4 ps, on tree-level nets of up to 16 leaf buffers;
  skew 104.9 ps, SRAM lead 21.4 ps against about 40 ps.
- ECO readiness (R7) is met on a clock-tree database of the new output stage
  (runs/output_stage_r7.rst) and has to be measured again on the final
  database.
- Sign-off's `rtl` check passes on the synthesised netlist of the current
  RTL since synthesis keeps the RTL's state encoding (runs/rtl_check.rst),
  but it has not been run on a placed, routed or final netlist of that RTL.
- CI takes about 29 minutes against the aim of 20 (runs/ci_time.rst).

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

Synthesis, global placement and the early sign-off run follow one another
and are mostly single-threaded, so they set the time of CI. On three cores
of the loaded build machine CI took 46.6 minutes as single steps (run
`before`) and 29.5 minutes in lanes (run `final`), both in the run record
"CI time". The aim of 20 minutes is not reached.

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
