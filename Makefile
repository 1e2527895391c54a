# ============================================================================
# Makefile -- channel encoder build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4

UNITS := ldpc turbo rm fe misc

.PHONY: test model-test cases-check unit-test reset-x signoff-function \
        signoff signoff-run power-sources scan-shift reset-x-netlist layout-figures eco-whatif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: model-test cases-check unit-test reset-x signoff-function ci-flow signoff-early check-floorplan
	@echo "make test: every step passed"

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases-check:
	$(PYTHON) -m model.gen_cases --check

unit-test:
	@for unit in $(UNITS); do $(MAKE) -C tests/unit/$$unit THREADS=2 || exit 1; done

reset-x:
	$(MAKE) -C tests/reset_x

signoff-function:
	signoff run signoff/channel_encoder.toml --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Sign-off of the base revision
# ----------------------------------------------------------------------------

# Rebuilds the base from RTL to GDS, runs the whole sign-off and then the
# checks that sign-off does not make. Every step runs, and any failure fails
# the target.
SIGNOFF_STEPS := signoff-run scan-shift reset-x-netlist layout-figures eco-whatif

signoff: final power-sources
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "==== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "==== make $$step FAILED"; failed=$$((failed + 1)); }; \
	done; echo "make signoff: $$failed steps failed"; [ $$failed -eq 0 ]

signoff-run:
	signoff run signoff/channel_encoder.toml --record

power-sources:
	$(PYTHON) scripts/power_sources.py $(FLOW_RESULTS)/6_final.odb signoff/power_sources.toml

scan-shift:
	$(MAKE) -C tests/scan_shift NETLIST=$(FLOW_RESULTS)/6_final.v THREADS=3

reset-x-netlist:
	$(MAKE) -C tests/reset_x NETLIST=$(FLOW_RESULTS)/6_final.v

# Parasitics are sign-off's own extraction, so signoff-run comes first
FIGURES_SPEF ?= build/signoff/channel_encoder/parasitics/TT.spef

layout-figures:
	$(PYTHON) scripts/layout_figures.py --odb $(FLOW_RESULTS)/6_final.odb --spef $(FIGURES_SPEF) --out build/figures --threads 2

# The what-if can also read an earlier stage, such as 4_cts.odb
ECO_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb

eco-whatif:
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_DIR=$(CURDIR)/build/eco_whatif \
	  openroad -no_init -exit -threads 2 flow/eco_whatif.tcl

include flow/flow.mk
