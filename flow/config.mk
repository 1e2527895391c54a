# ============================================================================
# config.mk -- ORFS design configuration of channel_encoder
# ============================================================================

export DESIGN_NAME     = channel_encoder
export DESIGN_NICKNAME = channel_encoder
export PLATFORM        = asap7

PROJECT_DIR    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LDPC_ROW_UNITS ?= 2
ASAP7_DIR       = $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Sources
# ============================================================================

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = LDPC_ROW_UNITS $(LDPC_ROW_UNITS)

SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# ============================================================================
# Synthesis
# ============================================================================

# The first Vt named gives the flops and clock buffers
export ASAP7_USE_VT            = LVT SLVT
export CORNER                  = WC
# Flat synthesis removes job and record fields that no consumer reads, which
# the module boundaries kept (runs/synth_flat.rst)
export SYNTH_HIERARCHICAL      = 0

# State machines keep the encoding of the RTL. Recoded one-hot, they left
# sign-off's rtl check, which pairs registers by name, without partners for
# the turbo engine's and the payload stream's states (runs/rtl_check.rst).
export SYNTH_ARGS              = -noabc -nofsm
export ABC_AREA                = 0

# The stock full-adder map gives slow carry chains at the slow corner
export ADDER_MAP_FILE :=

# The LDPC shift ROM (about 150 kbit at two row units) and the other case
# tables are meant to become logic, so the inferred-memory guard is raised
export SYNTH_MEMORY_MAX_BITS = 262144

# Register arrays and tables become named flops and logic before synthesis
# proper, so that the netlist's registers keep the names of the RTL
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the synthesised netlist
-include $(OUTLINE_FILE)

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

export MACRO_PLACE_HALO  = 4 4
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

# After global placement stray cells leave the notch and the scan flops are
# stitched by location. Buffers added by placement and repair get their
# supplies.
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/wire_rc.tcl
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/flow/wire_rc.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/global_connect.tcl

# At a density of 0.62 the second pass packed the cells into one mass and
# left the west edge, the south and the region below the notch empty, and
# the first pass's router met end-of-line and spacing markers on M2 and M3
# at the cells' pins. One site of padding on each side of every cell, in
# global and in detailed placement, leaves the router a track between
# neighbours' pins. The netlists after the freeze fill about 50% of the
# fixed L (flow/outline.tcl), and 0.60 still spreads them over it.
export PLACE_DENSITY          = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# ============================================================================
# Clock tree and timing repair
# ============================================================================

# Repair sees the slow and the fast corner (CORNERS is set from the clock
# tree on, in flow.mk). The SRAMs have one view, used at both.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# The tree builder balances the number of buffer levels across the clock
# gates' trees (-balance_levels). On run sixth_pass it had hung the turbo
# tile's 32 segment gates at five depths, and round 4 of the routed-database
# repair moved their clock pins.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list $(CTS_BUF_LIST)
# Sinks a branch of the tree at most (cts_pre.tcl)
export CTS_MAX_FANOUT         = 6
# Slew on every tree pin at the slow corner on the tree's estimate, and the
# turbo tile's gate window and the port registers' lead on the mean arrival
# (cts_post.tcl, clock_edits.tcl). The window is round 4's of run
# sixth_pass: late enough for the tile's setup paths from the engine, early
# enough for the port skew limit of 50 ps.
export CTS_SLEW_TARGET        = 45
export CTS_GATE_PATTERN       = ^u_turbo.u_tile.
export CTS_GATE_LOW           = 5
export CTS_GATE_HIGH          = 38
export CTS_CLOCK_DELAY_CELL   = BUFx12_ASAP7_75t_L
# Every other gate's flops within 20 ps of the mean arrival
export CTS_GATE_ALL_EXCLUDE   = ^(?!u_turbo\.u_tile\.)
export CTS_GATE_ALL_LOW       = -20
export CTS_GATE_ALL_HIGH      = 20
export CTS_PORT_SKEW          = 25
export CTS_PORT_DELAY_CELL    = BUFx2_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# The tree's nets take no non-default rule (cts_pre.tcl). With the builder's
# default rule on the root nets, global routing took the root nets of the
# LDPC engine's gated trees three to five times their length (up to 55 fF
# against an estimate of 12 fF), and their flops' clock arrived 100 ps later
# than the tree step had estimated, while the rest arrived 16 ps later; hold
# repair then added about 12,000 buffers. Without the rule the spread of
# that error fell from 86 to 38 ps at the 90th percentile (119 to 55 ps at
# the 99th), and global routing took 355 s instead of 827 s (runs/fourth_pass.rst).
export CTS_NDR = none
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# Slews rose by up to 47 ps from placement estimates to extracted routing on
# high-fanout nets, past the 320 ps limit, so design repair aims 20% inside
# the slew and capacitance limits
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl

# Global routing only routes. Repair on its parasitics runs in a step of its
# own (flow/grt_repair.tcl, make global-route).
export SKIP_INCREMENTAL_REPAIR = 1

# ============================================================================
# Reports and GDS
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/supply_rc.tcl

# The fakeregfile has no GDS of its own, like the fakerams
export GDS_ALLOW_EMPTY = fake.*
