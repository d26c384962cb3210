# ============================================================================
# mbist.mk : memory BIST simulation of the slice netlist
# ============================================================================

# ---------------------------------------------------------------- settings
# The faulty runs take one macro each. Its stuck bit moves with the macro
# number, and odd macros stick at 1, so both read polarities of the
# comparators are seen to fail.
MBIST_FAULT_MACROS ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14

# mbist_sim DIR,DEFINES
mbist_sim = mkdir -p $(1) && \
  $(call run_sim,mbist_netlist_tb,$(1)/sim.log,$(call sim_define,$(2)) tests/mbist_netlist_tb.sv \
    $(GATES_unbrx_slice) $(GATE_MODELS))

.PHONY: check-mbist check-mbist-bad

# ---------------------------------------------------------------- checks
check-mbist:
	@$(call need_files,$(GATES_unbrx_slice))
	@echo "memory BIST unbrx_slice"
	@$(call mbist_sim,$(CHECKS)/mbist,)
	@grep -E '^macro|MBIST' $(CHECKS)/mbist/sim.log || true
	@$(call expect_pass,$(CHECKS)/mbist/sim.log,MBIST)

# Each run passes only when its own macro fails and the other 14 pass.
check-mbist-bad:
	@$(call need_files,$(GATES_unbrx_slice))
	@status=0; for macro in $(MBIST_FAULT_MACROS); do \
	  dir=$(CHECKS)/mbist_bad/macro_$$macro; bit=$$(( (37 + 9 * macro) % 64 )); value=$$(( macro % 2 )); \
	  $(call mbist_sim,$$dir,FAULT_MACRO=$$macro FAULT_BIT=$$bit FAULT_VALUE=$$value); \
	  grep -E '^fault|^macro .* (fail|unknown)$$|MBIST' $$dir/sim.log; \
	  ( $(call expect_fail,$$dir/sim.log,MBIST) ) || status=1; \
	  test $$(grep -c -E '^macro +[0-9]+ .* pass$$' $$dir/sim.log) -eq 14 \
	    && grep -q -E "^macro +$$macro .* fail$$" $$dir/sim.log \
	    || { echo "macro $$macro did not fail alone"; status=1; }; \
	done; exit $$status

# On the placed netlists check-mbist takes a few seconds and check-mbist-bad
# under half a minute.
CHECK_STEPS += check-mbist check-mbist-bad
