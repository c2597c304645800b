# the project's own checks beside the sign-off command, each printing PASS or FAIL
PYTHON ?= $(or $(PYTHON_EXE),python3)
BUILD ?= build/tsm
OWN_BUILD ?= $(BUILD)/own_checks
FINAL_DB ?= $(BUILD)/6_final.odb
SCAN_DB ?= $(FINAL_DB)
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
CLOCK_DB ?= $(FINAL_DB)
COUNT_DB ?= $(FINAL_DB)
# the RTL of the revision that the four-state simulation runs
FOUR_STATE_DESIGN ?= design.json

OWN_CHECKS = scan-shift four-state clock-report cell-count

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
