# four-state run from an unknown start: no control output may be unknown after reset
SIM_EXE ?= poppy
RESET_X_DIR ?= build/reset_x
RESET_X_BENCH = tb/reset_x_tb.sv
RESET_X_MACRO_MODELS = $(sort $(wildcard tb/macros/*.v))
RESET_X_RTL_MODELS = $(RESET_X_MACRO_MODELS) $(sort $(wildcard tb/cells/*.v))
RESET_X_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/placed.v)
RESET_X_BAD_CASES ?= tests/cases/reset_x_host_valid_unreset.patch tests/cases/reset_x_uplink_last_undriven.patch

# The kit's models exist for RVT names only, so the netlist copy is renamed.
RESET_X_CELL_MODELS = \
	$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# run DIR EXTRA_OPTIONS: DIR holds files.f and gets sim.log
define reset_x_run
	$(SIM_EXE) sim -f $(1)/files.f --top reset_x_tb --timescale 1ns/1ps $(addprefix -D,$(RTL_DEFINES)) $(2) > $(1)/sim.log 2>&1
endef

.PHONY: four-state-reset four-state-reset-rtl four-state-reset-netlist four-state-reset-bad
four-state-reset: four-state-reset-rtl four-state-reset-netlist

four-state-reset-rtl:
	rm -rf $(RESET_X_DIR)/rtl
	mkdir -p $(RESET_X_DIR)/rtl
	printf '%s\n' $(abspath $(RTL_FILES) $(RESET_X_RTL_MODELS) $(RESET_X_BENCH)) > $(RESET_X_DIR)/rtl/files.f
	$(call reset_x_run,$(RESET_X_DIR)/rtl) || (tail -25 $(RESET_X_DIR)/rtl/sim.log; exit 1)
	grep "RESET X PASS" $(RESET_X_DIR)/rtl/sim.log

# The stitched chains end in flops without a reset, so scan_out is left
# unchecked in the netlist, and its unknown samples are counted in the log.
four-state-reset-netlist:
	@test -f $(RESET_X_NETLIST) || (echo "reset x: no netlist at $(RESET_X_NETLIST)"; exit 1)
	rm -rf $(RESET_X_DIR)/netlist
	mkdir -p $(RESET_X_DIR)/netlist
	echo "$(RESET_X_NETLIST)" > $(RESET_X_DIR)/netlist/source.txt
	sed -E 's/(\w)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' $(RESET_X_NETLIST) > $(RESET_X_DIR)/netlist/netlist.v
	printf '%s\n' $(RESET_X_CELL_MODELS) \
		$(abspath $(RESET_X_MACRO_MODELS) $(RESET_X_DIR)/netlist/netlist.v $(RESET_X_BENCH)) > $(RESET_X_DIR)/netlist/files.f
	$(call reset_x_run,$(RESET_X_DIR)/netlist,-nospecify +scan_out_unchecked) \
		|| (tail -25 $(RESET_X_DIR)/netlist/sim.log; exit 1)
	@echo "netlist: $(RESET_X_NETLIST)"
	grep "scan_out not checked:" $(RESET_X_DIR)/netlist/sim.log
	grep "RESET X PASS" $(RESET_X_DIR)/netlist/sim.log

# the check must fail on each patched copy of the RTL
four-state-reset-bad:
	rm -rf $(RESET_X_DIR)/bad
	for case in $(RESET_X_BAD_CASES); do \
		name=$$(basename $$case .patch); \
		copy=$(RESET_X_DIR)/bad/$$name; \
		mkdir -p $$copy; \
		cp --parents $(RTL_FILES) $$copy/ || exit 1; \
		patch -s -p1 -d $$copy < $$case || { echo "$$name: patch does not apply"; exit 1; }; \
		for file in $(RTL_FILES) $(RESET_X_RTL_MODELS) $(RESET_X_BENCH); do \
			if [ -f $$copy/$$file ]; then realpath $$copy/$$file; else realpath $$file; fi; \
		done > $$copy/files.f; \
		if $(call reset_x_run,$$copy); then echo "$$name: reset x passed a bad RTL"; exit 1; fi; \
		grep -q "RESET X FAIL" $$copy/sim.log || { echo "$$name: no verdict"; tail -25 $$copy/sim.log; exit 1; }; \
		echo "$$name:"; \
		grep -m 2 "RESET X ERROR" $$copy/sim.log; \
		grep "RESET X FAIL" $$copy/sim.log; \
	done
