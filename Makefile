TOP := ddm_demux
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
THREADS ?= 4
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
CORE_PERIOD_NS := 0.6667

export FLOW_HOME

.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))
include flow/flow.mk
include eco/eco1.mk
include flow/g1600/g1600.mk
include flow/g1600/handoff.mk
include flow/g1600/insertion.mk
include flow/compact/compact.mk
include flow/compact/handoff.mk
include flow/spares/spares.mk
include flow/spares/handoff.mk
include eco/eco2.mk
include eco/eco2_bench.mk
include eco/eco3.mk
include eco/eco3_bench.mk
include flow/eco3/checks.mk
include flow/eco2/handoff.mk

# FLOW RESULTS
# The flow include may set any of these first.
FLOW_DIR ?= $(BUILD)/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FLOW_RESULTS ?= $(FLOW_DIR)/results
FLOW_STAGES ?= synth floorplan place cts route
FLOW_FINAL ?= gds
DEF_floorplan ?= $(FLOW_RESULTS)/floorplan.def
DEF_place ?= $(FLOW_RESULTS)/place.def
DEF_cts ?= $(FLOW_RESULTS)/cts.def
DEF_route ?= $(FLOW_RESULTS)/route.def
FINAL_DEF ?= $(FLOW_RESULTS)/final.def
ROUTE_DRC_REPORT ?= $(FLOW_RESULTS)/route_drc.rpt

# DESIGN FILES
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(or $(2),design.json)")); print(" ".join($(1)))')
RTL_FILES := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
MACRO_MODELS := sim/fakeram7_256x256.sv
SIM_SOURCES = $(MACRO_MODELS) $(RTL_FILES)

.PHONY: all model-test bench xprop lint early check-floorplan flow-gate equiv slvt-share own-checks signoff ci clean

# The release 1.0 bench fails in the four-state simulator, since it drives the resets only from 1 ns and
# the RTL's assertions see them unknown at the first clock edge. Its testbench is frozen, so the default
# build runs the release 1.1 bench, whose patch drives them from the start. Release 1.6 is laid out afresh,
# so release 1.5's metal-only fix (eco/eco2.mk, flow/eco2) is no longer built here; make eco2 still draws it.
all: model-test eco1-model-test eco1-bench xprop eco1-xprop $(FLOW_FINAL) equiv eco1 eco1-equiv g1600-bench g1600 \
	g1600-equiv compact compact-equiv spares spares-equiv eco3-model-test eco3-bench eco3 eco3-equiv

# MODEL
# Exit 5 means that no test was collected, which fails like any other.
model-test:
	@$(PYTHON) -m pytest -q model; status=$$?; \
	[ $$status -ne 5 ] || echo "model-test: no tests were collected in model/"; \
	exit $$status

# BENCH
# Each run of a design description's bench, in the four-state simulator. A run passes
# when it exits cleanly, prints no BENCH FAIL and its last BENCH line is BENCH PASS.
# Arguments: the design description, its sources and the output folder.
define bench-recipe
@mkdir -p $(3)
@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(1)"))["bench"]["plusargs"]))' > $(3)/runs.txt
@failed=0; \
while read -r args; do \
	name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	log=$(3)/$$name.log; \
	if $(SIM) --top $(BENCH_TOP) $(2) $$args +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
		&& ! grep -q 'BENCH FAIL' $$log \
		&& [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "pass $$name"; \
	else \
		echo "FAIL $$name, see $$log"; \
		failed=$$((failed + 1)); \
	fi; \
done < $(3)/runs.txt; \
test $$failed -eq 0
endef

bench:
	$(call bench-recipe,design.json,$(SIM_SOURCES) $(BENCH_FILES),$(BUILD)/bench)

# FOUR-STATE CHECK
xprop:
	@mkdir -p $(BUILD)/xprop
	@$(SIM) --top xprop_tb $(SIM_SOURCES) tests/xprop/xprop_tb.sv > $(BUILD)/xprop/xprop.log 2>&1; \
	status=$$?; \
	grep -Ei '^(checked|xprop)|error' $(BUILD)/xprop/xprop.log | head -n 25; \
	test $$status -eq 0 && [ "$$(tail -n 1 $(BUILD)/xprop/xprop.log)" = "XPROP PASS" ]

# LINT
lint:
	@mkdir -p $(BUILD)/lint
	@echo "$$LINT_WAIVERS" > $(BUILD)/lint/waivers.vlt
	$(LINT) $(BUILD)/lint/waivers.vlt $(addprefix -v ,$(SIM_CELLS)) $(SIM_SOURCES) --top-module $(TOP)

# SIGN-OFF, EARLY
EARLY_INPUT ?= $(DEF_place)
EARLY_OUT ?= $(BUILD)/signoff/$(TOP).early
EARLY_JOBS ?= $(THREADS)

early:
	signoff run signoff/$(TOP).toml --early $(EARLY_INPUT) --out $(EARLY_OUT) -j $(EARLY_JOBS)

# FLOORPLAN AND SCAN TARGETS
CHECK_FLOORPLAN_DEF ?= $(DEF_place)
CHECK_FLOORPLAN_RUN ?= openroad -no_init -exit flow/scripts/check_floorplan.tcl

check-floorplan:
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) $(CHECK_FLOORPLAN_RUN)

# FLOW GATE
# The last database of the flow: macros, placement, supplies and routing once, then
# setup at the slow corner and hold at the fast one in each mode. The sessions run
# side by side and share THREADS, and their gate lines are printed in the order of
# GATE_SESSIONS once all have ended. A session fails unless it exits cleanly and
# prints its closing gate line.
GATE_STAGE ?= place
GATE_DEF ?= $(DEF_$(GATE_STAGE))
GATE_DRC ?= $(ROUTE_DRC_REPORT)
GATE_OUT ?= $(BUILD)/gate
GATE_SESSIONS = func-SS func-FF shift-SS shift-FF
GATE_SDC_func ?= $(FUNC_SDC)
GATE_SDC_shift ?= $(SHIFT_SDC)
GATE_NAME ?= $(TOP)
GATE_THREADS ?= $(shell echo $$(( $(THREADS) / $(words $(GATE_SESSIONS)) > 1 ? $(THREADS) / $(words $(GATE_SESSIONS)) : 1 )))

flow-gate:
	@mkdir -p $(GATE_OUT)
	@pids=""; \
	for session in $(GATE_SESSIONS); do \
		mode=$${session%-*}; \
		corner=$${session#*-}; \
		layout=$$([ $$session = func-SS ] && echo 1 || echo 0); \
		sdc=$$([ $$mode = func ] && echo $(GATE_SDC_func) || echo $(GATE_SDC_shift)); \
		GATE_DEF=$(GATE_DEF) GATE_STAGE=$(GATE_STAGE) GATE_MODE=$$mode GATE_CORNER=$$corner GATE_LAYOUT=$$layout \
		GATE_SDC=$$sdc GATE_DRC=$(GATE_DRC) GATE_PENDING=signoff/pending GATE_NAME=$(GATE_NAME) GATE_OUT=$(GATE_OUT) \
		openroad -no_init -no_splash -threads $(GATE_THREADS) -exit scripts/flow_gate.tcl > $(GATE_OUT)/$$session.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	set -- $$pids; \
	for session in $(GATE_SESSIONS); do \
		wait $$1; \
		result=$$?; \
		shift; \
		mode=$${session%-*}; \
		corner=$${session#*-}; \
		log=$(GATE_OUT)/$$session.log; \
		grep '^gate' $$log; \
		if ! grep -q "^gate $$mode $$corner: [0-9][0-9]* failed$$" $$log; then \
			echo "gate $$mode $$corner: FAIL, the session ended (exit $$result) before its last gate line; the end of $$log:"; \
			tail -n 20 $$log; \
			status=1; \
		elif [ $$result -ne 0 ]; then \
			echo "gate $$mode $$corner: exit $$result"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# EQUIVALENCE
# The last netlist of the flow against the RTL. A stage's netlist is written from
# its DEF, without the physical cells.
EQUIV_STAGE ?= final
EQUIV_NETLIST = $(if $(filter synth,$(EQUIV_STAGE)),$(SYNTH_NETLIST),$(BUILD)/equiv-netlist/$(EQUIV_STAGE).v)

$(BUILD)/equiv-netlist/%.v: FORCE
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(DEF_$*) NETLIST_OUT=$@ openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

equiv: $(EQUIV_NETLIST)
	$(equiv-recipe)

# OWN CHECKS
# The checks that the sign-off command does not make, and the project's own
# equivalence proof of the final netlist.
OWN_CHECKS ?= xprop check-floorplan slvt-share scan-shift equiv handoff-readback
FINAL_NETLIST = $(BUILD)/equiv-netlist/final.v
DEF_final = $(FINAL_DEF)

slvt-share: $(FINAL_NETLIST)
	$(PYTHON) scripts/vt_share.py $(FINAL_NETLIST)

# SCAN SHIFT
# Every chain is traced in the stage's netlist and then shifted in the simulator.
# scan-shift-bad runs the same check on a copy with one fault put in (swap: two
# scan inputs of one chain exchanged, gate: a clock gate's test enable tied low),
# so it must end in SCAN-SHIFT FAIL and exit with an error.
SCAN_SHIFT_STAGE ?= final
SCAN_SHIFT_NETLIST = $(BUILD)/equiv-netlist/$(SCAN_SHIFT_STAGE).v
SCAN_SHIFT_FAULT ?= swap
SCAN_SHIFT_TIMEOUT ?= 900

# Arguments: the output folder and any further options of the script.
define scan-shift-recipe
@$(MAKE) --no-print-directory $(SCAN_SHIFT_NETLIST) \
	|| { echo "scan-shift: FAIL no netlist of stage $(SCAN_SHIFT_STAGE)"; echo "SCAN-SHIFT FAIL"; exit 1; }
@$(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_NETLIST) --out $(1) $(2) --cells $(SIM_CELLS) --models $(MACRO_MODELS) \
	--sim "$(SIM) --top scan_shift_tb" --timeout $(SCAN_SHIFT_TIMEOUT)
endef

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(call scan-shift-recipe,$(BUILD)/scan-shift/$(SCAN_SHIFT_STAGE))

scan-shift-bad:
	$(call scan-shift-recipe,$(BUILD)/scan-shift/$(SCAN_SHIFT_STAGE)-$(SCAN_SHIFT_FAULT),--fault $(SCAN_SHIFT_FAULT))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_FLOORPLAN_DEF=$(FINAL_DEF) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# BUMP SOURCES
# The power sources that sign-off reads are generated from the bump array, and committed.
signoff/bumps.toml: scripts/bump_sources.py
	$(PYTHON) $< > $@

# SIGN-OFF
# From a clean build, each configuration's layouts are rebuilt, then its whole sign-off run and its own
# checks judge it. Only SIGNOFF PASS on a configuration, with every own check of its layout passing, signs
# that design off. SIGNOFF_CONFIGS=ddm_demux_eco3 signs off release 1.6 alone, SIGNOFF_CONFIGS=ddm_demux_eco2
# release 1.5 and SIGNOFF_CONFIGS=ddm_demux release 1.0.
SIGNOFF_CONFIGS ?= $(TOP)_eco1 $(TOP)_1600 $(TOP)_compact $(TOP)_spares $(TOP)_eco3
SIGNOFF_CHECKS_$(TOP) = own-checks
SIGNOFF_CHECKS_$(TOP)_eco1 = eco1-own-checks
SIGNOFF_CHECKS_$(TOP)_1600 = g1600-own-checks
SIGNOFF_CHECKS_$(TOP)_compact = compact-own-checks
SIGNOFF_CHECKS_$(TOP)_spares = spares-own-checks
SIGNOFF_CHECKS_$(TOP)_eco2 = eco2-own-checks
SIGNOFF_CHECKS_$(TOP)_eco3 = eco3-own-checks
SIGNOFF_LAYOUTS_$(TOP) = $(FLOW_FINAL)
SIGNOFF_LAYOUTS_$(TOP)_eco1 = eco1
SIGNOFF_LAYOUTS_$(TOP)_1600 = g1600
SIGNOFF_LAYOUTS_$(TOP)_compact = eco1 compact
SIGNOFF_LAYOUTS_$(TOP)_spares = eco1 compact spares
SIGNOFF_LAYOUTS_$(TOP)_eco2 = eco1 compact spares eco2
SIGNOFF_LAYOUTS_$(TOP)_eco3 = compact spares eco3

# Two sign-off runs side by side overran the machine's 47 GB while both checked their routing, and one
# was killed, so the runs take turns.
signoff:
	$(MAKE) clean
	$(MAKE) -j $(words $(SIGNOFF_CONFIGS)) $(sort $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_LAYOUTS_$(config))))
	@mkdir -p $(BUILD)
	@( \
	for config in $(SIGNOFF_CONFIGS); do \
		case $$config in \
		$(TOP)) checks="$(SIGNOFF_CHECKS_$(TOP))" ;; \
		$(TOP)_eco1) checks="$(SIGNOFF_CHECKS_$(TOP)_eco1)" ;; \
		$(TOP)_1600) checks="$(SIGNOFF_CHECKS_$(TOP)_1600)" ;; \
		$(TOP)_compact) checks="$(SIGNOFF_CHECKS_$(TOP)_compact)" ;; \
		$(TOP)_spares) checks="$(SIGNOFF_CHECKS_$(TOP)_spares)" ;; \
		$(TOP)_eco2) checks="$(SIGNOFF_CHECKS_$(TOP)_eco2)" ;; \
		$(TOP)_eco3) checks="$(SIGNOFF_CHECKS_$(TOP)_eco3)" ;; \
		*) checks="" ;; \
		esac; \
		if [ -z "$$checks" ]; then \
			echo "signoff: no own checks for $$config" > $(BUILD)/own-checks-$$config.log; \
		else \
			$(MAKE) --no-print-directory $$checks > $(BUILD)/own-checks-$$config.log 2>&1; \
		fi; \
	done \
	) & \
	checks=$$!; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff-$$config.log 2>&1; \
	done; \
	wait $$checks; \
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		own=$$(tail -n 1 $(BUILD)/own-checks-$$config.log); \
		echo "$$config: $$own"; \
		case "$$own" in "own checks passed:"*) ;; *) status=1 ;; esac; \
		verdict=$$(tail -n 1 $(BUILD)/signoff-$$config.log); \
		echo "$$verdict"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# CI
ci:
	bash .ci/run

clean:
	rm -rf $(FLOW_DIR) $(BUILD)/bench $(BUILD)/xprop $(BUILD)/lint $(BUILD)/gate $(BUILD)/equiv $(BUILD)/equiv-netlist \
		$(BUILD)/signoff/$(TOP) $(BUILD)/signoff/$(TOP).early $(BUILD)/signoff/$(TOP)_eco1 $(BUILD)/signoff/$(TOP)_1600 $(BUILD)/signoff/$(TOP)_compact $(BUILD)/signoff/$(TOP)_spares $(BUILD)/signoff/$(TOP)_eco2 \
		$(BUILD)/signoff/$(TOP)_eco3 \
		$(BUILD)/signoff.log $(BUILD)/signoff-*.log $(BUILD)/own-checks-*.log $(ECO1) $(G1600) $(COMPACT) $(SPARES) $(ECO2) $(ECO3)

print-%:
	@echo '$($*)'

FORCE:
