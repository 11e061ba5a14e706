SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
THREADS ?= 8
BUILD ?= build/tetbury_ce
DESIGN_JSON ?= design.json
export THREADS BUILD

include flow/config.mk
export CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS

OPENROAD = QT_QPA_PLATFORM=offscreen /usr/bin/time -f '%e s, %M kB' openroad -no_init -no_splash -threads $(THREADS) -exit
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT=$(CURDIR) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	NUM_CORES=$(THREADS) WORK_HOME=$(abspath $(BUILD))/orfs RESULTS_DIR=$(abspath $(BUILD))/synth \
	LOG_DIR=$(abspath $(BUILD))/synth/logs REPORTS_DIR=$(abspath $(BUILD))/synth/reports OBJECTS_DIR=$(abspath $(BUILD))/synth/objects

.PHONY: synth floorplan scan pdn place cts grt route eco clock_eco eco2 hold antenna wire_eco final gds views signoff signoff-command release ci ci-function ci-layout clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/1_synth.odb
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
grt: $(BUILD)/grt/grt.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
clock_eco: $(BUILD)/clock_eco/clock_eco.odb
eco2: $(BUILD)/eco2/eco.odb
hold: $(BUILD)/hold/hold.odb
antenna: $(BUILD)/antenna/antenna.odb
wire_eco: $(BUILD)/wire_eco/wire_eco.odb
final: $(BUILD)/final/final.odb
gds: $(BUILD)/final/final.gds

# stage inputs, hashed by content
SDC = constraints/tetbury_ce.func.sdc constraints/tetbury_ce.shift.sdc
INPUTS_synth = flow/config.mk $(DESIGN_JSON) $(VERILOG_FILES)
INPUTS_floorplan = flow/floorplan.tcl flow/corners.tcl $(BUILD)/synth/1_synth.odb
INPUTS_scan = flow/scan.tcl $(BUILD)/floorplan/floorplan.odb
INPUTS_pdn = flow/pdn.tcl $(BUILD)/scan/scan.odb
INPUTS_place = flow/place.tcl flow/scan_stitch.tcl flow/clock_root.tcl flow/corners.tcl flow/slack_log.tcl flow/config.mk $(SDC) $(BUILD)/pdn/pdn.odb
INPUTS_cts = flow/cts.tcl flow/cts_shift.tcl flow/cts_hold.tcl flow/clock_balance.tcl flow/clock_trunk.tcl flow/clock_root.tcl flow/session.tcl flow/corners.tcl flow/slack_log.tcl flow/config.mk $(SDC) $(BUILD)/place/place.odb
INPUTS_grt = flow/grt.tcl flow/session.tcl flow/supplies.tcl flow/corners.tcl flow/slack_log.tcl flow/config.mk $(SDC) $(BUILD)/cts/cts.odb
INPUTS_route = flow/route.tcl flow/supplies.tcl $(BUILD)/grt/grt.odb
ECO_SCRIPTS = flow/eco.tcl flow/eco_shift.tcl flow/eco_extract.tcl flow/eco_cells.tcl flow/session.tcl flow/extract.tcl flow/supplies.tcl flow/corners.tcl flow/slack_log.tcl flow/config.mk $(SDC)
INPUTS_eco = $(ECO_SCRIPTS) $(BUILD)/route/route.odb
INPUTS_clock_eco = flow/clock_eco.tcl flow/eco_extract.tcl flow/eco_cells.tcl flow/session.tcl flow/extract.tcl flow/supplies.tcl flow/corners.tcl flow/config.mk $(SDC) $(BUILD)/eco/eco.odb
INPUTS_eco2 = $(ECO_SCRIPTS) $(BUILD)/clock_eco/clock_eco.odb
INPUTS_hold = flow/hold.tcl flow/eco_extract.tcl flow/eco_cells.tcl flow/session.tcl flow/extract.tcl flow/supplies.tcl flow/corners.tcl flow/config.mk $(SDC) $(BUILD)/eco2/eco.odb
INPUTS_antenna = flow/antenna.tcl flow/antenna_rounds.tcl flow/eco_cells.tcl flow/supplies.tcl $(BUILD)/hold/hold.odb
INPUTS_wire_eco = flow/wire_eco.tcl flow/antenna_rounds.tcl flow/eco_extract.tcl flow/eco_cells.tcl flow/session.tcl flow/extract.tcl flow/supplies.tcl flow/corners.tcl flow/config.mk $(SDC) $(BUILD)/antenna/antenna.odb
INPUTS_final = flow/final.tcl flow/handoff.tcl flow/extract.tcl flow/corners.tcl flow/slack_log.tcl flow/config.mk $(SDC) $(BUILD)/wire_eco/wire_eco.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/1_synth.odb
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/scan.odb
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/pdn.odb
$(BUILD)/cts/inputs.sha: $(BUILD)/place/place.odb
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/cts.odb
$(BUILD)/route/inputs.sha: $(BUILD)/grt/grt.odb
$(BUILD)/eco/inputs.sha: $(BUILD)/route/route.odb
$(BUILD)/clock_eco/inputs.sha: $(BUILD)/eco/eco.odb
$(BUILD)/eco2/inputs.sha: $(BUILD)/clock_eco/clock_eco.odb
$(BUILD)/hold/inputs.sha: $(BUILD)/eco2/eco.odb
$(BUILD)/antenna/inputs.sha: $(BUILD)/hold/hold.odb
$(BUILD)/wire_eco/inputs.sha: $(BUILD)/antenna/antenna.odb
$(BUILD)/final/inputs.sha: $(BUILD)/wire_eco/wire_eco.odb

# A stamp is rewritten only when the hashes differ, so its date moves only then. Files inside the
# checkout are named from it, so that a clone in another folder with its build folder beside it redoes
# nothing.
$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@(echo THREADS=$(THREADS); sha256sum $(patsubst $(CURDIR)/%,%,$(INPUTS_$*))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/1_synth.odb: $(BUILD)/synth/inputs.sha
	rm -f $(BUILD)/synth/1_*
	$(ORFS) synth

RUN = $(OPENROAD) flow/$(notdir $(@D)).tcl 2>&1 | tee $(@D)/$(notdir $(@D)).log

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(RUN)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha
	$(RUN)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(RUN)

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	$(RUN)

# the tree and setup repair in func, hold repair in shift, then hold and setup again in func, each in a
# session of its own because the two modes' constraints can't replace each other
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log
	$(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(@D)/cts_shift.log
	$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(@D)/cts_hold.log

$(BUILD)/grt/grt.odb: $(BUILD)/grt/inputs.sha
	$(RUN)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	$(RUN)

# the last slew, setup, hold and antenna misses, repaired on the routed database with the extracted wires:
# extraction alone, shift's hold, then the functional mode, which routes again only the changed nets.
# The repair sizes its new buffers on estimated wires, so a second round (eco2) repairs them again on
# the wires that the first round routed.
ECO_ROUND = $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(@D)/eco_extract.log; \
	$(OPENROAD) flow/eco_shift.tcl 2>&1 | tee $(@D)/eco_shift.log; \
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# a stage on a routed database: its input extracted in a session of its own, then the stage's script,
# each with a log in the stage's folder
ECO_STAGE = $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(@D)/eco_extract.log; \
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log

$(BUILD)/eco/eco.odb: private export ECO_INPUT = $(abspath $(BUILD))/route/route.odb
$(BUILD)/eco/eco.odb: private export ECO_DIR = $(abspath $(BUILD))/eco
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	set -e; $(ECO_ROUND)

# clk_core's insertion delay on the first round's database, at the slow corner alone, before the second
# round repairs on the result: long clock nets get a driver for each load, and balancing cells are taken
# out of the branches later than the target. At most three passes, each on its input's own extraction
# in a folder of its own; a pass that changes nothing ends the stage.
CLOCK_ECO_PASSES = 1 2 3
$(BUILD)/clock_eco/clock_eco.odb: private export CORNERS = slow
$(BUILD)/clock_eco/clock_eco.odb: $(BUILD)/clock_eco/inputs.sha
	set -e; input=$(abspath $(BUILD))/eco/eco.odb; \
	for pass in $(CLOCK_ECO_PASSES); do \
		dir=$(abspath $(@D))/pass$$pass; rm -rf $$dir; mkdir -p $$dir; \
		export ECO_INPUT=$$input ECO_DIR=$$dir CLOCK_ECO_PASS=$$pass; \
		$(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $$dir/eco_extract.log; \
		$(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $$dir/clock_eco_run.log; \
		input=$$dir/clock_eco.odb; \
		if [ "$$(cat $$dir/changes)" = 0 ]; then break; fi; \
	done; \
	cp $$input $@

$(BUILD)/eco2/eco.odb: private export ECO_INPUT = $(abspath $(BUILD))/clock_eco/clock_eco.odb
$(BUILD)/eco2/eco.odb: private export ECO_DIR = $(abspath $(BUILD))/eco2
$(BUILD)/eco2/eco.odb: $(BUILD)/eco2/inputs.sha
	set -e; $(ECO_ROUND)

# hold in func at the fast corner alone, as the sign-off times it, on the second round's database:
# extraction in a session of its own, then the repair, which routes again only the changed nets.
# A stage's own variables are private: a target-specific variable is otherwise inherited by every
# prerequisite that make builds for it, and a build from an empty folder then ran placement and the
# ECO rounds with the hold stage's fast corner alone.
$(BUILD)/hold/hold.odb: private export ECO_INPUT = $(abspath $(BUILD))/eco2/eco.odb
$(BUILD)/hold/hold.odb: private export ECO_DIR = $(abspath $(BUILD))/hold
$(BUILD)/hold/hold.odb: private export CORNERS = fast
$(BUILD)/hold/hold.odb: $(BUILD)/hold/inputs.sha
	set -e; $(call ECO_STAGE,hold)

# antenna rounds on the hold stage's database until OpenROAD's check finds none, at most three
$(BUILD)/antenna/antenna.odb: $(BUILD)/antenna/inputs.sha
	$(RUN)

# weak drivers of long wires on the paths that end within 0.1 ns of a setup miss get a buffer beside them,
# on the antenna stage's database with its own extraction at the slow corner; only those nets are
# routed again, and the antenna rounds repeat on them
$(BUILD)/wire_eco/wire_eco.odb: private export ECO_INPUT = $(abspath $(BUILD))/antenna/antenna.odb
$(BUILD)/wire_eco/wire_eco.odb: private export ECO_DIR = $(abspath $(BUILD))/wire_eco
$(BUILD)/wire_eco/wire_eco.odb: private export CORNERS = slow
$(BUILD)/wire_eco/wire_eco.odb: $(BUILD)/wire_eco/inputs.sha
	set -e; $(call ECO_STAGE,wire_eco)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha
	$(RUN)

# GDS from the final DEF, with the cells' and macros' layouts merged in. The SRAM LEFs also define
# bit-cell kit cells that no design instantiates and that have no layout of their own.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(BUILD)/final/final.gds: $(BUILD)/final/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD)/final/klayout.lyt --reference-dir $(BUILD)/final --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/final/final.def -rd in_files="$(GDS_INPUTS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/final/gds.log

# Views for chip integration, from a build folder's final database and GDS: the GDS, the abstract, both
# netlists, Liberty, parasitics and the clocks' mean arrivals at each corner, and the constraints of both
# modes at the block's boundary.
VIEWS = $(BUILD)/views
VIEWS_SCRIPTS = flow/views.tcl flow/views_abstract.tcl flow/views_sdc.tcl flow/views_database.tcl
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

define write_views
	rm -rf $(1)/views
	mkdir -p $(1)/views/logs
	cp $(1)/final/final.gds $(1)/views/tetbury_ce.gds
	BUILD=$(1) $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(1)/views/logs/abstract.log
	for corner in slow typ fast; do \
		BUILD=$(1) VIEWS_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views/logs/$$corner.log || exit 1; \
	done
	for mode in func shift; do \
		BUILD=$(1) VIEWS_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(1)/views/logs/$$mode.log || exit 1; \
	done
	touch $(1)/views/views.done
endef

views: $(VIEWS)/views.done

# the stamp lies beside the views folder, which each run empties
INPUTS_views-stamp = $(VIEWS_SCRIPTS) $(SDC) $(BUILD)/final/final.odb $(BUILD)/final/final.gds
$(BUILD)/views-stamp/inputs.sha: $(BUILD)/final/final.odb $(BUILD)/final/final.gds

$(VIEWS)/views.done: $(BUILD)/views-stamp/inputs.sha
	$(call write_views,$(BUILD))

clean:
	rm -rf $(BUILD)

# The whole sign-off: the layout to GDS and its views, then the command, the project's own checks and
# the monitor bench side by side. make -k runs every part even when another fails, and the target fails
# when any part fails.
OWN = build/own
OWN_FROM = $(BUILD)
OWN_RTL = .
SIGNOFF_JOBS ?= 6
OWN_CHECKS = own-scan own-reset own-idle own-clocks own-floorplan own-views
.PHONY: $(OWN_CHECKS)
signoff: gds views
	$(MAKE) -k -j 7 --output-sync=target signoff-command $(OWN_CHECKS) rules

signoff-command:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/tetbury_ce

own-scan:
	mkdir -p $(OWN)
	python3 scripts/scan_shift.py $(OWN_FROM)/final/final.v $(OWN)/scan_shift

own-reset:
	mkdir -p $(OWN)
	python3 scripts/reset_check.py --rtl-root $(OWN_RTL) $(OWN)/reset_check

own-idle:
	mkdir -p $(OWN)
	python3 scripts/idle_power.py --netlist $(OWN_FROM)/final/final.v --spef $(OWN_FROM)/final/final_slow.spef \
		--build $(OWN)/idle_power

# workload and idle power at each corner, from a gate-level simulation of the final netlist; the typical
# extraction is the views' own
.PHONY: power-table
POWER_FROM ?= $(BUILD)
power-table:
	mkdir -p $(OWN)
	python3 scripts/idle_power.py --netlist $(POWER_FROM)/final/final.v \
		--corner slow --spef $(POWER_FROM)/final/final_slow.spef --corner typ --spef $(POWER_FROM)/views/tetbury_ce_typ.spef \
		--corner fast --spef $(POWER_FROM)/final/final_fast.spef --build $(OWN)/power_table

# the fast corner's worst hold slack on the final database, in both modes, with the fast extraction at
# the closure stages' estimate (0.88 / 1.12) and at the sign-off's scale (0.88)
.PHONY: fast-hold
FAST_HOLD_FROM ?= $(BUILD)
fast-hold:
	rm -rf $(OWN)/fast_hold
	mkdir -p $(OWN)/fast_hold
	for run in func:closure:0.88/1.12 func:signoff:0.88 shift:closure:0.88/1.12 shift:signoff:0.88; do \
		IFS=: read mode name scale <<< "$$run"; \
		CORNERS=fast FAST_HOLD_DB=$(FAST_HOLD_FROM)/final/final.odb FAST_HOLD_MODE=$$mode FAST_HOLD_SCALE=$$scale \
			FAST_HOLD_OUT=$(OWN)/fast_hold/$${mode}_$$name $(OPENROAD) flow/fast_hold.tcl \
			> $(OWN)/fast_hold/$${mode}_$$name.log 2>&1 || exit 1; \
		grep -q "^worst hold slack at fast" $(OWN)/fast_hold/$${mode}_$$name.txt || exit 1; \
		echo "$$mode $$name ($$scale): $$(grep '^worst hold slack at fast' $(OWN)/fast_hold/$${mode}_$$name.txt)"; \
	done | tee $(OWN)/fast_hold.txt

own-clocks:
	BUILD=$(OWN_FROM) $(OPENROAD) scripts/clock_report.tcl

own-floorplan:
	BUILD=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl

own-views:
	mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/views_check.py $(OWN_FROM) $(OWN)/views_check

# The release bars on the same build: nothing may be open.
release: gds views
	$(SIGNOFF) --release -j $(SIGNOFF_JOBS) --out build/signoff/release

# the test command: function checks and the model beside the flow through placement and its early checks
SIGNOFF = signoff run signoff/tetbury_ce.toml

ci:
	$(MAKE) --output-sync=target -j 4 ci-function ci-layout rules

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function
	python3 model/check_model.py

ci-layout: place
	$(SIGNOFF) --early $(BUILD)/place/place.odb -j 4 --out build/signoff/ci-early
	BUILD=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl

# The specification's rules on the macros' read enables and clocks, the units' done pulses and the
# same macro activity after core resets, by monitors bound into the RTL beside the main bench.
# rules-survivors runs the same bench on copies of rtl/ that carry the patches in tests/rules/survivors,
# and passes only when each of them fails it.
.PHONY: rules rules-survivors
rules:
	python3 tests/rules/run_rules.py --build build/rules --jobs 4

rules-survivors:
	python3 tests/rules/run_rules.py --build build/rules --jobs 4 --survivors
