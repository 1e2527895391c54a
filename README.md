# Athyrium-ENC channel encoder

The channel encoder is the downlink channel-coding block of a small-cell
baseband SoC: LTE turbo, NR LDPC (both base graphs, all 51 lifting sizes) and NR
polar for DCI, from a 64-bit payload stream and two-word descriptors to a 64-bit
stream of rate-matched bits. It is one flat level, `channel_encoder`, in ASAP7
at 1.0 GHz with 11 SRAM macros. The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`.

![Placed design](runs/placed.png)

The picture is the detailed placement of run `place_flat`
(runs/place_flat.rst): the L outline with its northeast notch, the descriptor
queue and the code-block buffer columns in the west, the turbo and polar
memories in the south and the circular buffers below the notch.

## Targets and results

The table below sets the specification's targets against the measured
figures. The bench figures come from `signoff run --only lock,design,bench,coverage,mutants` at
commit b7291a7, the placement figures from run `place_flat` at commit 27a3cb4,
whose RTL differs from b7291a7 only in the wording of two part-select writes.
The base revision is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ldpc_bg1_cycles` | at most 300 | 290 | bench, `+case=ldpc_bg1` |
| `output_bubble_cycles` | 0 | 0 | bench, every run |
| `family_change_idle_cycles` | at most 1000 | 1884 (not met) | bench, `+case=family_change` |
| Cells | about 50,000; sign-off allows 150,000 logic cells | 195,712 cells, 177,433 logic cells (not met) | `place_flat` |
| Placed setup slack, SS, 1.0 GHz, 5% OCV, 30 ps | within about 5% of the period | -9.2 ps, 19 endpoints | `place_flat` |
| Utilisation of the L | 46% at the start | 45.5% after global placement | `place_flat` |
| SLVT cells | at most 25% | 12.8% after synthesis | `place_flat` |
| Coverage | 90% of lines and branches | 95.9% of lines, 92.1% of branches | `signoff --only coverage` at b7291a7 |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 (not met), 15 of 20 | `signoff --only mutants` at b7291a7 |

The outline of `place_flat` is a 344.7 by 265.1 um bounding box with a
120.7 by 106.1 um notch, and an L core of 75,777 um2 (25,343 um2 of scan-netlist
cells and 9,515 um2 of SRAMs at 46%). The design is one flat level, so there
is no flat-timing check across levels.

## Closed and open

Closed:
- The reference model of every family, compared with py3gpp where that package
  has the function (141 tests), and nine bench cases generated from it.
- RTL of every unit at full size, with unit testbenches against the model
  (ldpc 24, turbo 359, rate matcher 27, front end 22, others 12 passed).
- The self-checking top-level testbench: twelve runs, all passing, with
  coverage above the bars (95.9% of lines, 92.1% of branches).
- The four-state reset simulation under Icarus (11 checks passing).
- Constraints for `func` and `shift`, the L floorplan, macro and pin placement,
  power grid, scan flop swap and placement, held by `scripts/check_floorplan.py`
  (17 checks).

Open, each listed in `signoff/pending` with its figure:
- Size: 177,433 logic cells against 150,000 allowed and about 50,000 planned.
- `family_change_idle_cycles`: the turbo engine gathers its parity after the
  encoding pass, so a change to turbo idles 1,884 cycles. The plan's layout
  cannot meet the limit (finding S5 of `doc/design_review.rst`), and an
  architecture change is needed.
- Mutants: 25 of 30 caught against 26; the five survivors change nothing that
  a port can show.
- Placed setup slack of -9.2 ps on the LDPC column FIFO.
- Scan stitching, clock trees, routing, GDS and the whole sign-off run have
  not been done.

## Running

The test command, which CI runs through `.ci/run`, is

    bash .ci/run

It installs the Python packages the model imports (py3gpp and pytest), then
runs the model's tests, the check of the committed bench cases, the unit
testbenches, the four-state reset simulation, `signoff run
signoff/channel_encoder.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its own checks, `signoff run --early` on
the placed database, and the floorplan check. It ends with a line
`N passed, N failed` over these steps and takes about an hour on the build
machine, most of it in synthesis and global placement.

`make place place-timing` continues the flow to detailed placement and writes
the slow-corner timing report.

Tools the project needs, all installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 with NumPy, and `signoff`, the sign-off command. Only
a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` behavioural SRAM and clock-gate models |
| `tb/` | top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests, unit testbenches, bench cases (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and Tcl stages |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
| `doc/` | specification, interface, design review |
