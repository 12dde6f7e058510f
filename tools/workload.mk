# the bench's workload run on the RTL, for the estimate's activity: the dump is cut down to
# the block's ports, and the clock gates' edges in and out are counted on the way
WORKLOAD_DIR ?= build/workload$(if $(filter-out esw esw-compact,$(LEVEL)),/$(LEVEL))
WORKLOAD_VCD = $(WORKLOAD_DIR)/ports.vcd
WORKLOAD_GATES = $(WORKLOAD_DIR)/clock_gates.tsv
WORKLOAD_ACTIVITY_TCL = tools/workload_activity.tcl

# The bench is run as sign-off runs it, with the core period added last.
$(WORKLOAD_VCD) $(WORKLOAD_GATES) &: $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) scripts/vcd_ports.py
	rm -rf $(WORKLOAD_DIR)
	mkdir -p $(WORKLOAD_DIR)
	realpath $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(WORKLOAD_DIR)/files.f
	$(SIM_EXE) sim -f $(WORKLOAD_DIR)/files.f --top esw_tb --timescale 1ns/1ps --threads 4 $(addprefix -D,$(RTL_DEFINES)) \
		-vcd $(WORKLOAD_DIR)/dump.vcd +test=workload +period_ns=1.0 > $(WORKLOAD_DIR)/sim.log 2>&1 \
		|| { tail -25 $(WORKLOAD_DIR)/sim.log; exit 1; }
	grep -q "^BENCH PASS" $(WORKLOAD_DIR)/sim.log || { echo "workload: no BENCH PASS in $(WORKLOAD_DIR)/sim.log"; exit 1; }
	$(PYTHON) scripts/vcd_ports.py --top rtl/esw.v --module esw --scope esw_tb.dut --vcd $(WORKLOAD_DIR)/dump.vcd \
		--out $(WORKLOAD_DIR)/ports.part --gates $(WORKLOAD_DIR)/gates.part
	rm $(WORKLOAD_DIR)/dump.vcd
	mv $(WORKLOAD_DIR)/gates.part $(WORKLOAD_GATES)
	mv $(WORKLOAD_DIR)/ports.part $(WORKLOAD_VCD)
