# Martos-HBA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN ?= design.json

.PHONY: all
all: flow

# ---------------------------------------------------------------------------
# flow: kit set-up, synthesis, floorplan, scan, power grid, placement
# ---------------------------------------------------------------------------

FLOW_BUILD := build/flow
FLOW_SETUP := flow/hba/setup.tcl
FLOW_LIB := flow/lib/flow.tcl
KIT := $(FLOW_BUILD)/kit/kit.tcl
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN) 2>/dev/null)

YOSYS := yosys
KLAYOUT := klayout
PYTHON_EXE ?= python3
# The routed database that finishing takes.
ROUTED ?= 12_vt_swap
ECO_SPEF_DIR ?=
OPENROAD := openroad -no_init -no_splash -exit
MEASURE := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'
FLOW_THREADS := 8
export KIT FLOW_BUILD

# Each stage runs when the content of its inputs changes: its scripts, the previous stage's
# output and the lines of the block settings that it reads.
STAGES := kit 01_synth 02_floorplan 03_scan_swap 04_pdn 05_global_place 06_scan_stitch 07_resize 08_detail_place \
          09_clock 10_global_route 11_detail_route 12_eco 12_eco2 12_slew 12_eco3 12_vt_swap 13_final

INPUTS_kit := flow/lib/kit.tcl $(PLATFORM_DIR)/config.mk
SETTINGS_kit := kit_settings
INPUTS_01_synth = flow/hba/synth.tcl $(KIT) $(DESIGN) $(RTL_FILES)
SETTINGS_01_synth := design synth
INPUTS_02_floorplan := flow/hba/floorplan.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/01_synth.v $(FUNC_SDC)
SETTINGS_02_floorplan := design floorplan parasitics
INPUTS_03_scan_swap := flow/hba/scan.tcl flow/lib/scan.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/02_floorplan.odb
SETTINGS_03_scan_swap := design scan parasitics
INPUTS_04_pdn := flow/hba/pdn.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/03_scan_swap.odb
SETTINGS_04_pdn := design floorplan pdn parasitics
INPUTS_05_global_place := flow/hba/place.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/04_pdn.odb $(FUNC_SDC)
SETTINGS_05_global_place := design place parasitics
INPUTS_06_scan_stitch := flow/hba/scan.tcl flow/lib/scan.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/05_global_place.odb
SETTINGS_06_scan_stitch := design scan parasitics
INPUTS_07_resize := flow/hba/place.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/06_scan_stitch.odb $(FUNC_SDC)
SETTINGS_07_resize := design place parasitics
INPUTS_08_detail_place := flow/hba/place.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/07_resize.odb $(FUNC_SDC)
SETTINGS_08_detail_place := design place parasitics
INPUTS_09_clock := flow/hba/clock.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/08_detail_place.odb $(FUNC_SDC)
SETTINGS_09_clock := design cts stage_threads parasitics
INPUTS_10_global_route := flow/hba/global_route.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/09_clock.odb $(FUNC_SDC)
SETTINGS_10_global_route := design route stage_threads parasitics
INPUTS_11_detail_route := flow/hba/detail_route.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/10_global_route.odb $(FUNC_SDC)
SETTINGS_11_detail_route := design route stage_threads parasitics
INPUTS_12_eco := flow/hba/eco.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/11_detail_route.odb $(FLOW_BUILD)/11_detail_route.spef $(FUNC_SDC)
SETTINGS_12_eco := design route stage_threads eco parasitics
INPUTS_12_eco2 := flow/hba/eco.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/12_eco.odb $(FLOW_BUILD)/12_eco.spef $(FUNC_SDC)
SETTINGS_12_eco2 := design route stage_threads eco parasitics
INPUTS_12_slew := flow/hba/slew_eco.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/12_eco2.odb $(FLOW_BUILD)/12_eco2.spef $(FUNC_SDC)
SETTINGS_12_slew := design route stage_threads eco slew_split parasitics
INPUTS_12_eco3 := flow/hba/eco.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/12_slew.odb $(FLOW_BUILD)/12_slew.spef $(FUNC_SDC)
SETTINGS_12_eco3 := design route stage_threads eco parasitics
INPUTS_13_final = flow/hba/final.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/$(ROUTED).odb $(FUNC_SDC)
SETTINGS_13_final := design final parasitics

$(FLOW_BUILD)/%.inputs: $$(INPUTS_$$*) $(FLOW_SETUP) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(INPUTS_$*); grep -E '^set ($(subst $(eval) ,|,$(SETTINGS_$*)))\(' $(FLOW_SETUP); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT): $(FLOW_BUILD)/kit.inputs
	tclsh flow/lib/kit.tcl $(PLATFORM_DIR) $(FLOW_SETUP) $(FLOW_BUILD)/kit

$(FLOW_BUILD)/01_synth.v: $(FLOW_BUILD)/01_synth.inputs
	DESIGN=$(DESIGN) OUTPUT=$@ $(MEASURE) $(YOSYS) -q -l $(FLOW_BUILD)/01_synth.log -c flow/hba/synth.tcl 2>&1 | tee $(FLOW_BUILD)/01_synth.time

# Synthesis's own timing view, which the stage margins read for the synthesis row
STA := sta -no_init -no_splash -exit
$(FLOW_BUILD)/01_synth.rpt: $(FLOW_BUILD)/01_synth.v flow/hba/synth_timing.tcl $(KIT) $(FUNC_SDC)
	NETLIST=$< SDC=$(FUNC_SDC) OUTPUT=$@ $(MEASURE) $(STA) flow/hba/synth_timing.tcl 2>&1 | tee $(FLOW_BUILD)/01_synth_timing.log

$(FLOW_BUILD)/02_floorplan.odb: $(FLOW_BUILD)/02_floorplan.inputs
	NETLIST=$(FLOW_BUILD)/01_synth.v SDC=$(FUNC_SDC) OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/02_floorplan.log

$(FLOW_BUILD)/03_scan_swap.odb: $(FLOW_BUILD)/03_scan_swap.inputs
	INPUT_DB=$(FLOW_BUILD)/02_floorplan.odb FLOW_STEP=swap OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/scan.tcl 2>&1 | tee $(FLOW_BUILD)/03_scan_swap.log

$(FLOW_BUILD)/04_pdn.odb: $(FLOW_BUILD)/04_pdn.inputs
	INPUT_DB=$(FLOW_BUILD)/03_scan_swap.odb POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/04_pdn.log

$(FLOW_BUILD)/05_global_place.odb: $(FLOW_BUILD)/05_global_place.inputs
	INPUT_DB=$(FLOW_BUILD)/04_pdn.odb SDC=$(FUNC_SDC) FLOW_STEP=global OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/place.tcl 2>&1 | tee $(FLOW_BUILD)/05_global_place.log

$(FLOW_BUILD)/06_scan_stitch.odb: $(FLOW_BUILD)/06_scan_stitch.inputs
	INPUT_DB=$(FLOW_BUILD)/05_global_place.odb FLOW_STEP=stitch CHAIN_FILE=$(FLOW_BUILD)/scan_chains.json OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/scan.tcl 2>&1 | tee $(FLOW_BUILD)/06_scan_stitch.log

$(FLOW_BUILD)/07_resize.odb: $(FLOW_BUILD)/07_resize.inputs
	INPUT_DB=$(FLOW_BUILD)/06_scan_stitch.odb SDC=$(FUNC_SDC) FLOW_STEP=resize OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/place.tcl 2>&1 | tee $(FLOW_BUILD)/07_resize.log

$(FLOW_BUILD)/08_detail_place.odb: $(FLOW_BUILD)/08_detail_place.inputs
	INPUT_DB=$(FLOW_BUILD)/07_resize.odb SDC=$(FUNC_SDC) FLOW_STEP=detail OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/place.tcl 2>&1 | tee $(FLOW_BUILD)/08_detail_place.log

$(FLOW_BUILD)/09_clock.odb: $(FLOW_BUILD)/09_clock.inputs
	INPUT_DB=$(FLOW_BUILD)/08_detail_place.odb SDC=$(FUNC_SDC) OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/clock.tcl 2>&1 | tee $(FLOW_BUILD)/09_clock.log

$(FLOW_BUILD)/09_clock.skew.rpt: $(FLOW_BUILD)/09_clock.odb
	$(MAKE) clock-report CLOCK_DB=$< CLOCK_REPORT=$@

$(FLOW_BUILD)/10_global_route.odb: $(FLOW_BUILD)/10_global_route.inputs
	INPUT_DB=$(FLOW_BUILD)/09_clock.odb SDC=$(FUNC_SDC) OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/10_global_route.log

$(FLOW_BUILD)/11_detail_route.odb: $(FLOW_BUILD)/11_detail_route.inputs
	INPUT_DB=$(FLOW_BUILD)/10_global_route.odb SDC=$(FUNC_SDC) OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/detail_route.tcl 2>&1 | tee $(FLOW_BUILD)/11_detail_route.log

# The routed stage writes its extraction beside its database.
$(FLOW_BUILD)/11_detail_route.spef: $(FLOW_BUILD)/11_detail_route.odb
	@test -s $@

# The ECO round works on the routed database, with our own extraction, or sign-off's parasitics from ECO_SPEF_DIR.
# An ECO stage whose route stops on a pin without access point exits with code 3, having listed the pin in
# its .retry_pins, and starts again from its input database (flow/hba/eco.tcl says why). Each attempt's
# log is kept. A round starts with the pins that the round before it stopped on, since a pin keeps its
# missing access point until its net is routed again (flow 7: the second round stopped at its first pass
# on u_host.c4_word[114]/SE, the first round's first stop).
define eco_stage
rm -f $(FLOW_BUILD)/$(1).retry_pins $(FLOW_BUILD)/$(1).attempt*.log; \
if [ -f $(FLOW_BUILD)/$(2).retry_pins ]; then cp $(FLOW_BUILD)/$(2).retry_pins $(FLOW_BUILD)/$(1).retry_pins; fi; \
for attempt in 1 2 3 4 5 6 7 8 9; do \
  INPUT_DB=$(FLOW_BUILD)/$(2).odb SDC=$(FUNC_SDC) SPEF_DIR=$(3) OUTPUT_DB=$@ \
  $(MEASURE) $(OPENROAD) $(or $(4),flow/hba/eco.tcl) > $(FLOW_BUILD)/$(1).attempt$$attempt.log 2>&1; rc=$$?; \
  tail -n 40 $(FLOW_BUILD)/$(1).attempt$$attempt.log; cp $(FLOW_BUILD)/$(1).attempt$$attempt.log $(FLOW_BUILD)/$(1).log; \
  [ $$rc -eq 3 ] || exit $$rc; \
done; exit 1
endef

$(FLOW_BUILD)/12_eco.odb: $(FLOW_BUILD)/12_eco.inputs
	$(call eco_stage,12_eco,11_detail_route,$(ECO_SPEF_DIR))

# A second round on the first's extraction. The first round times the nets it makes on the incremental
# global route, and extraction left 45 hold and 6 setup endpoints short of it (flow 3).
$(FLOW_BUILD)/12_eco.spef: $(FLOW_BUILD)/12_eco.odb
	@test -s $@

$(FLOW_BUILD)/12_eco2.odb: $(FLOW_BUILD)/12_eco2.inputs
	$(call eco_stage,12_eco2,12_eco,)

# Slew repair on the extraction: drivers of pins over their limit take a larger cell of their family, and
# their nets are routed again. It routes, so it retries as the ECO rounds do.
$(FLOW_BUILD)/12_slew.odb: $(FLOW_BUILD)/12_slew.inputs
	$(call eco_stage,12_slew,12_eco2,,flow/hba/slew_eco.tcl)

$(FLOW_BUILD)/12_slew.spef: $(FLOW_BUILD)/12_slew.odb
	@test -s $@

# A last ECO round on the slew stage's extraction, since a split clock net moves its leaves' arrival (flow 9).
# With nothing to mend it writes its input through in a few minutes.
$(FLOW_BUILD)/12_eco3.odb: $(FLOW_BUILD)/12_eco3.inputs
	$(call eco_stage,12_eco3,12_slew,)

$(FLOW_BUILD)/12_eco3.spef: $(FLOW_BUILD)/12_eco3.odb
	@test -s $@

# threshold swaps on the failing setup paths; no wire changes, so the last round's extraction stays valid
INPUTS_12_vt_swap := flow/hba/vt_swap.tcl $(FLOW_LIB) $(KIT) $(FLOW_BUILD)/12_eco3.odb $(FLOW_BUILD)/12_eco3.spef $(FUNC_SDC)
SETTINGS_12_vt_swap := design vt_swap parasitics
$(FLOW_BUILD)/12_eco2.spef: $(FLOW_BUILD)/12_eco2.odb
	@test -s $@

$(FLOW_BUILD)/12_vt_swap.odb: $(FLOW_BUILD)/12_vt_swap.inputs
	INPUT_DB=$(FLOW_BUILD)/12_eco3.odb SDC=$(FUNC_SDC) OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/vt_swap.tcl 2>&1 | tee $(FLOW_BUILD)/12_vt_swap.log

$(FLOW_BUILD)/13_final.odb: $(FLOW_BUILD)/13_final.inputs
	INPUT_DB=$(FLOW_BUILD)/$(ROUTED).odb SDC=$(FUNC_SDC) OUTPUT_DB=$@ \
	$(MEASURE) $(OPENROAD) flow/hba/final.tcl 2>&1 | tee $(FLOW_BUILD)/13_final.log

# GDS from the final DEF, with the platform's layer map and the cells kept as instances. KLayout
# reads the technology file's LEF paths relative to the DEF, which lies beside it.
KIT_LEFS = $(shell tclsh <<< 'source $(KIT); puts [concat $$kit::tech_lef $$kit::cell_lefs $$kit::macro_lefs]')
KIT_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW_BUILD)/13_final.gds: $(FLOW_BUILD)/13_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(MEASURE) $(KLAYOUT) -zz -rd design_name=hba -rd in_def=$(basename $@).def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(basename $@).stream.log

# RC correlation: the global route's estimate (on its own database, whose guides reach the pins) against
# our extraction of the detailed route of the same netlist, with the SPEF that the routed stage wrote.
# RC_CAPACITANCE=far_end moves each estimated wire's capacitance to its end away from the driver, as our
# extraction does. Tables, logs and the report go to RC_FOLDER.
RC_ESTIMATE_DB ?= $(FLOW_BUILD)/10_global_route.odb
RC_DB ?= $(FLOW_BUILD)/11_detail_route.odb
RC_SPEF ?= $(FLOW_BUILD)/11_detail_route.spef
RC_CAPACITANCE ?= pi
RC_FOLDER ?= $(FLOW_BUILD)
.PHONY: rc-correlation
rc-correlation:
	@mkdir -p $(RC_FOLDER)
	MODE=estimate CAPACITANCE=$(RC_CAPACITANCE) INPUT_DB=$(RC_ESTIMATE_DB) SDC=$(FUNC_SDC) OUTPUT=$(RC_FOLDER)/rc_estimate.tsv \
	    $(OPENROAD) scripts/rc_correlation.tcl > $(RC_FOLDER)/rc_estimate.log 2>&1 & \
	MODE=extract INPUT_DB=$(RC_DB) SPEF=$(RC_SPEF) SDC=$(FUNC_SDC) OUTPUT=$(RC_FOLDER)/rc_extract.tsv \
	    $(OPENROAD) scripts/rc_correlation.tcl > $(RC_FOLDER)/rc_extract.log 2>&1 & \
	wait %1 || exit 1; wait %2 || exit 1
	$(PYTHON) scripts/rc_correlation.py --estimate $(RC_FOLDER)/rc_estimate.tsv --extract $(RC_FOLDER)/rc_extract.tsv \
	    --run "$(notdir $(RC_ESTIMATE_DB)) ($(RC_CAPACITANCE)) against $(notdir $(RC_DB))" | tee $(RC_FOLDER)/rc_correlation.rpt

# Clock arrivals on the global route's estimate against our extraction of the detailed route (SS), with the tree
# net or cell that moves each group of registers; tables, logs and the report go to CLOCK_CORR_FOLDER.
CLOCK_CORR_ESTIMATE_DB ?= $(FLOW_BUILD)/10_global_route.odb
CLOCK_CORR_DB ?= $(FLOW_BUILD)/11_detail_route.odb
CLOCK_CORR_SPEF ?= $(FLOW_BUILD)/11_detail_route.spef
CLOCK_CORR_FOLDER ?= $(FLOW_BUILD)
.PHONY: clock-correlation
clock-correlation:
	@mkdir -p $(CLOCK_CORR_FOLDER)
	MODE=estimate INPUT_DB=$(CLOCK_CORR_ESTIMATE_DB) SDC=$(FUNC_SDC) OUTPUT=$(CLOCK_CORR_FOLDER)/clock_estimate.txt \
	    $(OPENROAD) scripts/clock_arrivals.tcl > $(CLOCK_CORR_FOLDER)/clock_estimate.log 2>&1 & \
	MODE=extract INPUT_DB=$(CLOCK_CORR_DB) SPEF=$(CLOCK_CORR_SPEF) SDC=$(FUNC_SDC) OUTPUT=$(CLOCK_CORR_FOLDER)/clock_extract.txt \
	    $(OPENROAD) scripts/clock_arrivals.tcl > $(CLOCK_CORR_FOLDER)/clock_extract.log 2>&1 & \
	wait %1 || exit 1; wait %2 || exit 1
	$(PYTHON) scripts/clock_correlation.py --estimate $(CLOCK_CORR_FOLDER)/clock_estimate.txt \
	    --extract $(CLOCK_CORR_FOLDER)/clock_extract.txt \
	    --run "$(notdir $(CLOCK_CORR_ESTIMATE_DB)) against $(notdir $(CLOCK_CORR_DB))" | tee $(CLOCK_CORR_FOLDER)/clock_correlation.rpt

# One SPEF read once without a corner and once for each corner, on one database, each in a session of its own
# (flow/hba/eco.tcl says why). A database without wires is timed on its placement estimate, written as SPEF.
SPEF_COMPARE_DB ?= $(FLOW_BUILD)/11_detail_route.odb
SPEF_COMPARE ?= $(FLOW_BUILD)/11_detail_route.spef
SPEF_COMPARE_PINS ?=
.PHONY: spef-read-compare spef-read-compare-estimate
spef-read-compare:
	for read in once corners; do \
	    INPUT_DB=$(SPEF_COMPARE_DB) SDC=$(FUNC_SDC) SPEF=$(SPEF_COMPARE) READ=$$read PINS="$(SPEF_COMPARE_PINS)" \
	    $(OPENROAD) scripts/spef_read_compare.tcl > $(FLOW_BUILD)/spef_read_$$read.log 2>&1 || exit 1; done
	grep -h '^spef_read_compare' $(FLOW_BUILD)/spef_read_once.log $(FLOW_BUILD)/spef_read_corners.log \
	    | tee $(FLOW_BUILD)/spef_read_compare.rpt
spef-read-compare-estimate:
	INPUT_DB=$(SPEF_COMPARE_DB) SDC=$(FUNC_SDC) ESTIMATE=$(FLOW_BUILD)/estimate.spef $(OPENROAD) scripts/spef_read_compare.tcl
	$(MAKE) spef-read-compare SPEF_COMPARE_DB=$(SPEF_COMPARE_DB) SPEF_COMPARE=$(FLOW_BUILD)/estimate_ss.spef

# small layout picture for the run records
LAYOUT_PICTURE ?= runs/layout.png
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/13_final.gds
	$(KLAYOUT) -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$(LAYOUT_PICTURE) -rd width=960 -rd hide_below=19 \
	    -r scripts/layout_picture.py

# run time and peak memory of each stage, from the logs of one build
STAGE_LOGS ?= $(FLOW_BUILD)
STAGE_RUN ?= this build
.PHONY: stage-times
stage-times:
	$(PYTHON) scripts/stage_times.py --build $(STAGE_LOGS) --run "$(STAGE_RUN)" > runs/stage_times.rst.new
	mv runs/stage_times.rst.new runs/stage_times.rst

# placement picture of the detailed-placed database, for the records before routing
PLACEMENT_PICTURE ?= runs/placement.png
.PHONY: placement-picture
placement-picture: $(FLOW_BUILD)/08_detail_place.odb
	echo "read_db $<; write_def $(FLOW_BUILD)/08_detail_place.def" > $(FLOW_BUILD)/write_def.tcl
	$(OPENROAD) $(FLOW_BUILD)/write_def.tcl
	$(KLAYOUT) -zz -rd def_file=$(FLOW_BUILD)/08_detail_place.def \
	    -rd lefs="$$(tclsh <<< 'source $(KIT); puts [concat $$::kit::tech_lef $$::kit::cell_lefs $$::kit::macro_lefs]')" \
	    -rd png=$(PLACEMENT_PICTURE) -rd width=960 -r scripts/layout_picture.py

.PHONY: flow flow-synth flow-floorplan flow-place flow-clock flow-route flow-final flow-eco flow-redo-%
flow: $(FLOW_BUILD)/13_final.gds
flow-synth: $(FLOW_BUILD)/01_synth.v
flow-floorplan: $(FLOW_BUILD)/04_pdn.odb
flow-place: $(FLOW_BUILD)/08_detail_place.odb
flow-clock: $(FLOW_BUILD)/09_clock.skew.rpt
flow-route: $(FLOW_BUILD)/11_detail_route.odb
flow-final: $(FLOW_BUILD)/13_final.gds
flow-eco: $(FLOW_BUILD)/12_eco2.odb

# Reruns one stage and what follows it, from the database that the stage before it saved.
flow-redo-%:
	rm -f $(FLOW_BUILD)/$*.inputs
	$(MAKE) flow-final

# skew and insertion delay at the registers and SRAM clock pins, every corner
.PHONY: clock-report
CLOCK_DB ?= $(FLOW_BUILD)/13_final.odb
CLOCK_REPORT ?= $(FLOW_BUILD)/13_final.skew.rpt
CLOCK_SPEF_DIR ?=
clock-report:
	INPUT_DB=$(CLOCK_DB) SDC=$(FUNC_SDC) SPEF_DIR=$(CLOCK_SPEF_DIR) OUTPUT=$(CLOCK_REPORT) $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	    | tee $(basename $(CLOCK_REPORT)).log

# checks: constraints and layout legality in each mode, then the floorplan and scan targets
.PHONY: ci-flow flow-checks check-floorplan check-floorplan-rejects check-utilization
FLOW_CHECKED_DB ?= $(FLOW_BUILD)/06_scan_stitch.odb

flow-checks: $(FLOW_CHECKED_DB)
	INPUT_DB=$(FLOW_CHECKED_DB) SDC=$(FUNC_SDC) GRID_BEFORE_LEGAL=1 $(OPENROAD) flow/lib/checks.tcl 2>&1 | tee $(FLOW_BUILD)/checks_func.log
	INPUT_DB=$(FLOW_CHECKED_DB) SDC=$(SHIFT_SDC) SKIP_LAYOUT=1 FLOW_SCAN_FREE=1 $(OPENROAD) flow/lib/checks.tcl 2>&1 | tee $(FLOW_BUILD)/checks_shift.log

check-floorplan: $(FLOW_CHECKED_DB)
	INPUT_DB=$(FLOW_CHECKED_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/check_floorplan.log

check-utilization: $(FLOW_CHECKED_DB)
	INPUT_DB=$(FLOW_CHECKED_DB) SYNTH_STAT=$(FLOW_BUILD)/01_synth.stat.rpt $(OPENROAD) scripts/check_utilization.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/check_utilization.log

# The floorplan check must reject a database with a rotated macro.
check-floorplan-rejects: $(FLOW_CHECKED_DB)
	INPUT_DB=$(FLOW_CHECKED_DB) OUTPUT_DB=$(FLOW_BUILD)/rotated_macro.odb $(OPENROAD) tests/cases/rotated_macro.tcl
	if INPUT_DB=$(FLOW_BUILD)/rotated_macro.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/rotated_macro.log 2>&1; then \
	    echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep -q 'orientation R90' $(FLOW_BUILD)/rotated_macro.log
	echo "check_floorplan rejected the rotated macro"

ci-flow: flow-checks check-floorplan check-floorplan-rejects
	$(GATE) utilization -- $(MAKE) --no-print-directory check-utilization

# sign-off's early checks (constraints and taps) on the stitched database
.PHONY: flow-early
flow-early: $(FLOW_CHECKED_DB)
	signoff run signoff/hba.toml --early $(FLOW_CHECKED_DB)

# scan shift simulation of the gate netlist, and the hand-off views
include scripts/scan_sim/scan_sim.mk
include flow/hba/views.mk

# ---------------------------------------------------------------------------
# sign-off: the whole build to GDS, the signoff command, then our own checks on the final database
# ---------------------------------------------------------------------------

.PHONY: signoff signoff-flow
SIGNOFF_OUT ?= build/signoff/hba
# --record renews runs/signoff.csv from this run, after a change that moves the main figures
SIGNOFF_ARGS ?=
SIGNOFF_ONLY ?= timing,layout,decks,logic
SIGNOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

# Every step runs even when one before it fails, and the target fails at the end if any did.
# The views come first, since sign-off's rebuilt check compares the committed models with them. Our own
# checks that need nothing from the sign-off run (cells, thresholds, four-state run, formal, floorplan, scan
# shift, RC correlation) run beside it on the cores that it leaves free, into build/flow/side_checks.log,
# which the target prints when both are done.
signoff:
	$(MAKE) flow
	failed=0; \
	$(MAKE) views || failed=1; \
	( side=0; \
	  $(MAKE) own-checks VT_INPUT=$(FLOW_BUILD)/13_final.odb || side=1; \
	  $(MAKE) check-floorplan FLOW_CHECKED_DB=$(FLOW_BUILD)/13_final.odb || side=1; \
	  $(GATE) utilization -- $(MAKE) --no-print-directory check-utilization FLOW_CHECKED_DB=$(FLOW_BUILD)/13_final.odb || side=1; \
	  $(MAKE) scan-sim || side=1; \
	  $(GATE) rc_correlation -- $(MAKE) --no-print-directory rc-correlation || side=1; \
	  exit $$side ) > $(FLOW_BUILD)/side_checks.log 2>&1 & side_pid=$$!; \
	signoff run signoff/hba.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_BUILD)/signoff.log || failed=1; \
	$(MAKE) clock-report CLOCK_SPEF_DIR=$(SIGNOFF_SPEF_DIR) || failed=1; \
	$(GATE) views_compare -- $(MAKE) views-compare || failed=1; \
	$(MAKE) $(FLOW_BUILD)/01_synth.rpt || failed=1; \
	$(GATE) stage_margins -- $(MAKE) --no-print-directory stage-margins || failed=1; \
	wait $$side_pid || failed=1; \
	cat $(FLOW_BUILD)/side_checks.log; \
	exit $$failed

# each stage's setup margin against its loss to a sign-off run
.PHONY: stage-margins
STAGE_MARGINS_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
stage-margins: $(FLOW_BUILD)/01_synth.rpt
	$(PYTHON) scripts/stage_margins.py --build $(FLOW_BUILD) --signoff $(STAGE_MARGINS_SIGNOFF) | tee $(FLOW_BUILD)/stage_margins.rpt

# The flow's own sign-off groups on the routed block, while working; the out folder is the flow's own.
signoff-flow: $(FLOW_BUILD)/13_final.gds
	signoff run signoff/hba.toml -j $(FLOW_THREADS) --only $(SIGNOFF_ONLY) --out build/signoff/hba.flow 2>&1 \
	    | tee $(FLOW_BUILD)/signoff_flow.log

# ---------------------------------------------------------------------------
# own checks: four-state reset run, cell count, SLVT share, statistics proof
# ---------------------------------------------------------------------------

CHECKS_BUILD := build/checks
PYTHON ?= python3
CELLS_NETLIST ?= $(FLOW_BUILD)/01_synth.v
VT_INPUT ?= $(FLOW_BUILD)/08_detail_place.odb
VT_SWAP_DB ?= $(FLOW_BUILD)/08_detail_place.odb
FORMAL_REJECTS := $(CHECKS_BUILD)/formal/rejects

.PHONY: own-checks own-checks-rejects fourstate fourstate-rejects fourstate-elaborated
.PHONY: check-cells check-cells-rejects check-vt check-vt-rejects formal formal-rejects
own-checks: fourstate check-cells check-vt formal
own-checks-rejects: fourstate-rejects check-cells-rejects check-vt-rejects formal-rejects

$(CHECKS_BUILD):
	mkdir -p $@

fourstate: | $(CHECKS_BUILD)
	$(PYTHON) scripts/fourstate/run.py --out $(CHECKS_BUILD)/fourstate 2>&1 | tee $(CHECKS_BUILD)/fourstate.log

# The four-state run must reject a stand-in top whose apb_pslverr has no reset.
fourstate-rejects: | $(CHECKS_BUILD)
	if $(PYTHON) scripts/fourstate/run.py --rtl tests/cases/fourstate_unreset_error.sv \
	    --out $(CHECKS_BUILD)/fourstate_rejects > $(CHECKS_BUILD)/fourstate_rejects.log 2>&1; then \
	    echo "fourstate passed an unreset apb_pslverr"; exit 1; fi
	grep -q '^UNKNOWN apb_pslverr' $(CHECKS_BUILD)/fourstate_rejects.log
	echo "fourstate rejected the unreset apb_pslverr"

# Diagnostic only, never a pass of the four-state run: the same run on the RTL as Yosys elaborates it.
fourstate-elaborated: | $(CHECKS_BUILD)
	$(PYTHON) scripts/fourstate/run.py --elaborate --out $(CHECKS_BUILD)/fourstate_elaborated 2>&1 \
	    | tee $(CHECKS_BUILD)/fourstate_elaborated.log

check-cells: | $(CHECKS_BUILD)
	$(PYTHON) scripts/check_cells.py $(CELLS_NETLIST) 2>&1 | tee $(CHECKS_BUILD)/check_cells.log

# The count must fail on a missing netlist and above 1.5 times the plan, and leave macros out: the test
# netlist has 15 cells and 5 macros, so it passes a plan of 10 only if the macros are not counted.
check-cells-rejects: | $(CHECKS_BUILD)
	if $(PYTHON) scripts/check_cells.py $(CHECKS_BUILD)/missing.v > $(CHECKS_BUILD)/cells_missing.log 2>&1; then \
	    echo "check_cells passed a missing netlist"; exit 1; fi
	$(PYTHON) scripts/check_cells.py tests/cases/cells_at_plan.v --planned 10
	if $(PYTHON) scripts/check_cells.py tests/cases/cells_at_plan.v --planned 9 > $(CHECKS_BUILD)/cells_over.log 2>&1; then \
	    echo "check_cells passed 15 cells against a plan of 9"; exit 1; fi
	grep -q 'over 1.5 times' $(CHECKS_BUILD)/cells_over.log
	echo "check_cells rejected the missing netlist and the oversized one"

check-vt: | $(CHECKS_BUILD)
	$(PYTHON) scripts/check_vt.py $(VT_INPUT) 2>&1 | tee $(CHECKS_BUILD)/check_vt.log

# The share must fail on a netlist with two SLVT cells of four, which would pass if its fill and taps
# counted, and on the database with every second LVT cell swapped for SLVT.
check-vt-rejects: | $(CHECKS_BUILD)
	if $(PYTHON) scripts/check_vt.py tests/cases/slvt_over_cap.v > $(CHECKS_BUILD)/vt_netlist.log 2>&1; then \
	    echo "check_vt passed a netlist at 50% SLVT"; exit 1; fi
	grep -q 'above 32%' $(CHECKS_BUILD)/vt_netlist.log
	openroad -python -no_splash -exit tests/cases/slvt_swap.py $(VT_SWAP_DB) $(CHECKS_BUILD)/slvt_swapped.odb
	if $(PYTHON) scripts/check_vt.py $(CHECKS_BUILD)/slvt_swapped.odb > $(CHECKS_BUILD)/vt_database.log 2>&1; then \
	    echo "check_vt passed a database at 50% SLVT"; exit 1; fi
	grep -q 'above 32%' $(CHECKS_BUILD)/vt_database.log
	echo "check_vt rejected both"

# sby stops make on any result but PASS, a time-out and an undecided proof included.
formal: | $(CHECKS_BUILD)
	cd formal && sby -f -d ../$(CHECKS_BUILD)/formal/statistics_prove hba_statistics.sby prove
	cd formal && sby -f -d ../$(CHECKS_BUILD)/formal/statistics_cover hba_statistics.sby cover
	grep -q '^PASS' $(CHECKS_BUILD)/formal/statistics_prove/status
	grep -q '^PASS' $(CHECKS_BUILD)/formal/statistics_cover/status

# The proof must fail on a copy whose holding register captures in every cycle.
formal-rejects: | $(CHECKS_BUILD)
	rm -rf $(FORMAL_REJECTS)
	mkdir -p $(FORMAL_REJECTS)/rtl $(FORMAL_REJECTS)/formal
	cp rtl/hba_pkg.sv rtl/hba_statistics.sv rtl/hba_clock_gate.sv $(FORMAL_REJECTS)/rtl
	cp formal/hba_statistics.sby formal/hba_statistics_check.sv $(FORMAL_REJECTS)/formal
	patch -p1 -d $(FORMAL_REJECTS) < tests/cases/statistics_holding_every_cycle.patch
	cd $(FORMAL_REJECTS)/formal && if sby -f -d ../prove hba_statistics.sby prove > ../prove.log 2>&1; then \
	    echo "the statistics proof passed a holding register that captures in every cycle"; exit 1; fi
	grep -q '^FAIL' $(FORMAL_REJECTS)/prove/status
	echo "the statistics proof rejected the holding register that captures in every cycle"

# ---------------------------------------------------------------------------
# verification: sign-off's bench checks, the reference model, the window models
# ---------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
GATE := scripts/pending_gate.sh

.PHONY: bench model-test ci
bench:
	signoff run signoff/hba.toml --only $(SIGNOFF_CI_CHECKS)

model-test:
	$(PYTHON) -m pytest -q model

include model/murphi/Makefile

# ---------------------------------------------------------------------------
# sizing: synthesized cells at each legal window depth
# ---------------------------------------------------------------------------

SIZING_BUILD := build/sizing
SIZING_DEPTHS := 3 4 5 6

.PHONY: sizing
sizing: $(KIT)
	mkdir -p $(SIZING_BUILD)
	for depth in $(SIZING_DEPTHS); do \
	    KIT=$(KIT) DESIGN=$(DESIGN) WINDOW_DEPTH=$$depth OUTPUT=$(SIZING_BUILD)/depth$$depth.v \
	    $(YOSYS) -q -l $(SIZING_BUILD)/depth$$depth.log -c flow/hba/synth.tcl > $(SIZING_BUILD)/depth$$depth.out 2>&1 & \
	done; wait
	for depth in $(SIZING_DEPTHS); do \
	    printf 'depth %s: %s\n' $$depth "$$(grep '^synthesis:' $(SIZING_BUILD)/depth$$depth.out | tail -1)"; \
	done | tee $(SIZING_BUILD)/sizing.txt

# throughput with hosts spread uniformly over the indices, each legal depth on its own copy of the checkout
THROUGHPUT_BUILD := build/throughput

.PHONY: throughput
throughput:
	$(PYTHON) scripts/throughput.py --build $(THROUGHPUT_BUILD)

# the sustained workload at the default depth over 36 draws of its hosts (seed 1 is the sign-off run's draw)
WORKLOAD_BUILD := build/workload_draws

.PHONY: workload-draws
workload-draws:
	$(PYTHON) scripts/throughput.py --build $(WORKLOAD_BUILD) --test workload --depths 5 --seeds 1-36 --jobs 8

# ---------------------------------------------------------------------------
# continuous integration, the README's test command
# ---------------------------------------------------------------------------

ci: bench model-test ci-flow flow-early
	$(GATE) fourstate -- $(MAKE) --no-print-directory fourstate
	$(GATE) cells -- $(MAKE) --no-print-directory check-cells

.PHONY: FORCE
FORCE:
