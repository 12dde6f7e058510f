# a change's bench patch on the released RTL: every run, with its errors kept in the logs
ECO_BENCH_DIR = build/eco/$(ECO_NAME)/base_bench
ECO_BENCH_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))'

.PHONY: eco-bench-base
eco-bench-base:
	test -f $(ECO)/bench.patch
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	cp -r tb model $(ECO_BENCH_DIR)/
	patch -s -p1 -d $(ECO_BENCH_DIR) < $(ECO)/bench.patch
	for file in $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES); do \
		if [ -f $(ECO_BENCH_DIR)/$$file ]; then realpath $(ECO_BENCH_DIR)/$$file; else realpath $$file; fi; \
	done > $(ECO_BENCH_DIR)/files.f
	@$(ECO_BENCH_RUNS) | { status=0; \
		while read -r arguments; do \
			name=$$(echo "$$arguments" | sed 's/+test=//; s/ +seed=/_/'); \
			log=$(ECO_BENCH_DIR)/$$name.log; \
			$(SIM_EXE) sim -f $(ECO_BENCH_DIR)/files.f --top esw_tb --timescale 1ns/1ps $(addprefix -D,$(RTL_DEFINES)) $$arguments +error_limit=1000 > $$log 2>&1; \
			verdict=$$(grep -h -m 1 "BENCH PASS\|BENCH FAIL" $$log); \
			echo "$$name: $${verdict:-no verdict} ($$(grep -c "BENCH ERROR" $$log) errors, $$log)"; \
			[ "$$verdict" = "BENCH PASS" ] || status=1; \
		done; \
		exit $$status; }
