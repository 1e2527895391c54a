# ============================================================================
# Makefile -- scan shift simulation of a gate-level netlist
# ============================================================================

ROOT      := $(abspath ../..)
NETLIST   ?= build/flow/results/6_final.v
BUILD     ?= $(ROOT)/build/scan/shift
CELL_DIR  ?= $(ROOT)/build/scan/cells
THREADS   ?= 3
SEED      ?= 1
VERILATOR ?= verilator
YOSYS     ?= yosys

BUILD_TIMEOUT ?= 1200
RUN_TIMEOUT   ?= 300

PLATFORM  := $(FLOW_HOME)/platforms/asap7
CELLS     := $(CELL_DIR)/asap7_cells.v
MODELS    := $(wildcard $(ROOT)/rtl/models/*.sv)

# A relative NETLIST counts from the repository root
NETLIST_PATH := $(if $(filter /%,$(NETLIST)),$(NETLIST),$(ROOT)/$(NETLIST))

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
MAKEFLAGS   += --no-print-directory

# Verilator's DFG pass and C++ optimisation are off, which halves the build
# of the placed netlist. The shift still runs in seconds.
VFLAGS := --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
          --top-module scan_shift_tb --timescale 1ns/1ps \
          -Wno-fatal -Wno-lint -Wno-style \
          --x-assign unique --x-initial unique -fno-dfg \
          -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

.PHONY: all cells clean
.DELETE_ON_ERROR:

# ============================================================================
# Trace, build and shift
# ============================================================================

all:
	@test -f "$(NETLIST_PATH)" || { echo "FAIL: netlist $(NETLIST_PATH) not found"; exit 1; }
	@test -f "$(ROOT)/rtl/models/ICGx2_ASAP7_75t_L.sv" || { echo "FAIL: no clock-gate model in rtl/models"; exit 1; }
	@$(MAKE) -s cells || { echo "FAIL: cell models not built"; exit 1; }
	@rm -rf $(BUILD) && mkdir -p $(BUILD)

	@python3 trace_chains.py $(NETLIST_PATH) --header $(BUILD)/chains.svh --listing $(BUILD)/chains.txt \
	  | tee $(BUILD)/trace.log || { echo "FAIL: chains not traced"; exit 1; }

	@echo "Building $(NETLIST_PATH) (log in $(BUILD)/verilator.log)"
	@timeout $(BUILD_TIMEOUT) $(VERILATOR) $(VFLAGS) -I$(BUILD) --Mdir $(BUILD)/obj -o Vscan_shift_tb \
	  scan_shift_tb.sv $(CELLS) $(MODELS) $(NETLIST_PATH) > $(BUILD)/verilator.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL: build time-out after $(BUILD_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -m 10 -E "%Error|error:" $(BUILD)/verilator.log; \
	  echo "FAIL: build error"; exit 1; \
	fi

	@timeout $(RUN_TIMEOUT) $(BUILD)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  > $(BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL)" $(BUILD)/sim.log; \
	if [ $$status -eq 124 ]; then echo "FAIL: simulation time-out after $(RUN_TIMEOUT) s"; exit 1; fi; \
	summary=$$(grep -E "^[0-9]+ chains passed, [0-9]+ failed$$" $(BUILD)/sim.log); \
	if [ $$status -ne 0 ] || [ -z "$$summary" ]; then \
	  echo "FAIL: simulation ended without a result (log in $(BUILD)/sim.log)"; exit 1; \
	fi; \
	echo "$$summary"; \
	! grep -q "^FAIL" $(BUILD)/sim.log

# ============================================================================
# Cell models
# ============================================================================

# Shared with the netlist run of tests/reset_x
cells: $(CELLS)

$(CELLS): cell_models.py
	@test -d "$(PLATFORM)" || { echo "FAIL: no ASAP7 platform at $(PLATFORM)"; exit 1; }
	@mkdir -p $(CELL_DIR)
	python3 cell_models.py --platform $(PLATFORM) --yosys $(YOSYS) --output $@

clean:
	rm -rf $(BUILD) $(CELL_DIR)
