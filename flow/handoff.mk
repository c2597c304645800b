HANDOFF_CORNERS = slow typ fast
HANDOFF_FILES = tsm.gds tsm.lef tsm.v $(HANDOFF_CORNERS:%=tsm_%.lib) $(HANDOFF_CORNERS:%=tsm_%.spef) \
  tsm_func.sdc tsm_shift.sdc tsm_pin_order.csv
ECO_BUILD ?= build/tsm_eco

.PHONY: handoff handoff-eco record release

# a release, in two steps, since sign-off compares a release's figures with the record and writes the
# record only in a run of its own: make record builds both revisions to GDS and runs sign-off of each with
# --record, and the own checks; once runs/signoff.csv is committed, make release runs sign-off of both
# under the release bars and builds the hand-off views of both
record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

release: $(BUILD)/6_final.gds $(BUILD)/reports/final_report.txt $(BUILD)/tsm_power.toml eco-views eco-synth eco-design
	@status=0; \
	signoff run signoff/tsm.toml --release || status=1; \
	signoff run signoff/tsm.toml -D variant=eco --release || status=1; \
	$(MAKE) --no-print-directory handoff handoff-eco || status=1; \
	exit $$status

define handoff_stage
	@mkdir -p $(2)/logs $(2)/handoff
	@start=$$(date +%s); \
	BUILD=$(2) $(3) $(OPENROAD) -exit -no_init -log $(2)/logs/$(1).log $(4) > $(2)/logs/$(1).out 2>&1 \
	  || { tail -40 $(2)/logs/$(1).out; echo "$(1) failed, log in $(2)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/times.txt
endef

# the views of one revision from the database, SPEF and GDS that its flow leaves in the build folder
# Both revisions name their files alike, so one set of rules serves each folder.
define handoff_rules
$(1): $(HANDOFF_FILES:%=$(2)/handoff/%)

$(2)/hashes/%: HASHES = $(2)/hashes

$(2)/hashes/handoff_abstract: $(COMMON) flow/backend.tcl flow/handoff.tcl $(2)/6_final.odb FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))
$(HANDOFF_CORNERS:%=$(2)/hashes/handoff_%): $(2)/hashes/handoff_%: $(COMMON) flow/backend.tcl flow/handoff.tcl \
  constraints/tsm_func.sdc $(2)/6_final.odb $(2)/6_final_%.spef FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^),$$*)
$(2)/hashes/handoff_pin_order: scripts/pin_order.tcl $(2)/6_final.odb FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(2)/handoff/tsm.lef $(2)/handoff/tsm.v &: $(2)/hashes/handoff_abstract
	$$(call handoff_stage,7_handoff_abstract,$(2),VIEW=abstract,flow/handoff.tcl)

# each corner's timing view in an OpenROAD session of its own, on that corner's parasitics
$(HANDOFF_CORNERS:%=$(2)/handoff/tsm_%.lib): $(2)/handoff/tsm_%.lib: $(2)/hashes/handoff_%
	$$(call handoff_stage,7_handoff_$$*,$(2),VIEW=$$*,flow/handoff.tcl)

$(2)/handoff/tsm_pin_order.csv: $(2)/hashes/handoff_pin_order
	$$(call handoff_stage,7_handoff_pin_order,$(2),DB=$(2)/6_final.odb OUTPUT=$$@,scripts/pin_order.tcl)

$(2)/handoff/tsm_%.spef: $(2)/6_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/tsm.gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/tsm_%.sdc: constraints/tsm_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_rules,handoff,$(BUILD)))
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(eval $(call handoff_rules,handoff-eco,$(ECO_BUILD)))
else
handoff-eco: handoff
endif
