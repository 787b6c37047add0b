# ----------------------------------------------------------------------------
# equivalence.mk : eqcheck proof of the placed netlist against the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved build folder with the inputs one below.
EQUIVALENCE_DIR     := $(shell realpath -m $(BUILD))/equivalence
EQUIVALENCE_INPUTS   = $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_NETLIST ?= $(BUILD)/placed_func.v

comma               := ,
empty               :=
space               := $(empty) $(empty)
EQUIVALENCE_LIBERTY  = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

.PHONY: equivalence

equivalence: $(EQUIVALENCE_NETLIST) $(BUILD)/synth/npml.v tools/equivalence.yaml
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_INPUTS)

# Reference without the scan outputs
	$(PINNED) $(REFERENCE) --top $(TOP) $(foreach parameter,$(PARAMETERS),-G $(parameter)) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out --threads $(THREADS) \
	    --findings $(EQUIVALENCE_INPUTS)/findings.txt -o $(EQUIVALENCE_INPUTS)/reference.v $(RTL) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }

# Netlist, synthesis stages and job
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_INPUTS)/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_INPUTS)/stages
	sed -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|" \
	    tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
	cd $(EQUIVALENCE_DIR) && $(PINNED) $(PROVE) job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	    echo "equivalence: eqcheck exit $$status, report in $(EQUIVALENCE_DIR)"; exit $$status
