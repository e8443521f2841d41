# ECO 1: SATURATING LOSS COUNTERS
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_DESIGN = $(ECO1_SRC)/design.json
ECO1_FROZEN = $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py sim/*.sv tests/cases/model/*) design.json
ECO1_RTL = $(call design,d["files"],$(ECO1_DESIGN))
ECO1_BENCH_FILES = $(call design,d["bench"]["files"],$(ECO1_DESIGN))

.PHONY: eco1-source eco1-model-test eco1-bench eco1-synth

# PATCHED COPY
eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_PATCHES) $(ECO1_FROZEN) scripts/eco_source.py
	$(PYTHON) scripts/eco_source.py --out $(ECO1_SRC) $(ECO1_PATCHES)

# The copy on a bad input, which must fail: the RTL patch with a wrong line number on its second hunk,
# which patch would take with an offset.
.PHONY: eco1-source-bad

eco1-source-bad:
	@mkdir -p $(ECO1)/bad-source
	@sed '0,/^@@ -\([0-9]*\),/!{0,/^@@ -\([0-9]*\),/s/^@@ -\([0-9]*\),/@@ -4\1,/}' eco/eco1/1_rtl.patch > $(ECO1)/bad-source/1_rtl.patch
	@! cmp -s eco/eco1/1_rtl.patch $(ECO1)/bad-source/1_rtl.patch
	@if $(PYTHON) scripts/eco_source.py --out $(ECO1)/bad-source/src $(ECO1)/bad-source/1_rtl.patch; then \
		echo "eco1-source-bad: a patch with a hunk out of place was taken"; exit 1; \
	else \
		echo "eco1-source-bad: the patch with a hunk out of place failed, as it must"; \
	fi

eco1-model-test: $(ECO1_DESIGN)
	@cd $(ECO1_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

eco1-bench: $(ECO1_DESIGN)
	$(call bench-recipe,$(ECO1_DESIGN),$(MACRO_MODELS) $(ECO1_RTL) $(ECO1_BENCH_FILES),$(ECO1)/bench)

# SYNTHESIS OF THE PATCHED COPY
# The ECO's netlist is proved against this netlist. The layout does not use it.
ECO1_SYNTH_DIR = $(ECO1)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/ddm_demux.v
ECO1_LOGS = $(ECO1)/logs

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): $(ECO1_DESIGN) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(FUNC_SDC)
	@mkdir -p $(ECO1_SYNTH_DIR) $(ECO1_LOGS)
	$(SYNTH_RUN) $(ECO1_SYNTH_DIR) $(FUNC_SDC) $(ECO1_RTL) > $(ECO1_LOGS)/1_synth.log 2>&1 \
		|| { tail -n 30 $(ECO1_LOGS)/1_synth.log; exit 1; }

# ECO STAGE
# The script edits the routed release 1.0 database: new cells beside their loads, the touched nets routed
# again, fill, then the GDS. It reads the release's final database and writes the ECO's beside it.
ECO1_RESULTS = $(ECO1)/results
ECO1_REPORTS = $(ECO1)/reports
ECO1_START = $(FLOW_RESULTS)/final.odb
ECO1_FINAL_DEF = $(ECO1_RESULTS)/final.def
ECO1_FINAL_GDS = $(ECO1_RESULTS)/final.gds
ECO1_ENV = FLOW_RESULTS=$(ECO1_RESULTS) FLOW_REPORTS=$(ECO1_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) \
	FLOW_SHIFT_SDC=$(SHIFT_SDC) ECO_START=$(ECO1_START)

.PHONY: eco1 eco1-route eco1-gds

# The hand-off rules below run an inner make on the ECO's results folder, which must not see these rules.
ifndef ECO1_INNER

eco1: $(ECO1_FINAL_GDS) $(ECO1_SYNTH_NETLIST)

eco1-route: $(ECO1_RESULTS)/final.odb

$(ECO1_RESULTS)/final.odb: $(ECO1_START) flow/scripts/eco1.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	$(ECO1_ENV) $(PNR_RUN) flow/scripts/eco1.tcl > $(ECO1_LOGS)/2_eco.log 2>&1 || { tail -n 30 $(ECO1_LOGS)/2_eco.log; exit 1; }
	grep '^eco:' $(ECO1_LOGS)/2_eco.log

$(ECO1_FINAL_DEF): $(ECO1_RESULTS)/final.odb

# The layout merge takes the release's list of platform files, since the ECO adds only standard cells.
$(ECO1_FINAL_GDS): $(ECO1_RESULTS)/final.odb $(FLOW_RESULTS)/final.odb flow/scripts/gds.py
	cp $(FLOW_RESULTS)/final_gds_inputs.txt $(ECO1_RESULTS)/final_gds_inputs.txt
	GDS_RESULTS=$(ECO1_RESULTS) $(KLAYOUT) -zz -r flow/scripts/gds.py > $(ECO1_LOGS)/3_gds.log 2>&1 \
		|| { tail -n 30 $(ECO1_LOGS)/3_gds.log; exit 1; }
endif

# NETLIST AND EQUIVALENCE
# The ECO's final netlist, without physical cells, is proved against the patched RTL.
ECO1_NETLIST = $(ECO1)/netlist/final.v

$(ECO1_NETLIST): $(ECO1_FINAL_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(ECO1_FINAL_DEF) NETLIST_OUT=$@ openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

.PHONY: eco1-equiv

# The proof runs in this make with its own variables. An inner make given the copy's RTL or synthesis
# folder would take them for the release's too, and rebuild release 1.0 from the patched sources.
eco1-equiv: EQUIV_NETLIST = $(ECO1_NETLIST)
eco1-equiv: EQUIV_DIR = $(ECO1)/equiv
eco1-equiv: EQUIV_RTL = $(ECO1_RTL)
eco1-equiv: EQUIV_HINTS = $(ECO1_SYNTH_DIR)/stages

eco1-equiv: $(ECO1_NETLIST) $(ECO1_SYNTH_NETLIST)
	$(equiv-recipe)

# COUNTER RUNS
# The patched bench's saturation run must pass on the patched RTL and fail on a
# loss counter on the release 1.0 RTL, whose counters wrap. On two copies whose
# DROPPED or FRAME_ERRORS stops at 0xFFFE it must fail on that register alone.
ECO1_BAD = $(ECO1)/bad
ECO1_SATURATION = $(call design,[run for run in d["bench"]["plusargs"] if run.startswith("+test=saturation ")],$(ECO1_DESIGN))
ECO1_MUTANT_RTL = $(subst $(ECO1_SRC)/rtl/,$(ECO1_BAD)/$(1)/rtl/,$(ECO1_RTL))

# The wrap run takes RESULTS and COMMITS past 0xFFFF with real packets and commits.
# At about 25 M core cycles it is too long for the sign-off bench, so only this
# target runs it.
ECO1_WRAP = $(ECO1)/wrap
ECO1_WRAP_RUN = +test=wrap +seed=12

.PHONY: eco1-bench-bad eco1-wrap

eco1-bench-bad: $(ECO1_DESIGN)
	@test -n "$(ECO1_SATURATION)" || { echo "eco1-bench-bad: no saturation run in $(ECO1_DESIGN)"; exit 1; }
	@rm -rf $(ECO1_BAD) && mkdir -p $(ECO1_BAD)
	@for counter in dropped frame_errors; do \
		mkdir -p $(ECO1_BAD)/$$counter && cp -r $(ECO1_SRC)/rtl $(ECO1_BAD)/$$counter/rtl || exit 1; \
		sed -i "s/$$counter != 16'hFFFF/$$counter != 16'hFFFE/" $(ECO1_BAD)/$$counter/rtl/ddm_cfg_cdc.sv; \
		test "$$(diff $(ECO1_SRC)/rtl/ddm_cfg_cdc.sv $(ECO1_BAD)/$$counter/rtl/ddm_cfg_cdc.sv | grep -c '^>')" = 1 \
			&& grep -q "$$counter != 16'hFFFE" $(ECO1_BAD)/$$counter/rtl/ddm_cfg_cdc.sv \
			|| { echo "eco1-bench-bad: the $$counter compare is not in $(ECO1_SRC)/rtl/ddm_cfg_cdc.sv"; exit 1; }; \
	done
	@run() { \
		log=$(ECO1_BAD)/$$1.log; shift; \
		if $(SIM) --top $(BENCH_TOP) "$$@" $(ECO1_SATURATION) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
			&& ! grep -q 'BENCH FAIL' $$log \
			&& [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo pass; \
		else \
			registers=$$(grep 'BENCH FAIL' $$log | grep -o 'register 3[23] ' | grep -o '3[23]' | sort -u | paste -sd ' '); \
			echo "fail on register $${registers:-none}"; \
		fi; \
	}; \
	patched=$$(run patched $(MACRO_MODELS) $(ECO1_RTL) $(ECO1_BENCH_FILES)); \
	release=$$(run release $(MACRO_MODELS) $(RTL_FILES) $(ECO1_BENCH_FILES)); \
	dropped=$$(run dropped $(MACRO_MODELS) $(call ECO1_MUTANT_RTL,dropped) $(ECO1_BENCH_FILES)); \
	frame_errors=$$(run frame_errors $(MACRO_MODELS) $(call ECO1_MUTANT_RTL,frame_errors) $(ECO1_BENCH_FILES)); \
	echo "patched RTL: $$patched"; \
	echo "release 1.0 RTL: $$release"; \
	grep -m 1 'BENCH FAIL' $(ECO1_BAD)/release.log || true; \
	echo "DROPPED stopping at 0xFFFE: $$dropped"; \
	grep -m 1 'BENCH FAIL' $(ECO1_BAD)/dropped.log || true; \
	echo "FRAME_ERRORS stopping at 0xFFFE: $$frame_errors"; \
	grep -m 1 'BENCH FAIL' $(ECO1_BAD)/frame_errors.log || true; \
	[ "$$patched" = pass ] && [ "$$release" != "fail on register none" ] && [ "$$release" != pass ] \
		&& [ "$$dropped" = "fail on register 32" ] && [ "$$frame_errors" = "fail on register 33" ]

eco1-wrap: $(ECO1_DESIGN)
	@mkdir -p $(ECO1_WRAP)
	@log=$(ECO1_WRAP)/wrap.log; \
	start=$$(date +%s); \
	$(SIM) --top $(BENCH_TOP) $(MACRO_MODELS) $(ECO1_RTL) $(ECO1_BENCH_FILES) $(ECO1_WRAP_RUN) \
		+period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	echo "wrap run: $$(( $$(date +%s) - start )) s in the simulator, log $$log"; \
	grep -E 'commits in|packets for|BENCH' $$log | head -n 25; \
	test $$status -eq 0 && ! grep -q 'BENCH FAIL' $$log && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]

# HAND-OFF VIEWS
# The release's rules write the views from the ECO's database. The ECO's final database and GDS come from
# the rules above, so the inner make must not look for the release's stages behind them.
ECO1_HANDOFF_DIR = $(ECO1)/handoff
ECO1_HANDOFF_MAKE = $(MAKE) --no-print-directory ECO1_INNER=1 FLOW_RESULTS=$(ECO1_RESULTS) FLOW_REPORTS=$(ECO1_REPORTS) \
	FLOW_LOGS=$(ECO1_LOGS) \
	HANDOFF_DIR=$(ECO1_HANDOFF_DIR) READBACK_OUT=$(ECO1)/readback \
	-o $(ECO1_RESULTS)/final.odb -o $(ECO1_FINAL_GDS)

.PHONY: eco1-handoff eco1-handoff-readback

# The inner make takes the ECO's database as given, so views older than it are removed here first.
define eco1-handoff-fresh
@if [ $(ECO1_HANDOFF_DIR)/manifest.txt -ot $(ECO1_RESULTS)/final.odb ]; then \
	rm -rf $(ECO1_HANDOFF_DIR) $(ECO1_RESULTS)/handoff_*; \
fi
endef

eco1-handoff: $(ECO1_FINAL_GDS)
	$(eco1-handoff-fresh)
	@$(ECO1_HANDOFF_MAKE) handoff

eco1-handoff-readback: $(ECO1_FINAL_GDS)
	$(eco1-handoff-fresh)
	@$(ECO1_HANDOFF_MAKE) handoff-readback

# OWN CHECKS ON THE ECO
# The same checks as for release 1.0, on the ECO's layout and netlist and on the patched RTL.
ECO1_OWN_CHECKS = eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-equiv eco1-handoff-readback eco1-wrap

.PHONY: eco1-xprop eco1-check-floorplan eco1-slvt-share eco1-scan-shift eco1-own-checks

eco1-xprop: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory xprop BUILD=$(ECO1) SIM_SOURCES="$(MACRO_MODELS) $(ECO1_RTL)"

eco1-check-floorplan: $(ECO1_FINAL_DEF)
	@$(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF=$(ECO1_FINAL_DEF)

eco1-slvt-share: $(ECO1_NETLIST)
	$(PYTHON) scripts/vt_share.py $(ECO1_NETLIST)

eco1-scan-shift: $(ECO1_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_STAGE=eco1 SCAN_SHIFT_NETLIST=$(ECO1_NETLIST)

eco1-own-checks:
	@failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(ECO1_OWN_CHECKS)"

# FLOW GATE ON THE ECO
# The release's gate on the ECO's layout: macros, placement, supplies, routing and the router's DRC
# report once, then setup at SS and hold at FF in each mode.
.PHONY: eco1-gate

eco1-gate: $(ECO1_FINAL_DEF)
	@$(MAKE) --no-print-directory flow-gate GATE_STAGE=final GATE_DEF=$(ECO1_FINAL_DEF) GATE_DRC=$(ECO1_RESULTS)/eco1_drc.rpt \
		GATE_OUT=$(ECO1)/gate

# TIMING BEFORE AND AFTER
# Worst setup and hold, and the worst paths into the two counters, of release 1.0 and of the ECO, each mode
# and corner in a session of its own on freshly extracted wires. Reports go to the ECO's reports folder.
.PHONY: eco1-timing

eco1-timing: PNR_THREADS = 2

eco1-timing: $(ECO1_RESULTS)/final.odb
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	@for layout in release eco1; do for mode in func shift; do for corner in SS FF; do \
		database=$$([ $$layout = release ] && echo $(FLOW_RESULTS)/final.odb || echo $(ECO1_RESULTS)/final.odb); \
		FLOW_RESULTS=$(ECO1_RESULTS) FLOW_REPORTS=$(ECO1_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) \
		TIMING_STAGE=$$layout TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$$database \
		$(PNR_RUN) flow/scripts/eco_timing.tcl \
			> $(ECO1_LOGS)/timing_$${layout}_$${mode}_$$corner.log 2>&1 & \
	done; done; done; \
	wait; \
	status=0; \
	for layout in release eco1; do for mode in func shift; do for corner in SS FF; do \
		grep '^timing:' $(ECO1_LOGS)/timing_$${layout}_$${mode}_$$corner.log | grep -v 'D pins' || status=1; \
	done; done; done; \
	exit $$status

# PICTURES
# The README's picture is redrawn from the ECO's layout, and the record's from the area of its cells.
.PHONY: eco1-pictures

eco1-pictures: $(ECO1_FINAL_DEF) flow/scripts/picture.tcl flow/scripts/eco_picture.tcl
	@mkdir -p $(ECO1_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FINAL_DEF) PICTURE_PNG=$(abspath doc/layout.png) PICTURE_DENSITY=false \
		PICTURE_RESOLUTION=0.6 $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(ECO1_LOGS)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FINAL_DEF) PICTURE_PNG=$(abspath runs/eco_1.png) PICTURE_PREFIX=u_eco1_ \
		$(OPENROAD) -no_splash -exit flow/scripts/eco_picture.tcl > $(ECO1_LOGS)/eco_picture.log 2>&1 \
		|| { tail -n 20 $(ECO1_LOGS)/eco_picture.log; exit 1; }
	grep '^picture' $(ECO1_LOGS)/eco_picture.log
