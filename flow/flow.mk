# ============================================================================
# flow.mk -- the base revision's flow from RTL to GDS, stage by stage
# ============================================================================

LDPC_ROW_UNITS ?= 2

# Every stage of the base and of the ECO runs at one thread count, so that
# a rebuild gives the same databases. The detailed router's peak memory
# sets it (runs/release_1_1.rst).
FLOW_THREADS   ?= 12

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

# A stage runs when the content of its inputs changed: the stamp of the
# stage before it, its scripts and its settings (scripts/stage.py). A build
# folder got back from an earlier run restarts from the stage that changed,
# whatever the files' dates.
FLOW_STAMPS  = $(FLOW_RESULTS)/stamps
FLOW_SETTING = --setting "threads $(FLOW_THREADS)" --setting "rows $(LDPC_ROW_UNITS)" \
	--setting "dont_use $(FLOW_DONT_USE)" --setting "openroad $$(openroad -version 2>&1 | head -1)"
STAGE = $(PYTHON) scripts/stage.py run --stamps $(FLOW_STAMPS)

# Files that every stage reads
FLOW_COMMON = flow/config.mk flow/flow.mk scripts/stage.py constraints/func.sdc flow/wire_rc.tcl \
	flow/global_connect.tcl

.PHONY: synth synth-sweep floorplan place place-timing cts global-route clock-estimate rc-correlate route route-repair final ci-flow check-floorplan signoff-early layout-image

# ============================================================================
# Synthesis
# ============================================================================

synth:
	@mkdir -p $(FLOW_LOGS)
	$(STAGE) synth --inputs $(sort $(wildcard rtl/*.sv)) $(FLOW_COMMON) flow/synth_canonicalize.tcl \
	  $(FLOW_SETTING) --setting "yosys $$(yosys -V 2>&1 | head -1)" --outputs $(FLOW_RESULTS)/1_synth.odb -- \
	  bash -c '$(ORFS) do-yosys-canonicalize do-yosys do-1_synth && cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v'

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

FLOORPLAN_SCRIPTS = flow/lib.tcl flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl \
	flow/notch_cleanup.tcl flow/scan_stitch.tcl
PLACE_SCRIPTS     = flow/lib.tcl flow/global_place_post.tcl flow/port_buffers.tcl flow/scan_stitch.tcl flow/notch_cleanup.tcl

# The outline comes from the synthesised netlist, and the flow's floorplan
# step reads it as a make file, so it is written in a run of its own
floorplan: synth
	$(STAGE) floorplan --after synth --inputs $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(FLOW_SETTING) \
	  --outputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_OUTLINE) -- \
	  bash -c 'FLOW_RESULTS=$(FLOW_RESULTS) $(FLOW_OPENROAD) flow/outline.tcl > $(FLOW_LOGS)/2_0_outline.log && \
	           $(ORFS) do-floorplan'

place: floorplan
	$(STAGE) place --after floorplan --inputs $(FLOW_COMMON) $(PLACE_SCRIPTS) $(FLOW_SETTING) \
	  --outputs $(FLOW_RESULTS)/3_place.odb -- $(ORFS) do-place

place-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================

# The tree step builds the tree to its slew, gate and port targets on the
# tree's estimate (cts_pre.tcl, cts_post.tcl, clock_edits.tcl)
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_edits.tcl flow/scan_reorder.tcl

cts: place
	$(STAGE) cts --after place --inputs $(FLOW_COMMON) $(CTS_SCRIPTS) $(FLOW_SETTING) \
	  --outputs $(FLOW_RESULTS)/4_cts.odb -- $(ORFS) do-cts $(FLOW_CORNERS)

# The stock step only routes (SKIP_INCREMENTAL_REPAIR in config.mk); repair
# on global-route parasitics follows in an OpenROAD run of its own. The
# router's database is kept as 5_1_grt_plain.odb, and the repaired one takes
# the name that detailed routing reads.
#
# On run sixth_pass the routed database's extraction read -30.8 ps of setup
# and -10.0 ps of hold after a repair here to 0 and 10 ps, and six rounds of
# routed-database repair followed. Setup now keeps 15 ps here, and long
# nets on paths within that margin are split by load clusters
# (net_split.tcl), as round 4 of that repair did on the routed database.
# A hold margin of 15 ps took 20,582 cells in the first round on run
# seventh_pass's first tree (without the balancing of every gate), and left
# setup at -25.9 ps after the second, so hold keeps 10 ps.
GRT_REPAIR_SETTINGS = GRT_REPAIR_SETUP_MARGIN=15 GRT_REPAIR_HOLD_MARGIN=10 \
	GRT_REPAIR_SPLIT_WIRE=15 GRT_REPAIR_SPLIT_FANOUT=6 GRT_REPAIR_SPLIT_LOADS=16 GRT_REPAIR_SPLIT_SPAN=30 \
	GRT_REPAIR_SPLIT_CELL=BUFx6f_ASAP7_75t_SL
GRT_SCRIPTS = flow/global_route_pre.tcl flow/grt_repair.tcl flow/net_split.tcl

global-route: cts
	$(STAGE) global-route --after cts --inputs $(FLOW_COMMON) $(GRT_SCRIPTS) $(FLOW_SETTING) \
	  --setting "$(GRT_REPAIR_SETTINGS)" --outputs $(FLOW_RESULTS)/5_1_grt.odb -- \
	  bash -c '$(ORFS) do-5_1_grt $(FLOW_CORNERS) && \
	           cp -p $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_plain.odb && \
	           $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	             $(FLOW_CORNERS) $(GRT_REPAIR_SETTINGS)'

# The tree's wire model against global routing, on the unrepaired
# global-route database (flow/clock_estimate.tcl)
clock-estimate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_estimate.tcl RUN_LOG_NAME_STEM=5_1_clock_estimate $(FLOW_CORNERS) \
	  CLOCK_ESTIMATE_ODB=$(FLOW_RESULTS)/5_1_grt_plain.odb CLOCK_ESTIMATE_OUT=$(FLOW_DIR)/reports/clock_estimate

rc-correlate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rc_correlate.tcl RUN_LOG_NAME_STEM=5_1_rc_correlate \
	  RC_CORRELATE_ODB=$(FLOW_RESULTS)/$(or $(RC_CORRELATE_DB),5_1_grt_plain.odb) RC_CORRELATE_OUT=$(FLOW_DIR)/reports/rc_correlate.csv

# The router's own result is kept as 5_2_route_drt.odb, which the repair
# of the routed database reads
route: global-route
	$(STAGE) route --after global-route --inputs $(FLOW_COMMON) $(FLOW_SETTING) \
	  --outputs $(FLOW_RESULTS)/5_2_route_drt.odb -- \
	  bash -c '$(ORFS) do-5_2_route $(FLOW_CORNERS) && \
	           cp -p $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb'

# One repair of the routed database for the last violations, on the flow's
# extraction of it: port registers within 25 ps of the mean arrival, long
# nets on paths within the setup margin split by load clusters, slew 20%
# inside its limits, setup to 10 ps, hold to 0 ps by the resizer and then,
# with the extraction back on every net whose pins are as routed, at each
# endpoint still under 6 ps, delay buffers up to 8 ps (run sixth_pass,
# rounds 4 to 6; run ninth_pass, whose repair chose at 3 ps on the
# estimate and left -0.6 ps at FF on a net that the resizer had buffered
# and unbuffered again), and on paths from input ports up to 15 ps
# (run seventh_pass: +5.6 ps on the flow's extraction, -6.3 ps on
# sign-off's). One incremental detailed route of the changed
# nets follows, and route_clean.tcl routes the nets of any markers left
# again. On run seventh_pass the repair without the split rebuffered the
# turbo tile's 130-load select net on its estimate and took setup from
# -14.7 ps to -29.3 ps once routed (runs/seventh_pass.rst).
ROUTE_REPAIR_MARGINS = ROUTE_REPAIR_SETUP_MARGIN=10 ROUTE_REPAIR_HOLD_MARGIN=0 ROUTE_REPAIR_SLEW_MARGIN=20 \
	ROUTE_REPAIR_PORT_SKEW=25 ROUTE_REPAIR_DELAY_CELL=BUFx2_ASAP7_75t_L ROUTE_REPAIR_FULL_NETS=5000 \
	ROUTE_REPAIR_HOLD_SELECT=6 ROUTE_REPAIR_HOLD_FLOOR=8 ROUTE_REPAIR_PORT_HOLD_FLOOR=15 \
	ROUTE_REPAIR_SPLIT_WIRE=15 ROUTE_REPAIR_SPLIT_FANOUT=6 ROUTE_REPAIR_SPLIT_LOADS=16 ROUTE_REPAIR_SPLIT_SPAN=30 \
	ROUTE_REPAIR_SPLIT_CELL=BUFx6f_ASAP7_75t_SL

ROUTE_REPAIR_SCRIPTS = flow/route_repair.tcl flow/route_clean.tcl flow/route_markers.tcl flow/route_extract.tcl \
	flow/clock_edits.tcl flow/net_split.tcl flow/global_route_pre.tcl

route-repair: route
	$(STAGE) route-repair --after route --inputs $(FLOW_COMMON) $(ROUTE_REPAIR_SCRIPTS) $(FLOW_SETTING) \
	  --setting "$(ROUTE_REPAIR_MARGINS)" --outputs $(FLOW_RESULTS)/5_2_route.odb -- \
	  bash -c '$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_3_route_extract $(FLOW_CORNERS) && \
	           $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_route_repair \
	             $(FLOW_CORNERS) $(ROUTE_REPAIR_MARGINS) && \
	           $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_clean.tcl RUN_LOG_NAME_STEM=5_3_route_clean \
	             $(FLOW_CORNERS) ROUTE_CLEAN_ROUNDS=3 REPORT_OF_ROUTE=5_3_route_repair_drc.rpt'

# Fill cells, metal fill, reports and GDS
final: route-repair
	$(STAGE) final --after route-repair --inputs $(FLOW_COMMON) flow/supply_rc.tcl $(FLOW_SETTING) \
	  --outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v -- \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds $(FLOW_CORNERS)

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
