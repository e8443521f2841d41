# ECO 2: NEW LOSSES FLAG, A METAL-ONLY FIX ON THE SPARE-CELL BASE
ECO2 = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN = $(ECO2_SRC)/design.json
ECO2_RTL = $(call design,d["files"],$(ECO2_DESIGN))
ECO2_BENCH_FILES = $(call design,d["bench"]["files"],$(ECO2_DESIGN))
ECO2_LOGS = $(ECO2)/logs

.PHONY: eco2-source eco2-model-test eco2-bench eco2-synth

# PATCHED COPY
# The fix's patches apply after those of ECO 1, to a fresh copy of the frozen sources.
eco2-source: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO2_PATCHES) $(ECO1_FROZEN) scripts/eco_source.py
	$(PYTHON) scripts/eco_source.py --out $(ECO2_SRC) $(ECO2_PATCHES)

eco2-model-test: $(ECO2_DESIGN)
	@cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

eco2-bench: $(ECO2_DESIGN)
	$(call bench-recipe,$(ECO2_DESIGN),$(MACRO_MODELS) $(ECO2_RTL) $(ECO2_BENCH_FILES),$(ECO2)/bench)

# SYNTHESIS OF THE PATCHED COPY
# The fixed layout is proved against this netlist. The layout does not use it. A free synthesis of the
# patched copy missed the clock by another path than release 1.3's and built the multipliers otherwise, and
# sign-off's proof could not decide 140 of their registers, so the copy is built after the choices of release
# 1.3's synthesis, which wrote them beside its netlist.
ECO2_SYNTH_DIR = $(ECO2)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/ddm_demux.v

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_NETLIST): $(ECO2_DESIGN) $(COMPACT_SYNTH_NETLIST) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(FUNC_SDC)
	@mkdir -p $(ECO2_SYNTH_DIR) $(ECO2_LOGS)
	SYNTH_LIKE=$(COMPACT_SYNTH_DIR)/choices.txt $(SYNTH_RUN) $(ECO2_SYNTH_DIR) $(FUNC_SDC) $(ECO2_RTL) \
		> $(ECO2_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/1_synth.log; exit 1; }

# FIX STAGE
# The script connects spares on release 1.4's routed database, routes the changed nets again and writes the
# fixed layout beside the base's. It refuses any start but release 1.4's final layout.
ECO2_RESULTS = $(ECO2)/results
ECO2_REPORTS = $(ECO2)/reports
ECO2_START = $(SPARES_RESULTS)/final.odb
ECO2_START_DEF = $(SPARES_FINAL_DEF)
ECO2_FINAL_DEF = $(ECO2_RESULTS)/final.def
ECO2_FINAL_GDS = $(ECO2_RESULTS)/final.gds
ECO2_SDC = $(FUNC_SDC) flow/constraints/func_eco2.sdc
ECO2_FUNC_SDC = $(ECO2)/constraints/func.sdc
ECO2_ENV = FLOW_RESULTS=$(ECO2_RESULTS) FLOW_REPORTS=$(ECO2_REPORTS) FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) \
	FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) ECO_START=$(ECO2_START) ECO_START_DEF=$(ECO2_START_DEF) \
	ECO_SDC="$(ECO2_SDC)"

.PHONY: eco2 eco2-route eco2-gds

eco2: $(ECO2_FINAL_GDS) $(ECO2_SYNTH_NETLIST)

eco2-route: $(ECO2_RESULTS)/final.odb

$(ECO2_RESULTS)/final.odb: $(ECO2_START) flow/eco2/fix.tcl flow/eco2/change.tcl $(ECO2_SDC) $(SPARES_COMMON)
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	$(ECO2_ENV) $(PNR_RUN) flow/eco2/fix.tcl > $(ECO2_LOGS)/2_fix.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/2_fix.log; exit 1; }
	grep '^fix:' $(ECO2_LOGS)/2_fix.log

$(ECO2_FINAL_DEF) $(ECO2_REPORTS)/change_table.txt $(ECO2_REPORTS)/fix_cells.txt $(ECO2_REPORTS)/fix_nets.txt: $(ECO2_RESULTS)/final.odb

# The layout merge takes the base's list of platform files, since the fix adds no cell.
$(ECO2_FINAL_GDS): $(ECO2_RESULTS)/final.odb $(SPARES_RESULTS)/final.odb flow/scripts/gds.py
	cp $(SPARES_RESULTS)/final_gds_inputs.txt $(ECO2_RESULTS)/final_gds_inputs.txt
	GDS_RESULTS=$(ECO2_RESULTS) $(KLAYOUT) -zz -r flow/scripts/gds.py > $(ECO2_LOGS)/3_gds.log 2>&1 \
		|| { tail -n 30 $(ECO2_LOGS)/3_gds.log; exit 1; }

# NETLIST
# The fixed layout's netlist, without physical cells.
ECO2_NETLIST = $(ECO2)/netlist/final.v

$(ECO2_NETLIST): $(ECO2_FINAL_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(ECO2_FINAL_DEF) NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

# TIMING BEFORE AND AFTER
# Worst setup and hold of release 1.4 and of the fix, and the paths of the change, each mode and corner in a
# session of its own: the routed layouts on freshly extracted wires (eco2-timing), and the change as the fix
# stage connected it, before its route, beside release 1.4 on wires estimated from the placement
# (eco2-timing-connected). Arguments: the two layouts' databases and the stage names.
define eco2-timing-recipe
@mkdir -p $(ECO2_REPORTS)/timing $(ECO2_LOGS)
@for layout in $(3) $(4); do for mode in func shift; do for corner in SS FF; do \
	if [ $$layout = $(3) ]; then database=$(1); table=""; \
	else database=$(2); table=TIMING_TABLE=$(ECO2_REPORTS)/change_table.txt; fi; \
	sdc=$$([ $$mode = func ] && echo "$(ECO2_SDC)" || echo $(SHIFT_SDC)); \
	env FLOW_RESULTS=$(ECO2_RESULTS) FLOW_REPORTS=$(ECO2_REPORTS)/timing FLOW_NETLIST=$(COMPACT_SYNTH_NETLIST) \
		FLOW_SDC=$(FUNC_SDC) TIMING_STAGE=$$layout TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$$database \
		TIMING_SDC="$$sdc" $$table $(5) $(PNR_RUN) flow/eco2/timing.tcl \
		> $(ECO2_LOGS)/timing_$${layout}_$${mode}_$$corner.log 2>&1 & \
done; done; done; \
wait; \
status=0; \
for layout in $(3) $(4); do for mode in func shift; do for corner in SS FF; do \
	grep '^timing:' $(ECO2_LOGS)/timing_$${layout}_$${mode}_$$corner.log \
		|| { echo "eco2-timing: the $$layout $$mode $$corner session failed"; status=1; }; \
done; done; done; \
exit $$status
endef

.PHONY: eco2-timing eco2-timing-connected

eco2-timing eco2-timing-connected: PNR_THREADS = 2

eco2-timing: $(ECO2_RESULTS)/final.odb flow/eco2/timing.tcl
	$(call eco2-timing-recipe,$(SPARES_RESULTS)/final.odb,$(ECO2_RESULTS)/final.odb,release_1.4,eco2,)

eco2-timing-connected: $(ECO2_RESULTS)/final.odb flow/eco2/timing.tcl
	$(call eco2-timing-recipe,$(SPARES_RESULTS)/final.odb,$(ECO2_RESULTS)/7_1_connected.odb,release_1.4_placed,eco2_connected,TIMING_ESTIMATE=1)

# EQUIVALENCE
# The fixed netlist against the patched RTL. The three spare flops that the fix takes keep their spare names
# in the layout, so the proof's copy of the netlist gives each the name of its register from the change
# table, and the proof pairs them by name. The bad input exchanges the D nets of the two core_clk flops of
# the table, and the proof must then fail.
ECO2_PAIRED = $(ECO2)/netlist/paired.v
ECO2_SWAPPED = $(ECO2)/netlist/swapped.v
ECO2_TABLE = $(ECO2_REPORTS)/change_table.txt

$(ECO2_PAIRED): $(ECO2_NETLIST) $(ECO2_TABLE) scripts/eco_pairs.py
	$(PYTHON) scripts/eco_pairs.py $(ECO2_NETLIST) $@ --table $(ECO2_TABLE)

$(ECO2_SWAPPED): $(ECO2_NETLIST) $(ECO2_TABLE) scripts/eco_pairs.py
	$(PYTHON) scripts/eco_pairs.py $(ECO2_NETLIST) $@ --table $(ECO2_TABLE) \
		--swap $$(awk '/becomes .*\(core_clk\)/ { print $$2 }' $(ECO2_TABLE) | head -n 2)

.PHONY: eco2-equiv eco2-equiv-swapped eco2-equiv-bad

eco2-equiv eco2-equiv-swapped: EQUIV_RTL = $(ECO2_RTL)
eco2-equiv eco2-equiv-swapped: EQUIV_HINTS = $(ECO2_SYNTH_DIR)/stages
eco2-equiv: EQUIV_NETLIST = $(ECO2_PAIRED)
eco2-equiv: EQUIV_DIR = $(ECO2)/equiv
eco2-equiv-swapped: EQUIV_NETLIST = $(ECO2_SWAPPED)
eco2-equiv-swapped: EQUIV_DIR = $(ECO2)/equiv-swapped

eco2-equiv: $(ECO2_PAIRED) $(ECO2_SYNTH_NETLIST) $(ECO2_DESIGN)
	$(equiv-recipe)

eco2-equiv-swapped: $(ECO2_SWAPPED) $(ECO2_SYNTH_NETLIST) $(ECO2_DESIGN)
	$(equiv-recipe)

# Only a difference found counts here: a proof that ends without an answer fails this check too.
eco2-equiv-bad:
	@if $(MAKE) --no-print-directory eco2-equiv-swapped; then \
		echo "eco2-equiv-bad: FAIL, the proof passed with a connection of the change table swapped"; exit 1; \
	fi; \
	if ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO2)/equiv-swapped/run.log; then \
		echo "eco2-equiv-bad: FAIL, the proof with a connection swapped ended without finding the difference"; exit 1; \
	fi; \
	grep -m 1 'Found difference for' $(ECO2)/equiv-swapped/run.log | sed 's/.*Found/Found/'; \
	echo "eco2-equiv-bad: the proof found the difference with a connection of the change table swapped, as it must"

# FLOORPLAN, SCAN AND THRESHOLD VOLTAGES
# Release 1.3's floorplan and pin checks, since the fix keeps release 1.4's die, pins and cells.
.PHONY: eco2-check-floorplan eco2-slvt-share eco2-scan-shift

eco2-check-floorplan: $(ECO2_FINAL_DEF) $(COMPACT_SYNTH_NETLIST)
	@$(call compact-floorplan-check,$(ECO2_FINAL_DEF),$(COMPACT_SYNTH_NETLIST))

eco2-slvt-share: $(ECO2_NETLIST)
	$(PYTHON) scripts/vt_share.py $(ECO2_NETLIST)

eco2-scan-shift: $(ECO2_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_STAGE=eco2 SCAN_SHIFT_NETLIST=$(ECO2_NETLIST)

# DROP-IN FOR RELEASE 1.4
# The tree is frozen, so the mean core_clk arrival must be release 1.4's within the base's limit.
ECO2_INSERTION = $(ECO2)/insertion

.PHONY: eco2-insertion

eco2-insertion: $(SPARES_FINAL_DEF) $(ECO2_FINAL_DEF) flow/scripts/clock_insertion.tcl scripts/spares_insertion.py
	$(call insertion-measure,$(ECO2_INSERTION),release_1.4 $(SPARES_FINAL_DEF) $(FUNC_SDC) eco2 $(ECO2_FINAL_DEF) $(FUNC_SDC))
	@$(PYTHON) scripts/spares_insertion.py --limit $(SPARES_INSERTION_LIMIT) \
		--reference "release 1.4" $(ECO2_INSERTION)/release_1.4-SS.txt $(ECO2_INSERTION)/release_1.4-FF.txt \
		--layout "release 1.5" $(ECO2_INSERTION)/eco2-SS.txt $(ECO2_INSERTION)/eco2-FF.txt \
		> $(ECO2_INSERTION)/comparison.txt; \
	status=$$?; \
	cat $(ECO2_INSERTION)/comparison.txt; \
	exit $$status

# OWN DROP ESTIMATE
.PHONY: eco2-drop

eco2-drop: private PNR_THREADS = $(THREADS)
eco2-drop: $(ECO2_RESULTS)/final.odb signoff/bumps_compact.toml flow/scripts/drop_estimate.tcl
	$(call drop-estimate,$<,signoff/bumps_compact.toml,$(SPARES_DROP_CELL_MW),$(ECO2)/drop)

# FLOW GATE AND EARLY SIGN-OFF
# The release's gate on the fixed layout, with the fix's constraints after the release's in func mode (the
# joined file of the hand-off).
.PHONY: eco2-gate eco2-early

eco2-gate: $(ECO2_FINAL_DEF) $(ECO2_FUNC_SDC)
	@$(MAKE) --no-print-directory flow-gate GATE_STAGE=final GATE_DEF=$(ECO2_FINAL_DEF) GATE_DRC=$(ECO2_RESULTS)/fix_drc.rpt \
		GATE_OUT=$(ECO2)/gate GATE_NAME=ddm_demux_eco2 GATE_SDC_func=$(ECO2_FUNC_SDC)

# Sign-off's constraint and tap checks on the fixed layout, with both of the func mode's constraint files.
eco2-early: $(ECO2_FINAL_DEF) $(ECO2_SYNTH_NETLIST) $(ECO2_DESIGN)
	signoff run signoff/ddm_demux_eco2.toml --early $(ECO2_FINAL_DEF) --out $(ECO2)/signoff/early -j $(EARLY_JOBS)

# OWN CHECKS ON THE FIX
ECO2_OWN_CHECKS = eco2-xprop eco2-check-floorplan eco2-slvt-share eco2-scan-shift eco2-equiv eco2-handoff-readback \
	eco2-insertion eco2-spares-check eco2-grid eco2-drop

.PHONY: eco2-own-checks

eco2-own-checks:
	@failed=""; \
	for check in $(ECO2_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(ECO2_OWN_CHECKS)"

# README PICTURE
# The fixed layout with the fix's cells and nets drawn over it. The picture reads the platform files from
# final_gds_inputs.txt, which the GDS rule leaves beside the layout. flow/flow.mk already has a file rule
# for doc/layout.png, so this target is phony, as eco1-pictures is.
.PHONY: eco2-picture

eco2-picture: $(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/final.gds $(ECO2_REPORTS)/fix_cells.txt \
		$(ECO2_REPORTS)/fix_nets.txt flow/eco2/picture.py
	@mkdir -p $(ECO2_LOGS)
	PICTURE_DEF=$(ECO2_RESULTS)/final.def PICTURE_CELLS=$(ECO2_REPORTS)/fix_cells.txt \
		PICTURE_NETS=$(ECO2_REPORTS)/fix_nets.txt PICTURE_PNG=doc/layout.png \
		$(KLAYOUT) -zz -r flow/eco2/picture.py > $(ECO2_LOGS)/picture.log 2>&1 \
		|| { tail -n 20 $(ECO2_LOGS)/picture.log; exit 1; }
	@grep '^picture' $(ECO2_LOGS)/picture.log

# FOUR-STATE CHECK OF THE FIXED NETLIST
# The bench holds the new losses registers known from reset, the snapshot field from the first fill, and
# FLAGS bit 3 on every read. eco2-xprop-rtl runs it on the patched RTL, and eco2-xprop-bad on a broken
# copy of the netlist, where it must fail.
ECO2_XPROP = $(ECO2)/xprop
ECO2_XPROP_RTL = $(ECO2)/xprop-rtl
ECO2_XPROP_BAD = $(ECO2)/xprop-bad
ECO2_XPROP_BENCH = tests/xprop/new_losses_tb.sv

# New registers in the fixed layout and in the patched RTL
ECO2_LOSS_PENDING_FLOP = spare_c029_flop_0
ECO2_SNAPSHOT_FLOP = spare_c030_flop_0
ECO2_NEW_LOSSES_FLOP = spare_c054_ringflop_0
ECO2_XPROP_NETLIST_NAMES = +define+LOSS_PENDING=dut.$(ECO2_LOSS_PENDING_FLOP) \
	+define+SNAPSHOT_NEW_LOSSES=dut.$(ECO2_SNAPSHOT_FLOP) +define+NEW_LOSSES=dut.$(ECO2_NEW_LOSSES_FLOP)
ECO2_XPROP_RTL_NAMES = +define+RTL_REGISTERS +define+LOSS_PENDING=dut.u_cfg_cdc.loss_pending \
	+define+SNAPSHOT_NEW_LOSSES=dut.u_cfg_cdc.snapshot_new_losses +define+NEW_LOSSES=dut.u_ring_node.new_losses

# The kit has simulation models for RVT cells only, so the L and SL cells take their RVT model. Every flop
# output is also delayed as in the scan shift check, because without cell delays a flop late in the clock
# tree could take its neighbour's new value in the same edge.
ECO2_XPROP_MODELS = $(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift; \
	cells = scan_shift.read_cells(sys.argv[3:]); \
	cells.update(scan_shift.read_cells(["$(MACRO_MODELS)"], kind="macro")); \
	netlist = scan_shift.Netlist(sys.argv[1], cells); \
	scan_shift.write_models(netlist, scan_shift.Design(netlist, cells), sys.argv[2])'

# Arguments: the netlist and the output folder.
define eco2-xprop-models
@$(ECO2_XPROP_MODELS) $(1) $(2) $(SIM_CELLS) > $(2)/models.log 2>&1 \
	|| { tail -n 20 $(2)/models.log; echo "XPROP FAIL no simulation models of $(1)"; exit 1; }
endef

# Arguments: the output folder, then the sources and names. The caller judges the exit status, left in
# status, and the log.
define eco2-xprop-sim
$(SIM) --top new_losses_tb $(2) $(ECO2_XPROP_BENCH) > $(1)/xprop.log 2>&1; \
status=$$?; \
grep -Ei '^(loss_pending|snapshot_new_losses|new_losses|plain|first|second|[0-9]+ failed|xprop)|error' \
	$(1)/xprop.log | head -n 25
endef

.PHONY: eco2-xprop eco2-xprop-rtl eco2-xprop-bad

eco2-xprop: $(ECO2_NETLIST)
	@mkdir -p $(ECO2_XPROP)
	$(call eco2-xprop-models,$(ECO2_NETLIST),$(ECO2_XPROP))
	@$(call eco2-xprop-sim,$(ECO2_XPROP),$(ECO2_XPROP_NETLIST_NAMES) $(MACRO_MODELS) $(ECO2_XPROP)/flops.v \
		$(ECO2_XPROP)/netlist.v); \
	test $$status -eq 0 && [ "$$(tail -n 1 $(ECO2_XPROP)/xprop.log)" = "XPROP PASS" ]

eco2-xprop-rtl: $(ECO2_DESIGN)
	@mkdir -p $(ECO2_XPROP_RTL)
	@$(call eco2-xprop-sim,$(ECO2_XPROP_RTL),$(ECO2_XPROP_RTL_NAMES) $(MACRO_MODELS) $(ECO2_RTL)); \
	test $$status -eq 0 && [ "$$(tail -n 1 $(ECO2_XPROP_RTL)/xprop.log)" = "XPROP PASS" ]

# BROKEN COPY
# One line changes: the D pin of the loss_pending flop moves to its cluster's TIELO net, so loss_pending
# stays 0 through the core reset. The copy must differ from the netlist in exactly that line, and the
# check must end on that flop's reset value. The cluster is the first two fields of the flop's name.
ECO2_XPROP_BAD_CLUSTER = $(subst $() ,_,$(wordlist 1,2,$(subst _, ,$(ECO2_LOSS_PENDING_FLOP))))
ECO2_XPROP_BAD_TIE = $(ECO2_XPROP_BAD_CLUSTER)_low

eco2-xprop-bad: $(ECO2_NETLIST)
	@mkdir -p $(ECO2_XPROP_BAD)
	sed '/ $(ECO2_LOSS_PENDING_FLOP) (/,/;/ s/\.D([^)]*)/.D($(ECO2_XPROP_BAD_TIE))/' $(ECO2_NETLIST) \
		> $(ECO2_XPROP_BAD)/final.v
	@diff $(ECO2_NETLIST) $(ECO2_XPROP_BAD)/final.v > $(ECO2_XPROP_BAD)/final.diff; \
	cat $(ECO2_XPROP_BAD)/final.diff; \
	[ "$$(grep -c '^>' $(ECO2_XPROP_BAD)/final.diff)" -eq 1 ] \
		&& grep -q '^> *\.D($(ECO2_XPROP_BAD_TIE)),' $(ECO2_XPROP_BAD)/final.diff \
		|| { echo "eco2-xprop-bad: FAIL the copy does not differ in the D pin of $(ECO2_LOSS_PENDING_FLOP) alone"; exit 1; }
	$(call eco2-xprop-models,$(ECO2_XPROP_BAD)/final.v,$(ECO2_XPROP_BAD))
	@$(call eco2-xprop-sim,$(ECO2_XPROP_BAD),$(ECO2_XPROP_NETLIST_NAMES) $(MACRO_MODELS) $(ECO2_XPROP_BAD)/flops.v \
		$(ECO2_XPROP_BAD)/netlist.v); \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(ECO2_XPROP_BAD)/xprop.log)" = "XPROP FAIL" ] \
		&& grep -q '^[0-9]* failed checks' $(ECO2_XPROP_BAD)/xprop.log \
		&& grep -q 'loss_pending QN is 1 after the core reset' $(ECO2_XPROP_BAD)/xprop.log; then \
		echo "eco2-xprop-bad: the check fails on the broken copy, as it must"; \
	else \
		echo "eco2-xprop-bad: FAIL the check did not fail on loss_pending in the broken copy (exit $$status)"; \
		exit 1; \
	fi

# SUPPLY WIRING AND ROUTING AGAINST RELEASE 1.4
# The frozen check lets the signal layers change, and the grid's rails, straps and via stacks lie on those
# layers too, so the VDD and VSS wiring is compared with release 1.4's shape by shape on every layer.
ECO2_GRID_BAD = $(ECO2)/grid-bad

.PHONY: eco2-grid eco2-grid-bad eco2-route-diff

eco2-grid: $(SPARES_FINAL_DEF) $(ECO2_FINAL_DEF) scripts/route_diff.py
	@mkdir -p $(ECO2_REPORTS)
	@$(PYTHON) scripts/route_diff.py $(SPARES_FINAL_DEF) $(ECO2_FINAL_DEF) --supplies VDD VSS \
		> $(ECO2_REPORTS)/supply_wiring.txt; status=$$?; \
	cat $(ECO2_REPORTS)/supply_wiring.txt; \
	exit $$status

# The bad input is release 1.4's layout with its first VDD stripe on M5 deleted, so the check must fail on
# exactly that shape.
eco2-grid-bad: $(SPARES_FINAL_DEF) scripts/route_diff.py
	@mkdir -p $(ECO2_GRID_BAD)
	@rm -f $(ECO2_GRID_BAD)/removed.txt $(ECO2_GRID_BAD)/supply_wiring.txt
	@awk -v removed=$(ECO2_GRID_BAD)/removed.txt ' \
		/^SPECIALNETS/ { special = 1 } \
		/^END SPECIALNETS/ { special = 0 } \
		special && $$1 == "-" { net = $$2 } \
		special && net == "VDD" && !done && $$1 == "NEW" && $$2 == "M5" && $$6 == "STRIPE" && NF == 14 { done = 1; print > removed; next } \
		{ print }' $(SPARES_FINAL_DEF) > $(ECO2_GRID_BAD)/final.def
	@test -f $(ECO2_GRID_BAD)/removed.txt || { echo "eco2-grid-bad: FAIL, no VDD stripe on M5 to delete"; exit 1; }
	@echo "eco2-grid-bad: deleted from VDD:$$(cat $(ECO2_GRID_BAD)/removed.txt)"
	@$(PYTHON) scripts/route_diff.py $(SPARES_FINAL_DEF) $(ECO2_GRID_BAD)/final.def --supplies VDD VSS \
		> $(ECO2_GRID_BAD)/supply_wiring.txt; status=$$?; \
	cat $(ECO2_GRID_BAD)/supply_wiring.txt; \
	if [ $$status -eq 1 ] && grep -q '^M5 VDD: .*, 1 removed, 0 added$$' $(ECO2_GRID_BAD)/supply_wiring.txt \
		&& grep -q '^supply wiring: FAIL, 1 shapes differ$$' $(ECO2_GRID_BAD)/supply_wiring.txt; then \
		echo "eco2-grid-bad: the check failed on M5 of VDD, as it must"; \
	else \
		echo "eco2-grid-bad: FAIL, the check ended with status $$status instead of failing on M5 of VDD"; \
		exit 1; \
	fi

# Nets routed again against the fix's list, the layers that the route changed, and the windows of sign-off's
# DRC grid (43 x 22 over the die) that its draws must cover.
ECO2_DRC_GRID = 43 22

eco2-route-diff: $(SPARES_FINAL_DEF) $(ECO2_FINAL_DEF) scripts/route_diff.py
	@mkdir -p $(ECO2_REPORTS)
	@$(PYTHON) scripts/route_diff.py $(SPARES_FINAL_DEF) $(ECO2_FINAL_DEF) --nets --grid $(ECO2_DRC_GRID) \
		--windows-out $(ECO2_REPORTS)/drc_windows.txt --expect $(ECO2_REPORTS)/fix_nets.txt \
		> $(ECO2_REPORTS)/route_diff.txt; status=$$?; \
	cat $(ECO2_REPORTS)/route_diff.txt; \
	exit $$status

# SPARE REPORT AND CHECK
# The base's report and check on the fixed layout. The spares that the layout shows in use must be exactly
# the ones that the fix stage lists in fix_cells.txt, which the same recipe as the fixed layout writes.
ECO2_SPARES_REPORT_DIR = $(ECO2)/spare_report
ECO2_SPARES_USED = $(ECO2_REPORTS)/fix_cells.txt

.PHONY: eco2-spares-report eco2-spares-check

eco2-spares-report: $(ECO2_FINAL_DEF) flow/spares/spare_report.tcl
	@mkdir -p $(ECO2_SPARES_REPORT_DIR) $(ECO2_LOGS)
	@SPARES_DEF=$(ECO2_FINAL_DEF) SPARES_USED=$(ECO2_SPARES_USED) SPARES_REPORT_DIR=$(ECO2_SPARES_REPORT_DIR) \
		$(SPARES_CHECK_RUN) > $(ECO2_LOGS)/spare_report.log 2>&1; status=$$?; \
	grep -E '^(FAIL|note|Error)' $(ECO2_LOGS)/spare_report.log; \
	test $$status -eq 0 || { echo "eco2-spares-report: the check failed, see $(ECO2_SPARES_REPORT_DIR)/spare_report.txt"; exit 1; }; \
	echo "eco2-spares-report: $(ECO2_SPARES_REPORT_DIR)/spare_report.txt and spare_report.rst"

eco2-spares-check: $(ECO2_FINAL_DEF) flow/spares/spare_report.tcl
	@mkdir -p $(ECO2_LOGS)
	@SPARES_DEF=$(ECO2_FINAL_DEF) SPARES_USED=$(ECO2_SPARES_USED) $(SPARES_CHECK_RUN) > $(ECO2_LOGS)/spare_check.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|note|Error|spare_report)' $(ECO2_LOGS)/spare_check.log; exit $$status
