# ============================================================================
# Makefile -- front-end unit tests against the model
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/frontend/fe
VERILATOR ?= verilator
PYTHON    ?= python3
THREADS   ?= 2
SEEDS     ?= 1 2

VFLAGS    := --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
             --top-module fe_tb -Mdir $(BUILD)/obj

RTL       := $(addprefix $(ROOT)/rtl/,enc_pkg.sv fe_block_pkg.sv clock_gate.sv fe_crc.sv fe_divider.sv \
             fe_packer.sv fe_params.sv fe_stream.sv front_end.sv desc_queue.sv \
             cb_buffer.sv job_dispatch.sv sram_cb_bank.sv sram_desc.sv) \
             $(addprefix $(ROOT)/rtl/models/,ICGx2_ASAP7_75t_L.sv fakeram_256x128.sv fakeregfile_64x64.sv)

CASES     := align errors family ldpc_bg1 ldpc_bg2 ldpc_many polar random reset tolerant turbo

# Runs with engines that never wait, which check when jobs are released
FAST      := ldpc_many tolerant turbo

# ============================================================================
# Build
# ============================================================================

.PHONY: all run vectors clean

all: run

$(BUILD)/obj/Vfe_tb: $(RTL) fe_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) $(RTL) fe_tb.sv > $(BUILD)/build.log 2>&1 || \
	  (tail -30 $(BUILD)/build.log; exit 1)

$(BUILD)/vectors/.done: gen_vectors.py $(wildcard $(ROOT)/model/*.py)
	@mkdir -p $(BUILD)/vectors
	cd $(ROOT) && PYTHONPATH=$(ROOT) $(PYTHON) tests/unit/fe/gen_vectors.py $(BUILD)/vectors
	@touch $@

vectors: $(BUILD)/vectors/.done

# ============================================================================
# Runs
# ============================================================================

run: $(BUILD)/obj/Vfe_tb $(BUILD)/vectors/.done
	@passed=0; failed=0; \
	for name in $(CASES); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/$$name.$$seed.log; \
	    $(BUILD)/obj/Vfe_tb +vectors=$(BUILD)/vectors/$$name +seed=$$seed > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log; then \
	      passed=$$((passed + 1)); echo "PASS $$name seed $$seed: $$(grep -m 1 " jobs, " $$log)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$name seed $$seed"; grep -m 5 ERROR $$log; \
	    fi; \
	  done; \
	done; \
	for name in $(FAST); do \
	  log=$(BUILD)/$$name.fast.log; \
	  $(BUILD)/obj/Vfe_tb +vectors=$(BUILD)/vectors/$$name +seed=1 +fast > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name fast: $$(grep -m 1 " jobs, " $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name fast"; grep -m 5 ERROR $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
