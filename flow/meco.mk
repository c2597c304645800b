# the meco revision: the patches of meco/ on a copy of the sources, by the eco revision's rules in a folder of its own
MECO_BUILD ?= build/tsm_meco
MECO_PATCHES = $(sort $(wildcard meco/*.patch))
MECO_MAKE = $(MAKE) --no-print-directory ECO_BUILD=$(MECO_BUILD) ECO_PATCHES="$(MECO_PATCHES)"

.PHONY: meco-rtl meco-synth meco-tree meco-design meco meco-stage meco-views meco-signoff

meco-rtl meco-synth meco-tree meco-design: meco-%:
	@$(MECO_MAKE) eco-$*

# the metal-only stages on the routed base database: connections to the spares, a route of the changed nets
# alone, and their wiring spliced into the patched database; then extraction, report and GDS by the base rules
MECO_BASE := $(BUILD)
MECO_PATCH_INPUTS = $(COMMON) flow/meco_patch.tcl $(MECO_BASE)/6_final.odb $(MECO_BASE)/reports/spare_cells.tsv \
  $(MECO_BASE)/reports/spare_sinks.tsv $(MECO_BASE)/reports/scan_chains.txt
MECO_ROUTE_INPUTS = $(COMMON) flow/meco_route.tcl $(MECO_BUILD)/6_meco_1_patch.def $(MECO_BUILD)/reports/meco_nets.txt
MECO_SPLICE_INPUTS = $(COMMON) flow/meco_splice.tcl $(MECO_BUILD)/6_meco_1_patch.odb $(MECO_BUILD)/6_meco_2_route.odb
MECO_VIEWS = $(addprefix $(MECO_BUILD)/,6_final_slow.spef 6_final_typ.spef 6_final_fast.spef reports/final_report.txt \
  6_final.gds layout_final.png)

meco: meco-views
meco-stage: $(MECO_BUILD)/6_final.odb

ifneq ($(abspath $(BUILD)),$(abspath $(MECO_BUILD)))
$(MECO_BUILD)/hashes/%: HASHES = $(MECO_BUILD)/hashes
$(MECO_BUILD)/hashes/meco_patch: $(MECO_PATCH_INPUTS) FORCE
	$(call content_hash,$(MECO_PATCH_INPUTS))
$(MECO_BUILD)/hashes/meco_route: $(MECO_ROUTE_INPUTS) FORCE
	$(call content_hash,$(MECO_ROUTE_INPUTS))
$(MECO_BUILD)/hashes/meco_splice: $(MECO_SPLICE_INPUTS) FORCE
	$(call content_hash,$(MECO_SPLICE_INPUTS))

$(MECO_BUILD)/6_meco_1_patch.odb $(MECO_BUILD)/6_meco_1_patch.def $(MECO_BUILD)/reports/meco_nets.txt: private BUILD = $(MECO_BUILD)
$(MECO_BUILD)/6_meco_1_patch.odb $(MECO_BUILD)/6_meco_1_patch.def $(MECO_BUILD)/reports/meco_nets.txt: export ECO_BASE := $(MECO_BASE)
$(MECO_BUILD)/6_meco_1_patch.odb $(MECO_BUILD)/6_meco_1_patch.def $(MECO_BUILD)/reports/meco_nets.txt &: \
  $(MECO_BUILD)/hashes/meco_patch
	$(call openroad_stage,6_meco_1_patch,flow/meco_patch.tcl)

$(MECO_BUILD)/6_meco_2_route.odb: private BUILD = $(MECO_BUILD)
$(MECO_BUILD)/6_meco_2_route.odb: $(MECO_BUILD)/hashes/meco_route
	$(call openroad_stage,6_meco_2_route,flow/meco_route.tcl)

$(MECO_BUILD)/6_final.odb $(MECO_BUILD)/6_final.def $(MECO_BUILD)/6_final.v: private BUILD = $(MECO_BUILD)
$(MECO_BUILD)/6_final.odb $(MECO_BUILD)/6_final.def $(MECO_BUILD)/6_final.v: export ECO_BASE := $(MECO_BASE)
$(MECO_BUILD)/6_final.odb $(MECO_BUILD)/6_final.def $(MECO_BUILD)/6_final.v &: $(MECO_BUILD)/hashes/meco_splice
	$(call openroad_stage,6_meco_3_splice,flow/meco_splice.tcl)
	@cat $(MECO_BUILD)/reports/meco_layers.txt
endif

# the base rules in the meco folder, which take the stage's database as given
meco-views: $(MECO_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory -f Makefile BUILD=$(MECO_BUILD) -o $(MECO_BUILD)/6_final.odb \
	  -o $(MECO_BUILD)/6_final.def -o $(MECO_BUILD)/6_final.v $(MECO_VIEWS)

# sign-off of the meco revision and the own checks on its layout
meco-signoff: meco-views meco-synth meco-design handoff-meco
	@status=0; \
	signoff run signoff/tsm.toml -D variant=meco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks BUILD=$(MECO_BUILD) FOUR_STATE_DESIGN=$(MECO_BUILD)/design.json \
	  VIEWS=handoff/meco || status=1; \
	exit $$status
