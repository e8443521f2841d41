# HAND-OFF VIEWS OF THE COMPACT DERIVATIVE
COMPACT_VIEWS = $(COMPACT)/views
COMPACT_HANDOFF = $(COMPACT)/handoff
COMPACT_READBACK = $(COMPACT)/readback
COMPACT_LAYOUT = $(COMPACT_RESULTS)/final.odb $(COMPACT_FINAL_GDS)
COMPACT_VIEW_TYPES = .gds .lef .v _pg.v _SS.spef _FF.spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc
COMPACT_HANDOFF_VIEWS = $(addprefix $(COMPACT_HANDOFF)/ddm_demux_compact,$(COMPACT_VIEW_TYPES))

# The functional mode takes the name of the derivative's SDC, which is the release's.
COMPACT_FUNC_MODE = $(basename $(notdir $(COMPACT_FUNC_SDC)))
COMPACT_WORK_VIEWS = $(addprefix $(COMPACT_VIEWS)/handoff/ddm_demux,$(subst _func.sdc,_$(COMPACT_FUNC_MODE).sdc,$(COMPACT_VIEW_TYPES)))
COMPACT_WORK_ARRIVALS = $(foreach corner,SS FF,$(COMPACT_VIEWS)/handoff_arrival_$(COMPACT_FUNC_MODE)_$(corner).txt)

# INNER MAKE
# The sessions get the derivative's environment with the working folder appended, which the shell takes in place
# of the derivative's results. The inner make takes the derivative's layout as given and never remakes it. FUNC_SDC
# points at the derivative's constraints, for the timing model, so the two synthesized netlists whose rules read
# FUNC_SDC are held too.
COMPACT_VIEWS_ENV = $(COMPACT_ENV) FLOW_RESULTS=$(COMPACT_VIEWS) FLOW_REPORTS=$(COMPACT_VIEWS)/reports
COMPACT_HELD = $(COMPACT_LAYOUT) $(COMPACT_VIEWS)/final.odb $(COMPACT_VIEWS)/final.gds $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST)
COMPACT_INNER_MAKE = $(MAKE) --no-print-directory COMPACT_INNER=1 FLOW_RESULTS=$(COMPACT_VIEWS) \
	FLOW_REPORTS=$(COMPACT_VIEWS)/reports FLOW_LOGS=$(COMPACT_VIEWS)/logs 'FLOW_ENV=$(COMPACT_VIEWS_ENV)' \
	FUNC_SDC=$(COMPACT_FUNC_SDC) READBACK_OUT=$(COMPACT_READBACK) $(addprefix -o ,$(COMPACT_HELD))

.PHONY: compact-handoff compact-handoff-readback compact-views

ifdef COMPACT_INNER

# WORKING VIEWS, INNER GOAL
compact-views: $(COMPACT_WORK_VIEWS) $(COMPACT_WORK_ARRIVALS)
	@:

else

# WORKING VIEWS
# The inner make sees the layout as older than every view, so all views go whenever the layout differs from
# the one that they were written from. The GDS must be newer than the database, or it is not the same layout.
$(COMPACT_WORK_VIEWS) $(COMPACT_WORK_ARRIVALS) &: FORCE
	@for file in $(COMPACT_LAYOUT); do \
		test -s $$file || { echo "compact-handoff: no $$file, make compact-gds builds it"; exit 1; }; \
	done
	@test ! $(COMPACT_RESULTS)/final.odb -nt $(COMPACT_FINAL_GDS) \
		|| { echo "compact-handoff: $(COMPACT_FINAL_GDS) is older than $(COMPACT_RESULTS)/final.odb"; exit 1; }
	@layout=$$(stat -c '%n %s %y' $(COMPACT_LAYOUT)); \
	if [ "$$layout" != "$$(cat $(COMPACT_VIEWS)/layout.txt 2> /dev/null)" ]; then \
		rm -rf $(COMPACT_VIEWS) $(COMPACT_HANDOFF) $(COMPACT_READBACK); \
		mkdir -p $(COMPACT_VIEWS) && echo "$$layout" > $(COMPACT_VIEWS)/layout.txt; \
	fi
	@ln -sfn $(abspath $(COMPACT_RESULTS)/final.odb) $(COMPACT_VIEWS)/final.odb
	@ln -sfn $(abspath $(COMPACT_FINAL_GDS)) $(COMPACT_VIEWS)/final.gds
	@+$(COMPACT_INNER_MAKE) HANDOFF_DIR=$(COMPACT_VIEWS)/handoff compact-views
	@clock=$$(grep '^create_clock -name core_clk ' $(COMPACT_FUNC_SDC)); \
	for sdc in $(COMPACT_VIEWS)/handoff_model.sdc $(COMPACT_VIEWS)/handoff/ddm_demux_$(COMPACT_FUNC_MODE).sdc; do \
		grep -qxF "$$clock" $$sdc || { echo "compact-handoff: $$sdc does not hold the derivative's clock: $$clock"; exit 1; }; \
	done

# GRADE NAMES
$(COMPACT_HANDOFF):
	mkdir -p $@

$(COMPACT_HANDOFF)/ddm_demux_compact%: $(COMPACT_VIEWS)/handoff/ddm_demux% | $(COMPACT_HANDOFF)
	cp $< $@

$(COMPACT_HANDOFF)/ddm_demux_compact_func.sdc: $(COMPACT_VIEWS)/handoff/ddm_demux_$(COMPACT_FUNC_MODE).sdc | $(COMPACT_HANDOFF)
	cp $< $@

# The timing model's library is renamed with the derivative, so that a library name stands for one design only.
$(COMPACT_HANDOFF)/ddm_demux_compact_%.lib: $(COMPACT_VIEWS)/handoff/ddm_demux_%.lib | $(COMPACT_HANDOFF)
	sed 's/^library *( *ddm_demux_$* *)/library (ddm_demux_compact_$*)/' $< > $@
	@grep -q '^library (ddm_demux_compact_$*)' $@ || { echo "compact-handoff: no library ddm_demux_$* in $<"; rm -f $@; exit 1; }

$(COMPACT_HANDOFF)/manifest.txt: $(COMPACT_HANDOFF_VIEWS)
	@cd $(COMPACT_HANDOFF) && for view in $(notdir $^); do \
		test -s $$view || { echo "compact-handoff: $$view is missing or empty"; exit 1; }; \
	done && stat -c '%-24n %12s' $(notdir $^) > manifest.txt

# A layout rebuilt while the views were written leaves them mixed, and the next run writes them again.
compact-handoff: $(COMPACT_HANDOFF)/manifest.txt
	@[ "$$(stat -c '%n %s %y' $(COMPACT_LAYOUT))" = "$$(cat $(COMPACT_VIEWS)/layout.txt)" ] \
		|| { echo "compact-handoff: the layout changed while its views were written"; exit 1; }
	@cat $<

# READ-BACK
# The release's read-back scripts take the release's file names, so the derivative's views are linked under them.
COMPACT_READBACK_VIEWS = $(addprefix $(COMPACT_READBACK)/views/ddm_demux,$(COMPACT_VIEW_TYPES))

compact-handoff-readback: compact-handoff
	@rm -rf $(COMPACT_READBACK)/views && mkdir -p $(COMPACT_READBACK)/views
	@for type in $(COMPACT_VIEW_TYPES); do \
		ln -s $(abspath $(COMPACT_HANDOFF))/ddm_demux_compact$$type $(COMPACT_READBACK)/views/ddm_demux$$type || exit 1; \
	done
	@+$(COMPACT_INNER_MAKE) HANDOFF_DIR=$(COMPACT_READBACK)/views $(addprefix -o ,$(COMPACT_READBACK_VIEWS)) handoff-readback

endif
