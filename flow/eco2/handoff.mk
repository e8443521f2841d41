# HAND-OFF VIEWS OF THE FIX
ECO2_VIEWS = $(ECO2)/views
ECO2_HANDOFF = $(ECO2)/handoff
ECO2_READBACK = $(ECO2)/readback
ECO2_LAYOUT = $(ECO2_RESULTS)/final.odb $(ECO2_FINAL_GDS)
ECO2_VIEW_TYPES = .gds .lef .v _pg.v _SS.spef _FF.spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc
ECO2_HANDOFF_VIEWS = $(addprefix $(ECO2_HANDOFF)/ddm_demux_eco2,$(ECO2_VIEW_TYPES))
ECO2_WORK_VIEWS = $(addprefix $(ECO2_VIEWS)/handoff/ddm_demux,$(ECO2_VIEW_TYPES))
ECO2_WORK_ARRIVALS = $(foreach corner,SS FF,$(ECO2_VIEWS)/handoff_arrival_func_$(corner).txt)

# FUNCTIONAL CONSTRAINTS
# The functional mode reads the release's file and then the fix's. Both are joined into one file named
# func.sdc, so that the mode keeps its name and the timing model reads the fix's exception too. The inner
# make takes the list of files from this make, since it reads FUNC_SDC as the joined file.
ECO2_FUNC_SOURCES = $(ECO2_SDC)
ECO2_FIX_SDC = $(filter-out $(FUNC_SDC),$(ECO2_SDC))

# The release's arrival step reads flow/constraints/func.sdc by the mode's name, without the fix's file.
# That file may therefore hold exceptions only, which move no clock arrival and no port budget.
$(ECO2_FUNC_SDC): $(ECO2_FUNC_SOURCES)
	@mkdir -p $(dir $@)
	@if grep -Evn '^(\s*|#.*|set \w+ \[get_(cells|pins) [^]]+\]|set_(max_delay|min_delay|false_path|multicycle_path) .*)$$' \
		$(ECO2_FIX_SDC); then \
		echo "eco2-handoff: $(ECO2_FIX_SDC) holds more than exceptions, and the arrivals are read without it"; exit 1; \
	fi
	awk 1 $^ > $@

# INNER MAKE
# The sessions get the fix's environment with the working folder appended, which the shell takes in place
# of the fix's results. The inner make takes the fixed layout as given and never remakes it, nor the
# synthesized netlists whose rules read FUNC_SDC.
ECO2_VIEWS_ENV = $(ECO2_ENV) FLOW_RESULTS=$(ECO2_VIEWS) FLOW_REPORTS=$(ECO2_VIEWS)/reports FLOW_SDC=$(ECO2_FUNC_SDC)
ECO2_HELD = $(ECO2_LAYOUT) $(ECO2_VIEWS)/final.odb $(ECO2_VIEWS)/final.gds $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) \
	$(ECO2_SYNTH_NETLIST)
ECO2_INNER_MAKE = $(MAKE) --no-print-directory ECO2_INNER=1 FLOW_RESULTS=$(ECO2_VIEWS) \
	FLOW_REPORTS=$(ECO2_VIEWS)/reports FLOW_LOGS=$(ECO2_VIEWS)/logs 'FLOW_ENV=$(ECO2_VIEWS_ENV)' \
	FUNC_SDC=$(ECO2_FUNC_SDC) 'ECO2_FUNC_SOURCES=$(ECO2_FUNC_SOURCES)' READBACK_OUT=$(ECO2_READBACK) \
	$(addprefix -o ,$(ECO2_HELD))

# EXCEPTION CHECK
# The status copy of the new bit must reach the hand-off: a set_max_delay and a set_false_path on the
# snapshot's spare flop, by name or through a variable set to it, and every line of the fix's file as written.
# Argument: the functional SDC view.
ECO2_EXCEPTION_FLOP = $(ECO2_SNAPSHOT_FLOP)

define eco2-exception-check
( awk -v flop=$(ECO2_EXCEPTION_FLOP) ' \
	$$1 == "set" && index($$0, flop) { bound["$$" $$2] = 1 } \
	$$1 == "set_max_delay" || $$1 == "set_false_path" { \
		hit = index($$0, flop); \
		for (word = 2; word <= NF; word++) if ($$word in bound) hit = 1; \
		if (hit) found[$$1] = 1 } \
	END { exit !(found["set_max_delay"] && found["set_false_path"]) }' $(1) \
	|| { echo "eco2-handoff: $(1) has no set_max_delay and set_false_path on $(ECO2_EXCEPTION_FLOP)"; exit 1; }; \
grep -Ev '^\s*(#|$$)' $(ECO2_FIX_SDC) | while IFS= read -r line; do \
	grep -qxF -- "$$line" $(1) || { echo "eco2-handoff: $(1) lacks a line of $(ECO2_FIX_SDC): $$line"; exit 1; }; \
done )
endef

.PHONY: eco2-handoff eco2-handoff-readback eco2-handoff-bad eco2-views eco2-pin-table

ifdef ECO2_INNER

# WORKING VIEWS, INNER GOAL
eco2-views: $(ECO2_WORK_VIEWS) $(ECO2_WORK_ARRIVALS)
	@:

# The release's rule takes a mode's SDC from flow/constraints alone, so the functional view of the fix is
# written by the same script from the joined file.
$(ECO2_VIEWS)/handoff/ddm_demux_func.sdc: $(ECO2_FUNC_SDC) $(ECO2_WORK_ARRIVALS) scripts/handoff_sdc.py | $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_sdc.py $< $(word 2,$^) $(word 3,$^) $@

else

# WORKING VIEWS
# The inner make sees the layout as older than every view, so all views go whenever the layout differs from
# the one that they were written from. The GDS must be newer than the database, or it is not the same layout.
$(ECO2_WORK_VIEWS) $(ECO2_WORK_ARRIVALS) &: FORCE
	@for file in $(ECO2_LAYOUT); do \
		test -s $$file || { echo "eco2-handoff: no $$file, make eco2 builds it"; exit 1; }; \
	done
	@test ! $(ECO2_RESULTS)/final.odb -nt $(ECO2_FINAL_GDS) \
		|| { echo "eco2-handoff: $(ECO2_FINAL_GDS) is older than $(ECO2_RESULTS)/final.odb"; exit 1; }
	@layout=$$(stat -c '%n %s %y' $(ECO2_LAYOUT)); \
	if [ "$$layout" != "$$(cat $(ECO2_VIEWS)/layout.txt 2> /dev/null)" ]; then \
		rm -rf $(ECO2_VIEWS) $(ECO2_HANDOFF) $(ECO2_READBACK); \
		mkdir -p $(ECO2_VIEWS) && echo "$$layout" > $(ECO2_VIEWS)/layout.txt; \
	fi
	@ln -sfn $(abspath $(ECO2_RESULTS)/final.odb) $(ECO2_VIEWS)/final.odb
	@ln -sfn $(abspath $(ECO2_FINAL_GDS)) $(ECO2_VIEWS)/final.gds
	@+$(ECO2_INNER_MAKE) HANDOFF_DIR=$(ECO2_VIEWS)/handoff eco2-views
	@clock=$$(grep '^create_clock -name core_clk ' $(ECO2_FUNC_SDC)); \
	for sdc in $(ECO2_VIEWS)/handoff_model.sdc $(ECO2_VIEWS)/handoff/ddm_demux_func.sdc; do \
		grep -qxF "$$clock" $$sdc || { echo "eco2-handoff: $$sdc does not hold the release's clock: $$clock"; exit 1; }; \
	done

# NAMES OF THE FIX
$(ECO2_HANDOFF):
	mkdir -p $@

$(ECO2_HANDOFF)/ddm_demux_eco2%: $(ECO2_VIEWS)/handoff/ddm_demux% | $(ECO2_HANDOFF)
	cp $< $@

$(ECO2_HANDOFF)/ddm_demux_eco2_func.sdc: $(ECO2_VIEWS)/handoff/ddm_demux_func.sdc | $(ECO2_HANDOFF)
	cp $< $@
	@$(call eco2-exception-check,$@) || { rm -f $@; exit 1; }

# The timing model's library is renamed with the fix, so that a library name stands for one design only.
$(ECO2_HANDOFF)/ddm_demux_eco2_%.lib: $(ECO2_VIEWS)/handoff/ddm_demux_%.lib | $(ECO2_HANDOFF)
	sed 's/^library *( *ddm_demux_$* *)/library (ddm_demux_eco2_$*)/' $< > $@
	@grep -q '^library (ddm_demux_eco2_$*)' $@ || { echo "eco2-handoff: no library ddm_demux_$* in $<"; rm -f $@; exit 1; }

$(ECO2_HANDOFF)/manifest.txt: $(ECO2_HANDOFF_VIEWS)
	@cd $(ECO2_HANDOFF) && for view in $(notdir $^); do \
		test -s $$view || { echo "eco2-handoff: $$view is missing or empty"; exit 1; }; \
	done && stat -c '%-24n %12s' $(notdir $^) > manifest.txt

# A layout rebuilt while the views were written leaves them mixed, and the next run writes them again.
eco2-handoff: $(ECO2_HANDOFF)/manifest.txt
	@[ "$$(stat -c '%n %s %y' $(ECO2_LAYOUT))" = "$$(cat $(ECO2_VIEWS)/layout.txt)" ] \
		|| { echo "eco2-handoff: the layout changed while its views were written"; exit 1; }
	@cat $<

# The exception check on the functional view with the fix's lines taken out, which must fail.
eco2-handoff-bad: $(ECO2_HANDOFF)/ddm_demux_eco2_func.sdc
	@mkdir -p $(ECO2)/handoff-bad
	@grep -Ev '^\s*(#|$$)' $(ECO2_FIX_SDC) | grep -vxFf - $< > $(ECO2)/handoff-bad/ddm_demux_eco2_func.sdc
	@if $(call eco2-exception-check,$(ECO2)/handoff-bad/ddm_demux_eco2_func.sdc); then \
		echo "eco2-handoff-bad: a view without the fix's exception passed"; exit 1; \
	fi; \
	echo "eco2-handoff-bad: the view without the fix's exception failed, as it must"

# READ-BACK
# The release's read-back scripts take the release's file names, so the fix's views are linked under them.
ECO2_READBACK_VIEWS = $(addprefix $(ECO2_READBACK)/views/ddm_demux,$(ECO2_VIEW_TYPES))

eco2-handoff-readback: eco2-handoff
	@rm -rf $(ECO2_READBACK)/views && mkdir -p $(ECO2_READBACK)/views
	@for type in $(ECO2_VIEW_TYPES); do \
		ln -s $(abspath $(ECO2_HANDOFF))/ddm_demux_eco2$$type $(ECO2_READBACK)/views/ddm_demux$$type || exit 1; \
	done
	@+$(ECO2_INNER_MAKE) HANDOFF_DIR=$(ECO2_READBACK)/views $(addprefix -o ,$(ECO2_READBACK_VIEWS)) handoff-readback

endif

# PIN TABLE
# Release 1.5 changes metal only, so its pin table, from the fixed layout, must equal that of releases 1.3
# and 1.4.
eco2-pin-table: $(ECO2_FINAL_DEF) scripts/pin_table.py doc/compact_pins.rst
	@mkdir -p $(ECO2)/pins
	$(PYTHON) scripts/pin_table.py $(ECO2_FINAL_DEF) --out $(ECO2)/pins/eco2_pins.rst
	diff doc/compact_pins.rst $(ECO2)/pins/eco2_pins.rst && echo "eco2-pin-table: equal to that of releases 1.3 and 1.4"
