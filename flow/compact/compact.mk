# COMPACT DERIVATIVE
COMPACT = $(BUILD)/compact
COMPACT_DESIGN = $(ECO1_DESIGN)
COMPACT_FUNC_SDC = $(FUNC_SDC)
COMPACT_SYNTH_DIR = $(COMPACT)/synth
COMPACT_SYNTH_NETLIST = $(COMPACT_SYNTH_DIR)/ddm_demux.v
COMPACT_RESULTS = $(COMPACT)/results
COMPACT_REPORTS = $(COMPACT)/reports
COMPACT_LOGS = $(COMPACT)/logs
COMPACT_FINAL_DEF = $(COMPACT_RESULTS)/final.def
COMPACT_FINAL_GDS = $(COMPACT_RESULTS)/final.gds
COMPACT_SETTINGS = flow/compact/settings.tcl flow/compact/stage.tcl
COMPACT_COMMON = flow/scripts/load.tcl flow/scripts/vt_budget.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(COMPACT_SETTINGS)
COMPACT_ENV = FLOW_RESULTS=$(COMPACT_RESULTS) FLOW_REPORTS=$(COMPACT_REPORTS) FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) \
	FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC)

# Stage scripts. Every stage runs through flow/compact/stage.tcl, which reads the derivative's settings after
# the release's, so a release script serves unchanged where the derivative does nothing else.
COMPACT_floorplan = flow/scripts/floorplan.tcl
COMPACT_scan_swap = flow/scripts/scan_swap.tcl
COMPACT_place_global = flow/scripts/place_global.tcl
COMPACT_scan_stitch = flow/scripts/scan_stitch.tcl
COMPACT_place_detail = flow/scripts/place_detail.tcl
COMPACT_cts = flow/scripts/cts.tcl
COMPACT_route = flow/scripts/route.tcl
COMPACT_shift_repair = flow/scripts/shift_repair.tcl
COMPACT_route_repair = flow/scripts/route_repair.tcl
COMPACT_route_eco = flow/compact/route_eco.tcl
COMPACT_finish = flow/compact/finish.tcl

define compact-stage
@mkdir -p $(COMPACT_RESULTS) $(COMPACT_REPORTS) $(COMPACT_LOGS)
$(COMPACT_ENV) COMPACT_STAGE=$(COMPACT_$(1)) $(PNR_RUN) flow/compact/stage.tcl > $(COMPACT_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(COMPACT_LOGS)/$(2).log; exit 1; }
endef

.PHONY: compact compact-synth compact-floorplan compact-place compact-cts compact-route compact-gds

compact: compact-gds

# SYNTHESIS
compact-synth: $(COMPACT_SYNTH_NETLIST)

$(COMPACT_SYNTH_NETLIST): $(COMPACT_DESIGN) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(FUNC_SDC)
	@mkdir -p $(COMPACT_SYNTH_DIR) $(COMPACT_LOGS)
	$(SYNTH_RUN) $(COMPACT_SYNTH_DIR) $(FUNC_SDC) $(call design,d["files"],$(COMPACT_DESIGN)) \
		> $(COMPACT_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(COMPACT_LOGS)/1_synth.log; exit 1; }
	-$(PYTHON) scripts/vt_share.py $@ > $(COMPACT_SYNTH_DIR)/vt_share.txt

# LAYOUT STAGES
compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb
compact-place: $(COMPACT_RESULTS)/4_3_placed.odb
compact-cts: $(COMPACT_RESULTS)/5_cts.odb
compact-route: $(COMPACT_RESULTS)/6_3_eco.odb
compact-gds: $(COMPACT_FINAL_GDS)

$(COMPACT_RESULTS)/2_floorplan.odb: $(COMPACT_SYNTH_NETLIST) $(COMPACT_floorplan) $(COMPACT_COMMON)
	$(call compact-stage,floorplan,2_floorplan)

$(COMPACT_RESULTS)/3_scan.odb: $(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_scan_swap) $(COMPACT_COMMON)
	$(call compact-stage,scan_swap,3_scan)

$(COMPACT_RESULTS)/4_1_global.odb: $(COMPACT_RESULTS)/3_scan.odb $(COMPACT_place_global) $(COMPACT_COMMON)
	$(call compact-stage,place_global,4_1_global)

$(COMPACT_RESULTS)/4_2_stitched.odb: $(COMPACT_RESULTS)/4_1_global.odb $(COMPACT_scan_stitch) $(COMPACT_COMMON)
	$(call compact-stage,scan_stitch,4_2_stitched)

$(COMPACT_RESULTS)/4_3_placed.odb: $(COMPACT_RESULTS)/4_2_stitched.odb $(COMPACT_place_detail) $(COMPACT_COMMON)
	$(call compact-stage,place_detail,4_3_placed)

$(COMPACT_RESULTS)/5_cts.odb: $(COMPACT_RESULTS)/4_3_placed.odb $(COMPACT_cts) $(COMPACT_COMMON)
	$(call compact-stage,cts,5_cts)

$(COMPACT_RESULTS)/6_1_route.odb: $(COMPACT_RESULTS)/5_cts.odb $(COMPACT_route) $(COMPACT_COMMON)
	$(call compact-stage,route,6_1_route)

$(COMPACT_RESULTS)/6_2_shift.odb: $(COMPACT_RESULTS)/6_1_route.odb $(COMPACT_shift_repair) $(SHIFT_SDC) $(COMPACT_COMMON)
	$(call compact-stage,shift_repair,6_2_shift)

$(COMPACT_RESULTS)/6_route.odb: $(COMPACT_RESULTS)/6_2_shift.odb $(COMPACT_route_repair) $(COMPACT_COMMON)
	$(call compact-stage,route_repair,6_route)

# The last violations are repaired on the routed database.
$(COMPACT_RESULTS)/6_3_eco.odb: $(COMPACT_RESULTS)/6_route.odb $(COMPACT_route_eco) $(COMPACT_COMMON)
	$(call compact-stage,route_eco,6_3_eco)

$(COMPACT_RESULTS)/final.odb: $(COMPACT_RESULTS)/6_3_eco.odb $(COMPACT_finish) $(COMPACT_COMMON)
	$(call compact-stage,finish,7_finish)

$(COMPACT_FINAL_DEF): $(COMPACT_RESULTS)/final.odb

$(COMPACT_FINAL_GDS): $(COMPACT_RESULTS)/final.odb flow/scripts/gds.py
	GDS_RESULTS=$(COMPACT_RESULTS) $(KLAYOUT) -zz -r flow/scripts/gds.py > $(COMPACT_LOGS)/7_gds.log 2>&1 \
		|| { tail -n 30 $(COMPACT_LOGS)/7_gds.log; exit 1; }

# REPORTS
# The release's report scripts on the derivative's stages: worst paths, congestion at placement, and
# port-register arrivals and hold at FF from the tree on.
.PHONY: compact-place-report compact-cts-report compact-route-report

compact-place-report: $(COMPACT_RESULTS)/4_3_placed.odb
	$(call compact-report,place_report,4_report)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_RESULTS)/4_3_placed.def PICTURE_PNG=$(abspath $(COMPACT_REPORTS))/4_placed.png \
		$(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(COMPACT_LOGS)/4_picture.log 2>&1
	$(PYTHON) scripts/vt_share.py $(COMPACT_RESULTS)/4_3_placed.v

compact-cts-report: $(COMPACT_RESULTS)/5_cts.odb
	REPORT_STAGE=5_cts $(call compact-report,report,5_report)
	$(PYTHON) scripts/vt_share.py $(COMPACT_RESULTS)/5_cts.v

compact-route-report: $(COMPACT_RESULTS)/6_3_eco.odb
	REPORT_STAGE=6_3_eco $(call compact-report,report,6_report)
	$(PYTHON) scripts/vt_share.py $(COMPACT_RESULTS)/6_3_eco.v

define compact-report
$(COMPACT_ENV) COMPACT_STAGE=flow/scripts/$(1).tcl $(PNR_RUN) flow/compact/stage.tcl > $(COMPACT_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(COMPACT_LOGS)/$(2).log; exit 1; }
endef

# NETLIST AND EQUIVALENCE
# The derivative's final netlist, without physical cells, is proved against the patched RTL.
COMPACT_NETLIST = $(COMPACT)/netlist/final.v

$(COMPACT_NETLIST): $(COMPACT_FINAL_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(COMPACT_FINAL_DEF) NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

.PHONY: compact-equiv

compact-equiv: EQUIV_NETLIST = $(COMPACT_NETLIST)
compact-equiv: EQUIV_DIR = $(COMPACT)/equiv
compact-equiv: EQUIV_RTL = $(ECO1_RTL)
compact-equiv: EQUIV_HINTS = $(COMPACT_SYNTH_DIR)/stages

compact-equiv: $(COMPACT_NETLIST) $(COMPACT_SYNTH_NETLIST)
	$(equiv-recipe)

# FLOORPLAN AND SCAN TARGETS
# The release's check, held to the derivative's outline and utilization by its settings, and the derivative's
# own pin check: the die within 90,000 um2 and the control pins of the three south interfaces within the
# centre column's span. The bad input is release 1.1's layout, which the derivative's figures must fail.
.PHONY: compact-check-floorplan compact-check-floorplan-bad

define compact-floorplan-check
CHECK_NETLIST=$(2) FLOORPLAN_DEF=$(1) CHECK_SETTINGS=flow/compact/settings.tcl \
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl; \
first=$$?; \
FLOORPLAN_DEF=$(1) $(OPENROAD) -no_init -no_splash -exit flow/compact/check_pins.tcl; \
second=$$?; \
test $$first -eq 0 -a $$second -eq 0
endef

compact-check-floorplan: $(COMPACT_FINAL_DEF) $(COMPACT_SYNTH_NETLIST)
	@$(call compact-floorplan-check,$(COMPACT_FINAL_DEF),$(COMPACT_SYNTH_NETLIST))

compact-check-floorplan-bad: $(ECO1_FINAL_DEF) $(COMPACT_SYNTH_NETLIST)
	@if ( $(call compact-floorplan-check,$(ECO1_FINAL_DEF),$(COMPACT_SYNTH_NETLIST)) ) > $(COMPACT)/check_floorplan_bad.log 2>&1; then \
		cat $(COMPACT)/check_floorplan_bad.log; \
		echo "compact floorplan check, bad input: FAIL, release 1.1's layout passed the derivative's targets"; \
		exit 1; \
	fi; \
	grep '^FAIL' $(COMPACT)/check_floorplan_bad.log; \
	echo "compact floorplan check, bad input: release 1.1's layout failed the derivative's targets, as it must"

# OWN CHECKS ON THE DERIVATIVE
.PHONY: compact-xprop compact-slvt-share compact-scan-shift compact-insertion compact-own-checks

compact-xprop: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory xprop BUILD=$(COMPACT) SIM_SOURCES="$(MACRO_MODELS) $(ECO1_RTL)"

compact-slvt-share: $(COMPACT_NETLIST)
	$(PYTHON) scripts/vt_share.py $(COMPACT_NETLIST)

compact-scan-shift: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_STAGE=compact SCAN_SHIFT_NETLIST=$(COMPACT_NETLIST)

# The core_clk arrivals at the registers and at each group of port registers, late at SS and early at FF:
# the mean, the earliest and the latest, so the spread is the skew. The derivative has its own place in its
# chip, so no bound applies; the sessions must end cleanly and give every group.
COMPACT_INSERTION = $(COMPACT)/insertion

compact-insertion: $(COMPACT_FINAL_DEF) flow/scripts/clock_insertion.tcl
	$(call insertion-measure,$(COMPACT_INSERTION),compact $(COMPACT_FINAL_DEF) $(FUNC_SDC))
	@for corner in SS FF; do \
		file=$(COMPACT_INSERTION)/compact-$$corner.txt; \
		test $$(grep -c '^group ' $$file) -eq 7 || { echo "compact-insertion: $$file lacks a group"; exit 1; }; \
		awk '/^corner/ { corner = $$2 " " $$3 } /^group/ { printf "%s %-20s %5d flops, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps\n", \
			corner, $$2, $$3, $$4, $$5, $$6, $$6 - $$5 }' $$file; \
	done

COMPACT_OWN_CHECKS = compact-xprop compact-check-floorplan compact-slvt-share compact-scan-shift compact-equiv \
	compact-handoff-readback compact-insertion

compact-own-checks:
	@failed=""; \
	for check in $(COMPACT_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(COMPACT_OWN_CHECKS)"

# FLOW GATE AND EARLY SIGN-OFF
# The release's gate on the derivative's routed layout, under the derivative's pending rows, and the early
# sign-off on its placed layout.
.PHONY: compact-gate compact-early

compact-gate: $(COMPACT_RESULTS)/6_3_eco.odb
	@$(MAKE) --no-print-directory flow-gate GATE_STAGE=route GATE_DEF=$(COMPACT_RESULTS)/6_3_eco.def \
		GATE_DRC=$(COMPACT_RESULTS)/6_3_eco_drc.rpt GATE_OUT=$(COMPACT)/gate GATE_NAME=ddm_demux_compact

compact-early: $(COMPACT_RESULTS)/4_3_placed.odb $(COMPACT_DESIGN)
	signoff run signoff/ddm_demux_compact.toml --early $(COMPACT_RESULTS)/4_3_placed.def --out $(COMPACT)/signoff/early -j $(EARLY_JOBS)

# PIN TABLE
# The derivative's pins, from its final layout, for the integration notes: the cube fabric of the chip is
# pinned to this table.
.PHONY: compact-pin-table

compact-pin-table: $(COMPACT_FINAL_DEF) scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(COMPACT_FINAL_DEF) --out doc/compact_pins.rst

# PICTURE
.PHONY: compact-picture

compact-picture: $(COMPACT_FINAL_DEF) flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_FINAL_DEF) PICTURE_PNG=$(abspath runs/compact_1.png) PICTURE_DENSITY=false \
		PICTURE_RESOLUTION=0.6 $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(COMPACT_LOGS)/picture.log 2>&1

# FIRST GLOBAL ROUTE
# The congestion of the router's first pass on the placed layout, by layer and by floorplan region.
.PHONY: compact-first-route

compact-first-route: $(COMPACT_RESULTS)/4_3_placed.odb flow/compact/first_route.tcl scripts/congestion_regions.py
	$(call compact-report,../compact/first_route,4_first_route)
	$(PYTHON) scripts/congestion_regions.py $(COMPACT_REPORTS)/4_placed/first_route.rpt $(COMPACT_LOGS)/4_first_route.log \
		$(COMPACT_RESULTS)/4_3_placed.def

# GATHER
# The grade's gather report on the derivative's routed layout: each bank's SRAM and select leads against the
# lane registers, the worst setup into the lanes at SS and hold from the selects at FF.
.PHONY: compact-gather-report

compact-gather-report: compact-route-report
	@for corner in SS FF; do \
		rm -f $(COMPACT_REPORTS)/6_3_eco/gather_$$corner.txt; \
		REPORT_STAGE=6_3_eco REPORT_CORNER=$$corner $(COMPACT_ENV) COMPACT_STAGE=flow/g1600/gather_report.tcl \
			$(PNR_RUN) flow/compact/stage.tcl > $(COMPACT_LOGS)/6_gather_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
		cat $(COMPACT_REPORTS)/6_3_eco/gather_$$corner.txt || exit 1; \
	done

# SOUTH BAND
# Routed wire by layer in the south band and over the south half of banks 6 and 7.
.PHONY: compact-layer-use

compact-layer-use: $(COMPACT_RESULTS)/6_3_eco.odb flow/compact/layer_use.tcl
	$(call compact-report,../compact/layer_use,6_layer_use)
	@grep -A6 -E '^(south band|banks 6 and 7)' $(COMPACT_LOGS)/6_layer_use.log
