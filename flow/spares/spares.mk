# SPARE-CELL BASE
SPARES = $(BUILD)/spares
SPARES_RESULTS = $(SPARES)/results
SPARES_REPORTS = $(SPARES)/reports
SPARES_LOGS = $(SPARES)/logs
SPARES_FINAL_DEF = $(SPARES_RESULTS)/final.def
SPARES_FINAL_GDS = $(SPARES_RESULTS)/final.gds
SPARES_FUNC_SDC = $(FUNC_SDC)
SPARES_SETTINGS = flow/spares/settings.tcl flow/spares/stage.tcl flow/compact/settings.tcl
SPARES_COMMON = flow/scripts/load.tcl flow/scripts/vt_budget.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(SPARES_SETTINGS)
SPARES_ENV = FLOW_RESULTS=$(SPARES_RESULTS) FLOW_REPORTS=$(SPARES_REPORTS) FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) \
	FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC)

# The base starts from release 1.3's global placement, since its netlist, die, macros and pins are those of
# release 1.3. Every later stage is its own, through flow/spares/stage.tcl.
SPARES_spares = flow/spares/spares.tcl
SPARES_scan_stitch = flow/scripts/scan_stitch.tcl
SPARES_place_detail = flow/scripts/place_detail.tcl
SPARES_cts = flow/spares/cts.tcl
SPARES_route = flow/scripts/route.tcl
SPARES_shift_repair = flow/scripts/shift_repair.tcl
SPARES_route_repair = flow/scripts/route_repair.tcl
SPARES_route_eco = flow/compact/route_eco.tcl
SPARES_finish = flow/compact/finish.tcl

define spares-stage
@mkdir -p $(SPARES_RESULTS) $(SPARES_REPORTS) $(SPARES_LOGS)
$(SPARES_ENV) SPARES_STAGE=$(SPARES_$(1)) $(PNR_RUN) flow/spares/stage.tcl > $(SPARES_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(SPARES_LOGS)/$(2).log; exit 1; }
endef

define spares-report
$(SPARES_ENV) SPARES_STAGE=$(1) $(PNR_RUN) flow/spares/stage.tcl > $(SPARES_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(SPARES_LOGS)/$(2).log; exit 1; }
endef

.PHONY: spares spares-place spares-cts spares-route spares-gds

spares: spares-gds $(SPARES)/synth/ddm_demux.v

# LAYOUT STAGES
spares-place: $(SPARES_RESULTS)/4_3_placed.odb
spares-cts: $(SPARES_RESULTS)/5_cts.odb
spares-route: $(SPARES_RESULTS)/6_3_eco.odb
spares-gds: $(SPARES_FINAL_GDS)

$(SPARES_RESULTS)/4_0_global.odb: $(COMPACT_RESULTS)/4_1_global.odb
	@mkdir -p $(SPARES_RESULTS)
	cp $< $@

$(SPARES_RESULTS)/4_1_global.odb: $(SPARES_RESULTS)/4_0_global.odb $(SPARES_spares) $(SPARES_COMMON)
	$(call spares-stage,spares,4_1_spares)

$(SPARES_RESULTS)/4_2_stitched.odb: $(SPARES_RESULTS)/4_1_global.odb $(SPARES_scan_stitch) $(SPARES_COMMON)
	$(call spares-stage,scan_stitch,4_2_stitched)

$(SPARES_RESULTS)/4_3_placed.odb: $(SPARES_RESULTS)/4_2_stitched.odb $(SPARES_place_detail) $(SPARES_COMMON)
	$(call spares-stage,place_detail,4_3_placed)

$(SPARES_RESULTS)/5_cts.odb: $(SPARES_RESULTS)/4_3_placed.odb $(SPARES_cts) flow/scripts/cts.tcl $(SPARES_COMMON)
	$(call spares-stage,cts,5_cts)

$(SPARES_RESULTS)/6_1_route.odb: $(SPARES_RESULTS)/5_cts.odb $(SPARES_route) $(SPARES_COMMON)
	$(call spares-stage,route,6_1_route)

$(SPARES_RESULTS)/6_2_shift.odb: $(SPARES_RESULTS)/6_1_route.odb $(SPARES_shift_repair) $(SHIFT_SDC) $(SPARES_COMMON)
	$(call spares-stage,shift_repair,6_2_shift)

$(SPARES_RESULTS)/6_route.odb: $(SPARES_RESULTS)/6_2_shift.odb $(SPARES_route_repair) $(SPARES_COMMON)
	$(call spares-stage,route_repair,6_route)

# The last violations are repaired on the routed database.
$(SPARES_RESULTS)/6_3_eco.odb: $(SPARES_RESULTS)/6_route.odb $(SPARES_route_eco) $(SPARES_COMMON)
	$(call spares-stage,route_eco,6_3_eco)

$(SPARES_RESULTS)/final.odb: $(SPARES_RESULTS)/6_3_eco.odb $(SPARES_finish) $(SPARES_COMMON)
	$(call spares-stage,finish,7_finish)

$(SPARES_FINAL_DEF): $(SPARES_RESULTS)/final.odb

$(SPARES_FINAL_GDS): $(SPARES_RESULTS)/final.odb flow/scripts/gds.py
	GDS_RESULTS=$(SPARES_RESULTS) $(KLAYOUT) -zz -r flow/scripts/gds.py > $(SPARES_LOGS)/7_gds.log 2>&1 \
		|| { tail -n 30 $(SPARES_LOGS)/7_gds.log; exit 1; }

# REPORTS
.PHONY: spares-place-report spares-cts-report spares-route-report spares-first-route

spares-place-report: $(SPARES_RESULTS)/4_3_placed.odb
	$(call spares-report,flow/scripts/place_report.tcl,4_report)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARES_RESULTS)/4_3_placed.def PICTURE_PNG=$(abspath $(SPARES_REPORTS))/4_placed.png \
		$(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(SPARES_LOGS)/4_picture.log 2>&1
	$(PYTHON) scripts/vt_share.py $(SPARES_RESULTS)/4_3_placed.v

spares-cts-report: $(SPARES_RESULTS)/5_cts.odb
	REPORT_STAGE=5_cts $(call spares-report,flow/scripts/report.tcl,5_report)
	$(PYTHON) scripts/vt_share.py $(SPARES_RESULTS)/5_cts.v

spares-route-report: $(SPARES_RESULTS)/6_3_eco.odb
	REPORT_STAGE=6_3_eco $(call spares-report,flow/scripts/report.tcl,6_report)
	$(PYTHON) scripts/vt_share.py $(SPARES_RESULTS)/6_3_eco.v

spares-first-route: $(SPARES_RESULTS)/4_3_placed.odb flow/compact/first_route.tcl scripts/congestion_regions.py
	$(call spares-report,flow/compact/first_route.tcl,4_first_route)
	$(PYTHON) scripts/congestion_regions.py $(SPARES_REPORTS)/4_placed/first_route.rpt $(SPARES_LOGS)/4_first_route.log \
		$(SPARES_RESULTS)/4_3_placed.def

# SYNTHESIZED NETLIST
# The base has release 1.3's netlist, copied beside its layout for sign-off.
SPARES_SYNTH_NETLIST = $(SPARES)/synth/ddm_demux.v

$(SPARES_SYNTH_NETLIST): $(COMPACT_SYNTH_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

# FLOW GATE AND EARLY SIGN-OFF
.PHONY: spares-gate spares-early

spares-gate: $(SPARES_RESULTS)/6_3_eco.odb
	@$(MAKE) --no-print-directory flow-gate GATE_STAGE=route GATE_DEF=$(SPARES_RESULTS)/6_3_eco.def \
		GATE_DRC=$(SPARES_RESULTS)/6_3_eco_drc.rpt GATE_OUT=$(SPARES)/gate GATE_NAME=ddm_demux_spares

spares-early: $(SPARES_RESULTS)/4_3_placed.odb $(SPARES_SYNTH_NETLIST) $(COMPACT_DESIGN)
	signoff run signoff/ddm_demux_spares.toml --early $(SPARES_RESULTS)/4_3_placed.def --out $(SPARES)/signoff/early -j $(EARLY_JOBS)

# DROP-IN FOR RELEASE 1.3
# The chip's tree is balanced to release 1.3's arrivals, so the mean core_clk arrival at every register and
# at the port registers, late at SS and early at FF, must stay within SPARES_INSERTION_LIMIT ps of release
# 1.3's. The bad input is release 1.1's layout, whose tree is about 22 ps earlier at SS.
SPARES_INSERTION = $(SPARES)/insertion
SPARES_INSERTION_LIMIT = 10
SPARES_INSERTION_BAD = $(SPARES_INSERTION)/bad

.PHONY: spares-insertion spares-insertion-bad

spares-insertion: $(COMPACT_FINAL_DEF) $(SPARES_FINAL_DEF) flow/scripts/clock_insertion.tcl scripts/spares_insertion.py
	$(call insertion-measure,$(SPARES_INSERTION),release_1.3 $(COMPACT_FINAL_DEF) $(FUNC_SDC) spares $(SPARES_FINAL_DEF) $(FUNC_SDC))
	@$(PYTHON) scripts/spares_insertion.py --limit $(SPARES_INSERTION_LIMIT) \
		--reference "release 1.3" $(SPARES_INSERTION)/release_1.3-SS.txt $(SPARES_INSERTION)/release_1.3-FF.txt \
		--layout "release 1.4" $(SPARES_INSERTION)/spares-SS.txt $(SPARES_INSERTION)/spares-FF.txt \
		> $(SPARES_INSERTION)/comparison.txt; \
	status=$$?; \
	cat $(SPARES_INSERTION)/comparison.txt; \
	exit $$status

spares-insertion-bad: $(COMPACT_FINAL_DEF) $(ECO1_FINAL_DEF) flow/scripts/clock_insertion.tcl scripts/spares_insertion.py
	$(call insertion-measure,$(SPARES_INSERTION_BAD),release_1.3 $(COMPACT_FINAL_DEF) $(FUNC_SDC) release_1.1 $(ECO1_FINAL_DEF) $(FUNC_SDC))
	@$(PYTHON) scripts/spares_insertion.py --limit $(SPARES_INSERTION_LIMIT) \
		--reference "release 1.3" $(SPARES_INSERTION_BAD)/release_1.3-SS.txt $(SPARES_INSERTION_BAD)/release_1.3-FF.txt \
		--layout "release 1.1" $(SPARES_INSERTION_BAD)/release_1.1-SS.txt $(SPARES_INSERTION_BAD)/release_1.1-FF.txt \
		> $(SPARES_INSERTION_BAD)/comparison.txt; \
	status=$$?; \
	cat $(SPARES_INSERTION_BAD)/comparison.txt; \
	if [ $$status -eq 1 ] && grep -q '^insertion SS, every register: .* over the limit' $(SPARES_INSERTION_BAD)/comparison.txt; then \
		echo "insertion bad input: the check failed on release 1.1's earlier tree, as it must"; \
	else \
		echo "insertion bad input: FAIL, the check ended with status $$status instead of failing on the mean"; \
		exit 1; \
	fi

# NETLIST AND EQUIVALENCE
# The base's final netlist, without physical cells, is proved against the patched RTL.
SPARES_NETLIST = $(SPARES)/netlist/final.v

$(SPARES_NETLIST): $(SPARES_FINAL_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(SPARES_FINAL_DEF) NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

.PHONY: spares-equiv

spares-equiv: EQUIV_NETLIST = $(SPARES_NETLIST)
spares-equiv: EQUIV_DIR = $(SPARES)/equiv
spares-equiv: EQUIV_RTL = $(ECO1_RTL)
spares-equiv: EQUIV_HINTS = $(COMPACT_SYNTH_DIR)/stages

spares-equiv: $(SPARES_NETLIST) $(COMPACT_SYNTH_NETLIST)
	$(equiv-recipe)

# FLOORPLAN AND SCAN TARGETS
# Release 1.3's check and its pin check on the base's layout: the same die, pins and targets.
.PHONY: spares-check-floorplan

spares-check-floorplan: $(SPARES_FINAL_DEF) $(COMPACT_SYNTH_NETLIST)
	@$(call compact-floorplan-check,$(SPARES_FINAL_DEF),$(COMPACT_SYNTH_NETLIST))

# OWN CHECKS ON THE BASE
.PHONY: spares-xprop spares-slvt-share spares-scan-shift spares-own-checks

spares-xprop: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory xprop BUILD=$(SPARES) SIM_SOURCES="$(MACRO_MODELS) $(ECO1_RTL)"

spares-slvt-share: $(SPARES_NETLIST)
	$(PYTHON) scripts/vt_share.py $(SPARES_NETLIST)

spares-scan-shift: $(SPARES_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_STAGE=spares SCAN_SHIFT_NETLIST=$(SPARES_NETLIST)

SPARES_OWN_CHECKS = spares-xprop spares-check-floorplan spares-slvt-share spares-scan-shift spares-equiv \
	spares-handoff-readback spares-insertion spares-check spares-drop

spares-own-checks:
	@failed=""; \
	for check in $(SPARES_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(SPARES_OWN_CHECKS)"

# PIN TABLE AND PICTURE
# The base's pin table, from its final layout, must equal release 1.3's.
.PHONY: spares-pin-table spares-picture

spares-pin-table: $(SPARES_FINAL_DEF) scripts/pin_table.py doc/compact_pins.rst
	@mkdir -p $(SPARES)/pins
	$(PYTHON) scripts/pin_table.py $(SPARES_FINAL_DEF) --out $(SPARES)/pins/spares_pins.rst
	diff doc/compact_pins.rst $(SPARES)/pins/spares_pins.rst && echo "spares-pin-table: equal to release 1.3's"

spares-picture: $(SPARES_FINAL_DEF) flow/spares/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARES_FINAL_DEF) PICTURE_PNG=$(abspath runs/spares_1.png) \
		PICTURE_RESOLUTION=0.5 $(OPENROAD) -no_splash -exit flow/spares/picture.tcl > $(SPARES_LOGS)/picture.log 2>&1

# OWN DROP ESTIMATE
# Static drop of a final layout by the router's grid analysis, fed at the bump array's points. The cells
# take the timer's power, scaled so that they draw the cell power of the layout's sign-off run (its workload
# power less its SRAMs), and each SRAM its view's power and DROP_MACRO_MW. Sign-off judges the drop; this is
# the project's own figure. Arguments: the layout, the bump file, the cell power in mW and the output folder.
DROP_MACRO_MW = 6.0
# so-c1: 191.7 mW less 164.5 mW of SRAM.
COMPACT_DROP_CELL_MW = 27.2
SPARES_DROP_CELL_MW = 27.2

define drop-estimate
@mkdir -p $(4)
@rm -f $(4)/drop.txt
@DROP_ODB=$(1) DROP_BUMPS=$(2) DROP_CELL_MW=$(3) DROP_MACRO_MW=$(DROP_MACRO_MW) DROP_SDC=$(FUNC_SDC) DROP_OUT=$(4) \
	$(PNR_RUN) flow/scripts/drop_estimate.tcl > $(4)/drop.log 2>&1; \
status=$$?; \
if [ -s $(4)/drop.txt ]; then cat $(4)/drop.txt; else tail -n 5 $(4)/drop.log; fi; \
test $$status -eq 0 && grep -qx 'drop estimate: PASS' $(4)/drop.txt
endef

.PHONY: compact-drop spares-drop

compact-drop: private PNR_THREADS = $(THREADS)
compact-drop: $(COMPACT_RESULTS)/final.odb signoff/bumps_compact.toml flow/scripts/drop_estimate.tcl
	$(call drop-estimate,$<,signoff/bumps_compact.toml,$(COMPACT_DROP_CELL_MW),$(COMPACT)/drop)

spares-drop: private PNR_THREADS = $(THREADS)
spares-drop: $(SPARES_RESULTS)/final.odb signoff/bumps_compact.toml flow/scripts/drop_estimate.tcl
	$(call drop-estimate,$<,signoff/bumps_compact.toml,$(SPARES_DROP_CELL_MW),$(SPARES)/drop)

# SPARE REPORT AND CHECK
# The report and the check are one script on a DEF. It writes the report only where SPARES_REPORT_DIR is
# set, and exits 1 on any failed item and on any error of its own.
SPARES_REPORT_DIR = $(SPARES)/spare_report
SPARES_CHECK_RUN = $(OPENROAD) -threads 2 -no_init -no_splash -exit flow/spares/spare_report.tcl
SPARES_STRIPS = 'north band' 'south band' 'middle channel' $(foreach bank,0 1 2 3 4 5 6 7,'bank $(bank) channel')

.PHONY: spares-report spares-check spares-check-bad

spares-report: $(SPARES_FINAL_DEF) flow/spares/spare_report.tcl
	@mkdir -p $(SPARES_REPORT_DIR) $(SPARES_LOGS)
	@SPARES_DEF=$(SPARES_FINAL_DEF) SPARES_REPORT_DIR=$(SPARES_REPORT_DIR) $(SPARES_CHECK_RUN) \
		> $(SPARES_LOGS)/spare_report.log 2>&1; status=$$?; \
	grep -E '^(FAIL|Error)' $(SPARES_LOGS)/spare_report.log; \
	test $$status -eq 0 || { echo "spares-report: the check failed, see $(SPARES_REPORT_DIR)/spare_report.txt"; exit 1; }; \
	echo "spares-report: $(SPARES_REPORT_DIR)/spare_report.txt and spare_report.rst"

spares-check: $(SPARES_FINAL_DEF) flow/spares/spare_report.tcl
	@mkdir -p $(SPARES_LOGS)
	@SPARES_DEF=$(SPARES_FINAL_DEF) $(SPARES_CHECK_RUN) > $(SPARES_LOGS)/spare_check.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|Error|spare_report)' $(SPARES_LOGS)/spare_check.log; exit $$status

# Release 1.3's layout has no spares, so the check must fail there on the spares themselves and on the reach
# in every narrow strip, and it must run to its end.
spares-check-bad: $(COMPACT_FINAL_DEF) flow/spares/spare_report.tcl
	@mkdir -p $(SPARES_LOGS)
	@log=$(SPARES_LOGS)/spare_check_bad.log; \
	SPARES_DEF=$(COMPACT_FINAL_DEF) $(SPARES_CHECK_RUN) > $$log 2>&1; status=$$?; \
	grep '^FAIL' $$log; \
	missing=""; \
	grep -q '^spare_report: [1-9][0-9]* failed' $$log || missing="$$missing; no count of failed items"; \
	grep -q '^FAIL  spares: ' $$log || missing="$$missing; no spares failure"; \
	for strip in $(SPARES_STRIPS); do \
		grep -q "^FAIL  reach: $$strip, " $$log || missing="$$missing; no reach failure in the $$strip"; \
	done; \
	if [ $$status -eq 0 ] || [ -n "$$missing" ]; then \
		echo "spares-check-bad: release 1.3's layout did not fail as it must (exit $$status$$missing)"; exit 1; \
	fi; \
	echo "spares-check-bad: release 1.3's layout failed the spare check, as it must"

# CLOCK TREE LEVELS
# The core_clk tree of a final layout level by level, late at SS and early at FF. The DEF is read with the
# open timer, as the insertion check reads it, so that the means match that check's.
TREE_LEVELS = $(BUILD)/tree_levels
TREE_LEVELS_LAYOUTS = release_1.1 compact spares
TREE_LEVELS_DEF_release_1.1 = $(ECO1_FINAL_DEF)
TREE_LEVELS_DEF_compact = $(COMPACT_FINAL_DEF)
TREE_LEVELS_DEF_spares = $(SPARES_FINAL_DEF)

.PHONY: tree-levels $(TREE_LEVELS_LAYOUTS:%=tree-levels-%)

tree-levels: $(TREE_LEVELS_LAYOUTS:%=tree-levels-%)

$(TREE_LEVELS_LAYOUTS:%=tree-levels-%): tree-levels-%: flow/scripts/tree_levels.tcl
	@test -f $(TREE_LEVELS_DEF_$*) || { echo "tree-levels: $(TREE_LEVELS_DEF_$*) is not built"; exit 1; }
	@mkdir -p $(TREE_LEVELS)
	@pids=""; \
	for corner in SS FF; do \
		rm -f $(TREE_LEVELS)/$*-$$corner.txt; \
		TREE_LAYOUT=$(TREE_LEVELS_DEF_$*) TREE_SDC=$(FUNC_SDC) TREE_CORNER=$$corner TREE_OUT=$(TREE_LEVELS)/$*-$$corner.txt \
			$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/scripts/tree_levels.tcl > $(TREE_LEVELS)/$*-$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do \
		if ! grep -q '^flops [0-9]' $(TREE_LEVELS)/$*-$$corner.txt 2>/dev/null; then \
			echo "tree-levels: the $* $$corner session failed; the end of $(TREE_LEVELS)/$*-$$corner.log:"; \
			tail -n 20 $(TREE_LEVELS)/$*-$$corner.log; \
			status=1; \
		fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	cat $(TREE_LEVELS)/$*-SS.txt $(TREE_LEVELS)/$*-FF.txt

# SPARE INVENTORY
# The report's tables, from the final layout, for the integration notes.
.PHONY: spares-inventory

spares-inventory: spares-report
	cp $(SPARES_REPORT_DIR)/spare_report.rst doc/spares_inventory.rst
