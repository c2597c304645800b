# the eco revision: its stage on the routed base database, then extraction, report and GDS by the base rules
ECO_BUILD ?= build/tsm_eco
ECO_BASE := $(BUILD)
ECO_STAGE_INPUTS = $(BACKEND) flow/eco.tcl $(ECO_BASE)/6_final.odb $(ECO_BASE)/reports/scan_chains.txt
ECO_VIEWS = $(addprefix $(ECO_BUILD)/,6_final_slow.spef 6_final_typ.spef 6_final_fast.spef reports/final_report.txt \
  6_final.gds layout_final.png)

.PHONY: eco eco-stage eco-views eco-count eco-signoff

eco: eco-views eco-count
eco-stage: $(ECO_BUILD)/6_final.odb
eco-count: $(ECO_BUILD)/reports/eco_count.txt

# the inner makes of the eco folder take the stage's database as given, and use the base rules for the rest
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/hashes/eco_stage: $(ECO_STAGE_INPUTS) FORCE
	$(call content_hash,$(ECO_STAGE_INPUTS))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: private BUILD = $(ECO_BUILD)
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: export ECO_BASE := $(ECO_BASE)
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_BUILD)/hashes/eco_stage
	$(call openroad_stage,6_eco,flow/eco.tcl)
	@cat $(ECO_BUILD)/reports/eco_summary.txt
endif

# the base rules in the eco folder, which take the stage's database as given
eco-views: $(ECO_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory -f Makefile BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb \
	  -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.v $(ECO_VIEWS)

$(ECO_BUILD)/reports/eco_count.txt: $(ECO_BUILD)/6_final.odb $(ECO_BASE)/6_final.odb scripts/eco_count.tcl
	@BASE_DB=$(ECO_BASE)/6_final.odb ECO_DB=$(ECO_BUILD)/6_final.odb OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init scripts/eco_count.tcl

# sign-off of the eco revision and the own checks on its layout; the count fails above its limits
eco-signoff: eco-views eco-synth eco-design handoff-eco
	@status=0; \
	$(MAKE) --no-print-directory eco-count || status=1; \
	signoff run signoff/tsm.toml -D variant=eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks BUILD=$(ECO_BUILD) FOUR_STATE_DESIGN=$(ECO_BUILD)/design.json \
	  VIEWS=handoff/eco || status=1; \
	exit $$status
