# HAND-OFF VIEWS OF THE 1600 GRADE
G1600_VIEWS = $(G1600)/views
G1600_HANDOFF = $(G1600)/handoff
G1600_READBACK = $(G1600)/readback
G1600_LAYOUT = $(G1600_RESULTS)/final.odb $(G1600_FINAL_GDS)
G1600_VIEW_TYPES = .gds .lef .v _pg.v _SS.spef _FF.spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc
G1600_HANDOFF_VIEWS = $(addprefix $(G1600_HANDOFF)/ddm_demux_1600,$(G1600_VIEW_TYPES))

# The functional mode is built under the name of the grade's SDC (func_1600), so that the release's pattern
# rules take the arrivals and the hand-off SDC from that file and never from func.sdc.
G1600_FUNC_MODE = $(basename $(notdir $(G1600_FUNC_SDC)))
G1600_WORK_VIEWS = $(addprefix $(G1600_VIEWS)/handoff/ddm_demux,$(subst _func.sdc,_$(G1600_FUNC_MODE).sdc,$(G1600_VIEW_TYPES)))
G1600_WORK_ARRIVALS = $(foreach corner,SS FF,$(G1600_VIEWS)/handoff_arrival_$(G1600_FUNC_MODE)_$(corner).txt)

# INNER MAKE
# The sessions get the grade's environment with the working folder appended, which the shell takes in place
# of the grade's results. The inner make takes the grade's layout as given and never remakes it. FUNC_SDC
# points at the grade's constraints, for the timing model, so the two synthesized netlists whose rules read
# FUNC_SDC are held too.
G1600_VIEWS_ENV = $(G1600_ENV) FLOW_RESULTS=$(G1600_VIEWS) FLOW_REPORTS=$(G1600_VIEWS)/reports
G1600_HELD = $(G1600_LAYOUT) $(G1600_VIEWS)/final.odb $(G1600_VIEWS)/final.gds $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST)
G1600_INNER_MAKE = $(MAKE) --no-print-directory G1600_INNER=1 FLOW_RESULTS=$(G1600_VIEWS) \
	FLOW_REPORTS=$(G1600_VIEWS)/reports FLOW_LOGS=$(G1600_VIEWS)/logs 'FLOW_ENV=$(G1600_VIEWS_ENV)' \
	FUNC_SDC=$(G1600_FUNC_SDC) READBACK_OUT=$(G1600_READBACK) $(addprefix -o ,$(G1600_HELD))

.PHONY: g1600-handoff g1600-handoff-readback g1600-views

ifdef G1600_INNER

# WORKING VIEWS, INNER GOAL
g1600-views: $(G1600_WORK_VIEWS) $(G1600_WORK_ARRIVALS)
	@:

else

# WORKING VIEWS
# The inner make sees the layout as older than every view, so all views go whenever the layout differs from
# the one that they were written from. The GDS must be newer than the database, or it is not the same layout.
$(G1600_WORK_VIEWS) $(G1600_WORK_ARRIVALS) &: FORCE
	@for file in $(G1600_LAYOUT); do \
		test -s $$file || { echo "g1600-handoff: no $$file, make g1600-gds builds it"; exit 1; }; \
	done
	@test ! $(G1600_RESULTS)/final.odb -nt $(G1600_FINAL_GDS) \
		|| { echo "g1600-handoff: $(G1600_FINAL_GDS) is older than $(G1600_RESULTS)/final.odb"; exit 1; }
	@layout=$$(stat -c '%n %s %y' $(G1600_LAYOUT)); \
	if [ "$$layout" != "$$(cat $(G1600_VIEWS)/layout.txt 2> /dev/null)" ]; then \
		rm -rf $(G1600_VIEWS) $(G1600_HANDOFF) $(G1600_READBACK); \
		mkdir -p $(G1600_VIEWS) && echo "$$layout" > $(G1600_VIEWS)/layout.txt; \
	fi
	@ln -sfn $(abspath $(G1600_RESULTS)/final.odb) $(G1600_VIEWS)/final.odb
	@ln -sfn $(abspath $(G1600_FINAL_GDS)) $(G1600_VIEWS)/final.gds
	@+$(G1600_INNER_MAKE) HANDOFF_DIR=$(G1600_VIEWS)/handoff g1600-views
	@clock=$$(grep '^create_clock -name core_clk ' $(G1600_FUNC_SDC)); \
	for sdc in $(G1600_VIEWS)/handoff_model.sdc $(G1600_VIEWS)/handoff/ddm_demux_$(G1600_FUNC_MODE).sdc; do \
		grep -qxF "$$clock" $$sdc || { echo "g1600-handoff: $$sdc does not hold the grade's clock: $$clock"; exit 1; }; \
	done

# GRADE NAMES
$(G1600_HANDOFF):
	mkdir -p $@

$(G1600_HANDOFF)/ddm_demux_1600%: $(G1600_VIEWS)/handoff/ddm_demux% | $(G1600_HANDOFF)
	cp $< $@

$(G1600_HANDOFF)/ddm_demux_1600_func.sdc: $(G1600_VIEWS)/handoff/ddm_demux_$(G1600_FUNC_MODE).sdc | $(G1600_HANDOFF)
	cp $< $@

# The timing model's library is renamed with the grade, so that a library name stands for one grade only.
$(G1600_HANDOFF)/ddm_demux_1600_%.lib: $(G1600_VIEWS)/handoff/ddm_demux_%.lib | $(G1600_HANDOFF)
	sed 's/^library *( *ddm_demux_$* *)/library (ddm_demux_1600_$*)/' $< > $@
	@grep -q '^library (ddm_demux_1600_$*)' $@ || { echo "g1600-handoff: no library ddm_demux_$* in $<"; rm -f $@; exit 1; }

$(G1600_HANDOFF)/manifest.txt: $(G1600_HANDOFF_VIEWS)
	@cd $(G1600_HANDOFF) && for view in $(notdir $^); do \
		test -s $$view || { echo "g1600-handoff: $$view is missing or empty"; exit 1; }; \
	done && stat -c '%-24n %12s' $(notdir $^) > manifest.txt

# A layout rebuilt while the views were written leaves them mixed, and the next run writes them again.
g1600-handoff: $(G1600_HANDOFF)/manifest.txt
	@[ "$$(stat -c '%n %s %y' $(G1600_LAYOUT))" = "$$(cat $(G1600_VIEWS)/layout.txt)" ] \
		|| { echo "g1600-handoff: the layout changed while its views were written"; exit 1; }
	@cat $<

# READ-BACK
# The release's read-back scripts take the release's file names, so the grade's views are linked under them.
G1600_READBACK_VIEWS = $(addprefix $(G1600_READBACK)/views/ddm_demux,$(G1600_VIEW_TYPES))

g1600-handoff-readback: g1600-handoff
	@rm -rf $(G1600_READBACK)/views && mkdir -p $(G1600_READBACK)/views
	@for type in $(G1600_VIEW_TYPES); do \
		ln -s $(abspath $(G1600_HANDOFF))/ddm_demux_1600$$type $(G1600_READBACK)/views/ddm_demux$$type || exit 1; \
	done
	@+$(G1600_INNER_MAKE) HANDOFF_DIR=$(G1600_READBACK)/views $(addprefix -o ,$(G1600_READBACK_VIEWS)) handoff-readback

endif
