FLOW_SCRIPTS := $(dir $(DESIGN_CONFIG))

# the block (esw), its compact derivative (esw-compact) or its large-table derivative
# (esw-large)
export LEVEL ?= esw

export DESIGN_NAME = esw
export DESIGN_NICKNAME = esw
export PLATFORM = asap7

# netlist and constraints come from the synthesis step of the project's Makefile
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FUNC_SDC)

# libraries: low threshold voltage first, regular for the scan flops, super-low for
# repair only
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The block starts at 50% utilization. The compact derivative starts at 65%, with its own
# macro arrangement. The large-table derivative starts at 50% with nine macros, five of them
# in one row on the north edge.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)floorplan.tcl
export FLOOR_UTILIZATION = 0.50
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)pins.tcl
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_SCRIPTS)scan_replace.tcl)
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
ifeq ($(LEVEL),esw-compact)
export FLOOR_UTILIZATION = 0.65
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros_compact.tcl
export COMPACT_ARRANGEMENT ?= centred
endif
# The large level's arrangement was chosen at global route from three trials (lgrt-1 to
# lgrt-3), on wire, hold cells, tree power and drop.
ifeq ($(LEVEL),esw-large)
export FLOOR_UTILIZATION = 0.50
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros_large.tcl
export LARGE_ARRANGEMENT ?= east
endif
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)supply_pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
# M7 outside the bands is all power grid
export MAX_ROUTING_LAYER = M6

# spare flops set dont_touch after the repair of global routing; the compact's port
# registers released from their place after it
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)spare_flops.tcl
ifeq ($(LEVEL),esw-compact)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)port_release.tcl
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif
# The tree stage runs the compact's port register step on the large level too and holds
# what it moved FIRM, so the release after global routing must follow. The typical
# libraries serve the routed stage's TT corner, which the large level takes as well.
ifeq ($(LEVEL),esw-large)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)port_release.tcl
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# placement
# Cells fill about 30% of the area that the memories leave, so a target near that
# spreads them over the core. At 0.60 they crowded the middle, under the middle band,
# where the static drop peaked.
export PLACE_DENSITY = 0.40
# The compact's memories leave 14,052 um2 in place of 22,022, so the same cells fill
# about 47% of it, and the target keeps the block's ratio to the fill.
ifeq ($(LEVEL),esw-compact)
export PLACE_DENSITY = 0.62
endif
# The large level's memories leave 25,130 um2, and its cells are the block's with about
# 60 um2 more, so they fill about 26% of it. The block's ratio of target to fill gives 0.35.
ifeq ($(LEVEL),esw-large)
export PLACE_DENSITY = 0.35
endif
# At the placer's own aim (routing demand up to the tracks), the compact's global route
# kept one to three single-track overflows on M2 or M4, on which its pass line allows none.
# An aim of 0.9 left 9 tracks of overflow in all, none on M2 or M4.
# The large level takes the same aim, since its pass line also allows none on M2 and M4.
ifneq ($(filter $(LEVEL),esw-compact esw-large),)
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
endif
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)spares_fixed.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)place_repair.tcl

# repair
export TNS_END_PERCENT = 100
# In ps. Hold repair keeps every path it touches above this setup slack. At 0 it put a hold
# buffer of 62 ps on a branch shared by a scan link and the hash into the flow table's
# address, which then had 69 ps left; at 80 the repair finds other places.
export SETUP_SLACK_MARGIN = 80
# In ps, the libraries' unit. Hold after extraction came out about 4 ps worse at the
# fast corner than the repair saw on global routes, and the chip's flat timing can
# take another 5 ps inside a block.
export HOLD_SLACK_MARGIN = 20

# ECO on the routed database, before the final reports
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)eco.tcl
