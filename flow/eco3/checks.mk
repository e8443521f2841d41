# NETLIST
# Release 1.6's final netlist, without physical cells.
ECO3_NETLIST = $(ECO3)/netlist/final.v

.PHONY: eco3-netlist

eco3-netlist: $(ECO3_NETLIST)

$(ECO3_NETLIST): $(ECO3_FINAL_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(ECO3_FINAL_DEF) NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

# EQUIVALENCE
# The final netlist against the patched RTL, with the hints of release 1.6's own synthesis.
.PHONY: eco3-equiv

eco3-equiv: EQUIV_NETLIST = $(ECO3_NETLIST)
eco3-equiv: EQUIV_DIR = $(ECO3)/equiv
eco3-equiv: EQUIV_RTL = $(ECO3_RTL)
eco3-equiv: EQUIV_HINTS = $(ECO3_SYNTH_DIR)/stages

eco3-equiv: $(ECO3_NETLIST) $(ECO3_SYNTH_NETLIST)
	@test -d $(EQUIV_HINTS) || { echo "eco3-equiv: no synthesis hints in $(EQUIV_HINTS), make eco3-synth writes them"; exit 1; }
	$(equiv-recipe)

# FOUR-STATE CHECK
.PHONY: eco3-xprop

eco3-xprop: $(ECO3_DESIGN)
	@$(MAKE) --no-print-directory xprop BUILD=$(ECO3) SIM_SOURCES="$(MACRO_MODELS) $(ECO3_RTL)"

# FLOORPLAN, SCAN AND THRESHOLD VOLTAGES
# Release 1.3's floorplan and pin checks hold, since release 1.6 keeps release 1.4's die and pins. The
# starting utilization is counted from release 1.6's own synthesis.
.PHONY: eco3-check-floorplan eco3-slvt-share eco3-scan-shift

eco3-check-floorplan: $(ECO3_FINAL_DEF) $(ECO3_SYNTH_NETLIST)
	@$(call compact-floorplan-check,$(ECO3_FINAL_DEF),$(ECO3_SYNTH_NETLIST))

eco3-slvt-share: $(ECO3_NETLIST)
	$(PYTHON) scripts/vt_share.py $(ECO3_NETLIST)

# The shift check makes its netlist again in a make call of its own. It gets the netlist by its absolute path,
# which no rule names, so that call cannot remake the layout behind it.
eco3-scan-shift: $(ECO3_NETLIST)
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_STAGE=eco3 SCAN_SHIFT_NETLIST=$(abspath $(ECO3_NETLIST))

# DROP-IN
# Release 1.6 takes release 1.5's place in the cost-reduced chip, whose tree is balanced to release 1.3's
# arrivals, so its mean core_clk arrival at every register and at the port registers must stay within the
# base's limit of release 1.3's. Each layout is timed with its own constraints. The bad input is release
# 1.1's layout, whose tree is about 22 ps earlier at SS than release 1.3's.
ECO3_INSERTION = $(ECO3)/insertion
ECO3_INSERTION_BAD = $(ECO3_INSERTION)/bad

.PHONY: eco3-insertion eco3-insertion-bad

eco3-insertion: $(COMPACT_FINAL_DEF) $(ECO3_FINAL_DEF) $(ECO3_FUNC_SDC) flow/scripts/clock_insertion.tcl scripts/spares_insertion.py
	$(call insertion-measure,$(ECO3_INSERTION),release_1.3 $(COMPACT_FINAL_DEF) $(FUNC_SDC) eco3 $(ECO3_FINAL_DEF) $(ECO3_FUNC_SDC))
	@$(PYTHON) scripts/spares_insertion.py --limit $(SPARES_INSERTION_LIMIT) \
		--reference "release 1.3" $(ECO3_INSERTION)/release_1.3-SS.txt $(ECO3_INSERTION)/release_1.3-FF.txt \
		--layout "release 1.6" $(ECO3_INSERTION)/eco3-SS.txt $(ECO3_INSERTION)/eco3-FF.txt \
		> $(ECO3_INSERTION)/comparison.txt; \
	status=$$?; \
	cat $(ECO3_INSERTION)/comparison.txt; \
	exit $$status

eco3-insertion-bad: $(COMPACT_FINAL_DEF) $(ECO1_FINAL_DEF) flow/scripts/clock_insertion.tcl scripts/spares_insertion.py
	$(call insertion-measure,$(ECO3_INSERTION_BAD),release_1.3 $(COMPACT_FINAL_DEF) $(FUNC_SDC) release_1.1 $(ECO1_FINAL_DEF) $(FUNC_SDC))
	@$(PYTHON) scripts/spares_insertion.py --limit $(SPARES_INSERTION_LIMIT) \
		--reference "release 1.3" $(ECO3_INSERTION_BAD)/release_1.3-SS.txt $(ECO3_INSERTION_BAD)/release_1.3-FF.txt \
		--layout "release 1.1" $(ECO3_INSERTION_BAD)/release_1.1-SS.txt $(ECO3_INSERTION_BAD)/release_1.1-FF.txt \
		> $(ECO3_INSERTION_BAD)/comparison.txt; \
	status=$$?; \
	cat $(ECO3_INSERTION_BAD)/comparison.txt; \
	if [ $$status -eq 1 ] && grep -Eq '^insertion (SS|FF), .* over the limit' $(ECO3_INSERTION_BAD)/comparison.txt; then \
		echo "insertion bad input: the check failed on release 1.1's earlier tree, as it must"; \
	else \
		echo "insertion bad input: FAIL, the check ended with status $$status instead of failing on the mean"; \
		exit 1; \
	fi

# SPARE REPORT AND CHECK
# The base's report and check on release 1.6's layout, whose spares are all unused.
ECO3_SPARES_REPORT_DIR = $(ECO3)/spare_report

.PHONY: eco3-spares-report eco3-spares-check

eco3-spares-report: $(ECO3_FINAL_DEF) flow/spares/spare_report.tcl
	@mkdir -p $(ECO3_SPARES_REPORT_DIR) $(ECO3_LOGS)
	@SPARES_DEF=$(ECO3_FINAL_DEF) SPARES_REPORT_DIR=$(ECO3_SPARES_REPORT_DIR) $(SPARES_CHECK_RUN) \
		> $(ECO3_LOGS)/spare_report.log 2>&1; status=$$?; \
	grep -E '^(FAIL|Error)' $(ECO3_LOGS)/spare_report.log; \
	test $$status -eq 0 || { echo "eco3-spares-report: the check failed, see $(ECO3_SPARES_REPORT_DIR)/spare_report.txt"; exit 1; }; \
	echo "eco3-spares-report: $(ECO3_SPARES_REPORT_DIR)/spare_report.txt and spare_report.rst"

eco3-spares-check: $(ECO3_FINAL_DEF) flow/spares/spare_report.tcl
	@mkdir -p $(ECO3_LOGS)
	@SPARES_DEF=$(ECO3_FINAL_DEF) $(SPARES_CHECK_RUN) > $(ECO3_LOGS)/spare_check.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|Error|spare_report)' $(ECO3_LOGS)/spare_check.log; exit $$status

# OWN DROP ESTIMATE
# The cell power is the base's until release 1.6's sign-off run gives its own.
ECO3_DROP_CELL_MW = 27.2

.PHONY: eco3-drop

eco3-drop: private PNR_THREADS = $(THREADS)
eco3-drop: $(ECO3_RESULTS)/final.odb signoff/bumps_compact.toml flow/scripts/drop_estimate.tcl
	$(call drop-estimate,$<,signoff/bumps_compact.toml,$(ECO3_DROP_CELL_MW),$(ECO3)/drop)

# FLOW GATE AND EARLY SIGN-OFF
# The release's gate on the routed layout, each mode with its joined constraints, and the early sign-off on
# the placed layout.
.PHONY: eco3-gate eco3-early

eco3-gate: $(ECO3_RESULTS)/6_3_eco.odb $(ECO3_FUNC_SDC) $(ECO3_SHIFT_SDC)
	@$(MAKE) --no-print-directory flow-gate GATE_STAGE=route GATE_DEF=$(ECO3_RESULTS)/6_3_eco.def \
		GATE_DRC=$(ECO3_RESULTS)/6_3_eco_drc.rpt GATE_OUT=$(ECO3)/gate GATE_NAME=ddm_demux_eco3 \
		GATE_SDC_func=$(ECO3_FUNC_SDC) GATE_SDC_shift=$(ECO3_SHIFT_SDC)

eco3-early: $(ECO3_RESULTS)/4_3_placed.odb $(ECO3_SYNTH_NETLIST) $(ECO3_DESIGN)
	signoff run signoff/ddm_demux_eco3.toml --early $(ECO3_RESULTS)/4_3_placed.def --out $(ECO3)/signoff/early -j $(EARLY_JOBS)

# HAND-OFF VIEWS
ECO3_VIEWS = $(ECO3)/views
ECO3_HANDOFF = $(ECO3)/handoff
ECO3_READBACK = $(ECO3)/readback
ECO3_LAYOUT = $(ECO3_RESULTS)/final.odb $(ECO3_FINAL_GDS)
ECO3_VIEW_TYPES = .gds .lef .v _pg.v _SS.spef _FF.spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc
ECO3_HANDOFF_VIEWS = $(addprefix $(ECO3_HANDOFF)/ddm_demux_eco3,$(ECO3_VIEW_TYPES))
ECO3_WORK_VIEWS = $(addprefix $(ECO3_VIEWS)/handoff/ddm_demux,$(ECO3_VIEW_TYPES))
ECO3_WORK_ARRIVALS = $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO3_VIEWS)/handoff_arrival_$(mode)_$(corner).txt))

# MODE CONSTRAINTS
# The joined files are named func.sdc and shift.sdc, so the modes keep their names, and the release's pattern
# rule would take each hand-off SDC from flow/constraints without release 1.6's own lines. Both are written
# from the joined files instead. The release's arrival step still reads flow/constraints by the mode's name,
# which is exact only while the lines that release 1.6 adds are exceptions and SRAM derates, since these move
# no clock arrival and no port budget.
ECO3_ADDED_ONLY = '^(\s*|\#.*|set \w+ \[get_(cells|pins) [^]]+\]|set_(max_delay|min_delay|false_path|multicycle_path) .*|set_timing_derate -(early|late) -cell_delay [0-9.]+ \[get_lib_cells \*/fakeram7_256x256\])$$'

# INNER MAKE
# The sessions get release 1.6's environment with the working folder appended, which the shell takes in place
# of its results. The inner make takes the layout as given and never remakes it. It reads FUNC_SDC as the
# joined file, whose own rule would then name itself, so the joined files are held, and with them the
# synthesized netlists whose rules read FUNC_SDC.
ECO3_VIEWS_ENV = $(ECO3_ENV) FLOW_RESULTS=$(ECO3_VIEWS) FLOW_REPORTS=$(ECO3_VIEWS)/reports
ECO3_HELD = $(ECO3_LAYOUT) $(ECO3_VIEWS)/final.odb $(ECO3_VIEWS)/final.gds $(ECO3_FUNC_SDC) $(ECO3_SHIFT_SDC) \
	$(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(COMPACT_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST)
ECO3_INNER_MAKE = $(MAKE) --no-print-directory ECO3_INNER=1 FLOW_RESULTS=$(ECO3_VIEWS) \
	FLOW_REPORTS=$(ECO3_VIEWS)/reports FLOW_LOGS=$(ECO3_VIEWS)/logs 'FLOW_ENV=$(ECO3_VIEWS_ENV)' \
	FUNC_SDC=$(ECO3_FUNC_SDC) READBACK_OUT=$(ECO3_READBACK) $(addprefix -o ,$(ECO3_HELD))

.PHONY: eco3-handoff eco3-handoff-readback eco3-views

ifdef ECO3_INNER

# WORKING VIEWS, INNER GOAL
eco3-views: $(ECO3_WORK_VIEWS) $(ECO3_WORK_ARRIVALS)
	@:

$(ECO3_VIEWS)/handoff/ddm_demux_func.sdc: $(ECO3_FUNC_SDC) $(ECO3_VIEWS)/handoff_arrival_func_SS.txt \
		$(ECO3_VIEWS)/handoff_arrival_func_FF.txt scripts/handoff_sdc.py | $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_sdc.py $< $(word 2,$^) $(word 3,$^) $@

$(ECO3_VIEWS)/handoff/ddm_demux_shift.sdc: $(ECO3_SHIFT_SDC) $(ECO3_VIEWS)/handoff_arrival_shift_SS.txt \
		$(ECO3_VIEWS)/handoff_arrival_shift_FF.txt scripts/handoff_sdc.py | $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_sdc.py $< $(word 2,$^) $(word 3,$^) $@

else

# WORKING VIEWS
# The inner make sees the layout as older than every view, so all views go whenever the layout differs from
# the one that they were written from. The GDS must be newer than the database, or it is not the same layout.
$(ECO3_WORK_VIEWS) $(ECO3_WORK_ARRIVALS) &: $(ECO3_FUNC_SDC) $(ECO3_SHIFT_SDC) FORCE
	@for file in $(ECO3_LAYOUT); do \
		test -s $$file || { echo "eco3-handoff: no $$file, make eco3-gds builds it"; exit 1; }; \
	done
	@test ! $(ECO3_RESULTS)/final.odb -nt $(ECO3_FINAL_GDS) \
		|| { echo "eco3-handoff: $(ECO3_FINAL_GDS) is older than $(ECO3_RESULTS)/final.odb"; exit 1; }
	@layout=$$(stat -c '%n %s %y' $(ECO3_LAYOUT)); \
	if [ "$$layout" != "$$(cat $(ECO3_VIEWS)/layout.txt 2> /dev/null)" ]; then \
		rm -rf $(ECO3_VIEWS) $(ECO3_HANDOFF) $(ECO3_READBACK); \
		mkdir -p $(ECO3_VIEWS) && echo "$$layout" > $(ECO3_VIEWS)/layout.txt; \
	fi
	@for mode in func shift; do \
		release=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
		joined=$$([ $$mode = func ] && echo $(ECO3_FUNC_SDC) || echo $(ECO3_SHIFT_SDC)); \
		size=$$(stat -c %s $$release); \
		cmp -s -n $$size $$release $$joined || { echo "eco3-handoff: $$joined does not begin with $$release"; exit 1; }; \
		tail -c +$$((size + 1)) $$joined > $(ECO3_VIEWS)/added_$$mode.sdc; \
		if grep -Evn $(ECO3_ADDED_ONLY) $(ECO3_VIEWS)/added_$$mode.sdc; then \
			echo "eco3-handoff: $$joined adds more than exceptions and SRAM derates, and the arrivals are read without it"; \
			exit 1; \
		fi; \
	done
	@ln -sfn $(abspath $(ECO3_RESULTS)/final.odb) $(ECO3_VIEWS)/final.odb
	@ln -sfn $(abspath $(ECO3_FINAL_GDS)) $(ECO3_VIEWS)/final.gds
	@+$(ECO3_INNER_MAKE) HANDOFF_DIR=$(ECO3_VIEWS)/handoff eco3-views
	@clock=$$(grep '^create_clock -name core_clk ' $(ECO3_FUNC_SDC)); \
	for sdc in $(ECO3_VIEWS)/handoff_model.sdc $(ECO3_VIEWS)/handoff/ddm_demux_func.sdc; do \
		grep -qxF "$$clock" $$sdc || { echo "eco3-handoff: $$sdc does not hold the release's clock: $$clock"; exit 1; }; \
	done
	@for mode in func shift; do \
		views=$$([ $$mode = func ] && echo $(ECO3_VIEWS)/handoff_model.sdc $(ECO3_VIEWS)/handoff/ddm_demux_func.sdc \
			|| echo $(ECO3_VIEWS)/handoff/ddm_demux_shift.sdc); \
		grep -Ev '^\s*(#|$$)' $(ECO3_VIEWS)/added_$$mode.sdc | while IFS= read -r line; do \
			for sdc in $$views; do \
				grep -qxF -- "$$line" $$sdc || { echo "eco3-handoff: $$sdc lacks a line of the $$mode mode: $$line"; exit 1; }; \
			done; \
		done || exit 1; \
	done

# NAMES OF RELEASE 1.6
$(ECO3_HANDOFF):
	mkdir -p $@

$(ECO3_HANDOFF)/ddm_demux_eco3%: $(ECO3_VIEWS)/handoff/ddm_demux% | $(ECO3_HANDOFF)
	cp $< $@

# The timing model's library is renamed with the release, so that a library name stands for one design only.
$(ECO3_HANDOFF)/ddm_demux_eco3_%.lib: $(ECO3_VIEWS)/handoff/ddm_demux_%.lib | $(ECO3_HANDOFF)
	sed 's/^library *( *ddm_demux_$* *)/library (ddm_demux_eco3_$*)/' $< > $@
	@grep -q '^library (ddm_demux_eco3_$*)' $@ || { echo "eco3-handoff: no library ddm_demux_$* in $<"; rm -f $@; exit 1; }

$(ECO3_HANDOFF)/manifest.txt: $(ECO3_HANDOFF_VIEWS)
	@cd $(ECO3_HANDOFF) && for view in $(notdir $^); do \
		test -s $$view || { echo "eco3-handoff: $$view is missing or empty"; exit 1; }; \
	done && stat -c '%-24n %12s' $(notdir $^) > manifest.txt

# A layout rebuilt while the views were written leaves them mixed, and the next run writes them again.
eco3-handoff: $(ECO3_HANDOFF)/manifest.txt
	@[ "$$(stat -c '%n %s %y' $(ECO3_LAYOUT))" = "$$(cat $(ECO3_VIEWS)/layout.txt)" ] \
		|| { echo "eco3-handoff: the layout changed while its views were written"; exit 1; }
	@cat $<

# READ-BACK
# The release's read-back scripts take the release's file names, so release 1.6's views are linked under them.
ECO3_READBACK_VIEWS = $(addprefix $(ECO3_READBACK)/views/ddm_demux,$(ECO3_VIEW_TYPES))

eco3-handoff-readback: eco3-handoff
	@rm -rf $(ECO3_READBACK)/views && mkdir -p $(ECO3_READBACK)/views
	@for type in $(ECO3_VIEW_TYPES); do \
		ln -s $(abspath $(ECO3_HANDOFF))/ddm_demux_eco3$$type $(ECO3_READBACK)/views/ddm_demux$$type || exit 1; \
	done
	@+$(ECO3_INNER_MAKE) HANDOFF_DIR=$(ECO3_READBACK)/views $(addprefix -o ,$(ECO3_READBACK_VIEWS)) handoff-readback

endif

# OWN CHECKS
ECO3_OWN_CHECKS = eco3-xprop eco3-check-floorplan eco3-slvt-share eco3-scan-shift eco3-equiv eco3-handoff-readback \
	eco3-insertion eco3-spares-check eco3-drop sram-derate

.PHONY: eco3-own-checks

eco3-own-checks:
	@failed=""; \
	for check in $(ECO3_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(ECO3_OWN_CHECKS)"
