# the bench on patched copies of the RTL: each named run must fail
SIM_EXE ?= poppy
BENCH_BAD_DIR ?= build/bench_bad$(if $(filter-out esw,$(LEVEL)),-$(LEVEL))
# cases for two subtables on the block and the compact, for three on the large level
BENCH_BAD_CASES_esw = $(sort $(wildcard tests/cases/bench_*.patch))
BENCH_BAD_CASES_esw-compact = $(BENCH_BAD_CASES_esw)
BENCH_BAD_CASES_esw-large = $(sort $(wildcard tests/cases/large/bench_*.patch))
BENCH_BAD_CASES ?= $(BENCH_BAD_CASES_$(LEVEL))
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
BENCH_MODELS = $(sort $(wildcard tb/macros/*.v) $(wildcard tb/cells/*.v))

.PHONY: bench-bad
bench-bad:
	rm -rf $(BENCH_BAD_DIR)
	@test -n "$(BENCH_BAD_CASES)" || { echo "bench bad: no cases"; exit 1; }
	for case in $(BENCH_BAD_CASES); do \
		name=$$(basename $$case .patch); \
		run=$$(head -n 1 $$case | cut -d: -f1); \
		copy=$(BENCH_BAD_DIR)/$$name; \
		mkdir -p $$copy; \
		cp --parents $(RTL_FILES) $$copy/ || exit 1; \
		patch -s -p1 -d $$copy < $$case || { echo "$$name: patch does not apply"; exit 1; }; \
		for file in $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES); do \
			if [ -f $$copy/$$file ]; then realpath $$copy/$$file; else realpath $$file; fi; \
		done > $$copy/files.f; \
		if $(SIM_EXE) sim -f $$copy/files.f --top esw_tb --timescale 1ns/1ps $(addprefix -D,$(RTL_DEFINES)) +test=$$run > $$copy/sim.log 2>&1 \
			&& grep -q "BENCH PASS" $$copy/sim.log; then \
			echo "$$name: run $$run passed a bad RTL"; exit 1; \
		fi; \
		grep -q "BENCH FAIL" $$copy/sim.log || { echo "$$name: no verdict"; tail -25 $$copy/sim.log; exit 1; }; \
		echo "$$name ($$run):"; \
		grep -m 2 "BENCH ERROR" $$copy/sim.log; \
		grep "BENCH FAIL" $$copy/sim.log; \
	done
