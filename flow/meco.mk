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
# each round after the first joins spare diodes where the routes before it broke an antenna ratio, and routes
# again the held nets that they could not keep clear of
MECO_ROUNDS = 4
MECO_VIEWS = $(addprefix $(MECO_BUILD)/,6_final_slow.spef 6_final_typ.spef 6_final_fast.spef reports/final_report.txt \
  6_final.gds layout_final.png)

meco: meco-views
meco-stage: $(MECO_BUILD)/6_final.odb

ifneq ($(abspath $(BUILD)),$(abspath $(MECO_BUILD)))
$(MECO_BUILD)/hashes/%: HASHES = $(MECO_BUILD)/hashes
$(MECO_BUILD)/%: export ECO_BASE := $(MECO_BASE)
$(MECO_BUILD)/%: export MECO_ROUNDS := $(MECO_ROUNDS)

# one round: patch, route and splice, with the files of round $(1); the patch also reads the earlier
# rounds' antenna and router reports $(3), which the previous round's splice $(2) follows
define meco_round
$(MECO_BUILD)/hashes/meco_$(1)_patch: $(MECO_PATCH_INPUTS) $(2) FORCE
	$$(call content_hash,$(MECO_PATCH_INPUTS) $(3),$(1))
$(MECO_BUILD)/hashes/meco_$(1)_route: $(COMMON) flow/meco_route.tcl $(MECO_BUILD)/6_meco_$(1)_patch.def FORCE
	$$(call content_hash,$(COMMON) flow/meco_route.tcl $(MECO_BUILD)/6_meco_$(1)_patch.def $(MECO_BUILD)/reports/meco_$(1)_nets.txt,$(1))
$(MECO_BUILD)/hashes/meco_$(1)_splice: $(COMMON) flow/meco_splice.tcl $(MECO_BUILD)/6_meco_$(1)_route.odb FORCE
	$$(call content_hash,$(COMMON) flow/meco_splice.tcl $(MECO_BUILD)/6_meco_$(1)_patch.odb $(MECO_BUILD)/6_meco_$(1)_route.odb,$(1) $(MECO_ROUNDS))

$(MECO_BUILD)/6_meco_$(1)_patch.odb $(MECO_BUILD)/6_meco_$(1)_patch.def &: $(MECO_BUILD)/hashes/meco_$(1)_patch
	$$(call openroad_stage,6_meco_$(1)_patch,flow/meco_patch.tcl)

$(MECO_BUILD)/6_meco_$(1)_route.odb: $(MECO_BUILD)/hashes/meco_$(1)_route
	$$(call openroad_stage,6_meco_$(1)_route,flow/meco_route.tcl)

$(MECO_BUILD)/6_meco_$(1)_splice.odb: $(MECO_BUILD)/hashes/meco_$(1)_splice
	$$(call openroad_stage,6_meco_$(1)_splice,flow/meco_splice.tcl)
	@cat $(MECO_BUILD)/reports/meco_$(1)_layers.txt
endef

$(MECO_BUILD)/6_meco_1_%: export MECO_ROUND := 1
$(MECO_BUILD)/6_meco_2_%: export MECO_ROUND := 2
$(MECO_BUILD)/6_meco_3_%: export MECO_ROUND := 3
$(MECO_BUILD)/6_meco_4_%: export MECO_ROUND := 4
$(MECO_BUILD)/6_meco_%: private BUILD = $(MECO_BUILD)
$(eval $(call meco_round,1,,))
$(eval $(call meco_round,2,$(MECO_BUILD)/6_meco_1_splice.odb,$(addprefix $(MECO_BUILD)/reports/meco_1_,antennas.rpt route_drc.rpt)))
$(eval $(call meco_round,3,$(MECO_BUILD)/6_meco_2_splice.odb,$(addprefix $(MECO_BUILD)/reports/meco_,1_antennas.rpt 1_route_drc.rpt 2_antennas.rpt 2_route_drc.rpt)))
$(eval $(call meco_round,4,$(MECO_BUILD)/6_meco_3_splice.odb,$(addprefix $(MECO_BUILD)/reports/meco_,1_antennas.rpt 1_route_drc.rpt 2_antennas.rpt 2_route_drc.rpt 3_antennas.rpt 3_route_drc.rpt)))

# the last round's splice writes the revision's final database and netlist
$(MECO_BUILD)/6_final.odb $(MECO_BUILD)/6_final.def $(MECO_BUILD)/6_final.v: $(MECO_BUILD)/6_meco_4_splice.odb
	@test -f $@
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
