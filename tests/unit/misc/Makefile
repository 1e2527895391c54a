# ============================================================================
# Makefile -- unit tests of the polar engine, registers and wrappers
# ============================================================================

ROOT      := $(abspath ../../..)
RTL       := $(ROOT)/rtl
BUILD     := $(ROOT)/build/polarreg/misc
VERILATOR ?= verilator
IVERILOG  ?= iverilog
VVP       ?= vvp
JOBS      ?= 2
VFLAGS    := --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wall \
             -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
             --x-assign unique --x-initial unique
SEED      ?= 1

# Every Verilator run starts from random flop and memory contents
RANDOM    := +verilator+rand+reset+2 +verilator+seed+$(SEED)
IFLAGS    := -g2012

MAKEFLAGS += --no-print-directory

# ============================================================================
# Sources
# ============================================================================

MODELS    := $(wildcard $(RTL)/models/*.sv)
SRAMS     := $(addprefix $(RTL)/,clock_gate.sv sram_cb_bank.sv sram_cbuf_bank.sv \
             sram_pingpong.sv sram_mask.sv sram_desc.sv)
CELLS     := $(RTL)/models/ICGx2_ASAP7_75t_L.sv $(RTL)/reset_sync.sv \
             $(RTL)/synchronizer.sv $(RTL)/clock_gate.sv
POLAR     := $(RTL)/enc_pkg.sv $(RTL)/polar_constants_pkg.sv $(MODELS) \
             $(RTL)/clock_gate.sv $(RTL)/sram_mask.sv $(RTL)/polar_engine.sv
REGS      := $(RTL)/models/ICGx2_ASAP7_75t_L.sv $(RTL)/clock_gate.sv \
             $(RTL)/synchronizer.sv $(RTL)/reset_sync.sv $(RTL)/reg_block.sv
VECTORS   := $(BUILD)/polar_vectors

# ============================================================================
# Tests: top, sources, parameters and plusargs
# ============================================================================

TESTS := sram_cb_bank sram_cbuf_bank sram_pingpong sram_mask sram_desc cells \
         polar output_stage reg_block \
         polar_4state output_stage_4state reg_block_4state

sram_cb_bank_TOP         := tb_sram
sram_cb_bank_SRC         := $(MODELS) $(SRAMS) tb_sram.sv
sram_cb_bank_PARAMS      := -GKIND=0 -GADDR_WIDTH=8 -GDATA_WIDTH=128

sram_cbuf_bank_TOP       := tb_sram
sram_cbuf_bank_SRC       := $(MODELS) $(SRAMS) tb_sram.sv
sram_cbuf_bank_PARAMS    := -GKIND=1 -GADDR_WIDTH=8 -GDATA_WIDTH=64

sram_pingpong_TOP        := tb_sram
sram_pingpong_SRC        := $(MODELS) $(SRAMS) tb_sram.sv
sram_pingpong_PARAMS     := -GKIND=2 -GADDR_WIDTH=8 -GDATA_WIDTH=32

sram_mask_TOP            := tb_sram
sram_mask_SRC            := $(MODELS) $(SRAMS) tb_sram.sv
sram_mask_PARAMS         := -GKIND=3 -GADDR_WIDTH=6 -GDATA_WIDTH=256

sram_desc_TOP            := tb_sram
sram_desc_SRC            := $(MODELS) $(SRAMS) tb_sram.sv
sram_desc_PARAMS         := -GKIND=4 -GADDR_WIDTH=6 -GDATA_WIDTH=64

cells_TOP                := tb_cells
cells_SRC                := $(CELLS) tb_cells.sv

polar_TOP                := tb_polar
polar_SRC                := $(POLAR) tb_polar.sv
polar_ARGS               := +vectors=$(VECTORS)

output_stage_TOP         := tb_output_stage
output_stage_SRC         := $(RTL)/output_stage.sv tb_output_stage.sv

reg_block_TOP            := tb_reg_block
reg_block_SRC            := $(REGS) tb_reg_block.sv

# Four-state runs under Icarus
polar_4state_SRC         := timescale.sv $(POLAR) tb_polar.sv
polar_4state_ARGS        := +vectors=$(VECTORS)

output_stage_4state_SRC  := timescale.sv $(RTL)/output_stage.sv tb_output_stage.sv

reg_block_4state_SRC     := timescale.sv $(REGS) tb_reg_block.sv

# ============================================================================
# Build and run
# ============================================================================

.PHONY: all clean vectors $(TESTS)

all:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory -s vectors > $(BUILD)/vectors.log 2>&1 || true
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  $(MAKE) --no-print-directory -s $$test > $(BUILD)/$$test.log 2>&1; \
	  if grep -q "^TEST PASS" $(BUILD)/$$test.log; then \
	    passed=$$((passed + 1)); echo "PASS $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test (log in $(BUILD)/$$test.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

vectors:
	python3 gen_polar_vectors.py --output $(VECTORS)

define verilator_rule
$(1):
	@mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VFLAGS) --top-module $($(1)_TOP) $($(1)_PARAMS) \
	  --Mdir $(BUILD)/$(1) -o sim $($(1)_SRC)
	$(BUILD)/$(1)/sim $(RANDOM) $($(1)_ARGS)
endef

define icarus_rule
$(1):
	@mkdir -p $(BUILD)
	$(IVERILOG) $(IFLAGS) -o $(BUILD)/$(1).vvp $($(1)_SRC)
	$(VVP) -n $(BUILD)/$(1).vvp $($(1)_ARGS)
endef

$(foreach test,$(filter-out %_4state,$(TESTS)),$(eval $(call verilator_rule,$(test))))
$(foreach test,$(filter %_4state,$(TESTS)),$(eval $(call icarus_rule,$(test))))

clean:
	rm -rf $(BUILD)
