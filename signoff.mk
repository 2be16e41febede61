# Own sign-off scripts, run after the sign-off command

CHECK_DIR := build/checks
SIGNOFF_DIR ?= build/signoff-full
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_DB ?= $(BUILD)/final.odb
FINAL_DEF ?= $(BUILD)/final.def
FINAL_GDS ?= $(BUILD)/final.gds
FLOORPLAN_DB ?= $(BUILD)/2_1_floorplan.odb

# Targets of the specification
SLVT_LIMIT_PCT := 32
START_UTILIZATION_PCT := 52
# The core is rounded to whole sites and rows, which moves the utilization by up to 0.3 points.
UTILIZATION_TOLERANCE_PCT := 0.5

export SIM_GATES := bash tools/simulate.sh
export PYTHONDONTWRITEBYTECODE := 1

OWN_CHECKS := scan_shift four_state four_state_rtl bank_timing utilization slvt_share reserved_tracks power_ir
SIGNOFF_OWN_CHECKS := own_checks

.PHONY: own_checks $(OWN_CHECKS)

# Print a layout script's lines, and fail unless it ended with PASS. A script that stopped on an
# error or a time-out prints no verdict of its own.
tcl_verdict = grep -h "^$(1):" $(2); \
	grep -q "^$(1): \(PASS\|FAIL\)" $(2) || \
		echo "$(1): FAIL, the script stopped: $$(grep -m 1 -E '^(\[ERROR|Error)' $(2) || echo 'no error line')"; \
	grep -q "^$(1): PASS" $(2)

# Run every script, then fail if any failed
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL,$$failed"; exit 1; fi; \
	echo "own checks: PASS, $(words $(OWN_CHECKS)) scripts"

# Scan shift through every chain of the final netlist
scan_shift:
	scripts/scan_shift.sh $(FINAL_NETLIST) $(CHECK_DIR)/scan_shift

# No unknown control output after reset, on the final netlist and on the RTL
four_state:
	scripts/four_state.sh $(FINAL_NETLIST) $(CHECK_DIR)/four_state_netlist
four_state_rtl:
	scripts/four_state.sh rtl $(CHECK_DIR)/four_state_rtl

# Bank read paths at the slow corner, on sign-off's slow-corner parasitics where they are newer than
# the database, else on a fresh extraction
SIGNOFF_SPEF := $(SIGNOFF_DIR)/parasitics/SS.spef
BANK_PARASITICS ?= $(if $(shell test $(SIGNOFF_SPEF) -nt $(FINAL_DB) && echo newer),$(SIGNOFF_SPEF),extract)
bank_timing:
	@mkdir -p $(CHECK_DIR) $(LOG_DIR)
	DB_FILE=$(FINAL_DB) PARASITICS=$(BANK_PARASITICS) REPORT_FILE=$(CHECK_DIR)/bank_timing.txt \
		timeout 1800 $(PNR) -log $(LOG_DIR)/bank_timing.log scripts/bank_timing.tcl > /dev/null 2>&1 || true
	@$(call tcl_verdict,bank timing,$(LOG_DIR)/bank_timing.log)

# Utilization and outline of the floorplan database
utilization:
	@mkdir -p $(LOG_DIR)
	DB_FILE=$(FLOORPLAN_DB) TARGET_PCT=$(START_UTILIZATION_PCT) TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
		timeout 600 $(PNR) -log $(LOG_DIR)/utilization.log scripts/utilization.tcl > /dev/null 2>&1 || true
	@$(call tcl_verdict,utilization,$(LOG_DIR)/utilization.log)

# SLVT share of the final netlist
slvt_share:
	python3 scripts/slvt_share.py $(FINAL_NETLIST) $(SLVT_LIMIT_PCT)

# No block metal on the reserved M7 tracks, in the final GDS
reserved_tracks:
	python3 scripts/reserved_tracks.py --def $(FINAL_DEF) --gds $(FINAL_GDS)

# Workload power by macro and the static drop by rail, from the sign-off run
power_ir:
	python3 scripts/power_ir.py $(SIGNOFF_DIR)
