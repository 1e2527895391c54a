# ============================================================================
# Makefile -- channel encoder build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4

UNITS := ldpc turbo rm fe misc

.PHONY: test model-test cases-check unit-test reset-x signoff-function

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

include flow/flow.mk
