# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SDC_HELPER_DIR ?= /opt/signoff

# place and route, as the flow's OpenROAD
OPENROAD_EXE ?= /usr/local/bin/laypnr

# picture of a layout, which the router draws none of
PICTURE_EXE ?= openroad

SYNTH_ENV = \
	DESIGN_NAME=$(DESIGN_NAME) \
	RESULTS_DIR=$(RESULTS) \
	REPORTS_DIR=$(REPORTS) \
	NUM_CORES=$(NUM_CORES) \
	SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	SYNTH_MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

define run_synthesis
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	env $(SYNTH_ENV) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(LOGS)/1_2_yosys.log 2>&1 || (tail -30 $(LOGS)/1_2_yosys.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(LOGS)/1_2_yosys.log || true
endef

# steps run by these tools
include tools/scan_shift.mk tools/equivalence.mk tools/equivalence_release.mk tools/four_state_reset.mk tools/bench_bad.mk tools/eco_bench.mk tools/workload.mk
