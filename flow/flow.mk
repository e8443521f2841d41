# LAYOUT FLOW
FLOW_DIR ?= build/flow
FLOW_STAGES = synth floorplan place cts route
FLOW_FINAL = gds
PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD ?= openroad

SYNTH_DIR = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ddm_demux.v
FLOW_RESULTS = $(FLOW_DIR)/results
FLOW_REPORTS = $(FLOW_DIR)/reports
FLOW_LOGS = $(FLOW_DIR)/logs

FLOW_SETTINGS = flow/settings.tcl
FUNC_SDC = flow/constraints/func.sdc
SHIFT_SDC = flow/constraints/shift.sdc
FLOW_COMMON = flow/scripts/load.tcl flow/scripts/vt_budget.tcl $(FLOW_SETTINGS) $(FUNC_SDC)
FLOW_ENV = FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) \
	FLOW_SHIFT_SDC=$(SHIFT_SDC)

# STAGE OUTPUTS
NETLIST_synth = $(SYNTH_NETLIST)
NETLIST_floorplan = $(SYNTH_NETLIST)
NETLIST_place = $(FLOW_RESULTS)/4_3_placed.v
DEF_floorplan = $(FLOW_RESULTS)/2_floorplan.def
DEF_place = $(FLOW_RESULTS)/4_3_placed.def
NETLIST_cts = $(FLOW_RESULTS)/5_cts.v
DEF_cts = $(FLOW_RESULTS)/5_cts.def
NETLIST_route = $(FLOW_RESULTS)/6_route.v
DEF_route = $(FLOW_RESULTS)/6_route.def
ROUTE_DRC_REPORT = $(FLOW_RESULTS)/6_route_drc.rpt
NETLIST_final = $(FLOW_RESULTS)/final.v
FINAL_DEF = $(FLOW_RESULTS)/final.def
FINAL_GDS = $(FLOW_RESULTS)/final.gds

# Runs one stage script and shows the end of its log if it fails.
define pnr-stage
$(FLOW_ENV) $(PNR_RUN) flow/scripts/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan place place-report cts cts-report route route-report gds handoff

$(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(SYNTH_DIR):
	mkdir -p $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(FUNC_SDC) | $(SYNTH_DIR) $(FLOW_LOGS)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	-$(PYTHON) scripts/vt_share.py $@ > $(SYNTH_DIR)/vt_share.txt

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) flow/scripts/floorplan.tcl $(FLOW_COMMON) | $(FLOW_RESULTS) $(FLOW_LOGS)
	$(call pnr-stage,floorplan,2_floorplan)

# PLACEMENT
place: $(FLOW_RESULTS)/4_3_placed.odb

$(FLOW_RESULTS)/3_scan.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scripts/scan_swap.tcl $(FLOW_COMMON)
	$(call pnr-stage,scan_swap,3_scan)

$(FLOW_RESULTS)/4_1_global.odb: $(FLOW_RESULTS)/3_scan.odb flow/scripts/place_global.tcl $(FLOW_COMMON)
	$(call pnr-stage,place_global,4_1_global)

$(FLOW_RESULTS)/4_2_stitched.odb: $(FLOW_RESULTS)/4_1_global.odb flow/scripts/scan_stitch.tcl $(FLOW_COMMON)
	$(call pnr-stage,scan_stitch,4_2_stitched)

$(FLOW_RESULTS)/4_3_placed.odb: $(FLOW_RESULTS)/4_2_stitched.odb flow/scripts/place_detail.tcl $(FLOW_COMMON)
	$(call pnr-stage,place_detail,4_3_placed)

# PLACED REPORTS
# Worst paths and the global route's congestion at the slow corner, and a picture of the placement.
place-report: $(FLOW_RESULTS)/4_3_placed.odb | $(FLOW_REPORTS) $(FLOW_LOGS)
	$(call pnr-stage,place_report,4_report)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DEF_place) PICTURE_PNG=$(abspath $(FLOW_REPORTS))/4_placed.png \
		$(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(FLOW_LOGS)/4_picture.log 2>&1
	$(PYTHON) scripts/vt_share.py $(NETLIST_place) | tee $(FLOW_REPORTS)/4_placed/vt_share.txt

# CLOCK TREE
cts: $(FLOW_RESULTS)/5_cts.odb

$(FLOW_RESULTS)/5_cts.odb: $(FLOW_RESULTS)/4_3_placed.odb flow/scripts/cts.tcl $(FLOW_COMMON)
	$(call pnr-stage,cts,5_cts)

# Clock arrivals by group of port registers, worst paths and hold at FF.
cts-report: $(FLOW_RESULTS)/5_cts.odb | $(FLOW_REPORTS) $(FLOW_LOGS)
	REPORT_STAGE=5_cts $(call pnr-stage,report,5_report)
	$(PYTHON) scripts/vt_share.py $(NETLIST_cts) | tee $(FLOW_REPORTS)/5_cts/vt_share.txt

# ROUTING
route: $(FLOW_RESULTS)/6_route.odb

$(FLOW_RESULTS)/6_1_route.odb: $(FLOW_RESULTS)/5_cts.odb flow/scripts/route.tcl $(FLOW_COMMON)
	$(call pnr-stage,route,6_1_route)

# Hold in shift mode first, then the functional repair on extracted wires.
$(FLOW_RESULTS)/6_2_shift.odb: $(FLOW_RESULTS)/6_1_route.odb flow/scripts/shift_repair.tcl $(SHIFT_SDC) $(FLOW_COMMON)
	$(call pnr-stage,shift_repair,6_2_shift)

$(FLOW_RESULTS)/6_route.odb: $(FLOW_RESULTS)/6_2_shift.odb flow/scripts/route_repair.tcl $(FLOW_COMMON)
	$(call pnr-stage,route_repair,6_route)

# The same reports on extracted wires.
route-report: $(FLOW_RESULTS)/6_route.odb | $(FLOW_REPORTS) $(FLOW_LOGS)
	REPORT_STAGE=6_route $(call pnr-stage,report,6_report)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DEF_route) PICTURE_PNG=$(abspath $(FLOW_REPORTS))/6_routed.png \
		$(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(FLOW_LOGS)/6_picture.log 2>&1
	$(PYTHON) scripts/vt_share.py $(NETLIST_route) | tee $(FLOW_REPORTS)/6_route/vt_share.txt

# FILL AND GDS
# Fill goes in after routing. The layout merge runs in the open layout viewer, from the list of platform
# files that the finish stage writes.
KLAYOUT ?= klayout

gds: $(FINAL_GDS)

$(FLOW_RESULTS)/final.odb: $(FLOW_RESULTS)/6_route.odb flow/scripts/finish.tcl $(FLOW_COMMON)
	$(call pnr-stage,finish,7_finish)

$(FINAL_DEF): $(FLOW_RESULTS)/final.odb

$(FINAL_GDS): $(FLOW_RESULTS)/final.odb flow/scripts/gds.py
	GDS_RESULTS=$(FLOW_RESULTS) $(KLAYOUT) -zz -r flow/scripts/gds.py > $(FLOW_LOGS)/7_gds.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/7_gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner's timing model is written in a session with that corner alone, because with several corners
# loaded every model takes the slow clock to output. The slow session also writes the abstract and netlists.
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_MODEL_SDC = $(FLOW_RESULTS)/handoff_model.sdc
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_MODEL_SDC)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/ddm_demux, .gds .lef .v _pg.v _SS.spef _FF.spef _SS.lib _TT.lib _FF.lib \
	_func.sdc _shift.sdc)
HANDOFF_INPUTS = $(FLOW_RESULTS)/final.odb flow/scripts/handoff.tcl $(HANDOFF_MODEL_SDC) $(FLOW_COMMON)
HANDOFF_ARRIVALS = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLOW_RESULTS)/handoff_arrival_$(mode)_$(corner).txt))
.SECONDARY: $(HANDOFF_ARRIVALS)

# The supply straps on M9 and the signal pins on M5 are left clear of the obstructions by the widest
# spacing of each layer in the technology LEF.
ABSTRACT_CLEARANCE = --clear M5=0.072 --clear M9=1.0

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && for view in $(notdir $(HANDOFF_VIEWS)); do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done && stat -c '%-24n %12s' $(notdir $(HANDOFF_VIEWS)) > manifest.txt && cat manifest.txt

$(HANDOFF_DIR):
	mkdir -p $@

$(HANDOFF_DIR)/ddm_demux.gds: $(FINAL_GDS) | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/ddm_demux.lef: $(FLOW_RESULTS)/handoff_abstract.lef scripts/abstract_lef.py
	$(PYTHON) scripts/abstract_lef.py $< $@ $(ABSTRACT_CLEARANCE)

# Hand-off constraints stand alone: the port budgets become plain numbers from the clock arrivals at SS and FF.
$(FLOW_RESULTS)/handoff_arrival_%_SS.txt: $(HANDOFF_DIR)/ddm_demux_SS.spef flow/scripts/handoff_arrival.tcl flow/constraints/%.sdc
	HANDOFF_MODE=$* HANDOFF_CORNER=SS $(HANDOFF_ENV) $(call pnr-stage,handoff_arrival,8_arrival_$*_SS)

$(FLOW_RESULTS)/handoff_arrival_%_FF.txt: $(HANDOFF_DIR)/ddm_demux_FF.spef flow/scripts/handoff_arrival.tcl flow/constraints/%.sdc
	HANDOFF_MODE=$* HANDOFF_CORNER=FF $(HANDOFF_ENV) $(call pnr-stage,handoff_arrival,8_arrival_$*_FF)

$(HANDOFF_DIR)/ddm_demux_%.sdc: flow/constraints/%.sdc $(FLOW_RESULTS)/handoff_arrival_%_SS.txt $(FLOW_RESULTS)/handoff_arrival_%_FF.txt \
		scripts/handoff_sdc.py | $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_sdc.py $< $(word 2,$^) $(word 3,$^) $@

# The timing models leave out the input drivers, which the model would count into every arc, and the
# block's OCV derates, which the chip applies itself. The SRAM's derate stays, since it stands in for the
# corners that its typical-only view lacks.
$(HANDOFF_MODEL_SDC): $(FUNC_SDC) | $(FLOW_RESULTS)
	sed -E '/^set_driving_cell/d; /^set_timing_derate -(early|late) [0-9.]+$$/d' $< > $@

$(addprefix $(HANDOFF_DIR)/ddm_demux, _SS.lib _SS.spef .v _pg.v) $(FLOW_RESULTS)/handoff_abstract.lef &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_CORNER=SS $(HANDOFF_ENV) $(call pnr-stage,handoff,8_handoff_SS)

$(HANDOFF_DIR)/ddm_demux_TT.lib: $(HANDOFF_INPUTS) | $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_CORNER=TT $(HANDOFF_ENV) $(call pnr-stage,handoff,8_handoff_TT)

$(addprefix $(HANDOFF_DIR)/ddm_demux, _FF.lib _FF.spef) &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_CORNER=FF $(HANDOFF_ENV) $(call pnr-stage,handoff,8_handoff_FF)

# HAND-OFF READ-BACK
# Each view is read again in a session of its own. The abstract must leave every pin shape reachable, and
# each hand-off SDC must read without a warning or an error with the hand-off netlist and SPEF.
READBACK_DIR ?= $(HANDOFF_DIR)
READBACK_LEF ?= $(READBACK_DIR)/ddm_demux.lef
READBACK_OUT = $(FLOW_DIR)/readback

.PHONY: handoff-readback handoff-readback-bad

handoff-readback: $(HANDOFF_VIEWS)
	@mkdir -p $(READBACK_OUT); status=0; \
	READBACK_LEF=$(READBACK_LEF) $(PNR_RUN) flow/scripts/readback_lef.tcl > $(READBACK_OUT)/lef.log 2>&1 || status=1; \
	grep '^readback' $(READBACK_OUT)/lef.log || { tail -n 20 $(READBACK_OUT)/lef.log; status=1; }; \
	for mode in func shift; do for corner in SS FF; do \
		log=$(READBACK_OUT)/$$mode-$$corner.log; \
		READBACK_DIR=$(READBACK_DIR) READBACK_MODE=$$mode READBACK_CORNER=$$corner \
			$(PNR_RUN) flow/scripts/readback_sdc.tcl > $$log 2>&1 || status=1; \
		sed -n '/^readback: sdc begin/,/^readback: sdc end/p' $$log | grep -Ei 'warning|error' && status=1; \
		grep -q '^readback: sdc end' $$log || { echo "readback: $$mode $$corner: the SDC was not read to its end"; status=1; }; \
		grep -E '^readback|^worst slack|nconstrained' $$log || { tail -n 20 $$log; status=1; }; \
	done; done; \
	exit $$status

# The same read-back on two bad inputs, each of which must fail: the abstract as written, with its
# obstructions over every pin, and a hand-off SDC that names a port the block does not have.
handoff-readback-bad: $(HANDOFF_VIEWS)
	@rm -rf $(READBACK_OUT)-bad && mkdir -p $(READBACK_OUT)-bad && cp $(HANDOFF_DIR)/* $(READBACK_OUT)-bad/
	@sed -i 's/get_ports cand_ready/get_ports cand_redy/' $(READBACK_OUT)-bad/ddm_demux_func.sdc
	@$(MAKE) --no-print-directory handoff-readback READBACK_LEF=$(FLOW_RESULTS)/handoff_abstract.lef READBACK_DIR=$(READBACK_OUT)-bad \
		READBACK_OUT=$(READBACK_OUT)-bad > $(READBACK_OUT)-bad/make.log 2>&1; status=$$?; \
	grep -E '^readback: lef|cand_redy' $(READBACK_OUT)-bad/make.log | head -n 5; \
	if [ $$status -ne 0 ] && grep -Eq ', [1-9][0-9]* unreachable' $(READBACK_OUT)-bad/lef.log && grep -qi 'cand_redy' $(READBACK_OUT)-bad/func-SS.log; then \
		echo "handoff-readback-bad: both bad inputs failed, as they must"; \
	else \
		echo "handoff-readback-bad: a bad input passed"; exit 1; \
	fi

# OWN CHECKS
# The floorplan check reads the DEF named by FLOORPLAN_DEF, and the synthesized netlist for the starting
# utilization. It exits 1 on any failed item and on any error of its own.
CHECK_FLOORPLAN_RUN ?= CHECK_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

# README PICTURE
# doc/layout.png is committed; this rule redraws it from the final layout.
doc/layout.png: $(FINAL_DEF) flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_DENSITY=false PICTURE_RESOLUTION=0.6 \
		$(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(FLOW_LOGS)/doc_picture.log 2>&1
