# ============================================================================
# flow.mk -- synthesis, floorplan and placement targets
# ============================================================================

LDPC_ROW_UNITS ?= 2
FLOW_THREADS   ?= 6

# The planned two row units build in build/flow, the others beside it
FLOW_DIR ?= $(CURDIR)/build/flow$(if $(filter-out 2,$(LDPC_ROW_UNITS)),/rows$(LDPC_ROW_UNITS))

FLOW_RESULTS = $(FLOW_DIR)/results
FLOW_LOGS    = $(FLOW_DIR)/logs
FLOW_OUTLINE = $(FLOW_RESULTS)/outline.mk
FLOW_PLACED  = $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so it is given here on the command
# line. DFFHQx4 is kept out because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(FLOW_DIR) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_DIR)/reports \
	OBJECTS_DIR=$(FLOW_DIR)/objects \
	LDPC_ROW_UNITS=$(LDPC_ROW_UNITS) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	OUTLINE_FILE=$(FLOW_OUTLINE)

# From the clock tree on, timing repair loads the slow and the fast corner
FLOW_CORNERS = CORNERS="WC BC"

FLOW_OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth synth-sweep floorplan place place-timing cts global-route clock-estimate rc-correlate route route-repair route-repair-2 route-repair-3 route-repair-4 route-repair-5 route-repair-6 final ci-flow check-floorplan signoff-early layout-image

# ============================================================================
# Synthesis
# ============================================================================

synth:
	$(ORFS) synth
	cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

synth-sweep:
	$(MAKE) --no-print-directory synth LDPC_ROW_UNITS=1
	$(MAKE) --no-print-directory synth LDPC_ROW_UNITS=2
	$(MAKE) --no-print-directory synth LDPC_ROW_UNITS=3
	python3 scripts/synth_counts.py build/flow/rows1 build/flow build/flow/rows3

# ============================================================================
# One unit alone
# ============================================================================

# make unit-timing UNIT=turbo_engine synthesises one unit with the flow's
# script and lists its register paths at the slow corner without wires
UNIT       ?= turbo_engine
UNIT_SLACK ?= 250
UNIT_DIR    = $(CURDIR)/build/unit_timing/$(UNIT)

ORFS_UNIT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(UNIT_DIR) \
	RESULTS_DIR=$(UNIT_DIR)/results \
	LOG_DIR=$(UNIT_DIR)/logs \
	REPORTS_DIR=$(UNIT_DIR)/reports \
	OBJECTS_DIR=$(UNIT_DIR)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	DESIGN_NAME=$(UNIT) \
	DESIGN_NICKNAME=$(UNIT) \
	VERILOG_TOP_PARAMS= \
	SDC_FILE=$(CURDIR)/constraints/unit.sdc

.PHONY: unit-timing

unit-timing:
	$(ORFS_UNIT) synth
	$(ORFS_UNIT) run RUN_SCRIPT=$(CURDIR)/flow/unit_timing.tcl RUN_LOG_NAME_STEM=unit_timing UNIT_SLACK=$(UNIT_SLACK) \
	  | grep -v '^read_liberty'

# ============================================================================
# Floorplan and placement
# ============================================================================

$(FLOW_OUTLINE): $(FLOW_RESULTS)/1_synth.odb flow/outline.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) $(FLOW_OPENROAD) flow/outline.tcl > $(FLOW_LOGS)/2_0_outline.log

floorplan: synth
	$(MAKE) --no-print-directory $(FLOW_OUTLINE)
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

place-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================

cts: place
	$(ORFS) cts $(FLOW_CORNERS)

# The stock step only routes (SKIP_INCREMENTAL_REPAIR in config.mk); repair
# on global-route parasitics follows in an OpenROAD run of its own. The router's
# database is kept as 5_1_grt_plain.odb, and the repaired one takes the name
# that detailed routing reads.
global-route: cts
	$(ORFS) grt $(FLOW_CORNERS)
	@if [ -f $(FLOW_RESULTS)/5_1_grt_repair.done ] && \
	    [ ! $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/5_1_grt_repair.done ] && \
	    [ ! flow/grt_repair.tcl -nt $(FLOW_RESULTS)/5_1_grt_repair.done ]; then \
	  echo "grt-repair: up to date"; exit 0; fi; \
	if [ ! -f $(FLOW_RESULTS)/5_1_grt_plain.odb ] || [ $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/5_1_grt_plain.odb ]; then \
	  cp -p $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_plain.odb; fi; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair $(FLOW_CORNERS) && \
	touch $(FLOW_RESULTS)/5_1_grt_repair.done

# The tree's wire model against global routing, on the unrepaired
# global-route database (flow/clock_estimate.tcl)
clock-estimate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_estimate.tcl RUN_LOG_NAME_STEM=5_1_clock_estimate $(FLOW_CORNERS) \
	  CLOCK_ESTIMATE_ODB=$(FLOW_RESULTS)/5_1_grt_plain.odb CLOCK_ESTIMATE_OUT=$(FLOW_DIR)/reports/clock_estimate

rc-correlate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rc_correlate.tcl RUN_LOG_NAME_STEM=5_1_rc_correlate \
	  RC_CORRELATE_ODB=$(FLOW_RESULTS)/$(or $(RC_CORRELATE_DB),5_1_grt_plain.odb) RC_CORRELATE_OUT=$(FLOW_DIR)/reports/rc_correlate.csv

route: global-route
	$(ORFS) route $(FLOW_CORNERS)

# Repair of the routed database. The router's own result is kept as
# 5_2_route_drt.odb, and the repaired database takes the name that the fill
# and final stages read.
# With 5 ps margins the repair of fifth_pass's routed database came back
# at -8.2 ps of setup and -5.7 ps of hold in sign-off once its changed nets
# were routed (runs/sixth_pass.rst). On sixth_pass's routed database, with
# sign-off's SS and FF extraction, 13,937 endpoints lie within 15 ps of hold
# at FF and 1,396 within 10 ps (29 below 0); a 15 ps hold margin placed about
# 11,600 hold buffers, so the hold margin is 10 ps.
ROUTE_REPAIR_MARGINS = ROUTE_REPAIR_SETUP_MARGIN=15 ROUTE_REPAIR_HOLD_MARGIN=10 ROUTE_REPAIR_SLEW_MARGIN=5 \
	ROUTE_REPAIR_PORT_SKEW=25 ROUTE_REPAIR_DELAY_CELL=BUFx2_ASAP7_75t_L ROUTE_REPAIR_FULL_NETS=5000

# A second round repairs what the first round's new wires broke, on the
# flow's extraction of its database. On sixth_pass a 130-load net that the
# first round routed again came out at 363 ps of slew and -48.8 ps of setup.
# Its hold margin is small, since the first round left every endpoint at 10
# ps on its estimate.
ROUTE_REPAIR_MARGINS_2 = ROUTE_REPAIR_SETUP_MARGIN=10 ROUTE_REPAIR_HOLD_MARGIN=3 ROUTE_REPAIR_SLEW_MARGIN=5 \
	ROUTE_REPAIR_PORT_SKEW=25 ROUTE_REPAIR_DELAY_CELL=BUFx2_ASAP7_75t_L ROUTE_REPAIR_FULL_NETS=5000

# The third round takes slew to 20% below the limit. On sixth_pass the
# second round buffered the 130-load net on its placement estimate, and its
# routed loads still read 339 ps (limit 320 ps), with -54.8 ps of setup
# through it at SS.
ROUTE_REPAIR_MARGINS_3 = ROUTE_REPAIR_SETUP_MARGIN=15 ROUTE_REPAIR_HOLD_MARGIN=3 ROUTE_REPAIR_SLEW_MARGIN=20 \
	ROUTE_REPAIR_PORT_SKEW=25 ROUTE_REPAIR_DELAY_CELL=BUFx2_ASAP7_75t_L ROUTE_REPAIR_FULL_NETS=5000

# The fourth round balances the turbo tile's segment clocks and splits the
# long nets of the paths within the setup margin. On sixth_pass the tile's
# segment clocks spread from 444 to 547 ps at SS around a mean of 486 ps
# for every clk register, so each segment is held to 5 to 38 ps after the
# mean: late enough for the tile's setup paths from the engine, and early
# enough for the port skew limit of 50 ps. One BUFx12 ahead of a gate adds
# about 25 ps, as the tree builder's own delay buffers do. A long net is
# one with more than 15 ps of wire delay and at least 6 loads, split into
# clusters of at most 16 loads and 30 um.
ROUTE_REPAIR_MARGINS_4 = ROUTE_REPAIR_SETUP_MARGIN=15 ROUTE_REPAIR_HOLD_MARGIN=5 ROUTE_REPAIR_SLEW_MARGIN=20 \
	ROUTE_REPAIR_PORT_SKEW=25 ROUTE_REPAIR_DELAY_CELL=BUFx2_ASAP7_75t_L ROUTE_REPAIR_FULL_NETS=5000 \
	ROUTE_REPAIR_GATE_PATTERN=^u_turbo.u_tile. ROUTE_REPAIR_GATE_LOW=5 ROUTE_REPAIR_GATE_HIGH=38 \
	ROUTE_REPAIR_CLOCK_DELAY_CELL=BUFx12_ASAP7_75t_L \
	ROUTE_REPAIR_SPLIT_WIRE=15 ROUTE_REPAIR_SPLIT_FANOUT=6 ROUTE_REPAIR_SPLIT_LOADS=16 ROUTE_REPAIR_SPLIT_SPAN=30 \
	ROUTE_REPAIR_SPLIT_CELL=BUFx6f_ASAP7_75t_SL

# The fifth round repairs what the fourth round's moved clock pins left of
# hold, on the flow's extraction. On sixth_pass the fourth round ended at
# +22.2 ps of setup and -4.5 ps of hold, at 42 endpoints.
ROUTE_REPAIR_MARGINS_5 = ROUTE_REPAIR_SETUP_MARGIN=10 ROUTE_REPAIR_HOLD_MARGIN=5 ROUTE_REPAIR_SLEW_MARGIN=20 \
	ROUTE_REPAIR_PORT_SKEW=25 ROUTE_REPAIR_DELAY_CELL=BUFx2_ASAP7_75t_L ROUTE_REPAIR_FULL_NETS=5000

# The sixth round takes up the hold that the fifth round's buffers lost once
# routed. On sixth_pass the fifth round held 5 ps on its estimate and came
# back at -0.4 ps at 3 endpoints on the flow's extraction. A margin of 8 ps
# placed 492 buffers and the route stopped twice on DRT-1231, so only the
# endpoints under 3 ps of hold after the resizer's repair to 0 ps get delay
# buffers, each its own, up to 8 ps.
ROUTE_REPAIR_MARGINS_6 = ROUTE_REPAIR_SETUP_MARGIN=10 ROUTE_REPAIR_HOLD_MARGIN=0 ROUTE_REPAIR_SLEW_MARGIN=20 \
	ROUTE_REPAIR_PORT_SKEW=25 ROUTE_REPAIR_DELAY_CELL=BUFx2_ASAP7_75t_L ROUTE_REPAIR_FULL_NETS=5000 \
	ROUTE_REPAIR_HOLD_SELECT=3 ROUTE_REPAIR_HOLD_FLOOR=8

ROUTE_REPAIR_SCRIPTS = flow/route_repair.tcl flow/route_clean.tcl flow/route_markers.tcl flow/route_extract.tcl

route-repair:
	@if [ -f $(FLOW_RESULTS)/5_3_route_repair.done ] && \
	    [ ! $(FLOW_RESULTS)/5_2_route.odb -nt $(FLOW_RESULTS)/5_3_route_repair.done ] && \
	    [ -z "$$(find $(ROUTE_REPAIR_SCRIPTS) -newer $(FLOW_RESULTS)/5_3_route_repair.done)" ]; then \
	  echo "route-repair: up to date"; exit 0; fi; \
	if [ ! -f $(FLOW_RESULTS)/5_2_route_drt.odb ] || [ $(FLOW_RESULTS)/5_2_route.odb -nt $(FLOW_RESULTS)/5_2_route_drt.odb ]; then \
	  cp -p $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb; fi; \
	$(if $(ROUTE_REPAIR_SPEF_DIR),,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_3_route_extract $(FLOW_CORNERS) &&) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_route_repair \
	  $(FLOW_CORNERS) $(ROUTE_REPAIR_MARGINS) $(if $(ROUTE_REPAIR_SPEF_DIR),ROUTE_REPAIR_SPEF_DIR=$(ROUTE_REPAIR_SPEF_DIR)) && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_clean.tcl RUN_LOG_NAME_STEM=5_3_route_clean \
	  $(FLOW_CORNERS) ROUTE_CLEAN_ROUNDS=3 REPORT_OF_ROUTE=5_3_route_repair_drc.rpt && \
	$(MAKE) --no-print-directory route-repair-2 && \
	$(MAKE) --no-print-directory route-repair-3 && \
	$(MAKE) --no-print-directory route-repair-4 && \
	$(MAKE) --no-print-directory route-repair-5 && \
	$(MAKE) --no-print-directory route-repair-6 && \
	touch $(FLOW_RESULTS)/5_3_route_repair.done

# A later round alone, on the database of the round before
# (make route-repair-2 to make route-repair-6)
define route_repair_round
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_3_route_extract_$(1) \
	  $(FLOW_CORNERS) ROUTE_REPAIR_INPUT=5_2_route.odb && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_route_repair_$(1) \
	  $(FLOW_CORNERS) $(2) ROUTE_REPAIR_INPUT=5_2_route.odb ROUTE_REPAIR_DRC=5_3_route_repair_$(1)_drc.rpt && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_clean.tcl RUN_LOG_NAME_STEM=5_3_route_clean_$(1) \
	  $(FLOW_CORNERS) ROUTE_CLEAN_ROUNDS=3 REPORT_OF_ROUTE=5_3_route_repair_$(1)_drc.rpt
endef

route-repair-2:
	$(call route_repair_round,2,$(ROUTE_REPAIR_MARGINS_2))

route-repair-3:
	$(call route_repair_round,3,$(ROUTE_REPAIR_MARGINS_3))

route-repair-4:
	$(call route_repair_round,4,$(ROUTE_REPAIR_MARGINS_4))

route-repair-5:
	$(call route_repair_round,5,$(ROUTE_REPAIR_MARGINS_5))

route-repair-6:
	$(call route_repair_round,6,$(ROUTE_REPAIR_MARGINS_6))

final: route
	$(MAKE) --no-print-directory route-repair
	$(ORFS) finish $(FLOW_CORNERS)

# ============================================================================
# CI
# ============================================================================

CI_MODES = func shift

.PHONY: ci-place ci-checks $(addprefix ci-check-,$(CI_MODES))

ci-flow: ci-place
	$(MAKE) --no-print-directory ci-checks

# CI judges the floorplan, the constraints and the chains on a placed
# database, none of which rests on where timing or congestion move a cell,
# so its global placement is neither timing- nor routability-driven
ci-place: floorplan
	$(ORFS) 3_3_place_gp GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

# The checks take no prerequisite, so that CI runs them beside the early
# sign-off run and never places a second time after a failed placement.
# Each mode has its own OpenROAD run, and the two run side by side.
ci-checks:
	$(MAKE) --no-print-directory -k -j $(words $(CI_MODES)) --output-sync=target $(addprefix ci-check-,$(CI_MODES))

$(addprefix ci-check-,$(CI_MODES)): ci-check-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_$* \
		CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/$*.sdc CHECK_MODE=$*

check-floorplan:
	python3 scripts/check_floorplan.py $(FLOW_PLACED) > $(FLOW_LOGS)/3_3_check_floorplan.log 2>&1; \
		status=$$?; cat $(FLOW_LOGS)/3_3_check_floorplan.log; exit $$status

signoff-early:
	signoff run signoff/channel_encoder.toml --early $(FLOW_PLACED)

# ============================================================================
# Picture
# ============================================================================

layout-image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_place_def
	IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_PNG=runs/placed.png klayout -zz -r scripts/layout_image.py
