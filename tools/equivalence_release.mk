# equivalence of the RTL with release 1.4's, the delay line's registers renamed by the map
EQR_RELEASE ?= 73f3ce2
EQR_DIR = $(shell mkdir -p build && realpath build)/equivalence-release
EQR_SWAP ?=
EQR_LIB_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(realpath $(SYNTH_LIB_FILES)),'$(lib)'))

define release_sources
	rm -rf $(EQR_DIR)/release
	mkdir -p $(EQR_DIR)/release
	git archive $(EQR_RELEASE) rtl design.json | tar -x -C $(EQR_DIR)/release
endef

define run_eqcheck
	cd $(1) && $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -m 1 "Verdict" run.log || tail -5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence-release: $(2) exit $$status, not proved"; exit 1; fi
endef

.PHONY: equivalence-release equivalence-release-delay-line equivalence-release-block equivalence-release-bad
equivalence-release: equivalence-release-delay-line equivalence-release-block

# The delay line alone, registers paired one to one: the release's module against a
# synthesis of the new one whose registers and clock gates carry the release's names.
EQR_UNIT = $(EQR_DIR)/delay_line
equivalence-release-delay-line: | $(PLATFORM_STAMP)
	$(release_sources)
	rm -rf $(EQR_UNIT)
	mkdir -p $(EQR_UNIT)/in
	tclsh scripts/delay_line_map.tcl rtl/esw_delay_line_order.v $(EQR_UNIT)/map.txt $(EQR_SWAP)
	$(SYNTH_EXE) ref --top esw_delay_line $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
		-o $(EQR_UNIT)/in/ref.v --findings $(EQR_UNIT)/in/findings.txt \
		$(EQR_DIR)/release/rtl/esw_clock_gate.v $(EQR_DIR)/release/rtl/esw_delay_line.v \
		> $(EQR_UNIT)/ref.log 2>&1 || (tail -20 $(EQR_UNIT)/ref.log; exit 1)
	$(SYNTH_EXE) --top esw_delay_line $(addprefix --lib ,$(SYNTH_LIB_FILES)) --registers keep --same-polarity \
		--threads $(NUM_CORES) -o $(EQR_UNIT)/synth.v \
		rtl/esw_clock_gate.v rtl/esw_delay_line_order.v rtl/esw_delay_line.v \
		> $(EQR_UNIT)/synth.log 2>&1 || (tail -20 $(EQR_UNIT)/synth.log; exit 1)
	awk -f tools/rename_registers.awk $(EQR_UNIT)/map.txt $(EQR_UNIT)/synth.v > $(EQR_UNIT)/renamed.v
	$(PYTHON) scripts/fold_gate_copies.py $(EQR_UNIT)/renamed.v $(EQR_UNIT)/in/net.v
	sed -e "s|@LIBERTY_FILES@|$(EQR_LIB_LIST)|" tools/release_eqcheck.yaml > $(EQR_UNIT)/job.yaml
	$(call run_eqcheck,$(EQR_UNIT),delay line)
	@echo "equivalence-release: delay line proved equal to release $(EQR_RELEASE)'s, registers paired by the map"

# The whole block as the placed netlist's job proves it, with the release's RTL as
# reference and the block's synthesis renamed by the same map. The clock gates keep
# their names here, because copies' names lead the search astray when registers are free.
EQR_BLOCK = $(EQR_DIR)/block
equivalence-release-block: $(RESULTS)/1_2_yosys.v
	$(release_sources)
	rm -rf $(EQR_BLOCK)
	mkdir -p $(EQR_BLOCK)/in
	tclsh scripts/delay_line_map.tcl rtl/esw_delay_line_order.v $(EQR_BLOCK)/map.txt
	grep "\.beat\[" $(EQR_BLOCK)/map.txt > $(EQR_BLOCK)/registers.txt
	cd $(EQR_DIR)/release && $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		-o $(EQR_BLOCK)/in/ref.v --findings $(EQR_BLOCK)/in/findings.txt \
		$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		> $(EQR_BLOCK)/ref.log 2>&1 || (tail -20 $(EQR_BLOCK)/ref.log; exit 1)
	awk -v prefix=u_delay_line. -f tools/rename_registers.awk $(EQR_BLOCK)/registers.txt $(RESULTS)/1_2_yosys.v \
		> $(EQR_BLOCK)/renamed.v
	perl -0p -e 's/^(module $(DESIGN_NAME)\b.*?\);)/($$h = $$1) =~ s{,\s*scan_out\b}{}; $$h/mse;' \
		-e 's/^(\s*)output \[15:0\] scan_out;/$$1wire [15:0] scan_out;/m' $(EQR_BLOCK)/renamed.v > $(EQR_BLOCK)/in/net.v
	! grep -q "^ *output .*scan_out" $(EQR_BLOCK)/in/net.v
	cp -r $(RESULTS)/1_2_stages $(EQR_BLOCK)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(EQ_LIB_LIST)|" tools/scan_eqcheck.yaml > $(EQR_BLOCK)/job.yaml
	$(call run_eqcheck,$(EQR_BLOCK),block)
	@echo "equivalence-release: block proved equal to release $(EQR_RELEASE)'s RTL, scan held off"

# Two bits of one slice swapped in the map: the paired proof must refuse it. The
# candidate itself is unchanged, so the checker answers that the registers do not pair
# (exit 2) and names the points that differ under the pairing; a refusal for any other
# reason, such as clock gate copies without partner, does not count.
EQR_BAD_SWAP ?= 4 3 5 17
equivalence-release-bad: | $(PLATFORM_STAMP)
	if $(MAKE) --no-print-directory equivalence-release-delay-line EQR_SWAP='$(EQR_BAD_SWAP)' \
			> build/equivalence-release-bad.log 2>&1; then \
		echo "equivalence-release passed a wrong map"; exit 1; fi
	grep -m 1 "Verdict" $(EQR_UNIT)/run.log
	grep -q "Verdict: NOT EQUIVALENT\|diagnosis: points that differ" $(EQR_UNIT)/run.log
	@echo "equivalence-release-bad: the wrong map is refused"
