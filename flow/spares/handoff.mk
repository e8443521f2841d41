# HAND-OFF VIEWS
SPARES_VIEWS = $(SPARES)/views
SPARES_HANDOFF = $(SPARES)/handoff
SPARES_READBACK = $(SPARES)/readback
SPARES_LAYOUT = $(SPARES_RESULTS)/final.odb $(SPARES_FINAL_GDS)
SPARES_VIEW_TYPES = .gds .lef .v _pg.v _SS.spef _FF.spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc
SPARES_HANDOFF_VIEWS = $(addprefix $(SPARES_HANDOFF)/ddm_demux_spares,$(SPARES_VIEW_TYPES))

# The functional mode takes the name of the base's SDC, which is the release's.
SPARES_FUNC_MODE = $(basename $(notdir $(SPARES_FUNC_SDC)))
SPARES_WORK_VIEWS = $(addprefix $(SPARES_VIEWS)/handoff/ddm_demux,$(subst _func.sdc,_$(SPARES_FUNC_MODE).sdc,$(SPARES_VIEW_TYPES)))
SPARES_WORK_ARRIVALS = $(foreach corner,SS FF,$(SPARES_VIEWS)/handoff_arrival_$(SPARES_FUNC_MODE)_$(corner).txt)

# INNER MAKE
# The sessions get the base's environment with the working folder appended, which the shell takes in place
# of the base's results. The inner make takes the base's layout as given and never remakes it. FUNC_SDC
# points at the base's constraints, for the timing model, so the two synthesized netlists whose rules read
# FUNC_SDC are held too.
SPARES_VIEWS_ENV = $(SPARES_ENV) FLOW_RESULTS=$(SPARES_VIEWS) FLOW_REPORTS=$(SPARES_VIEWS)/reports
SPARES_HELD = $(SPARES_LAYOUT) $(SPARES_VIEWS)/final.odb $(SPARES_VIEWS)/final.gds $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST)
SPARES_INNER_MAKE = $(MAKE) --no-print-directory SPARES_INNER=1 FLOW_RESULTS=$(SPARES_VIEWS) \
	FLOW_REPORTS=$(SPARES_VIEWS)/reports FLOW_LOGS=$(SPARES_VIEWS)/logs 'FLOW_ENV=$(SPARES_VIEWS_ENV)' \
	FUNC_SDC=$(SPARES_FUNC_SDC) READBACK_OUT=$(SPARES_READBACK) $(addprefix -o ,$(SPARES_HELD))

.PHONY: spares-handoff spares-handoff-readback spares-views

ifdef SPARES_INNER

# WORKING VIEWS, INNER GOAL
spares-views: $(SPARES_WORK_VIEWS) $(SPARES_WORK_ARRIVALS)
	@:

else

# WORKING VIEWS
# The inner make sees the layout as older than every view, so all views go whenever the layout differs from
# the one that they were written from. The GDS must be newer than the database, or it is not the same layout.
$(SPARES_WORK_VIEWS) $(SPARES_WORK_ARRIVALS) &: FORCE
	@for file in $(SPARES_LAYOUT); do \
		test -s $$file || { echo "spares-handoff: no $$file, make spares-gds builds it"; exit 1; }; \
	done
	@test ! $(SPARES_RESULTS)/final.odb -nt $(SPARES_FINAL_GDS) \
		|| { echo "spares-handoff: $(SPARES_FINAL_GDS) is older than $(SPARES_RESULTS)/final.odb"; exit 1; }
	@layout=$$(stat -c '%n %s %y' $(SPARES_LAYOUT)); \
	if [ "$$layout" != "$$(cat $(SPARES_VIEWS)/layout.txt 2> /dev/null)" ]; then \
		rm -rf $(SPARES_VIEWS) $(SPARES_HANDOFF) $(SPARES_READBACK); \
		mkdir -p $(SPARES_VIEWS) && echo "$$layout" > $(SPARES_VIEWS)/layout.txt; \
	fi
	@ln -sfn $(abspath $(SPARES_RESULTS)/final.odb) $(SPARES_VIEWS)/final.odb
	@ln -sfn $(abspath $(SPARES_FINAL_GDS)) $(SPARES_VIEWS)/final.gds
	@+$(SPARES_INNER_MAKE) HANDOFF_DIR=$(SPARES_VIEWS)/handoff spares-views
	@clock=$$(grep '^create_clock -name core_clk ' $(SPARES_FUNC_SDC)); \
	for sdc in $(SPARES_VIEWS)/handoff_model.sdc $(SPARES_VIEWS)/handoff/ddm_demux_$(SPARES_FUNC_MODE).sdc; do \
		grep -qxF "$$clock" $$sdc || { echo "spares-handoff: $$sdc does not hold the base's clock: $$clock"; exit 1; }; \
	done

# NAMES OF THE BASE
$(SPARES_HANDOFF):
	mkdir -p $@

$(SPARES_HANDOFF)/ddm_demux_spares%: $(SPARES_VIEWS)/handoff/ddm_demux% | $(SPARES_HANDOFF)
	cp $< $@

$(SPARES_HANDOFF)/ddm_demux_spares_func.sdc: $(SPARES_VIEWS)/handoff/ddm_demux_$(SPARES_FUNC_MODE).sdc | $(SPARES_HANDOFF)
	cp $< $@

# The timing model's library is renamed with the base, so that a library name stands for one design only.
$(SPARES_HANDOFF)/ddm_demux_spares_%.lib: $(SPARES_VIEWS)/handoff/ddm_demux_%.lib | $(SPARES_HANDOFF)
	sed 's/^library *( *ddm_demux_$* *)/library (ddm_demux_spares_$*)/' $< > $@
	@grep -q '^library (ddm_demux_spares_$*)' $@ || { echo "spares-handoff: no library ddm_demux_$* in $<"; rm -f $@; exit 1; }

$(SPARES_HANDOFF)/manifest.txt: $(SPARES_HANDOFF_VIEWS)
	@cd $(SPARES_HANDOFF) && for view in $(notdir $^); do \
		test -s $$view || { echo "spares-handoff: $$view is missing or empty"; exit 1; }; \
	done && stat -c '%-24n %12s' $(notdir $^) > manifest.txt

# A layout rebuilt while the views were written leaves them mixed, and the next run writes them again.
spares-handoff: $(SPARES_HANDOFF)/manifest.txt
	@[ "$$(stat -c '%n %s %y' $(SPARES_LAYOUT))" = "$$(cat $(SPARES_VIEWS)/layout.txt)" ] \
		|| { echo "spares-handoff: the layout changed while its views were written"; exit 1; }
	@cat $<

# READ-BACK
# The release's read-back scripts take the release's file names, so the base's views are linked under them.
SPARES_READBACK_VIEWS = $(addprefix $(SPARES_READBACK)/views/ddm_demux,$(SPARES_VIEW_TYPES))

spares-handoff-readback: spares-handoff
	@rm -rf $(SPARES_READBACK)/views && mkdir -p $(SPARES_READBACK)/views
	@for type in $(SPARES_VIEW_TYPES); do \
		ln -s $(abspath $(SPARES_HANDOFF))/ddm_demux_spares$$type $(SPARES_READBACK)/views/ddm_demux$$type || exit 1; \
	done
	@+$(SPARES_INNER_MAKE) HANDOFF_DIR=$(SPARES_READBACK)/views $(addprefix -o ,$(SPARES_READBACK_VIEWS)) handoff-readback

endif
