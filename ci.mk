# continuous integration: function, flow to placement, equivalence, early
# sign-off, floorplan and scan targets, and the own checks on bad inputs
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_STEPS = ci-function bench-bad ci-flow equivalence equivalence-bad ci-early ci-floorplan ci-flow-compact ci-early-compact ci-floorplan-compact scan-shift scan-shift-bad four-state-reset four-state-reset-bad ci-selftest

.PHONY: ci $(filter ci-%,$(CI_STEPS))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step NUM_CORES=8; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "== $$step failed"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) run signoff/esw.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-early: ci-flow
	$(SIGNOFF) run signoff/$(LEVEL).toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/placed.def -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-early$(if $(filter-out esw,$(LEVEL)),-$(LEVEL))

ci-floorplan: ci-flow
	CHECK_DEF=$(RESULTS)/placed.def CHECK_CHAINS=$(RESULTS)/scan_chains.txt CHECK_LEVEL=$(LEVEL) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

ci-selftest:
	FLOW_HOME=$(FLOW_HOME) bash scripts/selftest.sh

# the compact derivative's flow to placement, early sign-off and floorplan check
ci-flow-compact ci-early-compact ci-floorplan-compact:
	$(MAKE) --no-print-directory $(@:-compact=) LEVEL=esw-compact
