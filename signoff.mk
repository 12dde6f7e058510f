# whole sign-off from a clean checkout: every signed-off level side by side, each with its layout to
# GDS and views, the sign-off command on every check, the project's own scripts, its
# trial change and every change in eco/ on it
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_FLAGS ?=
OWN_CHECKS = own-floorplan own-spare-reach own-m7-share own-slvt own-gds-layers own-lef handoff-sdc-bad scan-shift four-state-reset
OWN_CHECKS_esw = own-block-held

.PHONY: signoff signoff-level signoff-run own-checks $(filter own-%,$(OWN_CHECKS)) own-lef-block own-block-held

signoff:
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_LEVELS)) --output-sync=recurse $(addprefix signoff-level-,$(SIGNOFF_LEVELS)); status=$$?; \
	echo "== own-lef-block"; \
	$(MAKE) --no-print-directory own-lef-block LEVEL=esw-compact || status=1; \
	exit $$status

# Each level's own make runs serially: under the parallel make above, the flow's final
# report and GDS merge of the compact's trial change ran side by side in the first
# release run, and the merge found no routed DEF yet.
signoff-level-%:
	$(MAKE) --no-print-directory -j 1 signoff-level LEVEL=$*

signoff-level: gds views
	$(MAKE) --no-print-directory signoff-run; status=$$?; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS) $(OWN_CHECKS_$(LEVEL))" || status=1; \
	$(MAKE) --no-print-directory eco-trial-level || status=1; \
	$(MAKE) --no-print-directory eco-all || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run signoff/$(LEVEL).toml -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(RESULTS)/6_final.v SCAN_CHAINS=$(RESULTS)/scan_chains_cts.txt; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "== $$step failed"; \
		fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-floorplan: ci-flow
	CHECK_DEF=$(RESULTS)/placed.def CHECK_CHAINS=$(RESULTS)/scan_chains.txt CHECK_LEVEL=$(LEVEL) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the spares' reach again on the routed block, after the tree and hold repair
own-spare-reach:
	CHECK_DEF=$(RESULTS)/6_final.def CHECK_CHAINS=$(RESULTS)/scan_chains_cts.txt CHECK_STAGE=routed CHECK_LEVEL=$(LEVEL) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

own-m7-share:
	CHECK_DEF=$(RESULTS)/6_final.def openroad -exit -no_init -no_splash scripts/m7_share.tcl

own-slvt:
	tclsh scripts/slvt_share.tcl $(RESULTS)/6_final.v

own-gds-layers:
	FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(RESULTS)/6_final.gds

own-lef:
	$${PYTHON_EXE:-python3} scripts/check_lef.py $(VIEWS)/$(DESIGN_NAME).lef

# the compact's abstract against the block's: pins on the same edges in the same order,
# and every other difference listed
own-lef-block:
	$${PYTHON_EXE:-python3} scripts/compare_lef.py --levels $(WORK)/results/asap7/$(DESIGN_NAME)/$(LEVEL_VARIANT_esw)/views/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).lef

# the block rebuilt byte for byte as route-37 laid it out
own-block-held:
	cd $(RESULTS) && sed '/^#/d' $(CURDIR)/runs/route-37.sha256 | sha256sum --check --strict
