# scan shift simulation of the stitched netlist
SIM_EXE ?= poppy
SCAN_SHIFT_DIR ?= build/scan/shift
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_NETLIST ?= $(RESULTS)/scan_stitched.v
SCAN_TOP ?= esw
SCAN_BAD_CASE ?= tests/cases/scan_shift_swapped.txt

# The kit's models exist for RVT names only, so the netlist copy is renamed.
SCAN_CELL_MODELS = \
	$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_MACRO_MODELS ?= tb/macros/fakeram7_256x256.v tb/macros/fakeregfile_64x64.v
SCAN_MAP = _ASAP7_75t_L=_ASAP7_75t_R _ASAP7_75t_SL=_ASAP7_75t_R

define scan_shift_prepare
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--top $(SCAN_TOP) --out $(1) --map $(SCAN_MAP) \
		--models $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(2)
endef

# gate models run without their specify blocks
define scan_shift_run
	$(SIM_EXE) sim -f $(1)/files.f --top scan_shift_tb -nospecify > $(1)/sim.log 2>&1
endef

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCAN_CHAINS) $(SCAN_NETLIST)
	$(call scan_shift_prepare,$(SCAN_SHIFT_DIR)/good)
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/good) || (tail -30 $(SCAN_SHIFT_DIR)/good/sim.log; exit 1)
	grep "SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/good/sim.log

# the check must fail on a chain file with two flops swapped
scan-shift-bad: $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_BAD_CASE)
	$(call scan_shift_prepare,$(SCAN_SHIFT_DIR)/bad,--case $(SCAN_BAD_CASE))
	if $(call scan_shift_run,$(SCAN_SHIFT_DIR)/bad); then \
		echo "scan shift passed a bad chain file"; exit 1; fi
	grep -m 3 "chain .*expected" $(SCAN_SHIFT_DIR)/bad/sim.log
	grep "SCAN SHIFT FAIL" $(SCAN_SHIFT_DIR)/bad/sim.log
