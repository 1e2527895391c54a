# ============================================================================
# Makefile -- ECO what-if against an unreachable payload margin
# ============================================================================

ROOT         := $(abspath ../..)
ECO_BASE_ODB ?= $(ROOT)/build/flow/results/6_final.odb
BUILD        ?= $(ROOT)/build/eco_whatif/bad_margin
THREADS      ?= 2

# No port of a 1 GHz design has a whole period of setup slack, so the run
# must exit non-zero with the payload margin flagged as short
MARGIN_PS    ?= 1000

SHELL        := /bin/bash

.PHONY: all
all:
	@rm -rf $(BUILD)
	@mkdir -p $(BUILD)
	@ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_DIR=$(BUILD) ECO_PAYLOAD_MARGIN_PS=$(MARGIN_PS) \
	  openroad -no_init -exit -threads $(THREADS) $(ROOT)/flow/eco_whatif.tcl > $(BUILD)/run.log 2>&1; \
	status=$$?; \
	row=$$(grep -s '^payload,setup,' $(BUILD)/eco_whatif.csv); \
	if [ $$status -ne 0 ] && [[ "$$row" == *",$(MARGIN_PS),fail,"* ]]; then \
	  echo "PASS  exit status $$status with the payload margin of $(MARGIN_PS) ps short"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "FAIL  exit status $$status, payload setup row: $${row:-missing} (see $(BUILD)/run.log)"; \
	  echo "0 passed, 1 failed"; \
	  exit 1; \
	fi
