# CLOCK INSERTION DELAY
G1600_INSERTION = $(G1600)/insertion
G1600_INSERTION_LIMIT = 10
G1600_INSERTION_BAD = $(G1600_INSERTION)/bad
G1600_RVT_TREE_DEF = $(G1600_INSERTION_BAD)/release_1.1_rvt_tree.def

# One session for each layout and corner, four side by side on a thread each. $(1) is the output
# folder and $(2) holds a name, a DEF and an SDC for each layout. A session fails the target unless
# it exits cleanly.
define insertion-measure
@mkdir -p $(1)
@set -- $(2); \
pids=""; \
sessions=""; \
while [ $$# -ge 3 ]; do \
	for corner in SS FF; do \
		rm -f $(1)/$$1-$$corner.txt; \
		INSERTION_DEF=$$2 INSERTION_SDC=$$3 INSERTION_CORNER=$$corner INSERTION_OUT=$(1)/$$1-$$corner.txt \
			$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/scripts/clock_insertion.tcl \
			> $(1)/$$1-$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
		sessions="$$sessions $$1-$$corner"; \
	done; \
	shift 3; \
done; \
status=0; \
set -- $$sessions; \
for pid in $$pids; do \
	if ! wait $$pid; then \
		echo "insertion: the $$1 session failed; the end of $(1)/$$1.log:"; \
		tail -n 20 $(1)/$$1.log; \
		status=1; \
	fi; \
	shift; \
done; \
exit $$status
endef

.PHONY: g1600-insertion g1600-insertion-bad

g1600-insertion: $(ECO1_FINAL_DEF) $(G1600_FINAL_DEF) flow/scripts/clock_insertion.tcl scripts/clock_insertion.py
	$(call insertion-measure,$(G1600_INSERTION),release_1.1 $(ECO1_FINAL_DEF) $(FUNC_SDC) g1600 $(G1600_FINAL_DEF) $(G1600_FUNC_SDC))
	@$(PYTHON) scripts/clock_insertion.py --limit $(G1600_INSERTION_LIMIT) \
		--reference "release 1.1" $(G1600_INSERTION)/release_1.1-SS.txt $(G1600_INSERTION)/release_1.1-FF.txt \
		--layout "1600 grade" $(G1600_INSERTION)/g1600-SS.txt $(G1600_INSERTION)/g1600-FF.txt \
		> $(G1600_INSERTION)/comparison.txt; \
	status=$$?; \
	cat $(G1600_INSERTION)/comparison.txt; \
	exit $$status

# BAD INPUT
# Release 1.1 against a copy of itself whose clock buffers are RVT instead of SLVT, which delays
# the core_clk tree by far more than the limit. The copy differs in nothing else, so the check must
# fail on the difference of the mean and on nothing else. The swap keeps each cell's footprint: a
# smaller root buffer moves its pins off the routed wires, and extraction then writes a SPEF that
# the timer cannot read.
$(G1600_RVT_TREE_DEF): $(ECO1_FINAL_DEF)
	@mkdir -p $(dir $@)
	@sed 's/^\( *- clkbuf_[^ ]* [A-Za-z0-9]*_ASAP7_75t_\)SL /\1R /' $< > $@.part
	@root=$$(sed -n 's/^ *- core_clk ( PIN core_clk ) ( \([^ ]*\) A ).*/\1/p' $@.part); \
	swapped=$$(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $@.part | grep -c '^ *- clkbuf_[^ ]* [A-Za-z0-9]*_ASAP7_75t_R '); \
	if [ -z "$$root" ] || ! grep -q "^ *- $$root [A-Za-z0-9]*_ASAP7_75t_R " $@.part; then \
		echo "insertion: the core_clk root buffer in $< was not swapped to RVT"; \
		rm -f $@.part; \
		exit 1; \
	fi; \
	echo "insertion: $$swapped clock buffers in RVT in $@, the root $$root among them"; \
	mv $@.part $@

g1600-insertion-bad: $(ECO1_FINAL_DEF) $(G1600_RVT_TREE_DEF) flow/scripts/clock_insertion.tcl scripts/clock_insertion.py
	$(call insertion-measure,$(G1600_INSERTION_BAD),release_1.1 $(ECO1_FINAL_DEF) $(FUNC_SDC) rvt_tree $(G1600_RVT_TREE_DEF) $(FUNC_SDC))
	@$(PYTHON) scripts/clock_insertion.py --limit $(G1600_INSERTION_LIMIT) \
		--reference "release 1.1" $(G1600_INSERTION_BAD)/release_1.1-SS.txt $(G1600_INSERTION_BAD)/release_1.1-FF.txt \
		--layout "RVT tree" $(G1600_INSERTION_BAD)/rvt_tree-SS.txt $(G1600_INSERTION_BAD)/rvt_tree-FF.txt \
		> $(G1600_INSERTION_BAD)/comparison.txt; \
	status=$$?; \
	cat $(G1600_INSERTION_BAD)/comparison.txt; \
	if [ $$status -eq 1 ] && grep -Eq '^insertion (SS|FF): .* over the limit' $(G1600_INSERTION_BAD)/comparison.txt; then \
		echo "insertion bad input: the check failed on the RVT tree, as it must:"; \
		grep -E '^insertion (SS|FF): .* over the limit' $(G1600_INSERTION_BAD)/comparison.txt; \
	else \
		echo "insertion bad input: FAIL, the check ended with status $$status instead of failing on the mean"; \
		exit 1; \
	fi
