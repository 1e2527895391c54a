# ============================================================================
# Makefile -- disturbance list refuses broken ECO rules
# ============================================================================

ROOT     := $(abspath ../..)
BASE_ODB ?= $(ROOT)/build/flow/results/6_final.odb
BUILD    ?= $(ROOT)/build/eco_disturbance/tests
PYTHON   ?= python3
CHECK    := $(PYTHON) $(ROOT)/scripts/eco_disturbance.py

SHELL    := /bin/bash
CASES    := clock_buffer_moved flop_moved missing_database

.PHONY: all $(CASES)

all:
	@passed=0; failed=0; \
	for name in $(CASES); do \
	  if $(MAKE) --no-print-directory $$name; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL $$name"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Cases
# ============================================================================

# A copy of the base with one instance shifted by one site, found by the
# pattern given to move.tcl
define moved_copy
	@rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
	@MOVE_ODB_IN=$(BASE_ODB) MOVE_ODB_OUT=$(BUILD)/$(1)/bad.odb MOVE_MASTER='$(2)' \
	  openroad -no_init -no_splash -exit move.tcl > $(BUILD)/$(1)/move.log 2>&1 \
	  || { echo "$(1): the bad database was not written"; tail -3 $(BUILD)/$(1)/move.log; exit 1; }
endef

clock_buffer_moved:
	$(call moved_copy,$@,BUFx12_ASAP7_75t_L)
	@$(CHECK) $(BASE_ODB) $(BUILD)/$@/bad.odb --list $(BUILD)/$@/list.csv --run $@ > $(BUILD)/$@/stdout.txt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  clock cell .* moved' $(BUILD)/$@/stdout.txt; then \
	  echo "PASS $@: exit 1, $$(grep -m 1 '^FAIL' $(BUILD)/$@/stdout.txt)"; \
	else \
	  echo "$@: exit $$status"; cat $(BUILD)/$@/stdout.txt; exit 1; \
	fi

flop_moved:
	$(call moved_copy,$@,SDFHx1_ASAP7_75t_L)
	@$(CHECK) $(BASE_ODB) $(BUILD)/$@/bad.odb --list $(BUILD)/$@/list.csv --run $@ > $(BUILD)/$@/stdout.txt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  flop .* moved' $(BUILD)/$@/stdout.txt; then \
	  echo "PASS $@: exit 1, $$(grep -m 1 '^FAIL' $(BUILD)/$@/stdout.txt)"; \
	else \
	  echo "$@: exit $$status"; cat $(BUILD)/$@/stdout.txt; exit 1; \
	fi

missing_database:
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	@$(CHECK) $(BASE_ODB) $(BUILD)/$@/absent.odb --list $(BUILD)/$@/list.csv > $(BUILD)/$@/stdout.txt; \
	status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'cannot run: no database' $(BUILD)/$@/stdout.txt; then \
	  echo "PASS $@: exit 2"; \
	else \
	  echo "$@: exit $$status"; cat $(BUILD)/$@/stdout.txt; exit 1; \
	fi
