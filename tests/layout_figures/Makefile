# ============================================================================
# Makefile -- layout figures refuse bad inputs
# ============================================================================

ROOT    := $(abspath ../..)
ODB     ?= $(ROOT)/build/flow/results/6_final.odb
BUILD   ?= $(ROOT)/build/figures/tests
PYTHON  ?= python3
FIGURES := $(PYTHON) $(ROOT)/scripts/layout_figures.py --threads 2

SHELL   := /bin/bash
CASES   := vt_bar missing_database spef_without_nets unparsed_line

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

# A 1% SLVT bar that any real netlist breaks
vt_bar:
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	@$(FIGURES) --odb $(ODB) --out $(BUILD)/$@ --corners TT --modes func --slvt-max-pct 1 > $(BUILD)/$@/stdout.txt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^slvt_count_pct,.*,1,FAIL,' $(BUILD)/$@/layout_figures.csv; then \
	  echo "PASS $@: exit 1, $$(grep '^slvt_count_pct' $(BUILD)/$@/layout_figures.csv)"; \
	else \
	  echo "$@: exit $$status, slvt_count_pct not failed"; tail -3 $(BUILD)/$@/stdout.txt; exit 1; \
	fi

missing_database:
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	@$(FIGURES) --odb $(BUILD)/$@/absent.odb --out $(BUILD)/$@ > $(BUILD)/$@/stdout.txt; \
	status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'cannot run: no database' $(BUILD)/$@/stdout.txt; then \
	  echo "PASS $@: exit 2"; \
	else \
	  echo "$@: exit $$status"; cat $(BUILD)/$@/stdout.txt; exit 1; \
	fi

# A SPEF with its header and no net
spef_without_nets:
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	@printf '*SPEF "ieee 1481-1999"\n*DESIGN "channel_encoder"\n*DIVIDER /\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n' > $(BUILD)/$@/header.spef
	@$(FIGURES) --odb $(ODB) --spef $(BUILD)/$@/header.spef --out $(BUILD)/$@ --corners TT --modes func > $(BUILD)/$@/stdout.txt; \
	status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'has no \*D_NET section' $(BUILD)/$@/stdout.txt; then \
	  echo "PASS $@: exit 2"; \
	else \
	  echo "$@: exit $$status"; cat $(BUILD)/$@/stdout.txt; exit 1; \
	fi

# A stand-in for openroad writes a figure that is not a number
unparsed_line:
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@/bin
	@touch $(BUILD)/$@/empty.odb
	@printf '#!/bin/sh\nprintf "%%s\\n" figure,corner,mode,clock,group,value,limit,status,pins,note utilisation_pct,TT,func,-,-,about_half,-,info,-,- complete,TT,func,-,-,1,-,info,-,- > $$FIGURES_DIR/$${FIGURES_CORNER}_$$FIGURES_MODE/figures.csv\n' > $(BUILD)/$@/bin/openroad
	@chmod +x $(BUILD)/$@/bin/openroad
	@PATH=$(BUILD)/$@/bin:$$PATH $(FIGURES) --odb $(BUILD)/$@/empty.odb --out $(BUILD)/$@ --corners TT --modes func > $(BUILD)/$@/stdout.txt; \
	status=$$?; \
	if [ $$status -eq 2 ] && grep -q "value 'about_half' is not a number" $(BUILD)/$@/stdout.txt; then \
	  echo "PASS $@: exit 2"; \
	else \
	  echo "$@: exit $$status"; cat $(BUILD)/$@/stdout.txt; exit 1; \
	fi
