# Four-state reset simulation

## 1. Design

The testbench `reset_x_tb` starts the channel encoder from the simulator's all-unknown state and checks that the resets define every control output and the internal control state behind it. It runs under Icarus Verilog (`-g2012`), where every register and memory starts at x.

Every input is driven to a known value from time 0, with `scan_en` low and `out_tready` high. `clk` runs at 1.0 ns and `reg_clk` at 5.0 ns, offset so that the two never share an edge. `rst_n` is held low for exactly 16 `clk` cycles and `reg_rst_n` for exactly 8 `reg_clk` cycles, the minimum lengths of the specification. The bench then idles for 300 `clk` cycles, reads ID and STATUS, loads the masks of the case through the register port and sends the case's descriptors and payload. The default case is `tests/cases/smoke`, one small transport block of each family.

All values are sampled at the falling edge of their clock, where a zero-delay netlist has settled. A value is unknown when `(^value) === 1'bx`, which also catches z.

## 2. Checks

Each check prints one `CHECK PASS` or `CHECK FAIL` line. The first error of each check and signal is printed with the value and the `clk` cycle. The checks are listed below.

| Check | Rule |
|---|---|
| core_reset_end | at the last falling edge of `rst_n` low, `rst` is high, `desc_ready`, `pld_tready` and `out_tvalid` are 0, `out_tlast` is known and every idle flag is 0 |
| reg_reset_end | at the last falling edge of `reg_rst_n` low, `reg_rst` is high and `reg_ack` is 0 |
| gates_open_in_reset | in every high phase of `clk` that follows a low phase with `rst` high, the output of every clock gate is 1 |
| ports_known_idle | from each reset's release to the end of the idle period, `desc_ready`, `pld_tready`, `out_tvalid`, `out_tlast` and `reg_ack` are known in every cycle, and `out_tdata` and `reg_rdata` are known while their valid is high |
| state_known_idle | over the same period, every idle flag, ready flag and gate output is known in every cycle, and each probe of the data group is known while its valid is high. Every idle flag is 0 at the end of the idle period |
| reg_read_after_reset | ID reads 0x454E_0001, and STATUS is known with bits 0 and 8 low |
| reg_mask_writes | every register write of the case is acknowledged, and `mask_commit_pending` falls within 1,000 cycles |
| ports_known_traffic | as ports_known_idle, during register and stream traffic |
| state_known_traffic | as state_known_idle, during register and stream traffic |
| smoke_output_beats | the output beats equal `out.hex` of the case, in order, within 4,000 cycles |
| state_idle_after_traffic | 200 cycles after the last expected beat, every idle flag is 0 and no extra beat has left |

A case larger than the bench tables (4,096 descriptor words, 32,768 beats, 1,024 register writes) fails as `case_size`. The traffic limit can be raised with `PLUSARGS=+traffic_cycles=N` for the larger cases.

A clock gate whose enable misses the reset either stays closed, leaving the registers behind it at x where no probe sees them, or passes an unknown clock that the simulator takes as an edge, so that they reset in simulation but not in silicon. The gate check therefore requires every gate to be open, not merely known, while `rst` is asserted.

## 3. Internal probes

The probes are nets of the top module `channel_encoder`, listed in `probes.txt` by group. They are read by hierarchical reference, which this bench may use because it is not the sign-off testbench. The groups are listed below.

| Group | Nets | Rule |
|---|---|---|
| idle | `rst`, descriptor queue and front-end valid and pulse lines, the four job valid lines, engine request and read valids, the `busy` of every unit and `core_busy`, `fill_grant`, column and word valids, slot frees, `rm_valid`, `cb_done`, `tb_done`, `mask_commit_pending`, `commit_valid` | known in every cycle, 0 after reset and when idle |
| ready | every ready line between units | known in every cycle |
| data | `dq_level`, `fe_error`, `fill_family`, `fe_job`, `dispatch_job`, `rm_job`, `rm_data`, `rm_last`, `reg_rst` | known while the qualifying valid is high |
| gate | the seven `ICGx2_ASAP7_75t_L` instances | open during reset, known after it |

`probes.py` writes `probes.svh` for each source. Synthesis removes nets that drive nothing and may split buses into single bits, so for a netlist the script joins split bits, reads missing bits as 0 and prints a `NOTE` line for each net that is gone. A clock gate that cannot be found stops the build. In a netlist run a z bit on an internal probe is taken as a net left floating by synthesis and is not counted, since it cannot hold state.

## 4. Sources

The make variable `SOURCES` selects what is simulated, one run for each entry. The sources are listed below.

| Source | Files |
|---|---|
| rtl | `rtl/*.sv` with the packages first, and `rtl/models/*.sv` |
| generic | a flat netlist of Yosys generic cells from `generic.ys`, with don't-care constants tied low and with the macros and clock gates as instances of `rtl/models/*.sv` |
| netlist | the netlist named by `NETLIST` (default `build/flow/results/1_synth.v`), the macro models of `rtl/models/` and the ASAP7 cell models |

The ASAP7 kit ships behavioural models for its RVT cells only, in `$FLOW_HOME/platforms/asap7/verilog/stdcell`. The LVT and SLVT cells have the same functions, so the run makes a copy of the RVT models for each threshold under `build/`, with `_ASAP7_75t_R` renamed to `_ASAP7_75t_L` or `_ASAP7_75t_SL`. The kit's `ICGx2_ASAP7_75t_L` then takes the place of the project's model of that cell. No kit file is kept in the repository.

## 5. Running

The default runs the RTL on the smoke case. `SOURCES="rtl generic"` adds the generic netlist.

    make -C tests/reset_x
    make -C tests/reset_x SOURCES=netlist NETLIST=build/flow/results/6_final.v
    make -C tests/reset_x CASE=$PWD/tests/cases/polar

The last line is `N passed, N failed`, and make exits non-zero when a check fails or a source cannot be compiled or run. Logs are written to `build/xsim/reset_x/`. An RTL run of the smoke case takes about a minute and a run of the synthesised ASAP7 netlist about seven. The generic netlist takes about 20 minutes, most of it in the Icarus compile of the one flat module.
