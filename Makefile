# Trigger aligner build: synthesis, layout to GDS, hand-off views and checks

DESIGN := trigger_aligner
THREADS ?= 8
BUILD := build/flow
BLOCK_DIR := flow/$(DESIGN)

include tools/tools.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVORS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVORS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
corner_libs = $(foreach vt,$(VT_FLAVORS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACROS := fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells that synthesis must not use: the kit's congested ones, flops without a scan twin, scan
# flops and clock gates (only the scan swap and the RTL's wrapper place those), and latches
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
# Synthesis target and options of a speed grade, read on top of the constraints
SYNTH_TARGET_SDC ?=
SYNTH_OPTIONS ?=
SIGNOFF_SDC_DIR := /opt/signoff
UNITS := sample_input trigger_fir tap_store edge_detector delay_line bank_crossbar lane_rotator delay_tracker register_port

export DESIGN THREADS BUILD BLOCK_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SDC_FILE SHIFT_SDC_FILE \
	SIGNOFF_SDC_DIR RTL_FILES DONT_USE_CELLS SLOW_LIBS TYPICAL_LIBS FAST_LIBS SYNTH_TARGET_SDC SYNTH_OPTIONS
export SYNTH_LIBS := $(SLOW_LIBS)
export KEEP_UNITS := $(UNITS)
export SYNTH_DIR := $(BUILD)/1_synth
export LOG_DIR := $(BUILD)/logs
export REPORT_DIR := $(BUILD)/reports
export SCAN_DIR := $(BUILD)/scan

NETLIST := $(SYNTH_DIR)/$(DESIGN).v
STAGES := 2_1_floorplan 2_2_power_grid 2_3_scan_swap 3_1_global_place 3_2_scan_chains 3_3_resize 3_4_detail_place \
	4_1_clock_tree 5_1_global_route 5_2_detail_route 5_3_eco 6_1_fill
FINAL := 6_1_fill
stage_db = $(BUILD)/$(1).odb

.PHONY: all synth floorplan power_grid scan scan_chains place_global resize place_detail place clock_tree route_global \
	route_detail eco fill final gds views views_commit congestion congestion_map picture picture_routed early equiv equiv_final check_floorplan ci bench signoff \
	clock_arrival clock_levels hold_correlation hold_buffers hold_chains power_groups port_margins unit_margins \
	signoff_run clean_flow versions

all: gds views

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(wildcard design.json) $(SDC_FILE) $(SYNTH_TARGET_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR) $(LOG_DIR) $(REPORT_DIR)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing"; exit 1; }
	$(SYNTH) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	tail -5 $(SYNTH_DIR)/results.txt
	python3 scripts/count_cells.py $(NETLIST) $(addprefix u_,$(UNITS)) > $(REPORT_DIR)/cells_by_unit.txt
	cat $(REPORT_DIR)/cells_by_unit.txt

# Layout stages, each from the database of the one before
$(BUILD)/2_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pin_order.txt
$(BUILD)/2_2_power_grid.odb: $(BUILD)/2_1_floorplan.odb flow/power_grid.tcl
$(BUILD)/2_3_scan_swap.odb: $(BUILD)/2_2_power_grid.odb flow/scan_swap.tcl
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_scan_swap.odb flow/global_place.tcl flow/check_design.tcl $(wildcard $(BLOCK_DIR)/spares.tcl $(BLOCK_DIR)/scan_enable_tree.tcl)
$(BUILD)/3_2_scan_chains.odb: $(BUILD)/3_1_global_place.odb flow/scan_chains.tcl flow/check_design.tcl
$(BUILD)/3_3_resize.odb: $(BUILD)/3_2_scan_chains.odb flow/resize.tcl flow/check_design.tcl
$(BUILD)/3_4_detail_place.odb: $(BUILD)/3_3_resize.odb flow/detail_place.tcl flow/report_timing.tcl
$(BUILD)/4_1_clock_tree.odb: $(BUILD)/3_4_detail_place.odb flow/clock_tree.tcl $(BLOCK_DIR)/clock.tcl \
	$(wildcard $(BLOCK_DIR)/scan_restitch.tcl $(BLOCK_DIR)/id_ties.tcl)
$(BUILD)/5_1_global_route.odb: $(BUILD)/4_1_clock_tree.odb flow/global_route.tcl flow/report_timing.tcl
$(BUILD)/5_2_detail_route.odb: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/route_nets.tcl
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_detail_route.odb flow/eco.tcl $(BLOCK_DIR)/eco.tcl flow/route_nets.tcl
$(BUILD)/6_1_fill.odb: $(BUILD)/5_3_eco.odb flow/fill.tcl

$(foreach s,$(STAGES),$(BUILD)/$(s).odb): $(BUILD)/%.odb: flow/load.tcl flow/save.tcl $(BLOCK_DIR)/setup.tcl $(SDC_FILE)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) -log $(LOG_DIR)/$*.log flow/$(stage_script) > /dev/null 2>&1 || { tail -40 $(LOG_DIR)/$*.log; exit 1; }
	grep -h "^stage\|^check" $(LOG_DIR)/$*.log || true
	@if grep -E "$(CONSTRAINT_FAULTS)" $(LOG_DIR)/$*.log; then \
		echo "stage $*: a constraint matches nothing or an endpoint is unconstrained"; rm -f $@; exit 1; fi

# The script of a stage is its name without the step numbers: 3_1_global_place runs flow/global_place.tcl
stage_script = $(subst $(eval) ,_,$(wordlist 3,9,$(subst _, ,$*))).tcl

# Timer warnings that fail a stage: names that match nothing, exceptions left empty, unconstrained endpoints
CONSTRAINT_FAULTS := not found\.|does nothing|unconstrained endpoints

floorplan: $(call stage_db,2_1_floorplan)
power_grid: $(call stage_db,2_2_power_grid)
scan: $(call stage_db,2_3_scan_swap)
place_global: $(call stage_db,3_1_global_place)
scan_chains: $(call stage_db,3_2_scan_chains)
resize: $(call stage_db,3_3_resize)
place_detail place: $(call stage_db,3_4_detail_place)
clock_tree: $(call stage_db,4_1_clock_tree)
route_global: $(call stage_db,5_1_global_route)
route_detail: $(call stage_db,5_2_detail_route)
eco: $(call stage_db,5_3_eco)
fill: $(call stage_db,6_1_fill)

# Final database, DEF and netlist under fixed names, and the GDS with the kit's cell layouts
final: $(BUILD)/final.def
$(BUILD)/final.def: $(BUILD)/$(FINAL).odb
	cp $(BUILD)/$(FINAL).odb $(BUILD)/final.odb
	cp $(BUILD)/$(FINAL).v $(BUILD)/final.v
	cp $(BUILD)/$(FINAL).def $@

CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	DEF_FILE=$(BUILD)/final.def GDS_FILE=$@ CELL_GDS="$(CELL_GDS)" LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		EMPTY_CELLS="$(MACROS)" klayout -zz -r scripts/merge_gds.py > $(LOG_DIR)/gds.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	tail -3 $(LOG_DIR)/gds.log

# Hand-off views from the final database: the GDS, netlist, parasitics at each of sign-off's
# corners, constraints of each mode, the abstract, and a timing model of each corner. Each model is
# written in a session of its own, from the functional constraints without their driving cells,
# which the models would count into every arc. The constraints are written at the slow corner. The
# parasitics come from OpenROAD's extraction, as sign-off's do, since that of the place-and-route
# tool reads 9 % more capacitance.
FINAL_DB ?= $(BUILD)/final.odb
FINAL_DEF ?= $(BUILD)/final.def
FINAL_GDS ?= $(BUILD)/final.gds
VIEW_DIR ?= build/views
VIEW_LOG_DIR ?= $(VIEW_DIR)/logs
VIEW_WORK_DIR := $(VIEW_DIR)/work
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_MODES := func:$(SDC_FILE) shift:$(SHIFT_SDC_FILE)
VIEW_NOTE := Generated by make views from the final database; do not edit
PIN_ORDER := $(BLOCK_DIR)/pin_order.txt
# Asynchronous reset pins, each with the first stage of the synchronizer that it feeds. The timing
# models carry no arc for them (see flow/view_timing.tcl).
RESET_INPUTS := rst_core_n:u_core_reset_sync.meta_q rst_reg_n:u_reg_reset_sync.meta_q
VIEW_SCRIPTS := flow/views.tcl flow/view_abstract.tcl flow/view_parasitics.tcl flow/view_constraints.tcl \
	flow/view_timing.tcl flow/view_read.tcl scripts/view_liberty.py scripts/view_netlist.py
before_colon = $(foreach pair,$(1),$(firstword $(subst :, ,$(pair))))
after_colon = $(foreach pair,$(1),$(lastword $(subst :, ,$(pair))))
VIEW_LIBERTY = $(foreach corner,$(call before_colon,$(VIEW_CORNERS)),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDC = $(foreach mode,$(call before_colon,$(VIEW_MODES)),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
SLOW_SPEF = $(VIEW_DIR)/$(DESIGN)_$(call after_colon,$(firstword $(VIEW_CORNERS))).spef
COMMITTED_VIEWS = $(VIEW_DIR)/$(DESIGN).lef $(VIEW_LIBERTY) $(VIEW_SDC)

views: $(FINAL_DEF) $(FINAL_GDS) $(VIEW_SCRIPTS) $(PIN_ORDER) $(call after_colon,$(VIEW_MODES))
	mkdir -p $(VIEW_DIR) $(VIEW_WORK_DIR) $(VIEW_LOG_DIR)
	cp $(FINAL_GDS) $(VIEW_DIR)/$(DESIGN).gds
	FINAL_DB=$(FINAL_DB) VIEW_DIR=$(VIEW_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR) VIEW_NOTE="$(VIEW_NOTE)" \
		$(PNR) -log $(VIEW_LOG_DIR)/views.log flow/views.tcl > /dev/null 2>&1 || { tail -30 $(VIEW_LOG_DIR)/views.log; exit 1; }
	python3 scripts/view_netlist.py --top $(DESIGN) $(PIN_ORDER) $(VIEW_WORK_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).v
	FINAL_DEF=$(FINAL_DEF) VIEW_DIR=$(VIEW_DIR) SPEF_CORNERS="$(call after_colon,$(VIEW_CORNERS))" \
		$(VIEWER) flow/view_parasitics.tcl > $(VIEW_LOG_DIR)/view_parasitics.log 2>&1 \
		|| { tail -30 $(VIEW_LOG_DIR)/view_parasitics.log; exit 1; }
	set -e; for pair in $(VIEW_MODES); do \
		mode=$${pair%%:*}; \
		FINAL_DB=$(FINAL_DB) MODE_SDC=$${pair#*:} VIEW_SPEF=$(SLOW_SPEF) VIEW_SDC=$(VIEW_WORK_DIR)/$$mode.sdc \
			$(PNR) -log $(VIEW_LOG_DIR)/view_$$mode.log flow/view_constraints.tcl > /dev/null 2>&1 \
			|| { tail -30 $(VIEW_LOG_DIR)/view_$$mode.log; exit 1; }; \
		{ echo "# $(VIEW_NOTE)"; \
			echo "# Mode $$mode, read from $${pair#*:} on the routed block; the reasons for its exceptions stand in that file"; \
			sed '1{/generated-by/d}' $(VIEW_WORK_DIR)/$$mode.sdc; } > $(VIEW_DIR)/$(DESIGN)_$$mode.sdc; \
	done
	grep -v "^set_driving_cell" $(SDC_FILE) > $(VIEW_WORK_DIR)/func_undriven.sdc
	set -e; for pair in $(VIEW_CORNERS); do \
		corner=$${pair%:*}; parasitics=$${pair#*:}; \
		SDC_FILE=$(VIEW_WORK_DIR)/func_undriven.sdc RESET_PORTS="$(call before_colon,$(RESET_INPUTS))" \
			FINAL_DB=$(FINAL_DB) VIEW_CORNER=$$corner \
			VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_$$parasitics.spef VIEW_LIBERTY=$(VIEW_WORK_DIR)/$$corner.lib \
			$(PNR) -log $(VIEW_LOG_DIR)/view_$$corner.log flow/view_timing.tcl > /dev/null 2>&1 \
			|| { tail -30 $(VIEW_LOG_DIR)/view_$$corner.log; exit 1; }; \
		python3 scripts/view_liberty.py order $(PIN_ORDER) $(VIEW_WORK_DIR)/$$corner.lib $(VIEW_WORK_DIR)/$${corner}_ordered.lib; \
		{ echo "/* $(VIEW_NOTE) */"; sed '1{/generated-by/d}' $(VIEW_WORK_DIR)/$${corner}_ordered.lib; } \
			> $(VIEW_DIR)/$(DESIGN)_$$corner.lib; \
	done
	python3 scripts/view_liberty.py corners $(VIEW_LIBERTY)
	VIEW_DIR=$(VIEW_DIR) VIEW_CORNERS="$(call before_colon,$(VIEW_CORNERS))" \
		$(VIEWER) flow/view_read.tcl > $(VIEW_LOG_DIR)/view_read.log 2>&1 || { tail -30 $(VIEW_LOG_DIR)/view_read.log; exit 1; }
	grep -h "^view" $(VIEW_LOG_DIR)/views.log $(VIEW_LOG_DIR)/view_*.log

# Copy the views that the repository keeps, once make views has written them
VIEW_COMMIT_DIR ?= views
views_commit:
	mkdir -p $(VIEW_COMMIT_DIR)
	cp $(COMMITTED_VIEWS) $(VIEW_COMMIT_DIR)/

# Layout pictures of the placed and the routed block
PLACED := 3_4_detail_place
picture: $(BUILD)/$(DESIGN).png
$(BUILD)/$(DESIGN).png: $(BUILD)/$(PLACED).odb scripts/picture.tcl
	DEF_FILE=$(BUILD)/$(PLACED).def IMAGE=$@ RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(VIEWER) scripts/picture.tcl \
		> $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
picture_routed: $(BUILD)/$(DESIGN)_routed.png
$(BUILD)/$(DESIGN)_routed.png: $(BUILD)/final.def scripts/picture.tcl
	DEF_FILE=$(BUILD)/final.def IMAGE=$@ RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen $(VIEWER) scripts/picture.tcl \
		> $(LOG_DIR)/picture_routed.log 2>&1 || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }

# Clock arrival at the macros and the registers of the final database, one corner a session, on
# sign-off's parasitics of that corner
ARRIVAL_CORNERS := slow:SS typical:TT fast:FF
clock_arrival:
	mkdir -p $(CHECK_DIR) $(LOG_DIR)
	@set -e; for pair in $(ARRIVAL_CORNERS); do \
		corner=$${pair%:*}; \
		DB_FILE=$(FINAL_DB) CORNER=$$corner PARASITICS=$(SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
			REPORT_FILE=$(CHECK_DIR)/clock_arrival_$$corner.txt \
			$(PNR) -log $(LOG_DIR)/clock_arrival_$$corner.log scripts/clock_arrival.tcl > /dev/null 2>&1 \
			|| { tail -5 $(LOG_DIR)/clock_arrival_$$corner.log; exit 1; }; \
		grep -h "^clock arrival" $(LOG_DIR)/clock_arrival_$$corner.log; \
	done

# Worst path of each port class at the slow corner, on sign-off's layout and slow parasitics
port_margins:
	@mkdir -p $(LOG_DIR)
	@SIGNOFF_DIR=$(SIGNOFF_DIR) $(VIEWER) scripts/port_margins.tcl > $(LOG_DIR)/port_margins.log 2>&1 || true
	@grep -h "^port margins" $(LOG_DIR)/port_margins.log || echo "port margins: FAIL, the script stopped"
	@grep -q "^port margins: PASS" $(LOG_DIR)/port_margins.log

# Worst setup path into each unit's registers at the slow corner, on sign-off's layout and slow
# parasitics, for comparing two layouts of one design
unit_margins:
	@mkdir -p $(LOG_DIR)
	@SIGNOFF_DIR=$(SIGNOFF_DIR) UNITS="$(addprefix u_,$(UNITS))" $(VIEWER) scripts/unit_margins.tcl \
		> $(LOG_DIR)/unit_margins.log 2>&1 || true
	@grep -h "^unit margins" $(LOG_DIR)/unit_margins.log || echo "unit margins: FAIL, the script stopped"
	@grep -q "^unit margins: PASS" $(LOG_DIR)/unit_margins.log

# Clock tree levels of the final database: each sink's latency split into the root wire, the
# tree's cells by kind, the wires between them and the leaf wire, on sign-off's parasitics
LEVELS_CORNERS ?= slow:SS
clock_levels:
	mkdir -p $(CHECK_DIR) $(LOG_DIR)
	@status=0; for pair in $(LEVELS_CORNERS); do \
		corner=$${pair%:*}; log=$(LOG_DIR)/clock_levels_$$corner.log; \
		DB_FILE=$(FINAL_DB) CORNER=$$corner PARASITICS=$(SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
			REPORT_FILE=$(CHECK_DIR)/clock_levels_$$corner.txt \
			timeout 1800 $(PNR) -log $$log scripts/clock_levels.tcl > /dev/null 2>&1; \
		{ $(call tcl_verdict,clock levels,$$log); } || status=1; \
	done; exit $$status

# The flow's hold slack on the final database, from the placement estimate and from extraction,
# against sign-off's at the fast and the slow corner
CORRELATION_CORNERS := fast:FF slow:SS
hold_correlation:
	mkdir -p $(CHECK_DIR) $(LOG_DIR)
	@set -e; for pair in $(CORRELATION_CORNERS); do \
		for parasitics in estimate extract; do \
			slack=$(CHECK_DIR)/hold_slack_$${pair%:*}_$$parasitics.tsv; \
			DB_FILE=$(FINAL_DB) CORNER=$${pair%:*} PARASITICS=$$parasitics SLACK_FILE=$$slack \
				$(PNR) -log $(LOG_DIR)/hold_slack_$${pair%:*}_$$parasitics.log scripts/hold_slack.tcl > /dev/null 2>&1 \
				|| { tail -5 $(LOG_DIR)/hold_slack_$${pair%:*}_$$parasitics.log; exit 1; }; \
			echo "hold correlation: $${pair%:*} corner, $$parasitics"; \
			python3 scripts/hold_correlation.py $$slack $(SIGNOFF_DIR) $${pair#*:}; \
		done; \
	done

# Hold buffers of the final netlist, by what their chains feed
hold_buffers:
	python3 scripts/hold_buffers.py $(FINAL_NETLIST)

# Workload power of the sign-off run by group of cells, with the activity behind the largest groups
# and the registers on a free-running clock whose outputs seldom change
power_groups:
	python3 scripts/power_groups.py $(SIGNOFF_DIR) $(FINAL_NETLIST)

# Hold buffers in front of the scan inputs, by where chain neighbours sit on the clock tree, at the
# fast corner in the shift mode on sign-off's parasitics, with what a chain order by leaf would save
HOLD_CHAINS_DIR ?= $(CHECK_DIR)-holdchains
HOLD_CHAINS_SPEF ?= $(SIGNOFF_DIR)/parasitics/FF.spef
HOLD_CHAINS_POWER ?= $(SIGNOFF_DIR)/power/instances.tsv
hold_chains:
	mkdir -p $(HOLD_CHAINS_DIR)
	rm -f $(HOLD_CHAINS_DIR)/hold_chains.log $(HOLD_CHAINS_DIR)/flops.tsv $(HOLD_CHAINS_DIR)/tree.tsv $(HOLD_CHAINS_DIR)/pairs.tsv
	@log=$(HOLD_CHAINS_DIR)/hold_chains.log; \
		DB_FILE=$(FINAL_DB) SDC_FILE=$(SHIFT_SDC_FILE) PARASITICS=$(HOLD_CHAINS_SPEF) REPORT_FILE=$(HOLD_CHAINS_DIR)/flops.tsv \
			TREE_FILE=$(HOLD_CHAINS_DIR)/tree.tsv timeout 1800 $(PNR) -log $$log scripts/hold_chains.tcl > /dev/null 2>&1; \
		grep -h "^hold chains" $$log; \
		if grep -q "^hold chains: FAIL" $$log; then exit 1; fi; \
		grep -q "clock nets written to" $$log || { echo "hold chains: FAIL, the layout script stopped: $$(grep -m 1 -E '^(\[ERROR|Error)' $$log || echo 'no error line')"; exit 1; }
	python3 scripts/hold_chains.py --flops $(HOLD_CHAINS_DIR)/flops.tsv --tree $(HOLD_CHAINS_DIR)/tree.tsv --chains $(SCAN_DIR) \
		$(if $(HOLD_CHAINS_POWER),--power $(HOLD_CHAINS_POWER),--no-power) --pairs $(HOLD_CHAINS_DIR)/pairs.tsv

# Congestion of the placed design, by a trial global route that is not saved
congestion: $(BUILD)/$(PLACED).odb flow/report_congestion.tcl
	$(PNR) -log $(LOG_DIR)/congestion.log flow/report_congestion.tcl > /dev/null 2>&1 || { tail -40 $(LOG_DIR)/congestion.log; exit 1; }
	sed -n '/Overflow of the first/p; /Final congestion report/,/^Total/p' $(LOG_DIR)/congestion.log

# Congestion map of the global route: the router's guides against the tracks of each gcell, drawn
# by KLayout's Python module, with a table by floorplan region
ROUTING_ADJUSTMENT = $(shell sed -n 's/^set routing_adjustment //p' $(BLOCK_DIR)/setup.tcl)
# Check for the database rather than depend on it, to avoid rerunning the flow for a picture
congestion_map: flow/write_guides.tcl scripts/congestion_map.py
	test -f $(BUILD)/5_1_global_route.odb || { echo "congestion map: FAIL, no $(BUILD)/5_1_global_route.odb"; exit 1; }
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) -log $(LOG_DIR)/write_guides.log flow/write_guides.tcl > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/write_guides.log; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/congestion_map.py --def $(BUILD)/5_1_global_route.def \
		--guides $(REPORT_DIR)/5_1_global_route.guide --tech-lef $(TECH_LEF) $(addprefix --macro-lef ,$(MACRO_LEFS)) \
		--adjustment $(ROUTING_ADJUSTMENT) --image $(BUILD)/$(DESIGN)_congestion.png --table $(REPORT_DIR)/congestion_map.txt

# Sign-off of constraints and taps on the placed DEF
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
EARLY_DIR ?= build/signoff-early
early: $(BUILD)/$(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(PLACED).def -j $(THREADS) --out $(EARLY_DIR)

# Equivalence of the placed netlist to the RTL, with scan_en held at 0
equiv: $(BUILD)/$(PLACED).odb
	$(EQUIV) $(BUILD)/$(PLACED).v

# Equivalence of the final routed netlist to the RTL, with scan_en held at 0. Its copy leaves out
# the fill and tap cells, which have no pins, and keeps the spare cells and ties, so the proof has
# to read every other cell and may drop none. Check for the netlist rather than depend on it, to
# avoid rerunning the flow.
EQUIV_FINAL_WALL_S ?= 3600
equiv_final:
	@test -f $(FINAL_NETLIST) || { echo "equiv final: FAIL, no $(FINAL_NETLIST)"; exit 1; }
	python3 scripts/logic_netlist.py $(FINAL_NETLIST) $(BUILD)/equiv_logic/$(notdir $(FINAL_NETLIST))
	EQUIV_WALL_S=$(EQUIV_FINAL_WALL_S) $(EQUIV_FINAL) $(BUILD)/equiv_logic/$(notdir $(FINAL_NETLIST))

# Floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/$(PLACED).odb $(BUILD)/2_1_floorplan.odb scripts/check_floorplan.tcl
	DEF_FILE=$(BUILD)/$(PLACED).def FLOORPLAN_DEF=$(BUILD)/2_1_floorplan.def \
		$(PNR) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
		status=$$?; grep -h "^check\|^PASS\|^FAIL\|rror" $(LOG_DIR)/check_floorplan.log; exit $$status

# Sign-off groups that others fill, for release 1.0 and for the ECO's patched copy
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench
eco_bench: eco_sources
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff-bench-$(ECO)

# The ECO with HOLDOFF at 0 against release 1.0, port by port and cycle by cycle
holdoff_compare: eco_sources
	SIM_ZERO="$(SIM_ZERO)" scripts/holdoff_compare.sh

# The bench on the RTL from random starts: each run of design.json from each seed, with the design's
# registers and memories drawn at random until reset, where sign-off starts them at zero. Every run
# is made, and the target fails if any failed.
.PHONY: bench_random
BENCH_RANDOM_SEEDS ?= 1 2 32
BENCH_RANDOM_DIR ?= build/bench_random
BENCH_RANDOM_TIMEOUT := 120
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
bench_random:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_PERIOD)" || { echo "bench random: FAIL, design.json gives no bench"; exit 1; }
	@mkdir -p $(BENCH_RANDOM_DIR)
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(BENCH_RANDOM_DIR)/cells.v > /dev/null \
		|| { echo "bench random: FAIL, no cell models"; exit 1; }
	@python3 -c 'import json, sys; folder, rtl = sys.argv[1], sys.argv[2:]; bench = json.load(open("design.json"))["bench"]; \
		files = [folder + "/cells.v"] + rtl + [name for name in bench["files"] if name not in rtl]; \
		open(folder + "/files.f", "w").write("\n".join(files) + "\n"); \
		open(folder + "/runs.txt", "w").write("\n".join(bench["plusargs"]) + "\n"); \
		sys.exit(0 if rtl and bench["plusargs"] else 1)' \
		$(BENCH_RANDOM_DIR) $(RTL_FILES) || { echo "bench random: FAIL, design.json lists no RTL or no runs"; exit 1; }
	@total=0; failures=0; failed=""; \
	for seed in $(BENCH_RANDOM_SEEDS); do \
		while read -r plusargs; do \
			name=$$(echo "$$plusargs" | tr -d + | tr ' ' ,); \
			log=$(BENCH_RANDOM_DIR)/seed_$$seed.$$name.log; \
			start=$$(date +%s); \
			timeout $(BENCH_RANDOM_TIMEOUT) $(SIM_RANDOM) $$seed $(BENCH_TOP) $(DESIGN) $(BENCH_RANDOM_DIR)/files.f \
				$$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
			status=$$?; \
			if [ $$status -eq 124 ]; then result="FAIL, timed out"; \
			elif [ $$status -ne 0 ]; then result="FAIL, simulator exit $$status"; \
			elif grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then result="FAIL, no BENCH PASS"; \
			else result=PASS; fi; \
			echo "bench random: seed $$seed $$name $$result ($$(($$(date +%s) - start)) s)"; \
			total=$$((total + 1)); \
			if [ "$$result" != PASS ]; then \
				grep -m 3 -E "ERROR|[Ee]rror|Time:|BENCH FAIL|MISMATCH" $$log | sed 's/^/    /'; \
				failures=$$((failures + 1)); failed="$$failed, seed $$seed $$name"; \
			fi; \
		done < $(BENCH_RANDOM_DIR)/runs.txt; \
	done; \
	if [ $$total -eq 0 ]; then echo "bench random: FAIL, no seed or no run"; exit 1; fi; \
	if [ $$failures -gt 0 ]; then echo "bench random: FAIL, $$failures of $$total runs$$failed"; exit 1; fi; \
	echo "bench random: PASS, $$total runs from seeds $(BENCH_RANDOM_SEEDS)"

# Sign-off of the final layout, then the project's own checks of signoff.mk, then the same for the
# 1.2 GHz grade's layout, the compact outline's, the low-power base's, the deep derivative's and the
# compact deep derivative's; every part always runs. The layout steps of the two ECOs (eco_signoff
# and inhibit_signoff) edit the databases of release 1.0 and release 1.3, which the present sources
# no longer build, so they are not part of it.
signoff: gds views
	@status=0; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	if [ -z "$(SIGNOFF_OWN_CHECKS)" ]; then echo "signoff: signoff.mk lists no own checks"; status=1; \
	else $(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) || status=1; fi; \
	$(MAKE) --no-print-directory grade_signoff || status=1; \
	$(MAKE) --no-print-directory compact_signoff || status=1; \
	$(MAKE) --no-print-directory lowpower_signoff || status=1; \
	$(MAKE) --no-print-directory deep_signoff || status=1; \
	$(MAKE) --no-print-directory deep_compact_signoff || status=1; \
	exit $$status
signoff_run:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff-full

# Picture of the ECO's placed cells, with the cells of its netlist edits in red, drawn by KLayout's
# Python module (PYTHON_EXE is the interpreter that has it)
.PHONY: eco_picture
ECO_NEW_CELLS = $(ECO_DIR)/new_cells.txt
eco_picture:
	$(or $(PYTHON_EXE),python3) scripts/picture_eco.py $(ECO_DIR)/final.def $(ECO_NEW_CELLS) \
		$(ECO_DIR)/$(DESIGN)_$(ECO).png $(CELL_LEFS) $(MACRO_LEFS)

# Sign-off of the ECO's layout under its own configuration, then the own checks on its layout,
# views and patched RTL
ECO_SIGNOFF_DIR = build/signoff-$(ECO)
ECO_CHECK_VARIABLES = FINAL_NETLIST=$(ECO_DIR)/final.v FINAL_DB=$(ECO_DIR)/final.odb FINAL_DEF=$(ECO_DIR)/final.def \
	FINAL_GDS=$(ECO_DIR)/final.gds VIEW_DIR=$(ECO_DIR)/views SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECK_DIR=build/checks-$(ECO) \
	SCAN_DIR=$(ECO_DIR)/scan DESIGN_FILE=$(ECO_DIR)/design.json LOG_DIR=$(ECO_DIR)/logs
.PHONY: eco_views eco_views_commit eco_signoff eco_signoff_run eco_own_checks
eco_views: eco_gds
	$(MAKE) --no-print-directory views $(ECO_CHECK_VARIABLES)
eco_views_commit:
	mkdir -p views/$(ECO)
	cp $(subst $(VIEW_DIR),$(ECO_DIR)/views,$(COMMITTED_VIEWS)) views/$(ECO)/
eco_signoff: eco_sources eco_synth eco_gds eco_views
	@status=0; \
	$(MAKE) --no-print-directory eco_signoff_run || status=1; \
	$(MAKE) --no-print-directory eco_own_checks || status=1; \
	exit $$status
eco_signoff_run:
	signoff run signoff/$(DESIGN)_$(ECO).toml -j $(THREADS) --out $(ECO_SIGNOFF_DIR)
eco_own_checks:
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) $(ECO_CHECK_VARIABLES)

# Whole CI run, in four lanes side by side with half the threads each, balanced by the steps' times
# in a CI run beside other work (run ci_1_7_lanes): the longest lane took 1,733 s of 1,754 s there
# with the steps in three lanes and a fourth for the compact deep derivative alone. The source lane
# runs sign-off's source checks of release 1.0, of the ECO's patched copy and of the inhibit's, and
# the ECO at HOLDOFF 0 against release 1.0. The flow lane runs the inhibit at INHIBIT 0 against
# release 1.3, the flow through placement, equivalence, the early sign-off and the floorplan check,
# the 1.2 GHz grade through placement, equivalence and its early sign-off, and the low-power base
# through the same four steps. The deep lane runs the deep derivative's write-schedule search, its
# source checks, its comparison with release 1.5, its delay line assertions against their planted
# faults, its flow through placement, equivalence, early sign-off and floorplan check, and the bench
# from random starts. The compact lane runs the compact deep derivative's and the compact outline's
# flows through the same four steps, the low-power base's source checks and the low-power base
# against release 1.4. The patched copies, which every lane reads, are made first. Every step runs;
# the run fails if any step failed.
CI_SOURCE_STEPS := bench eco_bench inhibit_bench holdoff_compare
CI_FLOW_STEPS := inhibit_compare place_detail equiv early check_floorplan grade_place_detail grade_equiv grade_early \
	lowpower_place_detail lowpower_equiv lowpower_early lowpower_check_floorplan
CI_DEEP_STEPS := deep_schedule deep_bench deep_compare deep_assertion_faults deep_place_detail deep_equiv deep_early \
	deep_check_floorplan bench_random
CI_DEEP_COMPACT_STEPS := deep_compact_place_detail deep_compact_equiv deep_compact_early deep_compact_check_floorplan \
	compact_place_detail compact_equiv compact_early compact_check_floorplan lowpower_bench lowpower_compare
CI_STEPS := $(CI_SOURCE_STEPS) $(CI_FLOW_STEPS) $(CI_DEEP_STEPS) $(CI_DEEP_COMPACT_STEPS)
CI_LANE_THREADS = $(shell t=$$(( $(THREADS) / 2 )); echo $$(( t > 0 ? t : 1 )))
ci:
	@$(MAKE) --no-print-directory deep_sources > /dev/null || { echo "ci: the patched copies could not be made"; exit 1; }
	@scripts/ci_lanes.sh "$(MAKE) THREADS=$(CI_LANE_THREADS)" build/ci "$(CI_SOURCE_STEPS)" "$(CI_FLOW_STEPS)" \
		"$(CI_DEEP_STEPS)" "$(CI_DEEP_COMPACT_STEPS)"

versions:
	$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

clean_flow:
	rm -rf $(BUILD)/1_synth $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/*.gds $(LOG_DIR) $(REPORT_DIR) $(SCAN_DIR)

# Functional ECOs on the final database of release 1.0. Each ECO applies its patches to a copy of
# the sources, synthesizes the copy for the proof of its netlist, and runs its layout steps on a
# copy of the final database. Its netlist edits follow the patch by hand; sign-off proves them
# against the resynthesized copy.
ECO ?= holdoff
ECO_DIR = build/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SCRIPTS = $(wildcard eco/$(ECO)/*.tcl)
ECO_COPIED := rtl model tb macros design.json
ECO_ENV = BUILD=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs REPORT_DIR=$(ECO_DIR)/reports SCAN_DIR=$(ECO_DIR)/scan \
	START_SCAN_DIR=$(SCAN_DIR)
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
.PHONY: eco_sources eco_synth eco_layout eco_gds eco_bench holdoff_compare

# Patched copy of the sources and its design file
eco_sources: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/* tb/* macros/*) design.json scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/$(ECO) holds no patch"; exit 1; }
	set -e; for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py $(ECO_SRC) $@

# Resynthesis of the patched copy, which sign-off takes as the netlist that the ECO must equal
eco_synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR)/flow RTL_FILES="$(ECO_RTL)"

# Layout steps on a copy of the final database: netlist edits, placement and global routes in one
# session, detailed routes, repair, fill
ECO_STEPS := layout:e3_global_route route:e4_detail_route repair:e5_eco fill:e6_fill
eco_step_db = $(ECO_DIR)/$(lastword $(subst :, ,$(filter $(1):%,$(ECO_STEPS)))).odb
$(ECO_DIR)/start.odb: $(BUILD)/final.odb
	mkdir -p $(ECO_DIR)
	cp $< $@
$(call eco_step_db,layout): $(ECO_DIR)/start.odb $(ECO_DIR)/design.json
$(call eco_step_db,route): $(call eco_step_db,layout)
$(call eco_step_db,repair): $(call eco_step_db,route)
$(call eco_step_db,fill): $(call eco_step_db,repair)
$(foreach step,$(ECO_STEPS),$(call eco_step_db,$(firstword $(subst :, ,$(step))))): $(ECO_SCRIPTS) flow/load.tcl \
		flow/save.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/eco.tcl $(SDC_FILE)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(PNR) -log $(ECO_DIR)/logs/$(notdir $(basename $@)).log \
		eco/$(ECO)/$(firstword $(subst :, ,$(filter %:$(notdir $(basename $@)),$(ECO_STEPS)))).tcl > /dev/null 2>&1 \
		|| { tail -40 $(ECO_DIR)/logs/$(notdir $(basename $@)).log; exit 1; }
	grep -h "^eco\|^stage\|^check" $(ECO_DIR)/logs/$(notdir $(basename $@)).log || true
	@if grep -E "$(CONSTRAINT_FAULTS)" $(ECO_DIR)/logs/$(notdir $(basename $@)).log; then \
		echo "eco: a constraint matches nothing or an endpoint is unconstrained"; rm -f $@; exit 1; fi
eco_layout: $(call eco_step_db,fill)

# Final database, DEF, netlist and GDS of the ECO
eco_gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.def: $(call eco_step_db,fill)
	cp $< $(ECO_DIR)/final.odb
	cp $(basename $<).v $(ECO_DIR)/final.v
	cp $(basename $<).def $@
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	DEF_FILE=$(ECO_DIR)/final.def GDS_FILE=$@ CELL_GDS="$(CELL_GDS)" LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		EMPTY_CELLS="$(MACROS)" klayout -zz -r scripts/merge_gds.py > $(ECO_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	tail -3 $(ECO_DIR)/logs/gds.log

# Changed masks between two GDS files of the block, layer by layer, such as release 1.3's and that of
# its metal-only ECO. KLayout's Python module runs the XOR on at most 4 threads.
MASK_BEFORE ?= $(COMPACT_DIR)/flow/final.gds
MASK_AFTER ?= build/eco/inhibit/final.gds
MASK_REPORT ?= build/masks/masks.csv
.PHONY: masks
masks:
	$(or $(PYTHON_EXE),python3) scripts/mask_compare.py $(MASK_BEFORE) $(MASK_AFTER) $(MASK_REPORT) \
		--layer-table $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --threads 4

# The project's own sign-off scripts
SIGNOFF_OWN_CHECKS ?=
-include signoff.mk

# The 1.2 GHz grade (release 1.2): release 1.1's patched sources laid out afresh at an 833 ps core
# period, with the grade's own constraints, settings and build folder. Every layout target of the
# flow runs for the grade as grade_TARGET.
GRADE := 1200mhz
GRADE_DIR := build/$(GRADE)
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PERIOD_NS := 0.833
GRADE_SDC := constraints/$(GRADE)/func.sdc
GRADE_SHIFT_SDC := constraints/$(GRADE)/shift.sdc
GRADE_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
GRADE_SIGNOFF_DIR := build/signoff-$(GRADE)
GRADE_VARIABLES = BUILD=$(GRADE_DIR)/flow BLOCK_DIR=flow/$(DESIGN)_$(GRADE) SDC_FILE=$(GRADE_SDC) \
	SHIFT_SDC_FILE=$(GRADE_SHIFT_SDC) RTL_FILES="$(ECO_RTL)" VIEW_DIR=$(GRADE_DIR)/views \
	VIEW_COMMIT_DIR=views/$(GRADE) SIGNOFF_CONFIG=$(GRADE_CONFIG) EARLY_DIR=build/signoff-early-$(GRADE) \
	SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) CHECK_DIR=build/checks-$(GRADE) SYNTH_TARGET_SDC=constraints/$(GRADE)/synth.sdc \
	SYNTH_OPTIONS="$(GRADE_SYNTH_OPTIONS)"
GRADE_CHECK_VARIABLES = $(GRADE_VARIABLES) DESIGN_FILE=$(GRADE_DESIGN)
GRADE_TARGETS := synth floorplan power_grid scan place_global scan_chains resize place_detail clock_tree \
	route_global route_detail eco fill final gds views views_commit picture picture_routed congestion congestion_map \
	early equiv \
	check_floorplan clock_arrival clock_levels hold_correlation hold_buffers hold_chains power_groups port_margins \
	unit_margins
.PHONY: grade_sources grade_signoff grade_signoff_run grade_bench $(addprefix grade_,$(GRADE_TARGETS))

# Design file of the grade, from that of the patched copy
grade_sources: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(ECO_DIR)/design.json scripts/grade_design.py
	mkdir -p $(GRADE_DIR)
	python3 scripts/grade_design.py $< clk_core $(GRADE_PERIOD_NS) $(GRADE_SDC) $@

$(addprefix grade_,$(GRADE_TARGETS)): grade_%: grade_sources
	$(MAKE) --no-print-directory $* $(GRADE_VARIABLES)

# Sign-off's source checks of the grade
grade_bench: grade_sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench-$(GRADE)

# Sign-off of the grade's layout under its own configuration, then the own checks on its layout,
# views and sources
grade_signoff: grade_gds grade_views
	@status=0; \
	$(MAKE) --no-print-directory grade_signoff_run || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) $(GRADE_CHECK_VARIABLES) || status=1; \
	exit $$status
grade_signoff_run:
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out $(GRADE_SIGNOFF_DIR)

# The compact outline (release 1.3): release 1.1's patched sources and constraints laid out afresh on
# a die of at most 80 % of release 1.1's, with its own settings, floorplan and build folder. Every
# layout target of the flow runs for the derivative as compact_TARGET.
COMPACT := compact
COMPACT_DIR := build/$(COMPACT)
COMPACT_CONFIG := signoff/$(DESIGN)_$(COMPACT).toml
COMPACT_SIGNOFF_DIR := build/signoff-$(COMPACT)
# Utilization of the compact floorplan database: release 1.1's cells, taps and macros on its core
COMPACT_UTILIZATION_PCT := 65.5
COMPACT_VARIABLES = BUILD=$(COMPACT_DIR)/flow BLOCK_DIR=flow/$(DESIGN)_$(COMPACT) RTL_FILES="$(ECO_RTL)" \
	VIEW_DIR=$(COMPACT_DIR)/views VIEW_COMMIT_DIR=views/$(COMPACT) SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
	EARLY_DIR=build/signoff-early-$(COMPACT) SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR) CHECK_DIR=build/checks-$(COMPACT) \
	START_UTILIZATION_PCT=$(COMPACT_UTILIZATION_PCT)
COMPACT_CHECK_VARIABLES = $(COMPACT_VARIABLES) DESIGN_FILE=$(ECO_DIR)/design.json
COMPACT_TARGETS := $(GRADE_TARGETS)
.PHONY: compact_signoff compact_signoff_run compact_bench $(addprefix compact_,$(COMPACT_TARGETS))

$(addprefix compact_,$(COMPACT_TARGETS)): compact_%: eco_sources
	$(MAKE) --no-print-directory $* $(COMPACT_VARIABLES)

# Sign-off of the derivative's layout under its own configuration, then the own checks on its layout,
# views and sources
compact_signoff: compact_gds compact_views
	@status=0; \
	$(MAKE) --no-print-directory compact_signoff_run || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) $(COMPACT_CHECK_VARIABLES) || status=1; \
	exit $$status
compact_signoff_run:
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --out $(COMPACT_SIGNOFF_DIR)

# The trigger inhibit (release 1.4): a metal-only ECO on the compact outline's final database, in its
# spare cells. Its sources are release 1.1's patched copy with the inhibit's patches on top, and its
# layout steps run on a copy of release 1.3's final database with the compact outline's settings.
INHIBIT := inhibit
INHIBIT_DIR := build/eco/$(INHIBIT)
INHIBIT_CONFIG := signoff/$(DESIGN)_$(INHIBIT).toml
INHIBIT_PATCHES = $(sort $(wildcard eco/holdoff/*.patch)) $(sort $(wildcard eco/$(INHIBIT)/*.patch))
INHIBIT_STEPS := layout:i1_global_route route:i2_detail_route repair:i3_repair fill:i4_final
INHIBIT_VARIABLES = ECO=$(INHIBIT) ECO_PATCHES="$(INHIBIT_PATCHES)" ECO_STEPS="$(INHIBIT_STEPS)" \
	BUILD=$(COMPACT_DIR)/flow BLOCK_DIR=flow/$(DESIGN)_$(COMPACT) RTL_FILES="$(ECO_RTL)" \
	START_UTILIZATION_PCT=$(COMPACT_UTILIZATION_PCT)
.PHONY: inhibit_sources inhibit_synth inhibit_bench inhibit_compare

inhibit_sources: eco_sources
	$(MAKE) --no-print-directory eco_sources $(INHIBIT_VARIABLES)
inhibit_synth: inhibit_sources
	$(MAKE) --no-print-directory eco_synth $(INHIBIT_VARIABLES)

# Sign-off's source checks of the inhibit's patched copy
inhibit_bench: inhibit_sources
	signoff run $(INHIBIT_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff-bench-$(INHIBIT)

# Release 1.4 with INHIBIT at 0 against release 1.3, whose RTL is release 1.1's patched copy, port by
# port and cycle by cycle
inhibit_compare: inhibit_sources
	SIM_ZERO="$(SIM_ZERO)" scripts/inhibit_compare.sh

# Layout steps of the ECO on a copy of release 1.3's final database, its GDS and its views
.PHONY: inhibit_layout inhibit_gds inhibit_views
inhibit_layout: inhibit_sources
	$(MAKE) --no-print-directory eco_layout $(INHIBIT_VARIABLES)
inhibit_gds: inhibit_sources
	$(MAKE) --no-print-directory eco_gds $(INHIBIT_VARIABLES)
inhibit_views: inhibit_sources
	$(MAKE) --no-print-directory eco_views $(INHIBIT_VARIABLES)
inhibit_views_commit:
	$(MAKE) --no-print-directory eco_views_commit $(INHIBIT_VARIABLES)

# Picture of the ECO's layout with the spare cells that it put to use in red
.PHONY: inhibit_picture
inhibit_picture:
	$(MAKE) --no-print-directory eco_picture $(INHIBIT_VARIABLES) ECO_NEW_CELLS=$(INHIBIT_DIR)/used_cells.txt

# Sign-off of the ECO's layout under its own configuration, then the own checks on its layout, views
# and patched RTL, and the changed masks against release 1.3
.PHONY: inhibit_signoff inhibit_signoff_run inhibit_views_commit inhibit_own_checks
inhibit_signoff: inhibit_sources
	@status=0; \
	$(MAKE) --no-print-directory eco_signoff $(INHIBIT_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory masks MASK_BEFORE=$(COMPACT_DIR)/flow/final.gds MASK_AFTER=$(INHIBIT_DIR)/final.gds || status=1; \
	exit $$status
inhibit_signoff_run:
	$(MAKE) --no-print-directory eco_signoff_run $(INHIBIT_VARIABLES)
inhibit_own_checks:
	$(MAKE) --no-print-directory eco_own_checks $(INHIBIT_VARIABLES)

# The low-power base (release 1.5): release 1.4's sources with the low-power patches on top, laid out
# afresh on the compact outline with its own settings and build folder. Every layout target of the
# flow runs for the base as lowpower_TARGET.
LOWPOWER := lowpower
LOWPOWER_DIR := build/$(LOWPOWER)
LOWPOWER_SOURCE_DIR := build/eco/$(LOWPOWER)
LOWPOWER_CONFIG := signoff/$(DESIGN)_$(LOWPOWER).toml
LOWPOWER_SIGNOFF_DIR := build/signoff-$(LOWPOWER)
LOWPOWER_PATCHES = $(INHIBIT_PATCHES) $(sort $(wildcard eco/$(LOWPOWER)/*.patch))
LOWPOWER_SOURCE_VARIABLES = ECO=$(LOWPOWER) ECO_PATCHES="$(LOWPOWER_PATCHES)"
LOWPOWER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_SOURCE_DIR)/design.json"))["files"]))' 2>/dev/null)
# Utilization of the base's floorplan database: the mended sources' cells, taps and macros on the
# compact core
LOWPOWER_UTILIZATION_PCT := 66.3
LOWPOWER_VARIABLES = BUILD=$(LOWPOWER_DIR)/flow BLOCK_DIR=flow/$(DESIGN)_$(LOWPOWER) RTL_FILES="$(LOWPOWER_RTL)" \
	VIEW_DIR=$(LOWPOWER_DIR)/views VIEW_COMMIT_DIR=views/$(LOWPOWER) SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) \
	EARLY_DIR=build/signoff-early-$(LOWPOWER) SIGNOFF_DIR=$(LOWPOWER_SIGNOFF_DIR) CHECK_DIR=build/checks-$(LOWPOWER) \
	START_UTILIZATION_PCT=$(LOWPOWER_UTILIZATION_PCT)
LOWPOWER_CHECK_VARIABLES = $(LOWPOWER_VARIABLES) DESIGN_FILE=$(LOWPOWER_SOURCE_DIR)/design.json
LOWPOWER_TARGETS := $(GRADE_TARGETS)
.PHONY: lowpower_sources lowpower_synth lowpower_bench lowpower_compare lowpower_signoff lowpower_signoff_run \
	$(addprefix lowpower_,$(LOWPOWER_TARGETS))

# Patched copy of release 1.4's sources with the low-power patches on top
lowpower_sources: inhibit_sources
	$(MAKE) --no-print-directory eco_sources $(LOWPOWER_SOURCE_VARIABLES)

$(addprefix lowpower_,$(LOWPOWER_TARGETS)): lowpower_%: lowpower_sources
	$(MAKE) --no-print-directory $* $(LOWPOWER_VARIABLES)

# Sign-off's source checks of the base's patched copy
lowpower_bench: lowpower_sources
	signoff run $(LOWPOWER_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff-bench-$(LOWPOWER)

# Release 1.5 against release 1.4 on release 1.4's bench, port by port and cycle by cycle
lowpower_compare: lowpower_sources
	SIM_ZERO="$(SIM_ZERO)" scripts/lowpower_compare.sh

# Sign-off of the base's layout under its own configuration, then the own checks on its layout,
# views and sources, its own targets and the inhibit cases on the RTL and the final netlist
lowpower_signoff: lowpower_gds lowpower_views
	@status=0; \
	$(MAKE) --no-print-directory lowpower_signoff_run || status=1; \
	$(MAKE) --no-print-directory lowpower_own_checks || status=1; \
	$(MAKE) --no-print-directory lowpower_targets || status=1; \
	$(MAKE) --no-print-directory lowpower_inhibit_cases || status=1; \
	$(MAKE) --no-print-directory lowpower_inhibit_cases_netlist || status=1; \
	exit $$status
lowpower_signoff_run:
	signoff run $(LOWPOWER_CONFIG) -j $(THREADS) --out $(LOWPOWER_SIGNOFF_DIR)
.PHONY: lowpower_own_checks
lowpower_own_checks: lowpower_sources
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) $(LOWPOWER_CHECK_VARIABLES)

# Release 1.5's inhibit cases, those of its extra bench, on its RTL and on its final netlist with the
# kit's cell models. Both start from unknown registers and memories, and scan_en and scan_in stay at 0.
.PHONY: lowpower_inhibit_cases lowpower_inhibit_cases_netlist
LOWPOWER_INHIBIT_CASES = BENCH_TOP=inhibit_cases_tb DESIGN_FILE=$(LOWPOWER_SOURCE_DIR)/design.json \
	SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) scripts/bench_cases.sh
lowpower_inhibit_cases: lowpower_sources
	@$(LOWPOWER_INHIBIT_CASES) rtl build/checks-$(LOWPOWER)/inhibit_cases_rtl
lowpower_inhibit_cases_netlist: FINAL_NETLIST = $(LOWPOWER_DIR)/flow/final.v
lowpower_inhibit_cases_netlist: lowpower_sources
	@$(LOWPOWER_INHIBIT_CASES) $(FINAL_NETLIST) build/checks-$(LOWPOWER)/inhibit_cases_netlist

# The base's own targets on its final layout: hold buffers, the spare clusters' reach and set, and
# the scan chains' neighbour distance and wire. Every script runs; the target fails if any failed.
LOWPOWER_FINAL_DIR ?= $(LOWPOWER_DIR)/flow
LOWPOWER_HOLD_BUFFERS := 600
LOWPOWER_SPARE_REACH_UM := 15
LOWPOWER_SPARE_TYPES ?= inv buf nand nor aoi xor mux and or flop resetflop tie tiehigh
.PHONY: lowpower_targets
lowpower_targets:
	@failed=""; \
	echo "lowpower targets: $(LOWPOWER_FINAL_DIR)"; \
	python3 scripts/hold_buffers.py --max $(LOWPOWER_HOLD_BUFFERS) $(LOWPOWER_FINAL_DIR)/final.v || failed="$$failed hold_buffers"; \
	python3 scripts/spare_reach.py --def $(LOWPOWER_FINAL_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
		--max-um $(LOWPOWER_SPARE_REACH_UM) --types $(LOWPOWER_SPARE_TYPES) || failed="$$failed spare_reach"; \
	python3 scripts/scan_wire.py --def $(LOWPOWER_FINAL_DIR)/final.def --chains $(LOWPOWER_FINAL_DIR)/scan \
		--lef $(CELL_LEFS) $(MACRO_LEFS) || failed="$$failed scan_wire"; \
	if [ -n "$$failed" ]; then echo "lowpower targets: FAIL,$$failed"; exit 1; fi; \
	echo "lowpower targets: PASS, hold buffers, spare reach and scan wire"

# Release 1.5 against release 1.4 in lockstep, on random traffic with resets of each domain, and
# the same with each fault of the list planted in release 1.5
LOCKSTEP_DIR ?= build/checks/$(LOWPOWER)_lockstep
.PHONY: lowpower_lockstep lowpower_lockstep_faults
lowpower_lockstep: lowpower_sources
	SIM_COMPILED="$(SIM_COMPILED)" WORK=$(LOCKSTEP_DIR) scripts/lockstep.sh
lowpower_lockstep_faults: lowpower_sources
	SIM_COMPILED="$(SIM_COMPILED)" WORK=$(LOCKSTEP_DIR)_faults FAULTS=tests/cases/lockstep_faults.txt \
		scripts/lockstep.sh

# The deep derivative (release 1.6): release 1.5's patched sources with the derivative's own units,
# memory model and bench files laid over them, laid out afresh on its own outline with its own settings
# and build folder. Every layout target of the flow runs for the derivative as deep_TARGET.
DEEP := deep
DEEP_DIR := build/$(DEEP)
DEEP_SRC := $(DEEP_DIR)/src
DEEP_CONFIG := signoff/$(DESIGN)_$(DEEP).toml
DEEP_SIGNOFF_DIR := build/signoff-$(DEEP)
DEEP_OWN_FILES = $(wildcard deep/rtl/*.sv deep/macros/*.sv deep/tb/*.sv)
DEEP_PATCHES = $(sort $(wildcard deep/*.patch))
DEEP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DIR)/design.json"))["files"]))' 2>/dev/null)
DEEP_MACROS := fakeram_256x64 fakeram7_64x256
# Utilization of the derivative's floorplan database: its cells, taps and macros on its own core
DEEP_UTILIZATION_PCT := 52
DEEP_VARIABLES = BUILD=$(DEEP_DIR)/flow BLOCK_DIR=flow/$(DESIGN)_$(DEEP) RTL_FILES="$(DEEP_RTL)" MACROS="$(DEEP_MACROS)" \
	SDC_FILE=constraints/$(DEEP)/func.sdc SHIFT_SDC_FILE=constraints/$(DEEP)/shift.sdc \
	VIEW_DIR=$(DEEP_DIR)/views VIEW_COMMIT_DIR=views/$(DEEP) SIGNOFF_CONFIG=$(DEEP_CONFIG) \
	EARLY_DIR=build/signoff-early-$(DEEP) SIGNOFF_DIR=$(DEEP_SIGNOFF_DIR) CHECK_DIR=build/checks-$(DEEP) \
	START_UTILIZATION_PCT=$(DEEP_UTILIZATION_PCT)
DEEP_CHECK_VARIABLES = $(DEEP_VARIABLES) DESIGN_FILE=$(DEEP_DIR)/design.json
DEEP_TARGETS := $(GRADE_TARGETS)
.PHONY: deep_sources deep_copy deep_bench deep_compare deep_cases deep_cases_netlist deep_signoff deep_signoff_run \
	deep_own_checks $(addprefix deep_,$(DEEP_TARGETS))

# Copy of release 1.5's patched sources with the derivative's files and patches on top
deep_sources: lowpower_sources
	$(MAKE) --no-print-directory deep_copy
deep_copy: $(DEEP_DIR)/design.json
$(DEEP_DIR)/design.json: $(LOWPOWER_SOURCE_DIR)/design.json $(DEEP_OWN_FILES) $(DEEP_PATCHES) scripts/eco_design.py
	@test -n "$(wildcard deep/rtl/*.sv)" || { echo "deep: deep/rtl holds no unit"; exit 1; }
	rm -rf $(DEEP_SRC)
	mkdir -p $(DEEP_SRC)
	cp -r $(LOWPOWER_SOURCE_DIR)/src/. $(DEEP_SRC)/
	cp $(wildcard deep/rtl/*.sv) $(DEEP_SRC)/rtl/
	$(if $(wildcard deep/macros/*.sv),cp $(wildcard deep/macros/*.sv) $(DEEP_SRC)/macros/)
	$(if $(wildcard deep/tb/*.sv),cp $(wildcard deep/tb/*.sv) $(DEEP_SRC)/tb/)
	set -e; for patch in $(DEEP_PATCHES); do echo "deep: applying $$patch"; patch -p1 -s -d $(DEEP_SRC) < $$patch; done
	python3 scripts/eco_design.py $(DEEP_SRC) $@

$(addprefix deep_,$(DEEP_TARGETS)): deep_%: deep_sources
	$(MAKE) --no-print-directory $* $(DEEP_VARIABLES)

# Exhaustive search of the derivative's write schedule at its design figures, where every valid row
# holds back the banks of its two rows
.PHONY: deep_schedule
deep_schedule:
	python3 scripts/deep_schedule.py --all-filled

# Sign-off's source checks of the derivative
deep_bench: deep_sources
	signoff run $(DEEP_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench-$(DEEP)

# The derivative against release 1.5 on release 1.5's bench, port by port and cycle by cycle
deep_compare: deep_sources
	SIM_ZERO="$(SIM_ZERO)" scripts/deep_compare.sh

# The derivative's own cases, those of its extra bench, on its RTL and on its final netlist with the
# kit's cell models. Both start from unknown registers and memories. scan_en and scan_in stay at 0 but
# in the shift-mode case, which shifts with moving inputs before its checked run.
DEEP_CASES_DIR := build/checks-$(DEEP)
DEEP_CASES = BENCH_TOP=deep_cases_tb DESIGN_FILE=$(DEEP_DIR)/design.json SIGNOFF_CONFIG=$(DEEP_CONFIG) \
	scripts/bench_cases.sh
deep_cases: deep_sources
	@$(DEEP_CASES) rtl $(DEEP_CASES_DIR)/deep_cases_rtl
deep_cases_netlist: FINAL_NETLIST = $(DEEP_DIR)/flow/final.v
deep_cases_netlist: deep_sources
	@$(DEEP_CASES) $(FINAL_NETLIST) $(DEEP_CASES_DIR)/deep_cases_netlist

# Release 1.5's inhibit cases on the derivative's RTL and final netlist, run as its own cases are
.PHONY: deep_inhibit_cases deep_inhibit_cases_netlist
DEEP_INHIBIT_CASES = BENCH_TOP=inhibit_cases_tb DESIGN_FILE=$(DEEP_DIR)/design.json SIGNOFF_CONFIG=$(DEEP_CONFIG) \
	scripts/bench_cases.sh
deep_inhibit_cases: deep_sources
	@$(DEEP_INHIBIT_CASES) rtl $(DEEP_CASES_DIR)/inhibit_cases_rtl
deep_inhibit_cases_netlist: FINAL_NETLIST = $(DEEP_DIR)/flow/final.v
deep_inhibit_cases_netlist: deep_sources
	@$(DEEP_INHIBIT_CASES) $(FINAL_NETLIST) $(DEEP_CASES_DIR)/inhibit_cases_netlist

# Sign-off of the derivative's layout under its own configuration, then the own checks on its layout,
# views and sources, its own cases and the inhibit cases on the RTL and the final netlist, its own
# targets and the equivalence of its final netlist
deep_signoff: deep_gds deep_views deep_netlist_view
	@status=0; \
	$(MAKE) --no-print-directory deep_signoff_run || status=1; \
	$(MAKE) --no-print-directory deep_own_checks || status=1; \
	$(MAKE) --no-print-directory deep_cases || status=1; \
	$(MAKE) --no-print-directory deep_cases_netlist || status=1; \
	$(MAKE) --no-print-directory deep_inhibit_cases || status=1; \
	$(MAKE) --no-print-directory deep_inhibit_cases_netlist || status=1; \
	$(MAKE) --no-print-directory deep_targets || status=1; \
	$(MAKE) --no-print-directory deep_equiv_final || status=1; \
	exit $$status
deep_signoff_run:
	signoff run $(DEEP_CONFIG) -j $(THREADS) --out $(DEEP_SIGNOFF_DIR)

# The derivative's final netlist as a hand-off view, compressed without a time stamp so that a
# rebuild gives the same bytes, and its copy among the committed views
DEEP_NETLIST_VIEW := $(DEEP_DIR)/views/$(DESIGN).v.gz
.PHONY: deep_netlist_view deep_views_commit_all
deep_netlist_view: $(DEEP_NETLIST_VIEW)
$(DEEP_NETLIST_VIEW): $(DEEP_DIR)/views/$(DESIGN).v
	{ echo "// Generated by make deep_views and make deep_netlist_view from the final database; do not edit"; cat $<; } | gzip -n -9 > $@
deep_views_commit_all: deep_views_commit deep_netlist_view
	cp $(DEEP_NETLIST_VIEW) views/$(DEEP)/
deep_own_checks: deep_sources
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) $(DEEP_CHECK_VARIABLES)

# Equivalence of the derivative's final routed netlist to its RTL, with the memories compared at
# their pins. The proof of run deep_freeze's netlist takes seconds, but a faulty netlist can take 8
# minutes to end without an answer, so the budget is 15 minutes.
DEEP_EQUIV_FINAL_WALL_S := 900
.PHONY: deep_equiv_final
deep_equiv_final: deep_sources
	$(MAKE) --no-print-directory equiv_final $(DEEP_VARIABLES) EQUIV_FINAL_WALL_S=$(DEEP_EQUIV_FINAL_WALL_S)

# The derivative's own targets on its final layout: those of the low-power base, and the depth of the
# scan enable tree, whose three levels the flow plans (flow/trigger_aligner_deep/setup.tcl)
DEEP_SCAN_ENABLE_LEVELS := 3
.PHONY: deep_targets
deep_targets:
	@status=0; \
	$(MAKE) --no-print-directory lowpower_targets LOWPOWER_FINAL_DIR=$(DEEP_DIR)/flow MACROS="$(DEEP_MACROS)" || status=1; \
	python3 scripts/scan_enable_levels.py --max $(DEEP_SCAN_ENABLE_LEVELS) $(DEEP_DIR)/flow/final.v \
		--lef $(CELL_LEFS) $(foreach macro,$(DEEP_MACROS),$(LEF_DIR)/$(macro).lef) || status=1; \
	exit $$status

# Release 1.6 against release 1.5 in lockstep. Manual delays stay within both clamps, tag latencies
# within both ranges by a margin of two rows, because the testbench's sample count may differ from the
# tracker's by up to a row, and random tags lie far outside both.
DEEP_LOCKSTEP_PLUSARGS := +delay_low=33 +delay_high=16376 +latency_low=113 +latency_high=16424 +far_tags
DEEP_LOCKSTEP_DIR ?= build/checks/$(DEEP)_lockstep
.PHONY: deep_lockstep
deep_lockstep: deep_sources
	SIM_COMPILED="$(SIM_COMPILED)" WORK=$(DEEP_LOCKSTEP_DIR) OLDER_DESIGN=$(LOWPOWER_SOURCE_DIR)/design.json \
		NEWER_DESIGN=$(DEEP_DIR)/design.json OLDER_ID=54450007 NEWER_ID=54450008 \
		LOCKSTEP_PLUSARGS="$(DEEP_LOCKSTEP_PLUSARGS)" scripts/lockstep.sh

# The delay line's assertions against the faults of the list, each planted in its own copy of the
# derivative's sources and run on its case of the derivative's own testbench, after the unpatched
# copy passes the same cases. A fault counts only when its assertion fires.
DEEP_ASSERTION_FAULTS := tests/cases/deep_assertion_faults.txt
.PHONY: deep_assertion_faults
deep_assertion_faults: deep_sources
	SIM_ZERO="$(SIM_ZERO)" SOURCE=$(DEEP_SRC) DESIGN_FILE=$(DEEP_DIR)/design.json CONFIG=$(DEEP_CONFIG) \
		FAULTS=$(DEEP_ASSERTION_FAULTS) WORK=build/checks/$(DEEP)_assertion_faults scripts/deep_assertion_faults.sh

# The compact deep derivative (release 1.7): release 1.6's sources, constraints and design file laid
# out afresh on a die of at most 80 % of release 1.6's, with its own settings, floorplan and build
# folder. Every layout target of the flow runs for it as deep_compact_TARGET.
DEEP_COMPACT := deep_compact
DEEP_COMPACT_DIR := build/$(DEEP_COMPACT)
DEEP_COMPACT_CONFIG := signoff/$(DESIGN)_$(DEEP_COMPACT).toml
DEEP_COMPACT_SIGNOFF_DIR := build/signoff-$(DEEP_COMPACT)
DEEP_COMPACT_CHECK_DIR := build/checks-$(DEEP_COMPACT)
# Utilization of the floorplan database: release 1.6's cells, taps and macros on the compact core
DEEP_COMPACT_UTILIZATION_PCT := 65
DEEP_COMPACT_VARIABLES = BUILD=$(DEEP_COMPACT_DIR)/flow BLOCK_DIR=flow/$(DESIGN)_$(DEEP_COMPACT) RTL_FILES="$(DEEP_RTL)" \
	MACROS="$(DEEP_MACROS)" SDC_FILE=constraints/$(DEEP)/func.sdc SHIFT_SDC_FILE=constraints/$(DEEP)/shift.sdc \
	VIEW_DIR=$(DEEP_COMPACT_DIR)/views VIEW_COMMIT_DIR=views/$(DEEP_COMPACT) SIGNOFF_CONFIG=$(DEEP_COMPACT_CONFIG) \
	EARLY_DIR=build/signoff-early-$(DEEP_COMPACT) SIGNOFF_DIR=$(DEEP_COMPACT_SIGNOFF_DIR) CHECK_DIR=$(DEEP_COMPACT_CHECK_DIR) \
	START_UTILIZATION_PCT=$(DEEP_COMPACT_UTILIZATION_PCT)
DEEP_COMPACT_CHECK_VARIABLES = $(DEEP_COMPACT_VARIABLES) DESIGN_FILE=$(DEEP_DIR)/design.json
DEEP_COMPACT_TARGETS := $(GRADE_TARGETS)
.PHONY: deep_compact_signoff deep_compact_signoff_run deep_compact_own_checks deep_compact_cases_netlist \
	deep_compact_netlist_view deep_compact_views_commit_all deep_compact_equiv_final deep_compact_targets \
	$(addprefix deep_compact_,$(DEEP_COMPACT_TARGETS))

$(addprefix deep_compact_,$(DEEP_COMPACT_TARGETS)): deep_compact_%: deep_sources
	$(MAKE) --no-print-directory $* $(DEEP_COMPACT_VARIABLES)

# Release 1.6's own cases and release 1.5's inhibit cases on the compact derivative's final netlist.
# It shares release 1.6's sources and benches, so deep_cases and deep_inhibit_cases are its RTL runs.
.PHONY: deep_compact_inhibit_cases_netlist
deep_compact_cases_netlist deep_compact_inhibit_cases_netlist: FINAL_NETLIST = $(DEEP_COMPACT_DIR)/flow/final.v
deep_compact_cases_netlist: deep_sources
	@BENCH_TOP=deep_cases_tb DESIGN_FILE=$(DEEP_DIR)/design.json SIGNOFF_CONFIG=$(DEEP_COMPACT_CONFIG) \
		scripts/bench_cases.sh $(FINAL_NETLIST) $(DEEP_COMPACT_CHECK_DIR)/deep_cases_netlist
deep_compact_inhibit_cases_netlist: deep_sources
	@BENCH_TOP=inhibit_cases_tb DESIGN_FILE=$(DEEP_DIR)/design.json SIGNOFF_CONFIG=$(DEEP_COMPACT_CONFIG) \
		scripts/bench_cases.sh $(FINAL_NETLIST) $(DEEP_COMPACT_CHECK_DIR)/inhibit_cases_netlist

# Sign-off of the compact derivative's layout under its own configuration, then the own checks on its
# layout, views and sources, release 1.6's own cases and release 1.5's inhibit cases on its final
# netlist, its own targets and the equivalence of its final netlist
deep_compact_signoff: deep_compact_gds deep_compact_views deep_compact_netlist_view
	@status=0; \
	$(MAKE) --no-print-directory deep_compact_signoff_run || status=1; \
	$(MAKE) --no-print-directory deep_compact_own_checks || status=1; \
	$(MAKE) --no-print-directory deep_compact_cases_netlist || status=1; \
	$(MAKE) --no-print-directory deep_compact_inhibit_cases_netlist || status=1; \
	$(MAKE) --no-print-directory deep_compact_targets || status=1; \
	$(MAKE) --no-print-directory deep_compact_equiv_final || status=1; \
	exit $$status
deep_compact_signoff_run:
	signoff run $(DEEP_COMPACT_CONFIG) -j $(THREADS) --out $(DEEP_COMPACT_SIGNOFF_DIR)
deep_compact_own_checks: deep_sources
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) $(DEEP_COMPACT_CHECK_VARIABLES)

# The final netlist as a hand-off view, compressed without a time stamp
DEEP_COMPACT_NETLIST_VIEW := $(DEEP_COMPACT_DIR)/views/$(DESIGN).v.gz
deep_compact_netlist_view: $(DEEP_COMPACT_NETLIST_VIEW)
$(DEEP_COMPACT_NETLIST_VIEW): $(DEEP_COMPACT_DIR)/views/$(DESIGN).v
	{ echo "// Generated by make deep_compact_views and make deep_compact_netlist_view from the final database; do not edit"; \
		cat $<; } | gzip -n -9 > $@
deep_compact_views_commit_all: deep_compact_views_commit deep_compact_netlist_view
	cp $(DEEP_COMPACT_NETLIST_VIEW) views/$(DEEP_COMPACT)/

# Equivalence of the final routed netlist to the RTL, on release 1.6's budget
deep_compact_equiv_final: deep_sources
	$(MAKE) --no-print-directory equiv_final $(DEEP_COMPACT_VARIABLES) EQUIV_FINAL_WALL_S=$(DEEP_EQUIV_FINAL_WALL_S)

# Own targets on the final layout: release 1.6's, on the compact derivative's database
deep_compact_targets:
	@status=0; \
	$(MAKE) --no-print-directory lowpower_targets LOWPOWER_FINAL_DIR=$(DEEP_COMPACT_DIR)/flow MACROS="$(DEEP_MACROS)" \
		|| status=1; \
	python3 scripts/scan_enable_levels.py --max $(DEEP_SCAN_ENABLE_LEVELS) $(DEEP_COMPACT_DIR)/flow/final.v \
		--lef $(CELL_LEFS) $(foreach macro,$(DEEP_MACROS),$(LEF_DIR)/$(macro).lef) || status=1; \
	exit $$status
