# Hand-off views of the routed block: abstract, netlist, and Liberty and parasitics at each corner

VIEWS_BUILD := build/views
VIEWS_DB ?= $(FLOW_BUILD)/13_final.odb
VIEWS_SPEF_DIR ?=
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS := 2
VIEWS_REJECTS := $(VIEWS_BUILD)/rejects
VIEWS_FILES := $(addprefix $(VIEWS_BUILD)/,hba.lef hba.v $(foreach corner,$(VIEWS_CORNERS),hba_$(corner).lib hba_$(corner).spef))
VIEWS_INPUTS = flow/hba/views.tcl flow/hba/abstract.tcl $(FLOW_LIB) $(FLOW_SETUP) $(KIT) $(FUNC_SDC) $(VIEWS_DB) \
               $(if $(VIEWS_SPEF_DIR),$(wildcard $(VIEWS_SPEF_DIR)/*.spef $(VIEWS_SPEF_DIR)/*.SPEF))

.PHONY: views views-rejects

# The views are written again when the database, the parasitics folder or a script changes.
$(VIEWS_BUILD)/views.inputs: $(VIEWS_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(VIEWS_INPUTS); echo "database $(VIEWS_DB)"; echo "parasitics folder $(VIEWS_SPEF_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_BUILD)/hba.lef $(VIEWS_BUILD)/hba.v &: $(VIEWS_BUILD)/views.inputs
	INPUT_DB=$(VIEWS_DB) OUTPUT_DIR=$(VIEWS_BUILD) THREADS=$(VIEWS_THREADS) \
	$(MEASURE) $(OPENROAD) flow/hba/abstract.tcl 2>&1 | tee $(VIEWS_BUILD)/abstract.log

# one session for each corner, with that corner's libraries alone
$(VIEWS_BUILD)/hba_%.lib $(VIEWS_BUILD)/hba_%.spef: $(VIEWS_BUILD)/views.inputs
	CORNER=$* INPUT_DB=$(VIEWS_DB) SDC=$(FUNC_SDC) SPEF_DIR=$(VIEWS_SPEF_DIR) OUTPUT_DIR=$(VIEWS_BUILD) THREADS=$(VIEWS_THREADS) \
	$(MEASURE) $(OPENROAD) flow/hba/views.tcl 2>&1 | tee $(VIEWS_BUILD)/hba_$*.log

# the layout and the constraints by mode, as built and as committed
$(VIEWS_BUILD)/hba.gds: $(FLOW_BUILD)/13_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/hba_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS_FILES) $(VIEWS_BUILD)/hba.gds $(VIEWS_BUILD)/hba_func.sdc $(VIEWS_BUILD)/hba_shift.sdc
	$(PYTHON) scripts/check_views.py $(VIEWS_BUILD) 2>&1 | tee $(VIEWS_BUILD)/check_views.log

# The check must reject a set whose ff view is the ss view, and an abstract that lacks a pin.
views-rejects: $(VIEWS_FILES)
	rm -rf $(VIEWS_REJECTS)
	mkdir -p $(VIEWS_REJECTS)/ff_copy $(VIEWS_REJECTS)/missing_pin
	for name in $(notdir $(VIEWS_FILES)); do ln -s ../../$$name $(VIEWS_REJECTS)/ff_copy/$$name; done
	rm $(VIEWS_REJECTS)/ff_copy/hba_ff.lib
	cp $(VIEWS_BUILD)/hba_ss.lib $(VIEWS_REJECTS)/ff_copy/hba_ff.lib
	if $(PYTHON) scripts/check_views.py $(VIEWS_REJECTS)/ff_copy > $(VIEWS_REJECTS)/ff_copy.log 2>&1; then \
	    echo "check_views passed an ff view copied from the ss view"; exit 1; fi
	grep -q '^FAIL  clock-to-output at .* shorter at ff than at tt on 0 of' $(VIEWS_REJECTS)/ff_copy.log
	grep -q '^FAIL  ss and ff: .* the arcs are identical' $(VIEWS_REJECTS)/ff_copy.log
	for name in $(notdir $(VIEWS_FILES)); do ln -s ../../$$name $(VIEWS_REJECTS)/missing_pin/$$name; done
	rm $(VIEWS_REJECTS)/missing_pin/hba.lef
	sed '/^  PIN upd_valid$$/,/^  END upd_valid$$/d' $(VIEWS_BUILD)/hba.lef > $(VIEWS_REJECTS)/missing_pin/hba.lef
	! grep -q 'PIN upd_valid' $(VIEWS_REJECTS)/missing_pin/hba.lef
	if $(PYTHON) scripts/check_views.py $(VIEWS_REJECTS)/missing_pin > $(VIEWS_REJECTS)/missing_pin.log 2>&1; then \
	    echo "check_views passed an abstract without upd_valid"; exit 1; fi
	grep -q '^FAIL  hba.v ports against the abstract: .* not in the abstract upd_valid' $(VIEWS_REJECTS)/missing_pin.log
	for corner in $(VIEWS_CORNERS); do \
	    grep -q "^FAIL  hba_$$corner.lib against the abstract: .* not in the abstract upd_valid" $(VIEWS_REJECTS)/missing_pin.log || exit 1; \
	done
	echo "check_views rejected the ff view copied from ss and the abstract without upd_valid"
