# ============================================================================
# Makefile -- four-state reset simulation under Icarus
# ============================================================================

ROOT      := $(abspath ../..)
RTL_DIR   ?= $(ROOT)/rtl
CASE      ?= $(ROOT)/tests/cases/smoke
SOURCES   ?= rtl
NETLIST   ?= $(ROOT)/build/flow/results/1_synth.v
BUILD     ?= $(ROOT)/build/xsim/reset_x
PLUSARGS  ?=
IVERILOG  ?= iverilog
VVP       ?= vvp
YOSYS     ?= yosys
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SHELL     := /bin/bash
MAKEFLAGS += --no-print-directory

# ============================================================================
# Sources
# ============================================================================

PACKAGES     := $(RTL_DIR)/enc_pkg.sv \
                $(filter-out $(RTL_DIR)/enc_pkg.sv,$(wildcard $(RTL_DIR)/*_pkg.sv))
DESIGN       := $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/*.sv))
MODELS       := $(wildcard $(RTL_DIR)/models/*.sv)
MACRO_MODELS := $(filter-out %/ICGx2_ASAP7_75t_L.sv,$(MODELS))
BENCH        := $(CURDIR)/reset_x_tb.sv

rtl_FILES     = $(PACKAGES) $(DESIGN) $(MODELS)
rtl_DEFINES   =
rtl_NETLIST   =

generic_FILES   = $(BUILD)/generic/generic.v $(MODELS)
generic_DEFINES = -DNETLIST
generic_NETLIST = $(BUILD)/generic/generic.v

# The kit has RVT models only. The LVT and SLVT cells have the same function,
# so each gets a renamed copy of the RVT model, and the kit clock gate replaces
# the project model of ICGx2_ASAP7_75t_L.
KIT_COPIES      = $(BUILD)/kit/cells_L.v $(BUILD)/kit/cells_SL.v $(BUILD)/kit/cells_R.v
netlist_FILES   = $(NETLIST) $(KIT_COPIES) $(MACRO_MODELS)
netlist_DEFINES = -DNETLIST
netlist_NETLIST = $(NETLIST)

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
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$source: no result (log in $(BUILD)/$$source.log)"; \
	    grep -E "error|sorry" $(BUILD)/$$source.log | head -20; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# One source
# ============================================================================

run: $($(SOURCE)_FILES)
	@mkdir -p $(BUILD)/$(SOURCE)
	python3 probes.py --probes probes.txt $(if $($(SOURCE)_NETLIST),--netlist $($(SOURCE)_NETLIST)) \
	  --output $(BUILD)/$(SOURCE)/probes.svh
	$(IVERILOG) -g2012 $($(SOURCE)_DEFINES) -I $(BUILD)/$(SOURCE) -s reset_x_tb \
	  -o $(BUILD)/$(SOURCE)/sim.vvp $(BENCH) $($(SOURCE)_FILES)
	$(VVP) -n $(BUILD)/$(SOURCE)/sim.vvp +case_dir=$(CASE) $(PLUSARGS) > $(BUILD)/$(SOURCE)/sim.log
	cat $(BUILD)/$(SOURCE)/sim.log

# ============================================================================
# Generic-cell netlist and kit cell copies
# ============================================================================

$(BUILD)/generic/generic.v: $(PACKAGES) $(DESIGN) $(MODELS) generic.ys
	@mkdir -p $(BUILD)/generic
	printf "%s\n" $(PACKAGES) $(DESIGN) $(MODELS) > $(BUILD)/generic/sources.f
	cd $(BUILD)/generic && $(YOSYS) -q -l yosys.log -s $(CURDIR)/generic.ys

$(BUILD)/kit/cells_%.v:
	@mkdir -p $(BUILD)/kit
	cat $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

clean:
	rm -rf $(BUILD)
