# ============================================================================
# Makefile -- four-state reset simulation under Icarus
# ============================================================================

ROOT      := $(abspath ../..)
RTL_DIR   ?= $(ROOT)/rtl
CASE      ?= $(ROOT)/tests/cases/smoke
BUILD     ?= $(ROOT)/build/xsim/reset_x
PLUSARGS  ?=
IVERILOG  ?= iverilog
VVP       ?= vvp
YOSYS     ?= yosys

# Naming a netlist selects the netlist run
ifneq ($(origin NETLIST),undefined)
SOURCES   ?= netlist
endif
SOURCES   ?= rtl
NETLIST   ?= build/flow/results/6_final.v

# A relative NETLIST counts from the repository root
NETLIST_PATH := $(if $(filter /%,$(NETLIST)),$(NETLIST),$(ROOT)/$(NETLIST))

# Cell models are built once for this run and the scan shift simulation
CELL_DIR  ?= $(ROOT)/build/scan/cells
CELLS     := $(CELL_DIR)/asap7_cells.v

# Start state of the netlist flops and macros: random from SEED, or x
FLOP_START ?= random
SEED       ?= 1

SHELL     := /bin/bash
MAKEFLAGS += --no-print-directory

# ============================================================================
# Sources
# ============================================================================

PACKAGES     := $(RTL_DIR)/enc_pkg.sv \
                $(filter-out $(RTL_DIR)/enc_pkg.sv,$(wildcard $(RTL_DIR)/*_pkg.sv))
DESIGN       := $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/*.sv))
MODELS       := $(wildcard $(RTL_DIR)/models/*.sv)
BENCH        := $(CURDIR)/reset_x_tb.sv

rtl_FILES     = $(PACKAGES) $(DESIGN) $(MODELS)
rtl_DEFINES   =
rtl_NETLIST   =

generic_FILES   = $(BUILD)/generic/generic.v $(MODELS)
generic_DEFINES = -DNETLIST
generic_NETLIST = $(BUILD)/generic/generic.v

netlist_FILES   = $(NETLIST_PATH) $(CELLS) $(MODELS) $(BUILD)/cones/probe_cones.v
netlist_DEFINES = -DNETLIST
netlist_NETLIST = $(NETLIST_PATH)
netlist_CONES   = $(BUILD)/cones/probe_cones.json
netlist_SEED    = $(if $(filter random,$(FLOP_START)),$(SEED))

.PHONY: all run clean

# ============================================================================
# Every source, with the count of checks
# ============================================================================

all:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	for source in $(SOURCES); do \
	  rm -f $(BUILD)/$$source/sim.log; \
	  $(MAKE) run SOURCE=$$source > $(BUILD)/$$source.log 2>&1; \
	  log=$(BUILD)/$$source/sim.log; \
	  if [ -f $$log ] && grep -q "^RESET_X DONE" $$log; then \
	    grep "^ERROR" $$log | head -20; \
	    while read -r verdict name rest; do \
	      if [ "$$verdict" = PASS ]; then \
	        passed=$$((passed + 1)); echo "PASS $$source:$$name"; \
	      else \
	        failed=$$((failed + 1)); echo "FAIL $$source:$$name $$rest"; \
	      fi; \
	    done < <(sed -n 's/^CHECK //p' $$log); \
	    grep "^NOTE" $$log; \
	    while read -r name reason; do \
	      failed=$$((failed + 1)); echo "FAIL $$source:probe_$$name $$reason"; \
	    done < <(sed -n 's/^PROBE MISSING //p' $$log); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$source: no result (log in $(BUILD)/$$source.log)"; \
	    grep -E "error|sorry|No rule to make target" $(BUILD)/$$source.log | head -20; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# One source
# ============================================================================

run: $($(SOURCE)_FILES) $($(SOURCE)_CONES)
	@mkdir -p $(BUILD)/$(SOURCE)
	python3 probes.py --probes probes.txt $(if $($(SOURCE)_NETLIST),--netlist $($(SOURCE)_NETLIST)) \
	  $(if $($(SOURCE)_CONES),--cones $($(SOURCE)_CONES)) $(if $($(SOURCE)_SEED),--seed $($(SOURCE)_SEED) --models $(MODELS)) \
	  --output $(BUILD)/$(SOURCE)/probes.svh
	$(IVERILOG) -g2012 $($(SOURCE)_DEFINES) -I $(BUILD)/$(SOURCE) -s reset_x_tb \
	  -o $(BUILD)/$(SOURCE)/sim.vvp $(BENCH) $($(SOURCE)_FILES)
	$(VVP) -n $(BUILD)/$(SOURCE)/sim.vvp +case_dir=$(CASE) $(PLUSARGS) > $(BUILD)/$(SOURCE)/sim.log
	cat $(BUILD)/$(SOURCE)/sim.log

# ============================================================================
# Generic-cell netlist, probe cones and ASAP7 cell models
# ============================================================================

$(BUILD)/generic/generic.v: $(PACKAGES) $(DESIGN) $(MODELS) generic.ys
	@mkdir -p $(BUILD)/generic
	printf "%s\n" $(PACKAGES) $(DESIGN) $(MODELS) > $(BUILD)/generic/sources.f
	cd $(BUILD)/generic && $(YOSYS) -q -l yosys.log -s $(CURDIR)/generic.ys

# Logic from the registers to each probe, for a flat netlist without the probe nets
FLOW_SYNTH_ARGS := $(strip $(shell sed -n 's/^export SYNTH_ARGS *= *//p' $(ROOT)/flow/config.mk))

$(BUILD)/cones/probe_cones.json $(BUILD)/cones/probe_cones.v &: $(PACKAGES) $(DESIGN) $(MODELS) cones.ys probes.txt \
    $(ROOT)/flow/config.mk
	@test "$$(sed -n 's/^synth .* -run [^ ]* *//p' cones.ys | sort -u)" = "$(FLOW_SYNTH_ARGS)" || \
	  { echo "error: synth options of cones.ys differ from SYNTH_ARGS of flow/config.mk ($(FLOW_SYNTH_ARGS))"; exit 1; }
	@mkdir -p $(BUILD)/cones
	printf "%s\n" $(PACKAGES) $(DESIGN) $(MODELS) > $(BUILD)/cones/sources.f
	awk '$$1 != "gate" { names = names " w:" $$2 } END { print "select -set probes" names }' probes.txt \
	  > $(BUILD)/cones/probes.ys
	cd $(BUILD)/cones && $(YOSYS) -q -l yosys.log -s $(CURDIR)/cones.ys

$(CELLS): $(ROOT)/tests/scan_shift/cell_models.py
	$(MAKE) -s -C $(ROOT)/tests/scan_shift cells CELL_DIR=$(CELL_DIR)

clean:
	rm -rf $(BUILD)
