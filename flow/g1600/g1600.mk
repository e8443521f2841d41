# SPEED GRADE 1600
G1600 = $(BUILD)/g1600
G1600_PERIOD_NS = 0.625
G1600_FUNC_SDC = flow/constraints/func_1600.sdc
G1600_DESIGN = $(G1600)/design.json
G1600_SYNTH_DIR = $(G1600)/synth
G1600_SYNTH_NETLIST = $(G1600_SYNTH_DIR)/ddm_demux.v
G1600_RESULTS = $(G1600)/results
G1600_REPORTS = $(G1600)/reports
G1600_LOGS = $(G1600)/logs
G1600_FINAL_DEF = $(G1600_RESULTS)/final.def
G1600_FINAL_GDS = $(G1600_RESULTS)/final.gds
G1600_SETTINGS = flow/g1600/settings.tcl
G1600_COMMON = flow/scripts/load.tcl flow/scripts/vt_budget.tcl $(FLOW_SETTINGS) $(G1600_FUNC_SDC)
G1600_ENV = FLOW_RESULTS=$(G1600_RESULTS) FLOW_REPORTS=$(G1600_REPORTS) FLOW_NETLIST=$(G1600_SYNTH_NETLIST) \
	FLOW_SDC=$(G1600_FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC)

# Stage scripts. A stage that the grade does differently has its own script in flow/g1600, which reads
# the grade's settings after the release's.
G1600_floorplan = flow/scripts/floorplan.tcl
G1600_scan_swap = flow/scripts/scan_swap.tcl
G1600_place_global = flow/scripts/place_global.tcl
G1600_scan_stitch = flow/scripts/scan_stitch.tcl
G1600_place_detail = flow/scripts/place_detail.tcl
G1600_cts = flow/scripts/cts.tcl
G1600_route = flow/scripts/route.tcl
G1600_shift_repair = flow/scripts/shift_repair.tcl
G1600_route_repair = flow/scripts/route_repair.tcl
G1600_route_eco = flow/g1600/route_eco.tcl
G1600_finish = flow/g1600/finish.tcl

g1600-script = $(1) $(if $(filter flow/g1600/%,$(1)),$(G1600_SETTINGS))

define g1600-stage
@mkdir -p $(G1600_RESULTS) $(G1600_REPORTS) $(G1600_LOGS)
$(G1600_ENV) $(PNR_RUN) $(G1600_$(1)) > $(G1600_LOGS)/$(2).log 2>&1 || { tail -n 30 $(G1600_LOGS)/$(2).log; exit 1; }
endef

.PHONY: g1600 g1600-design g1600-synth g1600-floorplan g1600-place g1600-cts g1600-route g1600-gds

g1600: g1600-gds

# DESIGN DESCRIPTION
g1600-design: $(G1600_DESIGN)

$(G1600_DESIGN): $(ECO1_DESIGN) scripts/grade_design.py
	@mkdir -p $(G1600)
	$(PYTHON) scripts/grade_design.py $(ECO1_DESIGN) --clock core_clk --period-ns $(G1600_PERIOD_NS) \
		--sdc $(G1600_FUNC_SDC) --out $@

# BENCH
# The patched bench in the simulator at the grade's period, so that its 40 ns resets are tried at 625 ps.
.PHONY: g1600-bench

g1600-bench: CORE_PERIOD_NS = $(G1600_PERIOD_NS)

g1600-bench: $(G1600_DESIGN)
	$(call bench-recipe,$(G1600_DESIGN),$(MACRO_MODELS) $(ECO1_RTL) $(ECO1_BENCH_FILES),$(G1600)/bench)

# SYNTHESIS
g1600-synth: $(G1600_SYNTH_NETLIST)

$(G1600_SYNTH_NETLIST): $(G1600_DESIGN) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(G1600_FUNC_SDC)
	@mkdir -p $(G1600_SYNTH_DIR) $(G1600_LOGS)
	$(SYNTH_RUN) $(G1600_SYNTH_DIR) $(G1600_FUNC_SDC) $(call design,d["files"],$(G1600_DESIGN)) \
		> $(G1600_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(G1600_LOGS)/1_synth.log; exit 1; }
	-$(PYTHON) scripts/vt_share.py $@ > $(G1600_SYNTH_DIR)/vt_share.txt

# LAYOUT STAGES
g1600-floorplan: $(G1600_RESULTS)/2_floorplan.odb
g1600-place: $(G1600_RESULTS)/4_3_placed.odb
g1600-cts: $(G1600_RESULTS)/5_cts.odb
g1600-route: $(G1600_RESULTS)/6_3_eco.odb
g1600-gds: $(G1600_FINAL_GDS)

$(G1600_RESULTS)/2_floorplan.odb: $(G1600_SYNTH_NETLIST) $(call g1600-script,$(G1600_floorplan)) $(G1600_COMMON)
	$(call g1600-stage,floorplan,2_floorplan)

$(G1600_RESULTS)/3_scan.odb: $(G1600_RESULTS)/2_floorplan.odb $(call g1600-script,$(G1600_scan_swap)) $(G1600_COMMON)
	$(call g1600-stage,scan_swap,3_scan)

$(G1600_RESULTS)/4_1_global.odb: $(G1600_RESULTS)/3_scan.odb $(call g1600-script,$(G1600_place_global)) $(G1600_COMMON)
	$(call g1600-stage,place_global,4_1_global)

$(G1600_RESULTS)/4_2_stitched.odb: $(G1600_RESULTS)/4_1_global.odb $(call g1600-script,$(G1600_scan_stitch)) $(G1600_COMMON)
	$(call g1600-stage,scan_stitch,4_2_stitched)

$(G1600_RESULTS)/4_3_placed.odb: $(G1600_RESULTS)/4_2_stitched.odb $(call g1600-script,$(G1600_place_detail)) $(G1600_COMMON)
	$(call g1600-stage,place_detail,4_3_placed)

$(G1600_RESULTS)/5_cts.odb: $(G1600_RESULTS)/4_3_placed.odb $(call g1600-script,$(G1600_cts)) $(G1600_COMMON)
	$(call g1600-stage,cts,5_cts)

$(G1600_RESULTS)/6_1_route.odb: $(G1600_RESULTS)/5_cts.odb $(call g1600-script,$(G1600_route)) $(G1600_COMMON)
	$(call g1600-stage,route,6_1_route)

$(G1600_RESULTS)/6_2_shift.odb: $(G1600_RESULTS)/6_1_route.odb $(call g1600-script,$(G1600_shift_repair)) $(SHIFT_SDC) $(G1600_COMMON)
	$(call g1600-stage,shift_repair,6_2_shift)

$(G1600_RESULTS)/6_route.odb: $(G1600_RESULTS)/6_2_shift.odb $(call g1600-script,$(G1600_route_repair)) $(G1600_COMMON)
	$(call g1600-stage,route_repair,6_route)

# The last violations are repaired on the routed database.
$(G1600_RESULTS)/6_3_eco.odb: $(G1600_RESULTS)/6_route.odb $(call g1600-script,$(G1600_route_eco)) $(G1600_COMMON)
	$(call g1600-stage,route_eco,6_3_eco)

$(G1600_RESULTS)/final.odb: $(G1600_RESULTS)/6_3_eco.odb $(call g1600-script,$(G1600_finish)) $(G1600_COMMON)
	$(call g1600-stage,finish,7_finish)

$(G1600_FINAL_DEF): $(G1600_RESULTS)/final.odb

$(G1600_FINAL_GDS): $(G1600_RESULTS)/final.odb flow/scripts/gds.py
	GDS_RESULTS=$(G1600_RESULTS) $(KLAYOUT) -zz -r flow/scripts/gds.py > $(G1600_LOGS)/7_gds.log 2>&1 \
		|| { tail -n 30 $(G1600_LOGS)/7_gds.log; exit 1; }

# REPORTS
# The release's report scripts on the grade's stages: worst paths, congestion at placement, and
# port-register arrivals and hold at FF from the tree on.
.PHONY: g1600-place-report g1600-cts-report g1600-route-report

g1600-place-report: $(G1600_RESULTS)/4_3_placed.odb
	$(G1600_ENV) $(PNR_RUN) flow/scripts/place_report.tcl > $(G1600_LOGS)/4_report.log 2>&1 \
		|| { tail -n 30 $(G1600_LOGS)/4_report.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $(G1600_RESULTS)/4_3_placed.v

g1600-cts-report: $(G1600_RESULTS)/5_cts.odb
	REPORT_STAGE=5_cts $(G1600_ENV) $(PNR_RUN) flow/scripts/report.tcl > $(G1600_LOGS)/5_report.log 2>&1 \
		|| { tail -n 30 $(G1600_LOGS)/5_report.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $(G1600_RESULTS)/5_cts.v

g1600-route-report: $(G1600_RESULTS)/6_3_eco.odb
	REPORT_STAGE=6_3_eco $(G1600_ENV) $(PNR_RUN) flow/scripts/report.tcl > $(G1600_LOGS)/6_report.log 2>&1 \
		|| { tail -n 30 $(G1600_LOGS)/6_report.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $(G1600_RESULTS)/6_3_eco.v

# GATHER
# Each bank's SRAM and select leads against the lane registers, the worst setup into the lanes at SS, and
# hold from the selects at FF, into the energy unit among others. It reads the wires that the routed report
# extracted.
.PHONY: g1600-gather-report

g1600-gather-report: g1600-route-report
	@for corner in SS FF; do \
		rm -f $(G1600_REPORTS)/6_3_eco/gather_$$corner.txt; \
		REPORT_STAGE=6_3_eco REPORT_CORNER=$$corner $(G1600_ENV) $(PNR_RUN) flow/g1600/gather_report.tcl \
			> $(G1600_LOGS)/6_gather_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
		cat $(G1600_REPORTS)/6_3_eco/gather_$$corner.txt || exit 1; \
	done

# NETLIST AND EQUIVALENCE
# The grade's final netlist, without physical cells, is proved against the patched RTL.
G1600_NETLIST = $(G1600)/netlist/final.v

$(G1600_NETLIST): $(G1600_FINAL_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(G1600_FINAL_DEF) NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

.PHONY: g1600-equiv

g1600-equiv: EQUIV_NETLIST = $(G1600_NETLIST)
g1600-equiv: EQUIV_DIR = $(G1600)/equiv
g1600-equiv: EQUIV_RTL = $(ECO1_RTL)
g1600-equiv: EQUIV_HINTS = $(G1600_SYNTH_DIR)/stages

g1600-equiv: $(G1600_NETLIST) $(G1600_SYNTH_NETLIST)
	$(equiv-recipe)

# OWN CHECKS ON THE GRADE
# The release's checks on the grade's layout and netlist and on the patched RTL, and the clock insertion
# delay against release 1.1's.
G1600_OWN_CHECKS = g1600-xprop g1600-check-floorplan g1600-slvt-share g1600-scan-shift g1600-equiv \
	g1600-handoff-readback g1600-insertion

.PHONY: g1600-xprop g1600-check-floorplan g1600-slvt-share g1600-scan-shift g1600-own-checks

g1600-xprop: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory xprop BUILD=$(G1600) SIM_SOURCES="$(MACRO_MODELS) $(ECO1_RTL)"

g1600-check-floorplan: $(G1600_FINAL_DEF) $(G1600_SYNTH_NETLIST)
	CHECK_NETLIST=$(G1600_SYNTH_NETLIST) FLOORPLAN_DEF=$(G1600_FINAL_DEF) \
		$(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

g1600-slvt-share: $(G1600_NETLIST)
	$(PYTHON) scripts/vt_share.py $(G1600_NETLIST)

g1600-scan-shift: $(G1600_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_STAGE=g1600 SCAN_SHIFT_NETLIST=$(G1600_NETLIST)

g1600-own-checks:
	@failed=""; \
	for check in $(G1600_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(G1600_OWN_CHECKS)"

# FLOW GATE AND EARLY SIGN-OFF
# The release's gate on the grade's routed layout, under the grade's constraints, and the early sign-off
# on its placed layout.
.PHONY: g1600-gate g1600-early

g1600-gate: $(G1600_RESULTS)/6_3_eco.odb
	@$(MAKE) --no-print-directory flow-gate GATE_STAGE=route GATE_DEF=$(G1600_RESULTS)/6_3_eco.def \
		GATE_DRC=$(G1600_RESULTS)/6_3_eco_drc.rpt GATE_OUT=$(G1600)/gate GATE_SDC_func=$(G1600_FUNC_SDC) GATE_NAME=ddm_demux_1600

g1600-early: $(G1600_RESULTS)/4_3_placed.odb $(G1600_DESIGN)
	signoff run signoff/ddm_demux_1600.toml --early $(G1600_RESULTS)/4_3_placed.def --out $(G1600)/signoff/early -j $(EARLY_JOBS)

# PICTURE
# The picture of the grade's layout in its run record and the README.
.PHONY: g1600-picture

g1600-picture: $(G1600_FINAL_DEF) flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G1600_FINAL_DEF) PICTURE_PNG=$(abspath runs/g1600_1.png) PICTURE_DENSITY=false \
		PICTURE_RESOLUTION=0.6 $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(G1600_LOGS)/picture.log 2>&1
