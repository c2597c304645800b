# the project's own checks beside the sign-off command, each printing PASS or FAIL
PYTHON ?= $(or $(PYTHON_EXE),python3)
BUILD ?= build/tsm
OWN_BUILD ?= $(BUILD)/own_checks
FINAL_DB ?= $(BUILD)/6_final.odb
SCAN_DB ?= $(FINAL_DB)
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
CLOCK_DB ?= $(FINAL_DB)
COUNT_DB ?= $(FINAL_DB)
SPARE_DB ?= $(FINAL_DB)
# the base's placed database, for the eco revision too, since its spares must stand where the base placed them
SPARE_REFERENCE ?= build/tsm/3_place.odb
# the RTL of the revision that the four-state simulation runs
FOUR_STATE_DESIGN ?= design.json
# the committed views of the revision, and the layout they are held to
VIEWS ?= handoff/base
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
ABSTRACT_ARGS = --gds $(BUILD)/6_final.gds --def $(BUILD)/6_final.def --layer-map $(PLATFORM_DIR)/sg13g2.map \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --straps-per-net 35 --strap-pitch 60

OWN_CHECKS = scan-shift four-state clock-report cell-count spares boundary-timing abstract

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# every check runs, and any failure fails the target
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) --out $(OWN_BUILD)/scan_shift

four-state:
	$(PYTHON) scripts/four_state_sim.py --design $(FOUR_STATE_DESIGN) --out $(OWN_BUILD)/four_state

clock-report:
	$(PYTHON) scripts/clock_report.py --db $(CLOCK_DB) --out $(OWN_BUILD)/clock_report

cell-count:
	$(PYTHON) scripts/cell_count.py --db $(COUNT_DB) --out $(OWN_BUILD)/cell_count

# spare clusters on the final layout: ties, reach, reserved clock sinks and placement since the base placed them
spares:
	$(PYTHON) scripts/check_spares.py --db $(SPARE_DB) --reference $(SPARE_REFERENCE) --out $(OWN_BUILD)/spares

# port timing of the flat layout against its committed timing views, at every corner and mode
boundary-timing:
	$(PYTHON) scripts/boundary_timing.py --revision $(notdir $(VIEWS)) $(BUILD) $(VIEWS) --out $(OWN_BUILD)/boundary_timing

# the committed abstract against the GDS, the die and the committed pin order
abstract:
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS)/tsm.lef --pin-order $(VIEWS)/tsm_pin_order.csv $(ABSTRACT_ARGS)

# each check on deliberately bad inputs; these targets pass only when the check fails on every one
own-checks-bad:
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-bad || status=1; \
	done; exit $$status

scan-shift-bad:
	$(PYTHON) tests/own_checks_bad.py scan-shift --db $(SCAN_DB) --chains $(SCAN_CHAINS) --out $(OWN_BUILD)/bad

four-state-bad:
	$(PYTHON) tests/own_checks_bad.py four-state --out $(OWN_BUILD)/bad

clock-report-bad:
	$(PYTHON) tests/own_checks_bad.py clock-report --db $(CLOCK_DB) --out $(OWN_BUILD)/bad

cell-count-bad:
	$(PYTHON) tests/own_checks_bad.py cell-count --db $(COUNT_DB) --out $(OWN_BUILD)/bad

spares-bad:
	$(PYTHON) tests/own_checks_bad.py spares --db $(SPARE_DB) --reference $(SPARE_REFERENCE) --out $(OWN_BUILD)/bad

boundary-timing-bad:
	$(PYTHON) tests/own_checks_bad.py boundary-timing --build $(BUILD) --views $(VIEWS) --out $(OWN_BUILD)/bad

abstract-bad:
	$(PYTHON) tests/own_checks_bad.py abstract --build $(BUILD) --views $(VIEWS) --out $(OWN_BUILD)/bad \
	  --abstract-args "$(ABSTRACT_ARGS)"
