# ============================================================================
# Makefile -- rate-matcher unit tests against the model
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/ratematch/rm
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 2

VFLAGS    := --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal \
             --x-assign unique --x-initial unique --top-module rm_tb -Mdir $(BUILD)/obj

RTL       := $(addprefix $(ROOT)/rtl/,enc_pkg.sv clock_gate.sv sram_cbuf_bank.sv \
             rm_job_fifo.sv rm_fill_packer.sv rm_setup.sv rm_read_issue.sv \
             rm_row_buffers.sv rm_out_packer.sv turbo_cbuf_count.sv turbo_cbuf_runs.sv \
             rate_matcher.sv) \
             $(addprefix $(ROOT)/rtl/models/,ICGx2_ASAP7_75t_L.sv fakeram_256x64.sv)

CASES     := ldpc_bg1 ldpc_kb nr_qm nr_rows ldpc_ncb ldpc_lbrm ldpc_small ldpc_short polar turbo mixed

# Each case runs with every handshake open, under back-pressure, and with a
# reset in mid-traffic after which the case starts again
RUNS       := open stall reset
open_ARGS  := +ready=100 +fill=100 +jobs=100
stall_ARGS := +ready=60 +fill=40 +jobs=30 +seed=7
reset_ARGS := +ready=80 +fill=60 +jobs=60 +seed=3 +reset_at=200

# ============================================================================
# Build
# ============================================================================

.PHONY: all run sweep vectors clean

all: run

$(BUILD)/obj/Vrm_tb: $(RTL) rm_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) $(RTL) rm_tb.sv > $(BUILD)/build.log 2>&1 || \
	  (tail -30 $(BUILD)/build.log; exit 1)

$(BUILD)/vectors/.done: gen_vectors.py $(wildcard $(ROOT)/model/*.py)
	@mkdir -p $(BUILD)/vectors
	cd $(ROOT) && PYTHONPATH=$(ROOT) $(PYTHON) tests/unit/rm/gen_vectors.py $(BUILD)/vectors
	@touch $@

vectors: $(BUILD)/vectors/.done

# ============================================================================
# Runs
# ============================================================================

run: $(BUILD)/obj/Vrm_tb $(BUILD)/vectors/.done
	@passed=0; failed=0; \
	for name in $(CASES); do \
	  for run in $(RUNS); do \
	    case $$run in open) args="$(open_ARGS)";; stall) args="$(stall_ARGS)";; *) args="$(reset_ARGS)";; esac; \
	    $(BUILD)/obj/Vrm_tb +vectors=$(BUILD)/vectors/$$name $$args \
	      +verilator+rand+reset+2 +verilator+seed+11 \
	      > $(BUILD)/$$name.$$run.log 2>&1; \
	    if grep -q "^TEST PASS" $(BUILD)/$$name.$$run.log; then \
	      passed=$$((passed + 1)); echo "PASS $$name $$run: $$(grep -m 1 "^beats" $(BUILD)/$$name.$$run.log)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$name $$run: $$(grep -m 1 -e ERROR -e bubbles $(BUILD)/$$name.$$run.log)"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Random short LDPC blocks, counted for bubbles
# ============================================================================

SEEDS  ?= 1-3
BLOCKS ?= 300

sweep: $(BUILD)/obj/Vrm_tb
	cd $(ROOT) && $(PYTHON) tests/unit/rm/sweep.py --bench $(BUILD)/obj/Vrm_tb --out $(BUILD)/sweep \
	  --seeds $(SEEDS) --blocks $(BLOCKS) --jobs $(JOBS)

clean:
	rm -rf $(BUILD)
