BUILD ?= build/tsm
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null | tail -1)

COMMON = flow/config.tcl flow/common.tcl
SYNTH_INPUTS = $(RTL_FILES) flow/config.tcl flow/synth.tcl flow/abc_delay.script
FLOORPLAN_INPUTS = $(COMMON) flow/floorplan.tcl constraints/tsm_func.sdc
PDN_INPUTS = $(COMMON) flow/pdn.tcl
GLOBAL_PLACE_INPUTS = $(COMMON) flow/global_place.tcl flow/anchors.tcl flow/scan_chains.tcl constraints/tsm_func.sdc
REPAIR_INPUTS = $(COMMON) flow/place.tcl constraints/tsm_func.sdc
SPARES_INPUTS = $(COMMON) flow/spares.tcl constraints/tsm_func.sdc
PLACE_INPUTS = $(COMMON) flow/detail_place.tcl
REPORT_INPUTS = $(COMMON) flow/report.tcl constraints/tsm_func.sdc scripts/render_layout.py

LOGS = $(BUILD)/logs
HASHES = $(BUILD)/hashes

.PHONY: all synth floorplan pdn global_place repair spare_cells place report ci ci-flow check-floorplan check-constraints check-constraints-bad early power-sources FORCE
.DELETE_ON_ERROR:

all: report

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
repair: $(BUILD)/3_2_repair.odb
spare_cells: $(BUILD)/3_3_spares.odb
place: $(BUILD)/3_place.odb
report: $(BUILD)/reports/place_summary.txt $(BUILD)/layout.png

# a stage reruns when the content of its inputs changes; each hash file is rewritten only then, from a
# file of the shell's own, since the eco and meco makes check the base's hashes side by side
define content_hash
	@mkdir -p $(HASHES)
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS) $(2)"; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# elapsed seconds of each stage go to logs/times.txt
define openroad_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); \
	BUILD=$(BUILD) $(OPENROAD) -exit -no_init -log $(LOGS)/$(1).log $(2) > $(LOGS)/$(1).out 2>&1 \
	  || { tail -40 $(LOGS)/$(1).out; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

$(HASHES)/synth: FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(RTL_FILES))
$(HASHES)/floorplan: FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS))
$(HASHES)/pdn: FORCE
	$(call content_hash,$(PDN_INPUTS))
$(HASHES)/global_place: FORCE
	$(call content_hash,$(GLOBAL_PLACE_INPUTS))
$(HASHES)/repair: FORCE
	$(call content_hash,$(REPAIR_INPUTS))
$(HASHES)/spares: FORCE
	$(call content_hash,$(SPARES_INPUTS))
$(HASHES)/place: FORCE
	$(call content_hash,$(PLACE_INPUTS))
$(HASHES)/report: FORCE
	$(call content_hash,$(REPORT_INPUTS))

$(BUILD)/1_synth.v: $(HASHES)/synth
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); \
	BUILD=$(BUILD) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl \
	  || { tail -40 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(HASHES)/floorplan
	$(call openroad_stage,2_1_floorplan,flow/floorplan.tcl)
	@cat $(BUILD)/reports/outline.txt

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(HASHES)/pdn
	$(call openroad_stage,2_2_pdn,flow/pdn.tcl)

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_2_pdn.odb $(HASHES)/global_place
	$(call openroad_stage,3_1_global_place,flow/global_place.tcl)
	@cat $(BUILD)/reports/scan_chains.txt

$(BUILD)/3_2_repair.odb: $(BUILD)/3_1_global_place.odb $(HASHES)/repair
	$(call openroad_stage,3_2_repair,flow/place.tcl)

$(BUILD)/3_3_spares.odb: $(BUILD)/3_2_repair.odb $(HASHES)/spares
	$(call openroad_stage,3_3_spares,flow/spares.tcl)
	@cat $(BUILD)/reports/spares.txt | head -1

$(BUILD)/3_place.odb: $(BUILD)/3_3_spares.odb $(HASHES)/place
	$(call openroad_stage,3_place,flow/detail_place.tcl)

$(BUILD)/reports/place_summary.txt $(BUILD)/3_place.def &: $(BUILD)/3_place.odb $(HASHES)/report
	$(call openroad_stage,3_report,flow/report.tcl)
	@cat $(BUILD)/reports/place_summary.txt

$(BUILD)/layout.png: $(BUILD)/3_place.def
	$(PYTHON) scripts/render_layout.py $< $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# constraints in both modes, the floorplan and the scan chains, on a database of the flow
CHECK_DB ?= $(BUILD)/3_place.odb

check-constraints:
	@for mode in func shift; do \
	  BUILD=$(BUILD) DB=$(CHECK_DB) MODE=$$mode $(OPENROAD) -exit -no_init -log $(LOGS)/check_$$mode.log \
	    scripts/check_constraints.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/check_$$mode.log; exit 1; }; \
	  echo "constraints $$mode: clean"; \
	done

# a link input timed against the readout clock joins the two clocks, which the check must refuse; in shift
# mode, where both clocks have one period, so that the timer reads the path instead of stopping at the periods
check-constraints-bad:
	@mkdir -p $(LOGS)
	@BUILD=$(BUILD) DB=$(CHECK_DB) MODE=shift EXTRA_SDC=tests/cases/link_input_on_readout_clock.sdc $(OPENROAD) -exit -no_init \
	  scripts/check_constraints.tcl > $(LOGS)/check_bad.log 2>&1 \
	  && { echo "check-constraints-bad: the check passed a path between the clocks"; exit 1; } \
	  || { grep "a path joins" $(LOGS)/check_bad.log && echo "check-constraints-bad: refused as it should"; }

check-floorplan:
	@BUILD=$(BUILD) DB=$(CHECK_DB) $(OPENROAD) -exit -no_init -log $(LOGS)/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1 || { grep -E "FAIL|Error" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_floorplan.log | tail -1

ci:
	signoff run signoff/tsm.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci
	@$(MAKE) --no-print-directory eco-design
	signoff run signoff/tsm.toml -D variant=eco --only design,bench --out $(BUILD)/signoff_ci_eco
	@$(MAKE) --no-print-directory meco-design
	signoff run signoff/tsm.toml -D variant=meco --only design,bench --out $(BUILD)/signoff_ci_meco
	@$(MAKE) --no-print-directory ci-flow

# the landing check: synthesis through detailed placement with the spare cells, then the constraint, floorplan
# and early sign-off checks
ci-flow: $(BUILD)/3_place.odb
	@$(MAKE) --no-print-directory check-constraints check-constraints-bad check-floorplan early CHECK_DB=$(BUILD)/3_place.odb

early: $(BUILD)/3_place.odb
	signoff run signoff/tsm.toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff_early

SIGNOFF_CHECKS = own-checks

# feed points of the static-drop check, committed as signoff/tsm_power.toml and compared by sign-off
$(BUILD)/tsm_power.toml: $(BUILD)/2_2_pdn.odb scripts/power_sources.tcl
	@BUILD=$(BUILD) OUTPUT=$@ $(OPENROAD) -exit -no_init scripts/power_sources.tcl > $(LOGS)/power_sources.out 2>&1 \
	  || { tail -20 $(LOGS)/power_sources.out; exit 1; }

power-sources: $(BUILD)/tsm_power.toml
	cp $< signoff/tsm_power.toml

include flow/backend.mk
include eco/eco.mk
include flow/eco.mk
include flow/meco.mk
include flow/handoff.mk
include scripts/checks.mk
