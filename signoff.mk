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

OWN_CHECKS := scan_shift four_state four_state_rtl bank_timing utilization slvt_share reserved_tracks power_ir view_check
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

# Design file whose bench lists the macros' models
DESIGN_FILE ?= design.json

# Scan shift through every chain of the final netlist
scan_shift:
	DESIGN_FILE=$(DESIGN_FILE) scripts/scan_shift.sh $(FINAL_NETLIST) $(CHECK_DIR)/scan_shift

# No unknown control output after reset, on the final netlist and on the RTL
four_state:
	DESIGN_FILE=$(DESIGN_FILE) scripts/four_state.sh $(FINAL_NETLIST) $(CHECK_DIR)/four_state_netlist
four_state_rtl:
	DESIGN_FILE=$(DESIGN_FILE) scripts/four_state.sh rtl $(CHECK_DIR)/four_state_rtl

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
	python3 scripts/power_ir.py $(SIGNOFF_DIR) --config $(SIGNOFF_CONFIG)

# Hand-off views as the chip reads them: four abstracts in a top, routed over on M7, and each
# corner's timing model against flat timing of the routed block
VIEW_DIR ?= build/views
VIEW_CHECK_DIR ?= $(CHECK_DIR)/view_check
VIEW_LEF ?= $(VIEW_DIR)/$(DESIGN).lef
VIEW_NETLIST ?= $(VIEW_DIR)/$(DESIGN).v
VIEW_LIB_SS ?= $(VIEW_DIR)/$(DESIGN)_slow.lib
VIEW_LIB_TT ?= $(VIEW_DIR)/$(DESIGN)_typical.lib
VIEW_LIB_FF ?= $(VIEW_DIR)/$(DESIGN)_fast.lib
VIEW_SPEF_SS ?= $(VIEW_DIR)/$(DESIGN)_SS.spef
VIEW_SPEF_TT ?= $(VIEW_DIR)/$(DESIGN)_TT.spef
VIEW_SPEF_FF ?= $(VIEW_DIR)/$(DESIGN)_FF.spef
VIEW_BLOCK_DEF ?= $(FINAL_DEF)
VIEW_KIT_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
VIEW_KIT_LIBS_TT = $(TYPICAL_LIBS) $(MACRO_LIBS)
VIEW_KIT_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)
# A port figure of the abstract may differ from the flat one by 5 ps or 2 % of it, whichever is
# larger: 2 % is under half the 5 % derate that the constraints keep for variation, and 5 ps under
# the 8 ps hold uncertainty of both clocks.
VIEW_TOLERANCE_PS := 5
VIEW_TOLERANCE_PCT := 2
# Seconds before a session counts as hung; the whole check takes under a minute with 4 threads
VIEW_LAYOUT_TIMEOUT := 600
VIEW_TIMING_TIMEOUT := 300
VIEW_CHECK_INPUTS = $(VIEW_LEF) $(VIEW_NETLIST) $(foreach corner,SS TT FF,$(VIEW_LIB_$(corner)) $(VIEW_SPEF_$(corner))) \
	$(VIEW_BLOCK_DEF) $(SDC_FILE)

# Fail unless a script's log, printed as it ran, ends with PASS. A script that stopped on an error or
# a time-out prints no verdict of its own.
view_verdict = grep -q "^$(1): \(PASS\|FAIL\)" $(2) || \
		echo "$(1): FAIL, the script stopped: $$(grep -m 1 -E '^(\[ERROR|Error)' $(2) || echo 'no error line')"; \
	grep -q "^$(1): PASS" $(2)

# Time one corner flat and then in its abstract, each in a session of its own. The reset pins of
# RESET_INPUTS must have no arc in the abstract, and the flat session gives their delay into their
# synchronizers.
view_timing = echo "view check: timing at $(1)"; \
	VIEW_SIDE=flat VIEW_CORNER=$(1) KIT_LIBS="$(VIEW_KIT_LIBS_$(1))" VIEW_NETLIST=$(VIEW_NETLIST) RESET_INPUTS="$(RESET_INPUTS)" \
		VIEW_SPEF=$(VIEW_SPEF_$(1)) SDC_FILE=$(VIEW_CHECK_DIR)/func_undriven.sdc VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) \
		timeout $(VIEW_TIMING_TIMEOUT) $(PNR) -log $(VIEW_CHECK_DIR)/flat_$(1).log scripts/view_check_timing.tcl \
		2>&1 | grep --line-buffered "^view "; \
	grep -q "^view timing $(1): flat figures written" $(VIEW_CHECK_DIR)/flat_$(1).log || \
		echo "view timing $(1): the flat session stopped: $$(grep -m 1 -E '^(\[ERROR|Error)' \
			$(VIEW_CHECK_DIR)/flat_$(1).log || echo 'no error line')"; \
	VIEW_SIDE=abstract VIEW_CORNER=$(1) VIEW_LIB=$(VIEW_LIB_$(1)) RESET_INPUTS="$(RESET_INPUTS)" TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
		TOLERANCE_PCT=$(VIEW_TOLERANCE_PCT) SDC_FILE=$(VIEW_CHECK_DIR)/func_undriven.sdc VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) \
		timeout $(VIEW_TIMING_TIMEOUT) $(PNR) -log $(VIEW_CHECK_DIR)/abstract_$(1).log scripts/view_check_timing.tcl \
		2>&1 | grep --line-buffered "^view "; \
	$(call view_verdict,view timing $(1),$(VIEW_CHECK_DIR)/abstract_$(1).log)

view_check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.log $(VIEW_CHECK_DIR)/*.txt $(VIEW_CHECK_DIR)/*.rpt $(VIEW_CHECK_DIR)/*.def
	@missing=""; \
	for file in $(VIEW_CHECK_INPUTS); do test -r $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "view check: FAIL, no file$$missing"; exit 1; fi
	@grep -v "^set_driving_cell" $(SDC_FILE) > $(VIEW_CHECK_DIR)/func_undriven.sdc
	@failed=""; \
	echo "view check: four instances of $(VIEW_LEF) in a top"; \
	VIEW_LEF=$(VIEW_LEF) VIEW_LIBS="SS $(VIEW_LIB_SS) TT $(VIEW_LIB_TT) FF $(VIEW_LIB_FF)" \
		VIEW_BLOCK_DEF=$(VIEW_BLOCK_DEF) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) timeout $(VIEW_LAYOUT_TIMEOUT) \
		$(PNR) -log $(VIEW_CHECK_DIR)/layout.log scripts/view_check_layout.tcl 2>&1 | grep --line-buffered "^view "; \
	$(call view_verdict,view layout,$(VIEW_CHECK_DIR)/layout.log) || failed="$$failed, layout"; \
	$(foreach corner,SS TT FF,{ $(call view_timing,$(corner)); } || failed="$$failed, timing at $(corner)"; ) \
	if [ -n "$$failed" ]; then echo "view check: FAIL$$failed"; exit 1; fi; \
	echo "view check: PASS, layout and timing at SS, TT and FF"
