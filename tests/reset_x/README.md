# Four-state reset simulation

## 1. Design

The testbench `reset_x_tb` starts the channel encoder from an unknown state and checks that the resets define every control output and the internal control state behind it. It runs under Icarus Verilog (`-g2012`). In the RTL run every register and memory starts at x.

Every input is driven to a known value from time 0, with `scan_en` and `scan_in` low and `out_tready` high. `clk` runs at 1.0 ns and `reg_clk` at 5.0 ns, offset so that the two never share an edge. `rst_n` is held low for exactly 16 `clk` cycles and `reg_rst_n` for exactly 8 `reg_clk` cycles, the minimum lengths of the specification. The bench then idles for 300 `clk` cycles, reads ID and STATUS, loads the masks of the case through the register port and sends the case's descriptors and payload. The default case is `tests/cases/smoke`, one small transport block of each family.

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

The probes are nets of the top module `channel_encoder`, listed in `probes.txt` by group. The bench reads them by hierarchical reference, which it may do because it is not the sign-off testbench. The groups are listed below.

| Group | Nets | Rule |
|---|---|---|
| idle | `rst`, descriptor queue and front-end valid and pulse lines, the four job valid lines, engine request and read valids, the `busy` of every unit and `core_busy`, `fill_grant`, column and word valids, slot frees, `rm_valid`, `cb_done`, `tb_done`, `mask_commit_pending`, `commit_valid` | known in every cycle, 0 after reset and when idle |
| ready | every ready line between units | known in every cycle |
| data | `dq_level`, `fe_error`, `fill_family`, `fe_job`, `dispatch_job`, `rm_job`, `rm_data`, `rm_last`, `reg_rst` | known while the qualifying valid is high |
| gate | the seven `ICGx2_ASAP7_75t_L` instances | open during reset, known after it |

`probes.py` writes `probes.svh` for each source. In the RTL and the generic netlist the probes are read by name. How they are found in a placed netlist is described in section 5.2. A probe that cannot be found prints a `PROBE MISSING` line, and make counts it as a failure named `probe_<net>`. The checks still run on the other probes. A clock gate that cannot be found stops the build.

## 4. Sources

The make variable `SOURCES` selects what is simulated, one run for each entry. Naming a netlist with `NETLIST` selects the netlist source. The sources are listed below.

| Source | Files |
|---|---|
| rtl | `rtl/*.sv` with the packages first, and `rtl/models/*.sv` |
| generic | a flat netlist of Yosys generic cells from `generic.ys`, with don't-care constants tied low and with the macros and clock gates as instances of `rtl/models/*.sv` |
| netlist | the flat ASAP7 netlist named by `NETLIST` (default `build/flow/results/6_final.v`), the ASAP7 cell models, `rtl/models/*.sv` and the probe cones of section 5.2 |

## 5. Gate-level netlist

### 5.1 Models

The standard cells take the models that `tests/scan_shift/cell_models.py` builds from the kit Liberty into `build/scan/cells/` (`CELL_DIR`), the same models that the scan shift simulation uses. The clock gate `ICGx2_ASAP7_75t_L` and the five SRAM macros take the project models in `rtl/models/`. The clock-gate model latches `ENA | SE` while `CLK` is low and gives `GCLK = CLK & latch`, and the bench holds `scan_en` low, so every gate follows its functional enable. A cell without a model stops the Icarus compile, and make reports the source as failed with no result.

### 5.2 Probe mapping

The placed netlist is flat and keeps almost none of the probe nets. Its registers survive as flops named after the register and bit, with the Yosys cell type appended (`u_reg_block.core_ack$_SDFF_PP0_`). Each flop has a QN output only, so a register bit reads as the inverse of that flop's QN.

`cones.ys` rebuilds the logic between the registers and each probe from the RTL. It runs the flow's own Yosys steps up to the cell mapping, which are the memory passes of `flow/synth_canonicalize.tcl` and `synth` with the `SYNTH_ARGS` of `flow/config.mk`, so the registers get the names, widths and state encodings of the netlist. It then cuts the design at every flop, latch, clock gate and macro and keeps only what drives a probe. The result is the module `probe_cones` (`build/xsim/reset_x/cones/`), whose inputs are register bits and whose outputs are the probes. `probes.py` connects each input bit to `~QN` of the flop that carries any of the bit's names in the RTL, or else to a netlist net of that name (macro outputs). Top-level inputs are connected to the ports of the same name.

Make compares the `synth` options of `cones.ys` with `SYNTH_ARGS` before it builds the cones, and stops when they differ. The cones must keep the binary state encoding of the netlist (`-nofsm`). With the state machines recoded one-hot, a probe such as `fe_busy` reads the bits of the binary state flops `u_front_end.u_stream.state` as one-hot bits, and reads 1 in the idle state.

The probe cones are built from `rtl/`, so the netlist must come from the same RTL. Register bits that synthesis removed cannot be found. They are handled as listed below.

| Case | Handling |
|---|---|
| a data probe reads some register bits that are not in the netlist | the bits read as 0, and a `NOTE` line names the probe, the count and the registers |
| an idle or ready probe reads a register bit that is not in the netlist | `PROBE MISSING`, fails the run |
| no register behind a probe is in the netlist | `PROBE MISSING`, fails the run |

On the placed netlist of the current RTL three probes get a note. `fe_job` reads 8 bits of `u_front_end.u_params.record` as 0, and `dispatch_job` and `rm_job` each read bit 79 of `u_job_dispatch.g_entry[0].entry` to `g_entry[3].entry` as 0, because synthesis removed these flops.

### 5.3 Start state

By default every flop of the netlist starts at a random value drawn from `SEED`, as silicon leaves it at power-up, instead of at x. So does every word of each SRAM macro, and its read output. `probes.py` writes the start values into `probes.svh` as assignments to the state register `IQN` of each cell model and to `memory` and the read output of each macro model, so the mechanism depends on the models of section 5.1. Latches and undriven nets still start at x. The netlist run therefore checks reset from a random start in the gate-level logic. The four-state check of every register and memory word that the reset misses is left to the RTL run, where both start at x.

Macros start at random values because the gate-level logic cannot resolve some reads of a word that was never written. The turbo merge reads row 0x30 of the code-block buffer before the first write to it (cycle 1,250 of the smoke case) and takes bits 0 to 4 of the merged word from its own data. In the netlist bit 1 is built as `(A | S) & ~S` from a read bit `S`. With `A` at 0 this is 0 for either value of `S`, but it stays x while `S` is x. That x was written back to the buffer, passed the turbo tile, packer and circular buffer, and reached bit 55 of output beat 19, which the RTL gives as 0.

`FLOP_START=x` starts every flop and macro word at x instead. On the placed netlist that run fails `ports_known_traffic`, `state_known_traffic`, `smoke_output_beats` and `state_idle_after_traffic`, because a four-state simulator cannot resolve a register whose next state reads its own output on two paths. The first such register is `u_ldpc.u_schedule.group_base[3]`, which is loaded at the start of a job and has no reset. Its D input is built as `(QN | A) & ~QN`, which equals `A & ~QN` and is 0 at the load for either value of QN, but which stays x while QN is x. The path of the x from there is listed below.

| Step | Signal | First x |
|---|---|---|
| 1 | `u_ldpc.u_schedule.group_base[3]` | never leaves x |
| 2 | extension bit of `stage_1` to `stage_5` and `op_extension` in the LDPC schedule | every step of the first job |
| 3 | `reread_wanted` and `queue_push`, then `u_ldpc.queue_count` | cycle 1,158 |
| 4 | probe `ldpc_req_valid` | cycle 1,159 |
| 5 | `queue_pop`, then the valid bits of `op_d1`, `op_d2` and `op_b`, which are part of `engine_active` | cycles 1,159 to 1,161 |
| 6 | `u_ldpc.u_clock_gate.enable` and the output of the LDPC clock gates | cycle 1,165 |
| 7 | the rate matcher, then `out_tvalid` and `out_tlast` | cycle 1,189 |

### 5.4 Failure modes

The ways in which a netlist run fails are listed below.

| Symptom | Cause |
|---|---|
| `FAIL netlist: no result` with a make error about the netlist | `NETLIST` names a file that does not exist |
| `FAIL netlist: no result` with Icarus errors | a cell or macro without a model, or a netlist that Icarus cannot read |
| `FAIL netlist:probe_<net>` | the probe's registers are not in the netlist (section 5.2) |
| a gate output or control flag goes x during traffic | an x from an undriven net, a floating input or a latch reaches control logic, or the run starts at x (section 5.3) |
| `core_reset_end` or `state_idle_after_traffic` reports a flag at 1 | a flop that the reset should clear does not, for example because its D input is tied |
| `FAIL netlist: no result` with `error: synth options of cones.ys differ` | `cones.ys` and `SYNTH_ARGS` in `flow/config.mk` disagree (section 5.2) |
| an output beat differs from `out.hex` with no x | a read of a macro word that the job did not write reaches the output |

## 6. Running

The default runs the RTL on the smoke case. `SOURCES="rtl generic"` adds the generic netlist.

    make -C tests/reset_x
    make -C tests/reset_x NETLIST=build/flow/results/6_final.v
    make -C tests/reset_x NETLIST=build/flow/results/6_final.v SEED=7
    make -C tests/reset_x CASE=$PWD/tests/cases/polar

The make variables of the netlist run are listed below.

| Variable | Default | Use |
|---|---|---|
| `NETLIST` | `build/flow/results/6_final.v` | netlist under test, relative to the repository root unless absolute |
| `FLOP_START` | `random` | `random` or `x` (section 5.3) |
| `SEED` | 1 | seed of the random start state of flops and macros |
| `CELL_DIR` | `build/scan/cells` | folder of the cell models |
| `BUILD` | `build/xsim/reset_x` | logs, probe cones and simulation files |

The last line is `N passed, N failed`, and make exits non-zero when a check fails, a probe is missing or a source cannot be compiled or run. An RTL run of the smoke case takes under half a minute. A run of a placed netlist takes two to three minutes on one thread once the probe cones exist. The cones take about one and a half minutes and are built again only when the RTL or the probe list changes. The generic netlist takes about 16 minutes, most of it in the Icarus compile of the one flat module.
