# ECO 3: THE CUBE STREAM HELD AT A FIRST BEAT WITHOUT A FREE HALF
ECO3 = $(BUILD)/eco3
ECO3_SRC = $(ECO3)/src
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_DESIGN = $(ECO3_SRC)/design.json
ECO3_RTL = $(call design,d["files"],$(ECO3_DESIGN))
ECO3_BENCH_FILES = $(call design,d["bench"]["files"],$(ECO3_DESIGN))
ECO3_LOGS = $(ECO3)/logs

.PHONY: eco3-source eco3-model-test eco3-bench

# PATCHED COPY
# The patches apply after those of ECO 1 and ECO 2, to a fresh copy of the frozen sources.
eco3-source: $(ECO3_DESIGN)

$(ECO3_DESIGN): $(ECO3_PATCHES) $(ECO1_FROZEN) scripts/eco_source.py
	$(PYTHON) scripts/eco_source.py --out $(ECO3_SRC) $(ECO3_PATCHES)

eco3-model-test: $(ECO3_DESIGN)
	@cd $(ECO3_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

eco3-bench: $(ECO3_DESIGN)
	$(call bench-recipe,$(ECO3_DESIGN),$(MACRO_MODELS) $(ECO3_RTL) $(ECO3_BENCH_FILES),$(ECO3)/bench)

# CONSTRAINTS
# Release 1.6 is timed with the SRAM's corner derates on top of the release's modes, and its func mode
# bounds the new losses bit's status copy, which the release's exception does not name.
ECO3_CONSTRAINTS = $(ECO3)/constraints
ECO3_FUNC_SDC = $(ECO3_CONSTRAINTS)/func.sdc
ECO3_SHIFT_SDC = $(ECO3_CONSTRAINTS)/shift.sdc
ECO3_SRAM_SDC = flow/constraints/sram_corners.sdc

$(ECO3_FUNC_SDC): $(FUNC_SDC) flow/constraints/func_eco3.sdc $(ECO3_SRAM_SDC)
	@mkdir -p $(dir $@)
	cat $^ > $@

$(ECO3_SHIFT_SDC): $(SHIFT_SDC) $(ECO3_SRAM_SDC)
	@mkdir -p $(dir $@)
	cat $^ > $@

# The SRAM derates must be at least as wide as the kit's spread between corners gives. The bad input is the
# release's func mode, whose 10% is narrower.
.PHONY: sram-derate sram-derate-bad

sram-derate: $(ECO3_SRAM_SDC) scripts/sram_derate.py
	$(PYTHON) scripts/sram_derate.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --check $(ECO3_SRAM_SDC)

sram-derate-bad: $(FUNC_SDC) scripts/sram_derate.py
	@$(PYTHON) scripts/sram_derate.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --check $(FUNC_SDC) \
		> $(BUILD)/sram_derate_bad.txt; status=$$?; \
	tail -n 1 $(BUILD)/sram_derate_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^sram-derate: FAIL .*late 1.1 is below' $(BUILD)/sram_derate_bad.txt; then \
		echo "sram-derate bad input: the release's 10% failed, as it must"; \
	else \
		echo "sram-derate bad input: FAIL, the check ended with status $$status instead of failing"; exit 1; \
	fi

# SYNTHESIS
ECO3_SYNTH_DIR = $(ECO3)/synth
ECO3_SYNTH_NETLIST = $(ECO3_SYNTH_DIR)/ddm_demux.v

.PHONY: eco3-synth

eco3-synth: $(ECO3_SYNTH_NETLIST)

$(ECO3_SYNTH_NETLIST): $(ECO3_DESIGN) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(ECO3_FUNC_SDC)
	@mkdir -p $(ECO3_SYNTH_DIR) $(ECO3_LOGS)
	$(SYNTH_RUN) $(ECO3_SYNTH_DIR) $(ECO3_FUNC_SDC) $(ECO3_RTL) \
		> $(ECO3_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(ECO3_LOGS)/1_synth.log; exit 1; }
	-$(PYTHON) scripts/vt_share.py $@ > $(ECO3_SYNTH_DIR)/vt_share.txt

# LAYOUT
# Release 1.6 is laid out afresh in release 1.3's die by the spare-cell base's flow: the derivative's stages
# up to global placement in $(ECO3)/base, then the base's stages from the spare clusters on.
ECO3_BASE = $(ECO3)/base
ECO3_RESULTS = $(ECO3)/results
ECO3_REPORTS = $(ECO3)/reports
ECO3_FINAL_DEF = $(ECO3_RESULTS)/final.def
ECO3_FINAL_GDS = $(ECO3_RESULTS)/final.gds
ECO3_SETTINGS = flow/eco3/settings.tcl flow/eco3/stage.tcl $(SPARES_SETTINGS)
ECO3_COMMON = flow/scripts/load.tcl flow/scripts/vt_budget.tcl $(FLOW_SETTINGS) $(ECO3_FUNC_SDC) $(ECO3_SHIFT_SDC) \
	$(ECO3_SETTINGS)
ECO3_BASE_ENV = FLOW_RESULTS=$(ECO3_BASE) FLOW_REPORTS=$(ECO3_BASE)/reports FLOW_NETLIST=$(ECO3_SYNTH_NETLIST) \
	FLOW_SDC=$(ECO3_FUNC_SDC) FLOW_SHIFT_SDC=$(ECO3_SHIFT_SDC)
ECO3_ENV = FLOW_RESULTS=$(ECO3_RESULTS) FLOW_REPORTS=$(ECO3_REPORTS) FLOW_NETLIST=$(ECO3_SYNTH_NETLIST) \
	FLOW_SDC=$(ECO3_FUNC_SDC) FLOW_SHIFT_SDC=$(ECO3_SHIFT_SDC)

define eco3-base-stage
@mkdir -p $(ECO3_BASE) $(ECO3_LOGS)
$(ECO3_BASE_ENV) COMPACT_STAGE=$(COMPACT_$(1)) $(PNR_RUN) flow/compact/stage.tcl > $(ECO3_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(ECO3_LOGS)/$(2).log; exit 1; }
endef

# The base's stage scripts, except the tree, which adds the lane registers' delay.
ECO3_cts = flow/eco3/cts.tcl

define eco3-stage
@mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
$(ECO3_ENV) ECO3_STAGE=$(or $(ECO3_$(1)),$(SPARES_$(1))) $(PNR_RUN) flow/eco3/stage.tcl > $(ECO3_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(ECO3_LOGS)/$(2).log; exit 1; }
endef

define eco3-report
$(ECO3_ENV) ECO3_STAGE=$(1) $(PNR_RUN) flow/eco3/stage.tcl > $(ECO3_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(ECO3_LOGS)/$(2).log; exit 1; }
endef

.PHONY: eco3 eco3-place eco3-cts eco3-route eco3-gds

eco3: $(ECO3_FINAL_GDS) $(ECO3_SYNTH_NETLIST)

eco3-place: $(ECO3_RESULTS)/4_3_placed.odb
eco3-cts: $(ECO3_RESULTS)/5_cts.odb
eco3-route: $(ECO3_RESULTS)/6_3_eco.odb
eco3-gds: $(ECO3_FINAL_GDS)

$(ECO3_BASE)/2_floorplan.odb: $(ECO3_SYNTH_NETLIST) $(COMPACT_floorplan) $(ECO3_COMMON) $(COMPACT_SETTINGS)
	$(call eco3-base-stage,floorplan,2_floorplan)

$(ECO3_BASE)/3_scan.odb: $(ECO3_BASE)/2_floorplan.odb $(COMPACT_scan_swap) $(ECO3_COMMON)
	$(call eco3-base-stage,scan_swap,3_scan)

$(ECO3_BASE)/4_1_global.odb: $(ECO3_BASE)/3_scan.odb $(COMPACT_place_global) $(ECO3_COMMON)
	$(call eco3-base-stage,place_global,4_1_global)

$(ECO3_RESULTS)/4_0_global.odb: $(ECO3_BASE)/4_1_global.odb
	@mkdir -p $(ECO3_RESULTS)
	cp $< $@

$(ECO3_RESULTS)/4_1_global.odb: $(ECO3_RESULTS)/4_0_global.odb $(SPARES_spares) $(ECO3_COMMON)
	$(call eco3-stage,spares,4_1_spares)

$(ECO3_RESULTS)/4_2_stitched.odb: $(ECO3_RESULTS)/4_1_global.odb $(SPARES_scan_stitch) $(ECO3_COMMON)
	$(call eco3-stage,scan_stitch,4_2_stitched)

$(ECO3_RESULTS)/4_3_placed.odb: $(ECO3_RESULTS)/4_2_stitched.odb $(SPARES_place_detail) $(ECO3_COMMON)
	$(call eco3-stage,place_detail,4_3_placed)

$(ECO3_RESULTS)/5_cts.odb: $(ECO3_RESULTS)/4_3_placed.odb $(ECO3_cts) $(SPARES_cts) flow/scripts/cts.tcl $(ECO3_COMMON)
	$(call eco3-stage,cts,5_cts)

$(ECO3_RESULTS)/6_1_route.odb: $(ECO3_RESULTS)/5_cts.odb $(SPARES_route) $(ECO3_COMMON)
	$(call eco3-stage,route,6_1_route)

$(ECO3_RESULTS)/6_2_shift.odb: $(ECO3_RESULTS)/6_1_route.odb $(SPARES_shift_repair) $(ECO3_COMMON)
	$(call eco3-stage,shift_repair,6_2_shift)

$(ECO3_RESULTS)/6_route.odb: $(ECO3_RESULTS)/6_2_shift.odb $(SPARES_route_repair) $(ECO3_COMMON)
	$(call eco3-stage,route_repair,6_route)

# The last violations are repaired on the routed database.
$(ECO3_RESULTS)/6_3_eco.odb: $(ECO3_RESULTS)/6_route.odb $(SPARES_route_eco) $(ECO3_COMMON)
	$(call eco3-stage,route_eco,6_3_eco)

$(ECO3_RESULTS)/final.odb: $(ECO3_RESULTS)/6_3_eco.odb $(SPARES_finish) $(ECO3_COMMON)
	$(call eco3-stage,finish,7_finish)

$(ECO3_FINAL_DEF): $(ECO3_RESULTS)/final.odb

$(ECO3_FINAL_GDS): $(ECO3_RESULTS)/final.odb flow/scripts/gds.py
	GDS_RESULTS=$(ECO3_RESULTS) $(KLAYOUT) -zz -r flow/scripts/gds.py > $(ECO3_LOGS)/7_gds.log 2>&1 \
		|| { tail -n 30 $(ECO3_LOGS)/7_gds.log; exit 1; }

# REPORTS
.PHONY: eco3-place-report eco3-cts-report eco3-route-report eco3-gather-report

eco3-place-report: $(ECO3_RESULTS)/4_3_placed.odb
	$(call eco3-report,flow/scripts/place_report.tcl,4_report)
	$(PYTHON) scripts/vt_share.py $(ECO3_RESULTS)/4_3_placed.v

eco3-cts-report: $(ECO3_RESULTS)/5_cts.odb
	REPORT_STAGE=5_cts $(call eco3-report,flow/scripts/report.tcl,5_report)

eco3-route-report: $(ECO3_RESULTS)/6_3_eco.odb
	REPORT_STAGE=6_3_eco $(call eco3-report,flow/scripts/report.tcl,6_report)
	$(PYTHON) scripts/vt_share.py $(ECO3_RESULTS)/6_3_eco.v

# Each bank's SRAM and select leads against the lane registers, the worst setup into the lanes at SS and hold
# from the selects at FF, on the routed layout. The SRAM figures rest on its derates and are estimates.
ECO3_GATHER_STAGE ?= 6_3_eco

# The flow's report extracts a routed stage and writes its SPEF beside it.
$(ECO3_RESULTS)/6_3_eco.spef: $(ECO3_RESULTS)/6_3_eco.odb flow/scripts/report.tcl
	REPORT_STAGE=6_3_eco $(call eco3-report,flow/scripts/report.tcl,6_report)

eco3-gather-report: $(ECO3_RESULTS)/$(ECO3_GATHER_STAGE).spef
	@for corner in SS FF; do \
		rm -f $(ECO3_REPORTS)/$(ECO3_GATHER_STAGE)/gather_$$corner.txt; \
		REPORT_STAGE=$(ECO3_GATHER_STAGE) REPORT_CORNER=$$corner $(ECO3_ENV) ECO3_STAGE=flow/g1600/gather_report.tcl \
			$(PNR_RUN) flow/eco3/stage.tcl > $(ECO3_LOGS)/gather_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF; do \
		cat $(ECO3_REPORTS)/$(ECO3_GATHER_STAGE)/gather_$$corner.txt || exit 1; \
	done

# PICTURE
# The README's picture: release 1.6's final layout without the power grid and fill.
.PHONY: eco3-picture

eco3-picture: $(ECO3_FINAL_DEF) flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_FINAL_DEF) PICTURE_PNG=$(abspath doc/layout.png) PICTURE_DENSITY=false \
		PICTURE_RESOLUTION=0.5 $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(ECO3_LOGS)/picture.log 2>&1 \
		|| { tail -n 20 $(ECO3_LOGS)/picture.log; exit 1; }
