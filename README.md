# Athyrium-ENC channel encoder

The channel encoder is the downlink channel-coding block of a small-cell
baseband SoC: LTE turbo, NR LDPC (both base graphs, all 51 lifting sizes) and NR
polar for DCI, from a 64-bit payload stream and two-word descriptors to a 64-bit
stream of rate-matched bits. It is one flat level, `channel_encoder`, in ASAP7
at 1.0 GHz with 11 SRAM macros. The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`.

![Placed design](runs/placed.png)

The picture is the detailed placement of run `second_pass`
(runs/second_pass.rst, RTL of commit 26cea21), drawn by `make layout-image`: the L outline with its
northeast notch, the descriptor queue and the code-block buffer columns in the
west, the turbo and polar memories in the south and the circular buffers below
the notch.

## Targets and results

The table below sets the specification's targets against the measured
figures. Two layouts are reported. Run `first_pass` (runs/first_pass.rst) took
the RTL frozen at commit aa08e4d to GDS, and the whole sign-off ran on it once
(`runs/signoff.csv`). Its reports called for the RTL changes of commit 26cea21
(section 9.1 of `doc/spec.rst`), whose run `second_pass`
(runs/second_pass.rst) has reached global routing. Bench, coverage and mutant
figures come from `signoff run --only lock,design,bench,coverage,mutants` on
commit 26cea21. Timing of `second_pass` is the flow's own estimate. The base
revision is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ldpc_bg1_cycles` | at most 300 | 290 | bench, `+case=ldpc_bg1` |
| `output_bubble_cycles` | 0 | 0 | bench, every run |
| `family_change_idle_cycles` | at most 1000 | 1863 (not met) | bench, `+case=family_change` |
| Cells | about 50,000; sign-off allows 150,000 logic cells | 146,092 cells, 132,800 logic cells (177,695 in `first_pass`) | `second_pass`, synthesis |
| Setup slack, SS, 5% OCV, 30 ps | 0 or more | -47.0 ps with extraction (`first_pass`); +0.2 ps after global routing (`second_pass`, flow estimate) | sign-off; flow |
| Hold slack, every corner | 0 or more | -3.1 ps at FF (`first_pass`); +10.0 ps after global routing (`second_pass`, flow estimate) | sign-off; flow |
| Routing | no marker, no short | 8,136 markers, 740 shorts (`first_pass`, router stopped after two passes); no global-route overflow (`second_pass`) | sign-off; flow |
| DRC and LVS | clean | 140 DRC markers, 434 shorts (`first_pass`) | sign-off |
| Slew | at most 320 ps | 84 to 100 pins over, worst 367 ps at FF (`first_pass`) | sign-off |
| Static IR drop, TT | at most 3% per rail | 11.9% on VDD, 12.2% on VSS (`first_pass`); 1.25% and 1.78% for the new grid on the first pass's placement | sign-off; runs/power_grid_study.rst |
| Utilisation of the L | 46% at the start | 45.7% after global placement, 47.5% after the clock tree | `second_pass` |
| SLVT cells | at most 25% | 5.6% | `second_pass`, layout figures |
| Clock-pin slew at TT (own check, every tree pin) | at most 60 ps | 43 tree pins over, worst 106.9 ps (not met); sign-off's check at the registers' clock pins passes at 50.6 ps (`first_pass`) | `second_pass`, layout figures after the tree |
| SRAM clock lead on the flops' mean | about 40 ps | 25.0 ps at SS | `second_pass`, layout figures after the tree |
| ECO readiness (R7) | 350 ps on the output stream, 150 ps on the payload | 203.8 ps (not met), 351.6 ps | `second_pass`, ECO what-if after the tree |
| Scan chains | 16, flushed | 16 of 16 flushed on the final netlist of `first_pass` | `make scan-shift` |
| Reset simulation | no unknown control output | 11 of 11 on the RTL of 26cea21, and on the final netlist of `first_pass` | `make reset-x`, `make reset-x-netlist` |
| Coverage | 90% of lines and branches | 96.4% of lines, 93.5% of branches | bench |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 15 of 20 | bench |

The design is one flat level, so there is no flat-timing check across levels.

## Closed and open

Closed:
- The reference model of every family, compared with py3gpp where that package
  has the function (141 tests), and nine bench cases generated from it.
- RTL of every unit at full size, with unit testbenches against the model.
  The RTL was frozen at commit aa08e4d and changed after it only for the
  reports listed in section 9.1 of `doc/spec.rst`, which also gives the
  outline of the frozen RTL of commit 26cea21.
- Size: 132,800 logic cells against the 150,000 that sign-off allows.
- The self-checking top-level testbench: twelve runs, all passing, with
  coverage and mutant counts above the bars.
- The four-state reset simulation under Icarus, on the RTL and on the flat
  netlist (11 checks each).
- Scan: every flop but the synchronizer stages is a scan flop, stitched by
  location into 16 chains and regrouped by clock leaf after the tree, held by
  `scripts/check_floorplan.py` (22 checks) and flushed by `tests/scan_shift`.
- Clock trees with the SRAMs clocked ahead of the flops, timing repair at the
  slow and fast corners, global routing with no overflow.
- A routed database and GDS of the base (`first_pass`), and one whole
  `signoff run` on it with `--record`. Of its checks, `lock`, `design`,
  `bench`, `coverage`, `gatesim`, `equiv`, `structure`, `crossings`,
  `placement`, `macros`, `grid`, `power`, `parasitics`, `corners`, `clocks`,
  `sdc`, `constrained` and `exceptions` pass.
- The project's own layout checks: layout figures, ECO what-if, scan shift,
  netlist reset simulation, each seen to fail on a bad input.

Open, each listed in `signoff/pending` with its figure from `first_pass`:
- `second_pass` has not been routed in detail, so its routing, DRC, LVS,
  timing with extraction, drop and `rtl` comparison are not known yet.
- In `first_pass`: the router stopped after two passes (8,136 markers, 740
  shorts, 140 DRC markers, 434 LVS shorts), -47.0 ps of setup and -3.1 ps of
  hold with extraction, 84 to 100 pins over the slew limit, and 11.9% and
  12.2% of static drop. The grid, the slew margins and the clock routing were
  changed for these (runs/first_pass.rst, section 6).
- `rtl`: in `first_pass`, 9,422 of 24,296 registers were not shown equal to
  the RTL, because synthesis widened register arrays and merged equal
  registers. Arrays are now mapped to flops before synthesis and the
  duplicates are gone from the RTL. On the global-route netlist of
  `second_pass` 1,537 registers are left, the LDPC column FIFO's data bits
  behind two complementary lane selects that synthesis merges, and one flag
  of the rate matcher (runs/second_pass.rst, section 5).
- `family_change_idle_cycles`: 1,863 against 1,000 (finding S5).
- ECO readiness (R7): `out_tready` now reaches four flops, but the output
  data leaves 203.8 ps against 350 ps through the port multiplexer and a
  weak port buffer.
- Clock-pin slew at TT in the project's own check, which holds every tree pin
  to 60 ps (finding S6).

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
