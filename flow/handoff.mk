HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_FILES = tsm.lef tsm.v $(HANDOFF_CORNERS:%=tsm_%.lib) tsm.spef tsm_func.sdc tsm_shift.sdc tsm.gds tsm_pin_order.csv

ABSTRACT_INPUTS = $(COMMON) flow/backend.tcl flow/handoff.tcl $(BUILD)/6_final.odb
TIMING_VIEW_INPUTS = $(ABSTRACT_INPUTS) constraints/tsm_func.sdc $(BUILD)/6_final.spef
PIN_ORDER_INPUTS = scripts/pin_order.tcl $(BUILD)/6_final.odb

.PHONY: handoff

handoff: $(HANDOFF_FILES:%=$(HANDOFF)/%)

$(HASHES)/handoff_abstract: $(ABSTRACT_INPUTS) FORCE
	$(call content_hash,$(ABSTRACT_INPUTS))
$(HANDOFF_CORNERS:%=$(HASHES)/handoff_%): $(HASHES)/handoff_%: $(TIMING_VIEW_INPUTS) FORCE
	$(call content_hash,$(TIMING_VIEW_INPUTS),$*)
$(HASHES)/handoff_pin_order: $(PIN_ORDER_INPUTS) FORCE
	$(call content_hash,$(PIN_ORDER_INPUTS))

$(HANDOFF)/tsm.lef $(HANDOFF)/tsm.v &: export VIEW = abstract
$(HANDOFF)/tsm.lef $(HANDOFF)/tsm.v &: $(HASHES)/handoff_abstract
	$(call openroad_stage,7_handoff_abstract,flow/handoff.tcl)

# each corner's timing view in an OpenROAD session of its own
$(HANDOFF_CORNERS:%=$(HANDOFF)/tsm_%.lib): export VIEW = $*
$(HANDOFF_CORNERS:%=$(HANDOFF)/tsm_%.lib): $(HANDOFF)/tsm_%.lib: $(HASHES)/handoff_%
	$(call openroad_stage,7_handoff_$*,flow/handoff.tcl)

$(HANDOFF)/tsm_pin_order.csv: export DB = $(BUILD)/6_final.odb
$(HANDOFF)/tsm_pin_order.csv: export OUTPUT = $(HANDOFF)/tsm_pin_order.csv
$(HANDOFF)/tsm_pin_order.csv: $(HASHES)/handoff_pin_order
	@mkdir -p $(HANDOFF)
	$(call openroad_stage,7_handoff_pin_order,scripts/pin_order.tcl)

# the flow extracts one nominal rc corner and times both corners with it; it is handed over as the slow corner's
$(HANDOFF)/tsm.spef: $(BUILD)/6_final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/tsm.gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/tsm_%.sdc: constraints/tsm_%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@
