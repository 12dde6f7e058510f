# equivalence of the last placed netlist with the RTL, scan held off
EQ_EXE ?= eqcheck
EQ_DIR = $(shell mkdir -p build && realpath build)/equivalence$(if $(filter-out esw,$(LEVEL)),-$(LEVEL))
EQ_NETLIST ?= $(RESULTS)/placed.v
EQ_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIB_FILES)
EQ_LIB_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(realpath $(EQ_LIBS)),'$(lib)'))
space := $(subst ,, )
comma := ,

.PHONY: equivalence equivalence-bad
# The reference drops scan_out and the netlist copy turns it into a wire; the
# job holds scan_en at 0, so scan is compared in functional mode only.
equivalence: $(EQ_NETLIST) $(RESULTS)/1_2_yosys.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out $(addprefix -D,$(RTL_DEFINES)) \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQ_DIR)/ref.log; exit 1)
	awk -v top=$(DESIGN_NAME) -f tools/drop_scan_out.awk $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	$(if $(EQ_CASE),cp $(EQ_DIR)/in/net.v $(EQ_DIR).unchanged.v && sed -i -f $(EQ_CASE) $(EQ_DIR)/in/net.v \
		&& ! cmp -s $(EQ_DIR).unchanged.v $(EQ_DIR)/in/net.v)
	! grep -q "^ *output .*scan_out" $(EQ_DIR)/in/net.v
	cp -r $(RESULTS)/1_2_stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(EQ_LIB_LIST)|" tools/scan_eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	@echo "equivalence: netlist proved equal to the RTL"

# the same job must fail on a netlist with one gate changed
EQ_BAD_CASE ?= tests/cases/equivalence_and_to_or.sed
equivalence-bad: $(EQ_NETLIST) $(RESULTS)/1_2_yosys.v
	if $(MAKE) --no-print-directory equivalence EQ_CASE=$(EQ_BAD_CASE) > $(EQ_DIR)-bad.log 2>&1; then \
		echo "equivalence passed a changed netlist"; exit 1; fi
	grep -m 1 "Verdict" $(EQ_DIR)/run.log
	grep -q "NOT EQUIVALENT\|exit 1" $(EQ_DIR)/run.log
