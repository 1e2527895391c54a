# ============================================================================
# Makefile -- channel encoder build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4

UNITS := ldpc turbo rm fe misc

.PHONY: test model-test cases-check cycle-record-check cycle-record bubble-rows family-change-rows turbo-sweep unit-test \
        reset-x signoff-function \
        signoff signoff-run power-sources scan-shift reset-x-netlist layout-figures eco-whatif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: model-test cases-check cycle-record-check bubble-rows family-change-rows unit-test reset-x signoff-function ci-flow signoff-early check-floorplan
	@echo "make test: every step passed"

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases-check:
	$(PYTHON) -m model.gen_cases --check

# The bench's cycle records (tests/cycles): every steady run matches its
# record, and an altered record fails. make cycle-record writes them again
# after a change that is meant to move the RTL's cycle timing.
cycle-record-check:
	$(PYTHON) scripts/cycle_record.py --check --build build/cycle_record_check --jobs $(THREADS)

cycle-record:
	$(PYTHON) scripts/cycle_record.py --build build/cycle_record --jobs $(THREADS)

# The nr_qm case at one and three row units, one TB at a time
bubble-rows:
	$(PYTHON) scripts/bubble_rows.py --build build/bubble_rows --jobs $(THREADS) --units 1 3

# The family_change and family_change_multi cases in pairs at one, two and
# three row units, which print the idle cycles of every pair and fail where
# a family-change figure is over its bound or listed figure. The builds are
# those of bubble-rows, so only the two-unit bench is new after it.
family-change-rows:
	$(PYTHON) scripts/bubble_rows.py --case family_change family_change_multi --build build/bubble_rows \
	  --jobs $(THREADS) --units 1 2 3

# Random turbo blocks, the listed blocks and the scan of K = 6144 through the
# bench, failing on any counted output bubble and on a single K = 6144 block
# with Ncb limited by N_IR whose first beat comes later than with Ncb = Kw.
# It takes about 20 minutes at six threads, so it is not part of make test.
SEEDS ?= 1-162

turbo-sweep:
	$(PYTHON) scripts/turbo_sweep.py --build build/turbo_sweep --jobs $(THREADS) --seeds $(SEEDS) \
	  --together --listed --scan --latency

# Every unit runs, so that one failure hides no other
unit-test:
	@failed=0; \
	for unit in $(UNITS); do \
	  $(MAKE) -C tests/unit/$$unit THREADS=$(THREADS) JOBS=$(THREADS) || failed=$$((failed + 1)); \
	done; \
	echo "unit-test: $$failed of $(words $(UNITS)) units failed"; \
	[ $$failed -eq 0 ]

reset-x:
	$(MAKE) -C tests/reset_x

# A run empties its folder, so this one keeps its own and leaves the whole
# sign-off run's reports in place. SIGNOFF_JOBS caps the tool's cores.
SIGNOFF_JOBS ?=

signoff-function:
	signoff run signoff/channel_encoder.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/channel_encoder.function $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# ----------------------------------------------------------------------------
# Sign-off of the base revision
# ----------------------------------------------------------------------------

# Rebuilds the base from RTL to GDS and the ECO revision on it, runs both
# whole sign-off runs and the checks that sign-off does not make. The ECO is
# built first, beside the base's ECO what-if, since its detailed route
# needs most of the memory; then the two sign-off runs run side by side (17
# and 23 GB at their peaks in the release 1.0 runs, 7 jobs each) with the
# netlist simulations, and each run is followed by its layout figures,
# which read its TT extraction. Every step runs, and any failure fails the
# target (make -k).
# With RELEASE=1 both configurations are then run again with the release
# bars, after both --record runs, since sign-off takes no --record and
# --release in one run ("CI and releases compare figures with the record;
# write it in a run of your own", make signoff of commit 9c48e8f).
SIGNOFF_STEPS := signoff-run scan-shift reset-x-netlist layout-figures eco-whatif \
	eco-signoff-run eco-scan-shift eco-reset-x-netlist eco-layout-figures eco-disturbance \
	$(if $(filter 1,$(RELEASE)),release-run eco-release-run)

.PHONY: signoff-steps netlist-cells release-run eco-release-run
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final power-sources || { echo "make signoff: the base was not built"; exit 1; }; \
	$(MAKE) --no-print-directory -k -j 6 --output-sync=target SIGNOFF_ORDER=1 SIGNOFF_JOBS=$(or $(SIGNOFF_JOBS),7) \
	  signoff-steps; status=$$?; \
	echo "make signoff: ended with status $$status after $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status

signoff-steps: $(SIGNOFF_STEPS)

# The order of the steps within make signoff. The four netlist simulations
# share one set of cell models, built once ahead of them (built by each at
# once, they declared every cell twice in make signoff of commit 9c48e8f).
ifeq ($(SIGNOFF_ORDER),1)
signoff-run eco-signoff-run: | eco
layout-figures: | signoff-run
eco-layout-figures: | eco-signoff-run
scan-shift reset-x-netlist eco-scan-shift eco-reset-x-netlist eco-disturbance: | eco
scan-shift reset-x-netlist eco-scan-shift eco-reset-x-netlist: | netlist-cells
release-run eco-release-run: | signoff-run eco-signoff-run
endif

netlist-cells:
	$(MAKE) -s -C tests/scan_shift cells

release-run:
	signoff run signoff/channel_encoder.toml --release --out build/signoff/channel_encoder_release $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

eco-release-run:
	signoff run signoff/channel_encoder_eco.toml -D base=$(ECO_BASE) -D eco=$(ECO_RESULTS) --release \
	  --out build/signoff/channel_encoder_eco_release $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

signoff-run:
	signoff run signoff/channel_encoder.toml --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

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

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The ECO runs on a copy of the routed base. ECO_BASE names another base
# folder holding 6_final.odb and 6_final.spef.
ECO_BASE    ?= $(FLOW_RESULTS)
ECO_DIR     ?= $(CURDIR)/build/eco
ECO_RESULTS  = $(ECO_DIR)/results
ECO_THREADS ?= $(FLOW_THREADS)
ECO_LIST    ?= runs/eco_disturbance.csv
ECO_RUN     ?= eco on $(ECO_BASE)

ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(ECO_DIR) \
	RESULTS_DIR=$(ECO_RESULTS) \
	LOG_DIR=$(ECO_DIR)/logs \
	REPORTS_DIR=$(ECO_DIR)/reports \
	OBJECTS_DIR=$(ECO_DIR)/objects \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	OUTLINE_FILE=$(ECO_BASE)/outline.mk \
	SDC_FILE=$(CURDIR)/constraints/eco_func.sdc \
	$(FLOW_CORNERS)

.PHONY: eco eco-build eco-signoff-run eco-scan-shift eco-reset-x-netlist eco-layout-figures eco-disturbance layout-picture

# The ECO's stamp follows the base's final stage (scripts/stage.py), so the
# ECO is built again when the base or the ECO's own files change
ECO_INPUTS = $(wildcard eco/*) constraints/eco_func.sdc flow/config.mk Makefile scripts/stage.py

eco:
	@test -f $(ECO_BASE)/6_final.odb || { echo "no routed base $(ECO_BASE)/6_final.odb"; exit 1; }
	$(PYTHON) scripts/stage.py run eco --stamps $(ECO_DIR)/../eco_stamps --after $(ECO_BASE)/stamps/final \
	  --inputs $(ECO_INPUTS) --setting "threads $(ECO_THREADS)" --outputs $(ECO_RESULTS)/6_final.odb -- \
	  $(MAKE) --no-print-directory eco-build

# The report and the GDS run one after the other: under make signoff's -j 6
# the GDS merge of commit b56b030 started before the report had written
# 6_final.def and failed
eco-build:
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_DIR)/reports
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/5_4_eco_base.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_BASE_SPEF=$(if $(wildcard $(ECO_BASE)/6_final.spef),$(ECO_BASE)/6_final.spef)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds

eco-disturbance:
	$(PYTHON) scripts/eco_disturbance.py $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  --list $(ECO_LIST) --run "$(ECO_RUN), commit $$(git rev-parse --short HEAD)"

eco-signoff-run:
	signoff run signoff/channel_encoder_eco.toml -D base=$(ECO_BASE) -D eco=$(ECO_RESULTS) --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

eco-scan-shift:
	$(MAKE) -C tests/scan_shift NETLIST=$(ECO_RESULTS)/6_final.v BUILD=$(CURDIR)/build/scan/shift_eco THREADS=3

eco-reset-x-netlist:
	$(MAKE) -C tests/reset_x NETLIST=$(ECO_RESULTS)/6_final.v BUILD=$(CURDIR)/build/xsim/reset_x_eco

eco-layout-figures:
	$(PYTHON) scripts/layout_figures.py --odb $(ECO_RESULTS)/6_final.odb \
	  --spef build/signoff/channel_encoder_eco/parasitics/TT.spef --out build/figures_eco --threads 2

# Floorplan picture of the routed base for the README
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_RUN ?= routed base

layout-picture:
	$(PYTHON) scripts/layout_picture.py $(PICTURE_ODB) runs/layout.svg --png runs/layout.png \
	  --note "$(PICTURE_RUN), commit $$(git rev-parse --short HEAD)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One folder for each revision. HANDOFF_BASE names another base folder.
HANDOFF_DIR       ?= $(CURDIR)/build/handoff
HANDOFF_BASE      ?= $(FLOW_RESULTS)
HANDOFF_REVISIONS ?= base eco

# Each view is written in a session of its own, so that no timing model
# sees another corner's libraries
HANDOFF_VIEWS := lef func shift slow typ fast

.PHONY: handoff handoff-base handoff-eco

handoff:
	@failed=0; for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-$$revision || failed=$$((failed + 1)); \
	done; echo "make handoff: $$failed revisions failed"; [ $$failed -eq 0 ]

handoff-base:
	$(call handoff_views,base,$(HANDOFF_BASE),constraints/func.sdc)

handoff-eco:
	$(call handoff_views,eco,$(ECO_RESULTS),constraints/eco_func.sdc)

# $(1) revision, $(2) results folder, $(3) functional SDC
define handoff_views
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -f $(2)/$$file || { echo "handoff $(1): no $(2)/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(2)/6_final.gds  $(HANDOFF_DIR)/$(1)/channel_encoder.gds
	cp $(2)/6_final.v    $(HANDOFF_DIR)/$(1)/channel_encoder.v
	cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/channel_encoder.spef
	@for view in $(HANDOFF_VIEWS); do \
	  sdc=$(3); [ $$view = shift ] && sdc=constraints/shift.sdc; \
	  echo "handoff $(1): $$view"; \
	  HANDOFF_VIEW=$$view HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/$$sdc HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/handoff.tcl \
	    > $(HANDOFF_DIR)/$(1)/logs/$$view.log 2>&1 \
	    || { echo "handoff $(1): $$view failed, see $(HANDOFF_DIR)/$(1)/logs/$$view.log"; exit 1; }; \
	done
	@ls $(HANDOFF_DIR)/$(1)
endef

include flow/flow.mk
