# Scan shift simulation of the block netlist through every chain

FLOW_BUILD ?= build/flow
KIT ?= $(FLOW_BUILD)/kit/kit.tcl
PYTHON ?= python3
SCAN_BUILD := build/scan_sim
SCAN_NETLIST ?= $(FLOW_BUILD)/13_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.json
SCAN_SIM = $(PYTHON) scripts/scan_sim/run.py --kit $(KIT) --chains $(SCAN_CHAINS)

# Before finishing, SCAN_DB names a stage database (build/flow/10_global_route.odb) whose netlist is
# written here. The database is never a make prerequisite, so these targets cannot start a flow stage.
SCAN_DB ?=
ifneq ($(SCAN_DB),)
SCAN_NETLIST := $(SCAN_BUILD)/netlist/$(basename $(notdir $(SCAN_DB))).v
endif
SCAN_WRITE_NETLIST = $(if $(SCAN_DB),mkdir -p $(SCAN_BUILD)/netlist && KIT=$(KIT) INPUT_DB=$(SCAN_DB) OUTPUT=$(SCAN_NETLIST) \
    openroad -no_init -no_splash -exit scripts/scan_sim/write_netlist.tcl,true)

.PHONY: scan-sim scan-sim-rejects
scan-sim:
	$(SCAN_WRITE_NETLIST)
	mkdir -p $(SCAN_BUILD)
	$(SCAN_SIM) --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/run > $(SCAN_BUILD)/scan_sim.log 2>&1; \
	    status=$$?; cat $(SCAN_BUILD)/scan_sim.log; exit $$status

# The simulation must reject the netlist with two neighbouring flops of chain 3 on each other's scan input,
# which drops one flop from the chain, and the one with chain 5 open in the middle. Both runs go at once.
SCAN_REJECTS := $(SCAN_BUILD)/rejects
scan-sim-rejects:
	$(SCAN_WRITE_NETLIST)
	mkdir -p $(SCAN_REJECTS)
	$(PYTHON) scripts/scan_sim/faulty_netlist.py swap $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_REJECTS)/swapped.v --chain 3
	$(PYTHON) scripts/scan_sim/faulty_netlist.py cut $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_REJECTS)/cut.v --chain 5
	$(SCAN_SIM) --netlist $(SCAN_REJECTS)/swapped.v --out $(SCAN_REJECTS)/swapped > $(SCAN_REJECTS)/swapped.log 2>&1 & \
	$(SCAN_SIM) --netlist $(SCAN_REJECTS)/cut.v --out $(SCAN_REJECTS)/cut > $(SCAN_REJECTS)/cut.log 2>&1 & \
	wait %1; swapped=$$?; wait %2; cut=$$?; \
	grep -E '^chain|^scan_sim' $(SCAN_REJECTS)/swapped.log $(SCAN_REJECTS)/cut.log; \
	if [ $$swapped -eq 0 ]; then echo "scan_sim passed exchanged scan inputs in chain 3"; exit 1; fi; \
	if [ $$cut -eq 0 ]; then echo "scan_sim passed an open chain 5"; exit 1; fi
	length=$$(jq '.[] | select(.chain == 3) | .flops | length' $(SCAN_CHAINS)); \
	grep -q "^chain 3 on clk: $$length flops, FAIL, the pattern arrives after $$((length - 1)) shift clocks" \
	    $(SCAN_REJECTS)/swapped.log
	grep -q '^chain 5 on clk: [0-9]* flops, FAIL, scan_out\[5\] is x after' $(SCAN_REJECTS)/cut.log
	test $$(grep -c '^chain [0-9] on p\?clk: [0-9]* flops, PASS$$' $(SCAN_REJECTS)/swapped.log) -eq 8
	test $$(grep -c '^chain [0-9] on p\?clk: [0-9]* flops, PASS$$' $(SCAN_REJECTS)/cut.log) -eq 8
	echo "scan_sim rejected the exchanged scan inputs in chain 3 and the open chain 5, and passed the other chains"
