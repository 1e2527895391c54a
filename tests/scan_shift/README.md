# Scan shift simulation

## 1. Design

The testbench `scan_shift_tb` shifts a marker and a pseudo-random pattern through each of the 16 scan chains of a gate-level netlist of `channel_encoder` and compares what leaves `scan_out` with what entered `scan_in`. It runs under Verilator from a random start state.

Before the build, `trace_chains.py` follows each chain in the netlist from `scan_in[i]` through SI and QN pins, buffers and inverters to `scan_out[i]`, and writes its length and polarity to `chains.svh`. The ASAP7 scan flop has a QN output only, so every hop inverts, and a chain inverts when its count of flops plus inverters is odd. The trace also lists the flops of each chain in shift order in `chains.txt`.

During the shift `scan_en` is held at 1, which also opens every clock gate. `clk` and `reg_clk` run in phase with a 10 ns period, `rst_n` and `reg_rst_n` are held high and every other input is held low. Inputs change and `scan_out` is sampled at the falling edge, so a bit driven in cycle n leaves a chain of length L in cycle n + L. The phases of the shift are listed below, where M is the length of the longest traced chain.

| Phase | Cycles | `scan_in` of every chain |
|---|---|---|
| Fill | M + 8 | 0 |
| Marker | 1 | 1 |
| Marker flush | 2M + 7 | 0 |
| Pattern | 3M + 9 | an xorshift sequence of its own |

## 2. Checks

A chain passes when every condition below holds. The first one that fails is printed on the chain's `FAIL` line.

| Condition | Rule |
|---|---|
| traced | the chain runs from `scan_in[i]` to `scan_out[i]` with no branch to a second scan input, no loop and no break |
| length | the marker leaves the chain exactly L cycles after it entered, L being the traced length |
| polarity | after the zero fill `scan_out[i]` equals the traced polarity, and the marker leaves inverted from it |
| pattern | each of the first 2L pattern bits leaves the chain L cycles later, inverted when the chain inverts |

Every SDFH of the netlist must also lie on exactly one chain, since a flop on no chain is never shifted. A breach is printed as a `FAIL` line of its own and fails the run.

## 3. Cell models

`cell_models.py` builds the standard-cell models at run time from the typical-corner Liberty of the LVT, SLVT and RVT libraries in `$FLOW_HOME/platforms/asap7`, read by Yosys `read_liberty`, and adds an empty module for each LEF cell that has supply pins only (taps, fillers and decaps). The kit Verilog is not used, because Verilator cannot read its UDP tables. Yosys leaves out the integrated clock gates, so `ICGx2_ASAP7_75t_L` and the five SRAM macros take the project models in `rtl/models/`. The models are written to `build/scan/cells/` and also serve the netlist run of `tests/reset_x`.

## 4. Running

The netlist defaults to `build/flow/results/6_final.v`. A relative `NETLIST` counts from the repository root.

    make -C tests/scan_shift
    make -C tests/scan_shift NETLIST=build/flow/results/1_synth.v THREADS=2

The make variables are listed below.

| Variable | Default | Use |
|---|---|---|
| `NETLIST` | `build/flow/results/6_final.v` | netlist under test |
| `THREADS` | 3 | Verilator and C++ build threads |
| `SEED` | 1 | seed of the random start state |
| `BUILD_TIMEOUT` | 1200 | limit of the build in seconds |
| `RUN_TIMEOUT` | 300 | limit of the shift in seconds |

Each chain prints one `PASS` or `FAIL` line, and the last line is `N chains passed, N failed`. Make exits non-zero when a chain or the flop count fails, and also when the netlist or the platform is missing, the build fails (a cell without a model among others) or a time limit is reached. Logs and the trace are written to `build/scan/shift/`. The placed netlist of about 197,000 instances builds in about four minutes on three threads and shifts in a few seconds.
