# continuous integration: function, flow to placement, equivalence, early
# sign-off, floorplan and scan targets, and the own checks on bad inputs
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

# One lane a level, the three side by side, each running its steps in turn. The block's
# lane carries the scan and four-state checks on its placed netlist, and the compact's
# lane the own checks' bad inputs, which need no layout.
CI_LANE_esw = ci-function bench-bad ci-flow equivalence equivalence-bad ci-early ci-floorplan \
	scan-shift scan-shift-bad four-state-reset four-state-reset-bad
CI_LANE_esw-compact = ci-flow ci-early ci-floorplan ci-selftest
CI_LANE_esw-large = ci-function bench-bad ci-flow equivalence ci-early ci-floorplan four-state-reset-rtl
CI_CORES_esw = 6
CI_CORES_esw-compact = 3
CI_CORES_esw-large = 6
CI_DIR = build/ci

CI_STEP_COUNT = $(words $(foreach level,$(LEVELS),$(CI_LANE_$(level))))

# The lanes are not phony, because make applies no pattern rule to a phony target.
.PHONY: ci ci-function ci-early ci-floorplan ci-selftest

# the platform is built once, before the lanes share it
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(PLATFORM_STAMP) > $(CI_DIR)/platform.log 2>&1 || { cat $(CI_DIR)/platform.log; exit 1; }
	@$(MAKE) --no-print-directory -j $(words $(LEVELS)) --output-sync=recurse $(addprefix ci-lane-,$(LEVELS)); \
	passed=$$(cat $(CI_DIR)/*.passed 2>/dev/null | wc -l); \
	failed=$$(cat $(CI_DIR)/*.failed 2>/dev/null | wc -l); \
	for level in $(LEVELS); do \
		echo "$$level: $$(cat $(CI_DIR)/$$level.time 2>/dev/null || echo 'lane did not finish')"; \
		test -f $(CI_DIR)/$$level.failed && sed "s/^/  failed: /" $(CI_DIR)/$$level.failed; \
	done; \
	echo "$$passed passed, $$failed failed of $(CI_STEP_COUNT) steps"; \
	test $$failed -eq 0 && test $$passed -eq $(CI_STEP_COUNT)

ci-lane-%:
	@start=$$(date +%s); \
	for step in $(CI_LANE_$*); do \
		echo "== $* $$step"; \
		if $(MAKE) --no-print-directory $$step LEVEL=$* NUM_CORES=$(CI_CORES_$*) SIGNOFF_JOBS=$(CI_CORES_$*); then \
			echo $$step >> $(CI_DIR)/$*.passed; \
		else \
			echo $$step >> $(CI_DIR)/$*.failed; echo "== $* $$step failed"; \
		fi; \
	done; \
	echo "$$(( $$(date +%s) - start )) s" > $(CI_DIR)/$*.time

ci-function:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-function$(if $(filter-out esw,$(LEVEL)),-$(LEVEL))

ci-early: ci-flow
	$(SIGNOFF) run signoff/$(LEVEL).toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/placed.def -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-early$(if $(filter-out esw,$(LEVEL)),-$(LEVEL))

ci-floorplan: ci-flow
	CHECK_DEF=$(RESULTS)/placed.def CHECK_CHAINS=$(RESULTS)/scan_chains.txt CHECK_LEVEL=$(LEVEL) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

ci-selftest:
	FLOW_HOME=$(FLOW_HOME) bash scripts/selftest.sh
