# Murphi models of the forwarding windows, checked with rumur

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD := $(abspath $(MURPHI_DIR)/../../build/murphi)
MURPHI_THREADS := 2
MURPHI_TIME_LIMIT := 300

MURPHI_MODELS := messages messages_shared_bank pipeline
MURPHI_FAULTS := messages_partial_entry messages_read_in_hold pipeline_skip_any_older pipeline_read_spare pipeline_hop_spare pipeline_no_hold pipeline_no_pin

# Error that each fault must produce
MURPHI_EXPECT_messages_partial_entry := hold every write|misses the youngest write
MURPHI_EXPECT_messages_read_in_hold := drain meets a read
MURPHI_EXPECT_pipeline_skip_any_older := modify sees (unknown|stale) data
MURPHI_EXPECT_pipeline_read_spare := modify sees (unknown|stale) data
MURPHI_EXPECT_pipeline_hop_spare := modify sees (unknown|stale) data
MURPHI_EXPECT_pipeline_no_hold := window refuses a write
MURPHI_EXPECT_pipeline_no_pin := modify sees (unknown|stale) data

murphi_constant = $(shell echo $(1) | tr a-z A-Z)

.PHONY: model model-faults $(addprefix murphi-pass-,$(MURPHI_MODELS)) $(addprefix murphi-fail-,$(MURPHI_FAULTS))
.SECONDARY: $(foreach name,$(MURPHI_MODELS) $(MURPHI_FAULTS),$(MURPHI_BUILD)/$(name).m $(MURPHI_BUILD)/$(name).c $(MURPHI_BUILD)/$(name).verifier)

model: $(addprefix murphi-pass-,$(MURPHI_MODELS))

model-faults: $(addprefix murphi-fail-,$(MURPHI_FAULTS))

# Models and fault variants
$(MURPHI_BUILD)/messages.m: $(MURPHI_DIR)/window_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MURPHI_BUILD)/pipeline.m: $(MURPHI_DIR)/window_pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MURPHI_BUILD)/messages_%.m: $(MURPHI_DIR)/window_messages.m
	mkdir -p $(@D)
	sed 's/^  $(call murphi_constant,$*): 0;/  $(call murphi_constant,$*): 1;/' $< > $@
	grep -q '^  $(call murphi_constant,$*): 1;' $@

$(MURPHI_BUILD)/pipeline_%.m: $(MURPHI_DIR)/window_pipeline.m
	mkdir -p $(@D)
	sed 's/^  $(call murphi_constant,$*): 0;/  $(call murphi_constant,$*): 1;/' $< > $@
	grep -q '^  $(call murphi_constant,$*): 1;' $@

# Verifiers. A fault runs on one thread so that its trace is a shortest one.
$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	rumur --quiet --threads $(if $(filter $*,$(MURPHI_MODELS)),$(MURPHI_THREADS),1) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	gcc -O2 -mcx16 -pthread -o $@ $<

# Runs
murphi-pass-messages_shared_bank: | murphi-pass-messages
murphi-pass-pipeline: | murphi-pass-messages_shared_bank

$(addprefix murphi-pass-,$(MURPHI_MODELS)): murphi-pass-%: $(MURPHI_BUILD)/%.verifier
	@status=0; timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log || status=$$?; \
	echo "$*: $$(sed -n '/State Space Explored/{n;n;p}' $(MURPHI_BUILD)/$*.log | tr -d '\t')"; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	  echo "$*: pass"; \
	else \
	  echo "$*: FAIL, exit status $$status, log in $(MURPHI_BUILD)/$*.log"; exit 1; \
	fi

$(addprefix murphi-fail-,$(MURPHI_FAULTS)): murphi-fail-%: $(MURPHI_BUILD)/%.verifier
	@status=0; timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log || status=$$?; \
	message=$$(sed -n '/error trace for the error/{n;n;p}' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	echo "$*: $$(sed -n '/State Space Explored/{n;n;p}' $(MURPHI_BUILD)/$*.log | tr -d '\t')"; \
	echo "$*: $$message"; \
	if [ $$status -eq 1 ] && echo "$$message" | grep -Eq '$(MURPHI_EXPECT_$*)'; then \
	  echo "$*: fails as expected, trace in $(MURPHI_BUILD)/$*.log"; \
	else \
	  echo "$*: fault NOT SHOWN, exit status $$status"; exit 1; \
	fi
