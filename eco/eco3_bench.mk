# FIRST BEAT RUNS ON BAD INPUTS
# The patched bench's tiles run, which ends with the first-beat stages, must pass on the patched RTL and fail
# on the release 1.5 RTL, which takes the first beats of a tile while no half is free, and on each copy
# below, which changes one line of the new logic in the cube ingest or the tile state.
ECO3_BAD = $(ECO3)/bad
ECO3_FIRST_BEAT_RUN = $(call design,[run for run in d["bench"]["plusargs"] if run.startswith("+test=tiles ")],$(ECO3_DESIGN))
ECO3_MUTANT_RTL = $(subst $(ECO3_SRC)/rtl/,$(ECO3_BAD)/$(1)/rtl/,$(ECO3_RTL))

# HOLD
# The edits write quotes as \x27, since the shell quotes each edit whole.
ECO3_MUTANTS = hold_removed hold_once hold_unframed
ECO3_MUTANT_FILE_hold_removed = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_hold_removed = s/ready_q <= ~hold_next;/ready_q <= 1\x27b1;/
ECO3_MUTANT_TEXT_hold_removed = hold removed
ECO3_MUTANT_FILE_hold_once = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_hold_once = s/ : (next_first & ~room);/ : 1\x27b0;/
ECO3_MUTANT_TEXT_hold_once = hold only in the cycle after a beat with cube_tlast
ECO3_MUTANT_FILE_hold_unframed = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_hold_unframed = s/ : (next_first & ~room);/ : ~room;/
ECO3_MUTANT_TEXT_hold_unframed = hold inside a tile while no half is free

# CLAIMS AND FREE HALVES
ECO3_MUTANTS += claims_uncounted start_kept single_free_ignored
ECO3_MUTANT_FILE_claims_uncounted = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_claims_uncounted = s/claims <= claims + 2.(accept & next_first) - 2.(tile_start);/claims <= claims - 2\x27(tile_start);/
ECO3_MUTANT_TEXT_claims_uncounted = claims never counted
ECO3_MUTANT_FILE_start_kept = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_start_kept = s/claims <= claims + 2.(accept & next_first) - 2.(tile_start);/claims <= claims + 2\x27(accept \& next_first);/
ECO3_MUTANT_TEXT_start_kept = claims never taken back at the tile start
ECO3_MUTANT_FILE_single_free_ignored = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_single_free_ignored = s/assign free_halves = 2.(half_available) + 2.(both_available);/assign free_halves = 2\x27(both_available) + 2\x27(both_available);/
ECO3_MUTANT_TEXT_single_free_ignored = one free half counted as none
ECO3_MUTANTS += claims_zero both_as_half
ECO3_MUTANT_FILE_claims_zero = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_claims_zero = s/claims <= claims + 2.(accept & next_first) - 2.(tile_start);/claims <= 2\x27d0;/
ECO3_MUTANT_TEXT_claims_zero = claims held at 0
ECO3_MUTANT_FILE_both_as_half = ddm_tile_ctrl.sv
ECO3_MUTANT_EDIT_both_as_half = s/both_available <= (state_next\[0\] == FREE) \& (state_next\[1\] == FREE);/both_available <= (state_next[0] == FREE) | (state_next[1] == FREE);/
ECO3_MUTANT_TEXT_both_as_half = both_available tied to half_available

# PIN FRAMING
ECO3_MUTANTS += first_reset first_never first_always
ECO3_MUTANT_FILE_first_reset = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_first_reset = /if (rst) begin/{n;s/next_first <= 1.b0;/next_first <= 1\x27b1;/}
ECO3_MUTANT_TEXT_first_reset = next_first reset to 1
ECO3_MUTANT_FILE_first_never = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_first_never = s/next_first <= cube_tlast;/next_first <= 1\x27b0;/
ECO3_MUTANT_TEXT_first_never = next_first never set
ECO3_MUTANT_FILE_first_always = ddm_cube_ingest.sv
ECO3_MUTANT_EDIT_first_always = s/next_first <= cube_tlast;/next_first <= 1\x27b1;/
ECO3_MUTANT_TEXT_first_always = every beat taken as a first beat

# COPIES LEFT OUT
# These copies change only the cycles in which cube_tready is low after a tile that ended early, and the
# specification allows both, so no check at the ports can tell them from the patched RTL:
# - room_after_first without next_first and room without claims let a first beat in a cycle or two sooner
#   after a tile that ended within three beats. That tile has already been dropped and its half freed, the
#   beat is still consumed in the next cycle, and the run passes. The first-beat stages drive that case, and
#   the RTL's own check that a first beat is taken only with room fails on both, so the simulator exits
#   with an error after BENCH PASS.
# - both_available tied to 0 holds the stream a few cycles longer after a tile that ended early while
#   both halves were free.
# both_available reset to 0 is equivalent. The register is loaded from the half states on the first edge
# after the reset, the same edge that first raises cube_tready, and next_first is 0 until then, so no hold
# ever reads the reset value.

# COPIES AND RUNS
# Each copy must differ from the patched RTL in exactly one line. A run that ends in BENCH FAIL fails. One
# that stops without it (a build error or a crash) proves nothing about the copy and counts as an error.
define eco3-mutant-copy
mkdir -p $(ECO3_BAD)/$(1) && cp -r $(ECO3_SRC)/rtl $(ECO3_BAD)/$(1)/rtl || exit 1; \
sed -i '$(ECO3_MUTANT_EDIT_$(1))' $(ECO3_BAD)/$(1)/rtl/$(ECO3_MUTANT_FILE_$(1)); \
test "$$(diff $(ECO3_SRC)/rtl/$(ECO3_MUTANT_FILE_$(1)) $(ECO3_BAD)/$(1)/rtl/$(ECO3_MUTANT_FILE_$(1)) | grep -c '^<')" = 1 \
	&& test "$$(diff -r $(ECO3_SRC)/rtl $(ECO3_BAD)/$(1)/rtl | grep -c '^>')" = 1 \
	|| { echo "eco3-bench-bad: the edit for $(1) does not change exactly one line of $(ECO3_MUTANT_FILE_$(1))"; exit 1; };
endef

define eco3-mutant-run
result=$$(run $(1) $(MACRO_MODELS) $(call ECO3_MUTANT_RTL,$(1)) $(ECO3_BENCH_FILES)); \
echo "$(ECO3_MUTANT_TEXT_$(1)): $$result"; \
grep -m 1 'BENCH FAIL' $(ECO3_BAD)/$(1).log || true; \
[ "$$result" = fail ] || survivors="$$survivors $(1)";
endef

.PHONY: eco3-bench-bad

eco3-bench-bad: $(ECO3_DESIGN) $(ECO2_DESIGN)
	@test -n "$(ECO3_FIRST_BEAT_RUN)" || { echo "eco3-bench-bad: no tiles run in $(ECO3_DESIGN)"; exit 1; }
	@test -n "$(ECO2_RTL)" || { echo "eco3-bench-bad: no RTL in $(ECO2_DESIGN)"; exit 1; }
	@rm -rf $(ECO3_BAD) && mkdir -p $(ECO3_BAD)
	@$(foreach mutant,$(ECO3_MUTANTS),$(call eco3-mutant-copy,$(mutant)))
	@run() { \
		log=$(ECO3_BAD)/$$1.log; shift; \
		if $(SIM) --top $(BENCH_TOP) "$$@" $(ECO3_FIRST_BEAT_RUN) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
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
	echo "tiles run with the first-beat stages: $(ECO3_FIRST_BEAT_RUN)"; \
	patched=$$(run patched $(MACRO_MODELS) $(ECO3_RTL) $(ECO3_BENCH_FILES)); \
	echo "patched RTL: $$patched"; \
	grep -m 1 'BENCH FAIL' $(ECO3_BAD)/patched.log || true; \
	release=$$(run release $(MACRO_MODELS) $(ECO2_RTL) $(ECO3_BENCH_FILES)); \
	echo "release 1.5 RTL: $$release"; \
	grep -m 1 'BENCH FAIL' $(ECO3_BAD)/release.log || true; \
	$(foreach mutant,$(ECO3_MUTANTS),$(call eco3-mutant-run,$(mutant))) \
	if [ -n "$$survivors" ]; then echo "eco3-bench-bad: not caught:$$survivors"; fi; \
	[ "$$patched" = pass ] && [ "$$release" = fail ] && [ -z "$$survivors" ]
