DESIGN_NAME := esw
NUM_CORES ?= 4

# levels: the block, its compact derivative and its large-table derivative, each with its
# own configuration, build variant and sign-off folder
LEVEL ?= esw
LEVELS := esw esw-compact esw-large
LEVEL_VARIANT_esw := base
LEVEL_VARIANT_esw-compact := compact
LEVEL_VARIANT_esw-large := large
# each level's design file; the large level's sets the flow table's subtables by the define
# ESW_SUBTABLES, which is 2 where no design file sets it
LEVEL_DESIGN_esw := design.json
LEVEL_DESIGN_esw-compact := design.json
LEVEL_DESIGN_esw-large := design-large.json
# levels that make signoff and make eco-trial take; the large level is not yet routed
SIGNOFF_LEVELS := esw esw-compact
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
BASE_VARIANT := $(LEVEL_VARIANT_$(LEVEL))
FLOW_VARIANT ?= $(BASE_VARIANT)
LEVEL_LIMITS := signoff/$(LEVEL).limits.toml

# the block keeps its output folders; every other level has folders of its own
SCAN_SHIFT_DIR ?= build/scan$(if $(filter-out esw,$(LEVEL)),/$(LEVEL))/shift
RESET_X_DIR ?= build/reset_x$(if $(filter-out esw,$(LEVEL)),/$(LEVEL))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

PLATFORM_DIR := $(CURDIR)/build/platform/asap7_m7
PLATFORM_STAMP := $(PLATFORM_DIR)/platform.sha256
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)

DESIGN_FILE ?= $(LEVEL_DESIGN_$(LEVEL))
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
RTL_DEFINES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines", [])))')
FUNC_SDC ?= constraints/func.sdc

# libraries: slow corner and low threshold voltage for synthesis
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIB_FILES = \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIB_FILES = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LEF_FILES = \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

include flow/dont_use.mk

# the macro placement of each level
MACRO_SCRIPT_esw := flow/macros.tcl
MACRO_SCRIPT_esw-compact := flow/macros_compact.tcl
MACRO_SCRIPT_esw-large := flow/macros_large.tcl
MACRO_SCRIPT = $(MACRO_SCRIPT_$(LEVEL))
include tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	LEVEL=$(LEVEL) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	RTL_FILES='$(addprefix $(CURDIR)/,$(RTL_FILES))' \
	FUNC_SDC=$(abspath $(FUNC_SDC))

.PHONY: all platform synth floorplan place cts grt route gds views ci-flow picture congestion hold-classes clean-flow

.DEFAULT_GOAL := all
all: place

KIT_DIR = $(FLOW_HOME)/platforms/asap7

platform:
	tclsh flow/technology.tcl $(KIT_DIR) $(PLATFORM_DIR)

$(PLATFORM_STAMP): flow/technology.tcl $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl \
		$(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp
	tclsh flow/technology.tcl $(KIT_DIR) $(PLATFORM_DIR)

# A stage is redone when the content of its sources changes, not their dates: each
# stamp holds the hashes of its files and is rewritten only when they differ.
STAMPS = $(RESULTS)/stamps
define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef
$(eval $(call content_stamp,synth,$(DESIGN_FILE) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/dont_use.mk))
$(eval $(call content_stamp,config,flow/config.mk flow/dont_use.mk))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/bands.tcl flow/pins.tcl flow/scan_replace.tcl))
$(eval $(call content_stamp,macros,$(MACRO_SCRIPT) flow/bands.tcl))
$(eval $(call content_stamp,pdn,flow/pdn.tcl flow/supply_pins.tcl flow/bands.tcl))
$(eval $(call content_stamp,stitch,flow/global_place.tcl flow/spares.tcl flow/spare_plan.tcl flow/scan_stitch.tcl flow/port_nets.tcl))
$(eval $(call content_stamp,detail_place,flow/spares_fixed.tcl))
$(eval $(call content_stamp,grt,flow/spare_flops.tcl flow/port_release.tcl))
$(eval $(call content_stamp,place_repair,flow/place_repair.tcl))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/scan_order.tcl flow/port_registers.tcl $(FUNC_SDC)))
$(eval $(call content_stamp,routed,flow/routed_edit.tcl flow/routed_extract.tcl flow/routed_measure.tcl scripts/routed_stage.py))
$(eval $(call content_stamp,eco,flow/eco.tcl))
$(eval $(call content_stamp,views,flow/views.tcl))
$(eval $(call content_stamp,abstract,flow/abstract.tcl flow/bands.tcl))
$(eval $(call content_stamp,handoff_sdc,flow/handoff_sdc.tcl flow/read_handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc))

# synthesis
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc &: $(STAMPS)/synth.sha256 | $(PLATFORM_STAMP)
	$(run_synthesis)

FORCE:

# A change's variant takes its layout from the change stage (eco.mk) alone, so these rules
# never rebuild it from its own synthesis.
ifeq ($(filter eco_%,$(FLOW_VARIANT)),)

ROUTED_STAGE = $(PYTHON) scripts/routed_stage.py --flow "$(FLOW)" --results $(RESULTS) --logs $(LOGS) \
	--base 5_3_fillcell.odb --out $(RESULTS)/5_4_routed.odb --report $(REPORTS)/routed_stage.txt \
	--kit $(KIT_DIR) --func-sdc $(CURDIR)/constraints/func.sdc --shift-sdc $(CURDIR)/constraints/shift.sdc \
	--edit-script $(CURDIR)/flow/routed_edit.tcl --extract-script $(CURDIR)/flow/routed_extract.tcl \
	--measure-script $(CURDIR)/flow/routed_measure.tcl

# layout stages, each restarted only when its inputs change
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/config.sha256 $(PLATFORM_STAMP)
	$(FLOW) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(FLOW) do-2_1_floorplan do-2_floorplan.sdc

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.sha256
	$(FLOW) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(FLOW) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.sha256
	$(FLOW) do-2_4_floorplan_pdn do-2_floorplan

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(STAMPS)/stitch.sha256
	$(FLOW) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) do-3_4_place_resized

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_4_place_resized.odb $(STAMPS)/detail_place.sha256
	$(FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_5_place_dp.odb $(STAMPS)/place_repair.sha256
	$(FLOW) do-3_6_place_repair_timing

# clock trees, then repair against the port budgets of the built trees
$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc &: $(RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/cts.sha256
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(FLOW) do-4_cts

# global route with repair, judged before detailed routing starts
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(STAMPS)/grt.sha256
	$(FLOW) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route

ifeq ($(LEVEL),esw-compact)
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_route.odb
	$(FLOW) do-5_3_fillcell

# the compact's routed stage: port registers within the goal of their clock's mean, judged
# with sign-off's extraction (scripts/routed_stage.py)
$(RESULTS)/5_4_routed.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/routed.sha256
	mkdir -p $(REPORTS)
	$(ROUTED_STAGE)

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_routed.odb
	cp $< $@
	$(FLOW) do-5_route.sdc
else
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
endif

# final database after the ECO, DEF, netlist and SPEF, then the GDS on the seven-layer technology
$(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(RESULTS)/5_route.odb $(STAMPS)/eco.sha256
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

endif

# hand-off views for the chip top, all in one folder: GDS, LEF, Liberty of each corner in a
# session of its own, the netlist with its scan chains, SPEF, and the SDC of each mode
VIEWS := $(RESULTS)/views
VIEW_FILES := $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef \
	$(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME)_fast.lib \
	$(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_scan_chains.txt $(VIEWS)/$(DESIGN_NAME).spef \
	$(VIEWS)/$(DESIGN_NAME)_func.sdc $(VIEWS)/$(DESIGN_NAME)_shift.sdc

$(VIEWS)/$(DESIGN_NAME).gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).v: $(RESULTS)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME)_scan_chains.txt $(VIEWS)/$(DESIGN_NAME).spef &: $(RESULTS)/6_final.def
	mkdir -p $(VIEWS)
	cp $(RESULTS)/scan_chains_cts.txt $(VIEWS)/$(DESIGN_NAME)_scan_chains.txt
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN_NAME).spef

$(VIEWS)/$(DESIGN_NAME).lef: $(RESULTS)/6_final.def $(STAMPS)/abstract.sha256
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_lef

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(RESULTS)/6_final.def $(STAMPS)/views.sha256
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$* VIEW_CORNER=$*

# each mode's constraints resolved on the routed block, then read back alone on the netlist at
# each corner by OpenROAD, which did not write them. A file that fails the reading is removed.
READ_HANDOFF = $(FLOW) run OPENROAD_EXE=openroad RUN_SCRIPT=$(CURDIR)/flow/read_handoff_sdc.tcl \
	HANDOFF_NETLIST=$(VIEWS)/$(DESIGN_NAME).v

$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(RESULTS)/6_final.def $(VIEWS)/$(DESIGN_NAME).v $(STAMPS)/handoff_sdc.sha256
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$* \
		VIEW_MODE=$* MODE_SDC=$(CURDIR)/constraints/$*.sdc HANDOFF_SDC=$@
	for corner in slow fast; do \
		$(READ_HANDOFF) RUN_LOG_NAME_STEM=read_handoff_$*_$$corner CORNERS=$$corner HANDOFF_SDC=$@ \
			|| { rm -f $@; exit 1; }; \
	done

views: $(VIEW_FILES)

# the reading must refuse an SDC that sources a file, and one that names a pin or port the netlist lacks
HANDOFF_BAD = handoff_sourced:refers handoff_lost_pin:not.found handoff_lost_port:lost

.PHONY: handoff-sdc-bad
handoff-sdc-bad: $(VIEWS)/$(DESIGN_NAME).v
	@for case in $(HANDOFF_BAD); do \
		name=$${case%%:*}; log=$(LOGS)/read_$$name.log; \
		if $(READ_HANDOFF) RUN_LOG_NAME_STEM=read_$$name CORNERS=fast HANDOFF_SDC=$(CURDIR)/tests/cases/$$name.sdc > /dev/null 2>&1; then \
			echo "$$name.sdc was read as standing alone"; exit 1; \
		fi; \
		grep -q "$${case#*:}" $$log || { echo "$$name.sdc failed for another reason, see $$log"; exit 1; }; \
		echo "$$name.sdc refused: $$(grep -m 1 '^Error' $$log)"; \
	done

# block against its Liberty models: each corner and mode of the block in a session of its own, then the model
COMPARE = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/model_compare.tcl

.PHONY: model-compare
model-compare: $(RESULTS)/6_final.def $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME)_fast.lib
	rm -rf $(RESULTS)/model_compare $(REPORTS)/model_compare*.rpt
	for corner in slow fast; do \
		for mode in func shift; do \
			$(COMPARE) RUN_LOG_NAME_STEM=model_compare_$${mode}_$$corner CORNERS=$$corner COMPARE_CORNER=$$corner \
				COMPARE_VIEW=block COMPARE_MODE=$$mode COMPARE_SDC=$(CURDIR)/constraints/$$mode.sdc || exit 1; \
		done; \
		$(COMPARE) RUN_LOG_NAME_STEM=model_compare_model_$$corner CORNERS=$$corner COMPARE_CORNER=$$corner \
			COMPARE_VIEW=model || exit 1; \
	done
	cat $(REPORTS)/model_compare_slow.rpt $(REPORTS)/model_compare_fast.rpt > $(REPORTS)/model_compare.rpt

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_6_place_repair_timing.odb

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

gds: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v

# what CI runs: synthesis to legal global placement, its checks, and the files for the early sign-off and equivalence
ci-flow: $(RESULTS)/3_5_place_dp.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# picture of a stage, as STAGE=3_5_place_dp
STAGE ?= 3_5_place_dp
# the final DEF is the flow's own, without routing blockages, and is not written again
picture: $(RESULTS)/$(STAGE).odb
	$(if $(filter 6_final,$(STAGE)),,$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_stage_def.tcl RUN_LOG_NAME_STEM=def_$(STAGE) STAGE=$(STAGE))
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$(PICTURE_EXE) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$(STAGE) STAGE=$(STAGE)

# trial global route of a placed stage, for its congestion
congestion: $(RESULTS)/$(STAGE).odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion_$(STAGE) STAGE=$(STAGE)

# resistive solve of the routed grid with the memories' supply strips joined (compared with
# sign-off's drop map over the whole block) and apart, from sign-off's per-instance power at SS.
# A design calculation, not part of sign-off's verdict.
GRID_SIGNOFF ?= $(SIGNOFF_OUT)
GRID_SOLVE = $(PYTHON) scripts/grid_solve.py --def $(RESULTS)/6_final.def --platform $(PLATFORM_DIR) \
	--power $(GRID_SIGNOFF)/power/instances.tsv --goal-mv 15.75 --jobs 6

.PHONY: grid-solve grid-solve-bad
grid-solve: $(RESULTS)/6_final.def
	$(GRID_SOLVE) --reference $(GRID_SIGNOFF)/ir --out $(RESULTS)/grid_solve

# the whole-map comparison must fail when the case with the strips apart stands in for the joined one
grid-solve-bad: $(RESULTS)/6_final.def
	rm -rf $(RESULTS)/grid_solve_bad
	if $(GRID_SOLVE) --cases even --reference $(GRID_SIGNOFF)/ir --compare-case even \
		--out $(RESULTS)/grid_solve_bad; then echo "the comparison passed a map that is not sign-off's"; exit 1; fi
	grep FAIL $(RESULTS)/grid_solve_bad/summary.txt

# hold-fix cells of the routed block by class of path, with the terms of their checks
hold-classes: $(RESULTS)/6_final.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes HOLD_CLASS_REPORT=$(REPORTS)/hold_classes.txt
	cat $(REPORTS)/hold_classes.txt | head -12

# launch and capture clock branches of the largest hold class at the fast corner: where they
# part in the tree, the latency below that point and the derate it pays
.PHONY: clock-branches
clock-branches: $(RESULTS)/6_final.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_branches.tcl RUN_LOG_NAME_STEM=clock_branches CLOCK_BRANCH_REPORT=$(REPORTS)/clock_branches.txt
	head -16 $(REPORTS)/clock_branches.txt

# hold cells by class, worst slack of both modes and the power by group after the clock trees and
# hold repair, before routing: placement parasitics, and the bench's workload run on the RTL
# replayed at the ports with each gated clock at its gate's measured rate
ESTIMATE = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/estimate.tcl \
	ESTIMATE_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc ESTIMATE_LIMITS=$(CURDIR)/$(LEVEL_LIMITS) \
	ESTIMATE_ACTIVITY_TCL=$(CURDIR)/$(WORKLOAD_ACTIVITY_TCL) WORKLOAD_VCD=$(abspath $(WORKLOAD_VCD))

.PHONY: estimate estimate-bad
estimate: $(RESULTS)/4_cts.odb $(WORKLOAD_VCD) $(WORKLOAD_GATES)
	rm -f $(REPORTS)/estimate.txt
	$(ESTIMATE) RUN_LOG_NAME_STEM=estimate ESTIMATE_FUNC_SDC=$(CURDIR)/constraints/func.sdc \
		WORKLOAD_GATES=$(abspath $(WORKLOAD_GATES)) ESTIMATE_REPORT=$(REPORTS)/estimate.txt
	cat $(REPORTS)/estimate.txt

# the estimate must stop, and write no report, on a gate table that lacks a gate of the layout
# and on constraints that leave the slack without a path
ESTIMATE_BAD = gates_short:FLW-0963 no_clocks:FLW-0960

estimate-bad: $(RESULTS)/4_cts.odb $(WORKLOAD_VCD) $(WORKLOAD_GATES)
	@for case in $(ESTIMATE_BAD); do \
		name=estimate_$${case%%:*}; log=$(LOGS)/$$name.log; report=$(REPORTS)/$$name.txt; \
		gates=$(abspath $(WORKLOAD_GATES)); sdc=$(CURDIR)/constraints/func.sdc; \
		if [ -f tests/cases/$$name.tsv ]; then gates=$(CURDIR)/tests/cases/$$name.tsv; fi; \
		if [ -f tests/cases/$$name.sdc ]; then sdc=$(CURDIR)/tests/cases/$$name.sdc; fi; \
		rm -f $$report; \
		if $(ESTIMATE) RUN_LOG_NAME_STEM=$$name ESTIMATE_FUNC_SDC=$$sdc WORKLOAD_GATES=$$gates \
			ESTIMATE_REPORT=$$report > /dev/null 2>&1; then \
			echo "$$name: the estimate passed"; exit 1; \
		fi; \
		test ! -f $$report || { echo "$$name: a report was written"; exit 1; }; \
		grep -q "$${case#*:}" $$log || { echo "$$name failed for another reason, see $$log"; exit 1; }; \
		echo "$$name refused: $$(grep -m 1 "$${case#*:}" $$log)"; \
	done

# clock trees of a stage, as STAGE=4_cts or STAGE=6_final: insertion delay, skew, levels, buffers
# by size, gates and wire length of each clock, the memories' early taps apart
.PHONY: clock-tree-report
clock-tree-report: $(RESULTS)/$(STAGE).odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$(STAGE) \
		STAGE=$(STAGE) CLOCK_TREE_REPORT=$(REPORTS)/clock_tree_$(STAGE).txt
	cat $(REPORTS)/clock_tree_$(STAGE).txt

# clock arrival of every port register against its clock's mean, at each stage from the tree
# to sign-off and at each corner, one corner a session, with the parasitics that each stage
# judged by: placement, global routes, the router's extraction and sign-off's SPEF. The
# layouts are read as they stand and never rebuilt here, so a missing stage file fails.
ARRIVAL_DIR = $(REPORTS)/arrival
ARRIVAL_STAGES ?= 3_6_place_repair_timing 4_cts 5_1_grt 5_route 6_final
ARRIVAL_CORNERS ?= slow typ fast
ARRIVAL_REGISTERS ?=
ARRIVAL_LOG ?= arrival
ARRIVAL = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/arrival_trace.tcl \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ARRIVAL_DIR=$(ARRIVAL_DIR) \
	ARRIVAL_REGISTERS='$(ARRIVAL_REGISTERS)'

.PHONY: arrival-trace
arrival-trace:
	mkdir -p $(ARRIVAL_DIR)
	rm -f $(ARRIVAL_DIR)/*.tsv
	for stage in $(ARRIVAL_STAGES); do \
		for corner in $(ARRIVAL_CORNERS); do \
			case $$corner in slow) name=SS;; typ) name=TT;; fast) name=FF;; esac; \
			$(ARRIVAL) RUN_LOG_NAME_STEM=$(ARRIVAL_LOG)_$${stage}_$$corner CORNERS=$$corner \
				ARRIVAL_STAGE=$$stage ARRIVAL_CORNER=$$corner ARRIVAL_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$$name.spef \
				ARRIVAL_REPORT=$(ARRIVAL_DIR)/$${stage}_$$corner.tsv > /dev/null \
				|| { tail -3 $(LOGS)/$(ARRIVAL_LOG)_$${stage}_$$corner.log; exit 1; }; \
		done; \
	done
	$(PYTHON) scripts/arrival_table.py --dir $(ARRIVAL_DIR) --log $(LOGS)/4_1_cts.log \
		--signoff $(SIGNOFF_OUT)/report.json --registers '$(ARRIVAL_REGISTERS)' --out $(ARRIVAL_DIR)/trace.txt
	cat $(ARRIVAL_DIR)/trace.txt

# the trace must stop on a register that the layout lacks, and on a variant with no layout
ARRIVAL_BAD = register:FLW-0984 unbuilt:FLW-0982

.PHONY: arrival-trace-bad
arrival-trace-bad:
	@for case in $(ARRIVAL_BAD); do \
		name=$${case%%:*}; out=$(LOGS)/arrival_bad_$$name.out; \
		if [ $$name = register ]; then \
			set -- ARRIVAL_REGISTERS=u_ingress.no_such_register; \
		else \
			set -- FLOW_VARIANT=$(FLOW_VARIANT)_unbuilt; \
		fi; \
		if $(MAKE) --no-print-directory arrival-trace ARRIVAL_STAGES=6_final ARRIVAL_CORNERS=slow \
			ARRIVAL_DIR=$(REPORTS)/arrival_bad ARRIVAL_LOG=arrival_bad_$$name "$$@" > $$out 2>&1; then \
			echo "arrival_bad_$$name: the trace passed"; exit 1; \
		fi; \
		grep -q "$${case#*:}" $$out || { echo "arrival_bad_$$name failed for another reason, see $$out"; exit 1; }; \
		echo "arrival_bad_$$name refused: $$(grep -m 1 "$${case#*:}" $$out)"; \
	done
	rm -rf $(REPORTS)/arrival_bad $(WORK)/*/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)_unbuilt

# the Gray write pointer's path into its first synchronizer stage against the latency budget,
# at each corner in a session of its own with sign-off's parasitics: path, setup and the two
# clocks' arrivals at its registers. The layout is read as it stands and never rebuilt here.
POINTER_DIR = $(REPORTS)/pointer_path
POINTER_CORNERS ?= slow typ fast
POINTER_SDC ?= $(CURDIR)/constraints/func.sdc

.PHONY: pointer-path
pointer-path:
	mkdir -p $(POINTER_DIR)
	for corner in $(POINTER_CORNERS); do \
		case $$corner in slow) name=SS;; typ) name=TT;; fast) name=FF;; esac; \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pointer_path.tcl RUN_LOG_NAME_STEM=pointer_path_$$corner \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' CORNERS=$$corner POINTER_CORNER=$$corner \
			POINTER_SDC=$(POINTER_SDC) POINTER_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$$name.spef \
			POINTER_REPORT=$(POINTER_DIR)/$$corner.txt > /dev/null \
			|| { tail -3 $(LOGS)/pointer_path_$$corner.log; exit 1; }; \
	done
	cat $(addprefix $(POINTER_DIR)/,$(addsuffix .txt,$(POINTER_CORNERS)))

# the report must stop on constraints in which core_clk reaches the block 600 ps late
.PHONY: pointer-path-bad
pointer-path-bad:
	if $(MAKE) --no-print-directory pointer-path POINTER_CORNERS=slow POINTER_DIR=$(REPORTS)/pointer_path_bad \
		POINTER_SDC=$(CURDIR)/tests/cases/pointer_path_late.sdc > $(LOGS)/pointer_path_bad.out 2>&1; then \
		echo "the pointer path passed with core_clk 600 ps late"; exit 1; fi
	grep "FLW-0995" $(LOGS)/pointer_path_bad.out

# scan links by cause, with the hold cells on them: on the routed block with its extraction,
# or with STAGE=4_cts on the tree's database with placement parasitics
SCAN_LINK_STAGE = $(if $(filter 4_cts,$(STAGE)),4_cts,6_final)
SCAN_LINK_CHAINS ?= $(RESULTS)/scan_chains_cts.txt
SCAN_LINK_REPORT = $(REPORTS)/scan_links$(if $(filter 4_cts,$(SCAN_LINK_STAGE)),_4_cts).txt

.PHONY: scan-links scan-links-bad
scan-links: $(RESULTS)/$(SCAN_LINK_STAGE).odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scan_links.tcl RUN_LOG_NAME_STEM=scan_links_$(SCAN_LINK_STAGE) \
		SCAN_LINK_STAGE=$(SCAN_LINK_STAGE) SCAN_LINK_CHAINS=$(SCAN_LINK_CHAINS) SCAN_LINK_REPORT=$(SCAN_LINK_REPORT)
	head -18 $(SCAN_LINK_REPORT)

# the count must stop on a chain file in which the second and third flops of the first chain trade places
scan-links-bad: $(RESULTS)/$(SCAN_LINK_STAGE).odb
	awk '/^chain/ {chain++} chain == 1 && ++row == 3 {held = $$0; next} chain == 1 && row == 4 {print; print held; next} {print}' \
		$(SCAN_LINK_CHAINS) > $(RESULTS)/scan_chains_swapped.txt
	if $(MAKE) --no-print-directory scan-links SCAN_LINK_CHAINS=$(RESULTS)/scan_chains_swapped.txt \
		SCAN_LINK_REPORT=$(REPORTS)/scan_links_swapped.txt > $(LOGS)/scan_links_swapped.out 2>&1; then \
		echo "the scan link count passed a chain file that the netlist does not follow"; exit 1; fi
	grep "FLW-0964" $(LOGS)/scan_links_swapped.out

# power of the routed block by group, from a sign-off run's per-instance power at SS and the
# memory estimates that sign-off adds. The layout is read as it stands and never rebuilt here.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(RESULTS)/6_final.def

.PHONY: power-groups
power-groups:
	$(PYTHON) scripts/power_groups.py --def $(POWER_DEF) --platform $(PLATFORM_DIR) \
		--power $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_SIGNOFF)/report.json \
		--limits $(LEVEL_LIMITS) --out $(REPORTS)/power_groups.txt

# movement of each unit's own cells from global placement to the routed block, and of each
# clock gate from the middle of its registers, from which the compact's spare cut is derived
.PHONY: unit-movement
unit-movement: $(RESULTS)/3_3_place_gp.odb $(RESULTS)/6_final.def
	for stage in 3_3_place_gp 6_final; do \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/unit_movement.tcl RUN_LOG_NAME_STEM=unit_movement_$$stage \
			MOVEMENT_STAGE=$$stage MOVEMENT_REPORT=$(REPORTS)/unit_movement_$$stage.tsv > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/unit_movement.py $(REPORTS)/unit_movement_3_3_place_gp.tsv $(REPORTS)/unit_movement_6_final.tsv \
		| tee $(REPORTS)/unit_movement.txt

# worst setup slack of each unit at SS, from which the spares' reach is derived
.PHONY: unit-slack
unit-slack: $(RESULTS)/6_final.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/unit_slack.tcl RUN_LOG_NAME_STEM=unit_slack
	cat $(REPORTS)/unit_slack.txt

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects

include ci.mk
include signoff.mk
include eco.mk
