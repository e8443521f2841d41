# NEW LOSSES RUNS ON BAD INPUTS
# The patched bench's new_losses run must pass on the patched RTL and fail on the release 1.1 RTL, whose
# FLAGS bit 3 reads 0, and on each copy below, which changes one line of the new logic. Sign-off's drawn
# mutants seldom land in so few lines, so these stand in for them. FLAGS bit 3 with both loss counters at
# 0xFFFF is checked in the saturation run, so the copy that only that check can catch runs the saturation run.
ECO2_BAD = $(ECO2)/bad
ECO2_NEW_LOSSES_RUN = $(call design,[run for run in d["bench"]["plusargs"] if run.startswith("+test=new_losses ")],$(ECO2_DESIGN))
ECO2_SATURATION_RUN = $(call design,[run for run in d["bench"]["plusargs"] if run.startswith("+test=saturation ")],$(ECO2_DESIGN))
ECO2_MUTANT_RTL = $(subst $(ECO2_SRC)/rtl/,$(ECO2_BAD)/$(1)/rtl/,$(ECO2_RTL))

# CORE SIDE
# The edits write quotes as \x27, since the shell quotes each edit whole.
ECO2_MUTANTS = pending_reset fill_keeps fill_event snapshot_always drop_event error_event counted_only
ECO2_MUTANT_FILE_pending_reset = ddm_cfg_cdc.sv
ECO2_MUTANT_EDIT_pending_reset = /if (core_rst) begin/{n;s/loss_pending <= 1.b1;/loss_pending <= 1\x27b0;/}
ECO2_MUTANT_TEXT_pending_reset = loss_pending reset to 0
ECO2_MUTANT_FILE_fill_keeps = ddm_cfg_cdc.sv
ECO2_MUTANT_EDIT_fill_keeps = s/loss_pending <= 1.b0;/loss_pending <= loss_pending;/
ECO2_MUTANT_TEXT_fill_keeps = loss_pending not cleared by a fill
ECO2_MUTANT_FILE_fill_event = ddm_cfg_cdc.sv
ECO2_MUTANT_EDIT_fill_event = s/snapshot_new_losses <= loss_pending | loss_event;/snapshot_new_losses <= loss_pending;/
ECO2_MUTANT_TEXT_fill_event = snapshot field without the event of the fill cycle
ECO2_MUTANT_FILE_snapshot_always = ddm_cfg_cdc.sv
ECO2_MUTANT_EDIT_snapshot_always = s/^    if (status_fill) begin/    if (1\x27b1) begin/
ECO2_MUTANT_TEXT_snapshot_always = snapshot field loaded in every cycle
ECO2_MUTANT_FILE_drop_event = ddm_cfg_cdc.sv
ECO2_MUTANT_EDIT_drop_event = s/assign loss_event = events_q.cand_dropped | events_q.frame_error;/assign loss_event = events_q.frame_error;/
ECO2_MUTANT_TEXT_drop_event = loss event without dropped candidates
ECO2_MUTANT_FILE_error_event = ddm_cfg_cdc.sv
ECO2_MUTANT_EDIT_error_event = s/assign loss_event = events_q.cand_dropped | events_q.frame_error;/assign loss_event = events_q.cand_dropped;/
ECO2_MUTANT_TEXT_error_event = loss event without frame errors
ECO2_MUTANT_FILE_counted_only = ddm_cfg_cdc.sv
ECO2_MUTANT_EDIT_counted_only = s/assign loss_event = events_q.cand_dropped | events_q.frame_error;/assign loss_event = events_q.cand_dropped \& dropped != 16\x27hFFFF | events_q.frame_error \& frame_errors != 16\x27hFFFF;/
ECO2_MUTANT_TEXT_counted_only = loss event only while its counter counts
ECO2_MUTANT_RUN_counted_only = $(ECO2_SATURATION_RUN)

# RING SIDE
ECO2_MUTANTS += ring_reset clear_wins load_ignored any_read any_address any_node constant_read
ECO2_MUTANT_FILE_ring_reset = ddm_ring_node.sv
ECO2_MUTANT_EDIT_ring_reset = /if (ring_rst) begin/{n;s/new_losses <= 1.b1;/new_losses <= 1\x27b0;/}
ECO2_MUTANT_TEXT_ring_reset = new_losses reset to 0
ECO2_MUTANT_FILE_clear_wins = ddm_ring_node.sv
ECO2_MUTANT_EDIT_clear_wins = s/end else if (status_load && status_hold.flags\[2\]) begin/end else if (status_load \&\& status_hold.flags[2] \&\& !losses_cleared) begin/
ECO2_MUTANT_TEXT_clear_wins = clear wins over a status copy in the same cycle
ECO2_MUTANT_FILE_load_ignored = ddm_ring_node.sv
ECO2_MUTANT_EDIT_load_ignored = s/end else if (status_load && status_hold.flags\[2\]) begin/end else if (status_hold.flags[2]) begin/
ECO2_MUTANT_TEXT_load_ignored = new_losses set by the snapshot field without a status copy
ECO2_MUTANT_FILE_any_read = ddm_ring_node.sv
ECO2_MUTANT_EDIT_any_read = s/assign losses_cleared = flags_read & frame_data\[3\];/assign losses_cleared = flags_read;/
ECO2_MUTANT_TEXT_any_read = every FLAGS read clears
ECO2_MUTANT_FILE_any_address = ddm_ring_node.sv
ECO2_MUTANT_EDIT_any_address = s/assign flags_read = read_hit & (frame_address == ADDRESS_FLAGS);/assign flags_read = read_hit;/
ECO2_MUTANT_TEXT_any_address = a read of any register with data bit 3 clears
ECO2_MUTANT_FILE_any_node = ddm_ring_node.sv
ECO2_MUTANT_EDIT_any_node = s/assign flags_read = read_hit & (frame_address == ADDRESS_FLAGS);/assign flags_read = ring_in_valid \& frame_read \& (frame_address == ADDRESS_FLAGS);/
ECO2_MUTANT_TEXT_any_node = a FLAGS read for any node clears
ECO2_MUTANT_FILE_constant_read = ddm_ring_node.sv
ECO2_MUTANT_EDIT_constant_read = s/{12.d0, new_losses, commit_pending/{12\x27d0, 1\x27b0, commit_pending/
ECO2_MUTANT_TEXT_constant_read = FLAGS bit 3 read as 0

# COPIES AND RUNS
# Each copy must differ from the patched RTL in exactly one line. A run that ends in BENCH FAIL fails. One
# that stops without it (a build error or a crash) proves nothing about the copy and counts as an error.
define eco2-mutant-copy
mkdir -p $(ECO2_BAD)/$(1) && cp -r $(ECO2_SRC)/rtl $(ECO2_BAD)/$(1)/rtl || exit 1; \
sed -i '$(ECO2_MUTANT_EDIT_$(1))' $(ECO2_BAD)/$(1)/rtl/$(ECO2_MUTANT_FILE_$(1)); \
test "$$(diff $(ECO2_SRC)/rtl/$(ECO2_MUTANT_FILE_$(1)) $(ECO2_BAD)/$(1)/rtl/$(ECO2_MUTANT_FILE_$(1)) | grep -c '^<')" = 1 \
	&& test "$$(diff -r $(ECO2_SRC)/rtl $(ECO2_BAD)/$(1)/rtl | grep -c '^>')" = 1 \
	|| { echo "eco2-bench-bad: the edit for $(1) does not change exactly one line of $(ECO2_MUTANT_FILE_$(1))"; exit 1; };
endef

define eco2-mutant-run
result=$$(run $(1) "$(or $(ECO2_MUTANT_RUN_$(1)),$(ECO2_NEW_LOSSES_RUN))" $(MACRO_MODELS) \
	$(call ECO2_MUTANT_RTL,$(1)) $(ECO2_BENCH_FILES)); \
echo "$(ECO2_MUTANT_TEXT_$(1)) ($(or $(ECO2_MUTANT_RUN_$(1)),$(ECO2_NEW_LOSSES_RUN))): $$result"; \
grep -m 1 'BENCH FAIL' $(ECO2_BAD)/$(1).log || true; \
[ "$$result" = fail ] || survivors="$$survivors $(1)";
endef

.PHONY: eco2-bench-bad

eco2-bench-bad: $(ECO2_DESIGN) $(ECO1_DESIGN)
	@test -n "$(ECO2_NEW_LOSSES_RUN)" && test -n "$(ECO2_SATURATION_RUN)" \
		|| { echo "eco2-bench-bad: no new_losses or saturation run in $(ECO2_DESIGN)"; exit 1; }
	@test -n "$(ECO1_RTL)" || { echo "eco2-bench-bad: no RTL in $(ECO1_DESIGN)"; exit 1; }
	@rm -rf $(ECO2_BAD) && mkdir -p $(ECO2_BAD)
	@$(foreach mutant,$(ECO2_MUTANTS),$(call eco2-mutant-copy,$(mutant)))
	@run() { \
		log=$(ECO2_BAD)/$$1.log; runs=$$2; shift 2; \
		if $(SIM) --top $(BENCH_TOP) "$$@" $$runs +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
			&& ! grep -q 'BENCH FAIL' $$log \
			&& [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo pass; \
		elif grep -q 'BENCH FAIL' $$log; then \
			echo fail; \
		else \
			echo error; \
		fi; \
	}; \
	survivors=""; \
	patched=$$(run patched "$(ECO2_NEW_LOSSES_RUN)" $(MACRO_MODELS) $(ECO2_RTL) $(ECO2_BENCH_FILES)); \
	echo "patched RTL ($(ECO2_NEW_LOSSES_RUN)): $$patched"; \
	grep -m 1 'BENCH FAIL' $(ECO2_BAD)/patched.log || true; \
	saturation=$$(run saturation "$(ECO2_SATURATION_RUN)" $(MACRO_MODELS) $(ECO2_RTL) $(ECO2_BENCH_FILES)); \
	echo "patched RTL ($(ECO2_SATURATION_RUN)): $$saturation"; \
	grep -m 1 'BENCH FAIL' $(ECO2_BAD)/saturation.log || true; \
	release=$$(run release "$(ECO2_NEW_LOSSES_RUN)" $(MACRO_MODELS) $(ECO1_RTL) $(ECO2_BENCH_FILES)); \
	echo "release 1.1 RTL ($(ECO2_NEW_LOSSES_RUN)): $$release"; \
	grep -m 1 'BENCH FAIL' $(ECO2_BAD)/release.log || true; \
	$(foreach mutant,$(ECO2_MUTANTS),$(call eco2-mutant-run,$(mutant))) \
	if [ -n "$$survivors" ]; then echo "eco2-bench-bad: not caught:$$survivors"; fi; \
	[ "$$patched" = pass ] && [ "$$saturation" = pass ] && [ "$$release" = fail ] && [ -z "$$survivors" ]
