# project checks run after the sign-off command, as make targets
SIGNOFF_CHECKS ?=

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

BACKEND = $(COMMON) flow/backend.tcl constraints/tsm_func.sdc
CTS_INPUTS = $(BACKEND) flow/cts.tcl $(BUILD)/3_place.odb
SRAM_CLOCK_INPUTS = $(BACKEND) flow/sram_clock.tcl $(BUILD)/4_1_cts.odb
CTS_REPAIR_INPUTS = $(BACKEND) flow/cts_repair.tcl $(BUILD)/4_2_sram_clock.odb
GLOBAL_ROUTE_INPUTS = $(BACKEND) flow/global_route.tcl $(BUILD)/4_3_cts_repair.odb
ROUTE_INPUTS = $(BACKEND) flow/route.tcl $(BUILD)/5_1_global_route.odb
ROUTE_EXTRACT_INPUTS = $(COMMON) flow/extract.tcl $(BUILD)/5_2_route.odb
ECO_TIMING_INPUTS = $(BACKEND) flow/eco_timing.tcl $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_slow.spef $(BUILD)/5_2_route_fast.spef
ELECTRICAL_INPUTS = $(BACKEND) flow/electrical.tcl flow/extract.tcl $(BUILD)/5_3_eco_timing.odb
FINISH_INPUTS = $(BACKEND) flow/finish.tcl $(BUILD)/5_4_electrical.odb
FINAL_EXTRACT_INPUTS = $(COMMON) flow/extract.tcl $(BUILD)/6_final.odb
FINAL_REPORT_INPUTS = $(BACKEND) flow/final_report.tcl $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef
GDS_INPUTS = flow/gds.py $(BUILD)/6_final.def $(GDS_LEFS) $(GDS_CELLS)

# the routed block without its fill, for the records and the README
$(BUILD)/layout_final.png: $(BUILD)/6_final.def scripts/render_layout.py
	$(PYTHON) scripts/render_layout.py $< $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: cts sram_clock cts_repair global_route route eco_timing electrical finish final_report gds signoff

cts: $(BUILD)/4_1_cts.odb
sram_clock: $(BUILD)/4_2_sram_clock.odb
cts_repair: $(BUILD)/4_3_cts_repair.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_route.odb
eco_timing: $(BUILD)/5_3_eco_timing.odb
electrical: $(BUILD)/5_4_electrical.odb
finish: $(BUILD)/6_final.odb
final_report: $(BUILD)/reports/final_report.txt
gds: $(BUILD)/6_final.gds

# each hash lists the previous stage's database too, so a rerun that writes the same content stops here
$(HASHES)/cts: $(CTS_INPUTS) FORCE
	$(call content_hash,$(CTS_INPUTS))
$(HASHES)/sram_clock: $(SRAM_CLOCK_INPUTS) FORCE
	$(call content_hash,$(SRAM_CLOCK_INPUTS))
$(HASHES)/cts_repair: $(CTS_REPAIR_INPUTS) FORCE
	$(call content_hash,$(CTS_REPAIR_INPUTS))
$(HASHES)/global_route: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call content_hash,$(GLOBAL_ROUTE_INPUTS))
$(HASHES)/route: $(ROUTE_INPUTS) FORCE
	$(call content_hash,$(ROUTE_INPUTS))
$(HASHES)/route_extract: $(ROUTE_EXTRACT_INPUTS) FORCE
	$(call content_hash,$(ROUTE_EXTRACT_INPUTS))
$(HASHES)/eco_timing: $(ECO_TIMING_INPUTS) FORCE
	$(call content_hash,$(ECO_TIMING_INPUTS))
$(HASHES)/electrical: $(ELECTRICAL_INPUTS) FORCE
	$(call content_hash,$(ELECTRICAL_INPUTS))
$(HASHES)/finish: $(FINISH_INPUTS) FORCE
	$(call content_hash,$(FINISH_INPUTS))
$(HASHES)/final_extract: $(FINAL_EXTRACT_INPUTS) FORCE
	$(call content_hash,$(FINAL_EXTRACT_INPUTS))
$(HASHES)/final_report: $(FINAL_REPORT_INPUTS) FORCE
	$(call content_hash,$(FINAL_REPORT_INPUTS))
$(HASHES)/gds: $(GDS_INPUTS) FORCE
	$(call content_hash,$(GDS_INPUTS))

$(BUILD)/4_1_cts.odb: $(HASHES)/cts
	$(call openroad_stage,4_1_cts,flow/cts.tcl)
	@cat $(BUILD)/reports/clock_leaves.txt

$(BUILD)/4_2_sram_clock.odb: $(HASHES)/sram_clock
	$(call openroad_stage,4_2_sram_clock,flow/sram_clock.tcl)
	@cat $(BUILD)/reports/sram_clock.txt

$(BUILD)/4_3_cts_repair.odb: $(HASHES)/cts_repair
	$(call openroad_stage,4_3_cts_repair,flow/cts_repair.tcl)
	@grep -E "^cts_repair " $(BUILD)/reports/timing_summary.txt | tail -4
	@cat $(BUILD)/reports/clock_tree_cts.txt

$(BUILD)/5_1_global_route.odb: $(HASHES)/global_route
	$(call openroad_stage,5_1_global_route,flow/global_route.tcl)
	@grep -E "^global_route_antennas " $(BUILD)/reports/timing_summary.txt | tail -4

$(BUILD)/5_2_route.odb: $(HASHES)/route
	$(call openroad_stage,5_2_route,flow/route.tcl)
	@cat $(BUILD)/reports/route_summary.txt

ROUTE_SPEFS = $(addprefix $(BUILD)/5_2_route,.spef _slow.spef _typ.spef _fast.spef)
$(ROUTE_SPEFS): export DB = $(BUILD)/5_2_route.odb
$(ROUTE_SPEFS): export SPEF = $(BUILD)/5_2_route.spef
$(ROUTE_SPEFS) &: $(HASHES)/route_extract
	$(call openroad_stage,5_2_route_extract,flow/extract.tcl)

$(BUILD)/5_3_eco_timing.odb: $(HASHES)/eco_timing
	$(call openroad_stage,5_3_eco_timing,flow/eco_timing.tcl)
$(BUILD)/5_4_electrical.odb: $(HASHES)/electrical
	$(call openroad_stage,5_4_electrical,flow/electrical.tcl)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(HASHES)/finish
	$(call openroad_stage,6_finish,flow/finish.tcl)

FINAL_SPEFS = $(addprefix $(BUILD)/6_final,.spef _slow.spef _typ.spef _fast.spef)
$(FINAL_SPEFS): export DB = $(BUILD)/6_final.odb
$(FINAL_SPEFS): export SPEF = $(BUILD)/6_final.spef
$(FINAL_SPEFS) &: $(HASHES)/final_extract
	$(call openroad_stage,6_final_extract,flow/extract.tcl)

$(BUILD)/reports/final_report.txt: $(HASHES)/final_report
	$(call openroad_stage,6_report,flow/final_report.tcl)
	@{ grep -E "^final " $(BUILD)/reports/timing_summary.txt | tail -4; cat $(BUILD)/reports/clock_tree_final.txt; } > $@
	@cat $@

$(BUILD)/6_final.gds: $(HASHES)/gds
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(PYTHON) flow/gds.py $(BUILD)/6_final.def $@ --top tsm --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map --lef $(GDS_LEFS) --cell-gds $(GDS_CELLS) > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; exit 1; }; \
	echo "6_gds $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

# every stage from the checkout to GDS and the hand-off views, then the sign-off command and the project's own
# checks, for the base and then for the eco and meco revisions built on its routed database
# SIGNOFF_FLAGS passes flags to both sign-off runs, such as --record (make record)
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/6_final.gds $(BUILD)/reports/final_report.txt $(BUILD)/tsm_power.toml $(BUILD)/layout_final.png handoff
	@status=0; \
	signoff run signoff/tsm.toml $(SIGNOFF_FLAGS) || status=1; \
	$(if $(SIGNOFF_CHECKS),$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1;) \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory meco-signoff || status=1; \
	exit $$status

# power of a stage's database at the typical corner, with the workload activity of the last sign-off run;
# make power-estimate POWER_STAGE=4_3_cts_repair judges a change before routing
POWER_STAGE ?= 6_final
POWER_SIGNOFF ?= build/signoff/tsm
.PHONY: power-estimate power-breakdown
power-estimate:
	@test -f $(POWER_SIGNOFF)/activity/activity.tcl || { echo "no activity in $(POWER_SIGNOFF), run sign-off first"; exit 1; }
	@mkdir -p $(BUILD)/reports $(LOGS)
	BUILD=$(BUILD) DB=$(BUILD)/$(POWER_STAGE).odb ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	  OUTPUT=$(BUILD)/reports/power_$(POWER_STAGE).tsv \
	  $(if $(filter 6_final,$(POWER_STAGE)),SPEF=$(BUILD)/6_final_typ.spef) \
	  $(OPENROAD) -exit -no_init -log $(LOGS)/power_$(POWER_STAGE).log flow/power_estimate.tcl > $(LOGS)/power_$(POWER_STAGE).out 2>&1 \
	  || { tail -20 $(LOGS)/power_$(POWER_STAGE).out; exit 1; }
	@sed -n '/^Group/,/^Total/p' $(LOGS)/power_$(POWER_STAGE).out

# sign-off's power per instance by unit, kind, clock level and clock gate; RUN names the run in the heading
power-breakdown: POWER_STAGE = 6_final
power-breakdown: power-estimate
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv $(BUILD)/reports/power_6_final.tsv \
	  $(POWER_SIGNOFF)/activity/activity.tcl --run $(RUN)
