# metal-only changes on the routed base, each a folder with its edits (edits.tcl), its RTL
# and bench patches (rtl.patch, bench.patch) and its sign-off configuration (signoff.toml)
# The base is the routed layout of LEVEL. A change on a base other than the block's gets
# the base's variant in its own variant, build and sign-off folders, unless its name ends
# with it.
ECO ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO)))
ECO_STEM = $(patsubst eco_%,%,$(ECO_NAME))
ECO_VARIANT = eco_$(ECO_STEM)$(if $(filter esw,$(LEVEL))$(filter %_$(BASE_VARIANT),$(ECO_STEM)),,_$(BASE_VARIANT))
ECO_BUILD = build/eco/$(ECO_VARIANT)
ECO_DESIGN = $(ECO_BUILD)/design.json
BASE_RESULTS = $(WORK)/results/asap7/$(DESIGN_NAME)/$(BASE_VARIANT)
ECO_FOLDERS = $(patsubst %/edits.tcl,%,$(wildcard eco/*/edits.tcl))

.PHONY: eco eco-source eco-layout eco-signoff eco-all

# patched copy of the sources and its design description
eco-source:
	test -f $(ECO)/edits.tcl
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb model constraints $(DESIGN_FILE) $(ECO_BUILD)/src/
	for patch in rtl bench; do \
		if [ -f $(ECO)/$$patch.patch ]; then patch -s -p1 -d $(ECO_BUILD)/src < $(ECO)/$$patch.patch || exit 1; fi; \
	done
	tclsh flow/eco_design.tcl $(ECO_BUILD)/src $(DESIGN_FILE) $(ECO_DESIGN)

# the patched RTL synthesised again, then the edits routed on the base and reported
eco: eco-source $(BASE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) DESIGN_FILE=$(ECO_DESIGN)
	$(MAKE) --no-print-directory eco-layout FLOW_VARIANT=$(ECO_VARIANT) ECO=$(ECO)

eco-layout:
	rm -f $(RESULTS)/eco_*.def $(RESULTS)/6_1_fill.odb $(RESULTS)/6_final.*
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_edit.tcl RUN_LOG_NAME_STEM=eco_edit \
		ECO_BASE=$(BASE_RESULTS) ECO_EDITS=$(abspath $(ECO)/edits.tcl)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	tclsh flow/eco_splice.tcl $(RESULTS)/eco_patched.def $(RESULTS)/eco_routed.def \
		$(RESULTS)/eco_touched.txt $(RESULTS)/eco_spliced.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_load.tcl RUN_LOG_NAME_STEM=eco_load
	cp $(BASE_RESULTS)/6_1_fill.sdc $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/scan_chains.txt $(BASE_RESULTS)/scan_chains_cts.txt $(RESULTS)/
	$(FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory -o $(RESULTS)/6_final.def -o $(RESULTS)/6_final.gds -o $(RESULTS)/6_final.v views

# Sign-off of a change against its own configuration, then the project's own checks on the
# changed block. The change's frozen check files each V1 via on a cell's M1 pin as an M1
# change, so the change's merged M1 drawing is also compared with the base's. That item stays
# open, so the change takes --record from SIGNOFF_FLAGS but never --release.
ECO_SIGNOFF_FLAGS ?= $(filter --record,$(SIGNOFF_FLAGS))
ECO_RESULTS = $(WORK)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_OWN_CHECKS = own-m7-share own-slvt own-gds-layers own-lef own-lef-base handoff-sdc-bad scan-shift four-state-reset

eco-signoff: eco
	$(SIGNOFF) run $(ECO)/signoff.toml -D variant=$(ECO_VARIANT) -D design_file=$(ECO_DESIGN) \
		-j $(SIGNOFF_JOBS) --out build/signoff/$(ECO_VARIANT) $(ECO_SIGNOFF_FLAGS); status=$$?; \
	echo "== m1-held"; \
	$${PYTHON_EXE:-python3} scripts/check_m1_held.py $(BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(ECO_VARIANT) OWN_CHECKS="$(ECO_OWN_CHECKS)" \
		DESIGN_FILE=$(ECO_DESIGN) \
		RESET_X_DIR=$(ECO_BUILD)/reset_x SCAN_SHIFT_DIR=$(ECO_BUILD)/scan_shift || status=1; \
	echo "== model-compare"; \
	$(MAKE) --no-print-directory model-compare FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status

# the change's abstract must equal the base's
.PHONY: own-lef-base
own-lef-base:
	$${PYTHON_EXE:-python3} scripts/compare_lef.py $(BASE_RESULTS)/views/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).lef

# picture of the change's rerouted nets alone, in an area in um (x0 y0 x1 y1), the whole
# die of the base by default
LEVEL_DIE_esw := 223.776 159.84
LEVEL_DIE_esw-compact := 196.56 140.4
LEVEL_DIE_esw-large := 241.92 172.8
PICTURE_AREA ?= 0 0 $(LEVEL_DIE_$(LEVEL))
.PHONY: eco-picture
eco-picture:
	$(MAKE) --no-print-directory picture FLOW_VARIANT=$(ECO_VARIANT) STAGE=6_final \
		PICTURE_NETS=$(ECO_RESULTS)/eco_touched.txt PICTURE_AREA="$(PICTURE_AREA)"

# the trial change of each base, a test input of the stage: every level's side by side,
# or LEVEL's alone
ECO_TRIAL_esw := tests/cases/eco_trial
ECO_TRIAL_esw-compact := tests/cases/eco_trial_compact
.PHONY: eco-trial eco-trial-level
eco-trial:
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_LEVELS)) --output-sync=recurse $(addprefix eco-trial-level-,$(SIGNOFF_LEVELS))

eco-trial-level-%:
	$(MAKE) --no-print-directory -j 1 eco-trial-level LEVEL=$*

eco-trial-level:
	$(MAKE) --no-print-directory eco-signoff ECO=$(ECO_TRIAL_$(LEVEL))

# every change in eco/, in name order
eco-all:
	@status=0; \
	for folder in $(ECO_FOLDERS); do \
		echo "== $$folder"; \
		$(MAKE) --no-print-directory eco-signoff ECO=$$folder || status=1; \
	done; \
	exit $$status
