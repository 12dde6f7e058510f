# whole sign-off from a clean checkout: layout to GDS and views, the sign-off
# command on every check, then the project's own scripts
SIGNOFF_OUT ?= build/signoff/esw
SIGNOFF_FLAGS ?=
OWN_CHECKS = own-floorplan own-spare-reach own-m7-share own-slvt own-gds-layers own-lef handoff-sdc-bad scan-shift four-state-reset

.PHONY: signoff signoff-run own-checks $(filter own-%,$(OWN_CHECKS))

signoff: gds views
	$(MAKE) --no-print-directory signoff-run; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-all || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run signoff/esw.toml -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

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
	CHECK_DEF=$(RESULTS)/placed.def CHECK_CHAINS=$(RESULTS)/scan_chains.txt \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the spares' reach again on the routed block, after the tree and hold repair
own-spare-reach:
	CHECK_DEF=$(RESULTS)/6_final.def CHECK_CHAINS=$(RESULTS)/scan_chains_cts.txt CHECK_STAGE=routed \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

own-m7-share:
	CHECK_DEF=$(RESULTS)/6_final.def openroad -exit -no_init -no_splash scripts/m7_share.tcl

own-slvt:
	tclsh scripts/slvt_share.tcl $(RESULTS)/6_final.v

own-gds-layers:
	FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(RESULTS)/6_final.gds

own-lef:
	$${PYTHON_EXE:-python3} scripts/check_lef.py $(VIEWS)/$(DESIGN_NAME).lef
