# ============================================================================
# dedup_window.mk : duplicate rule over 256 columns of sent frames
# ============================================================================

# The dedup_window case sends more frames within 256 columns than the
# filter holds, so this target fails until the filter covers the rule. It
# stays out of the twelve bench runs of sign-off.
DEDUP_WINDOW_DIR := build/checks/dedup_window

.PHONY: check-dedup-window

check-dedup-window:
	@mkdir -p $(DEDUP_WINDOW_DIR)
	@$(call run_sim,unbrx_tb,$(DEDUP_WINDOW_DIR)/sim.log,$(RTL) tb/unbrx_tb.sv $(RTL_MODELS) \
	  +test=dedup_window +seed=1 +max_errors=100)
	@grep -E 'sent 2 times|copies decoded|^BENCH' $(DEDUP_WINDOW_DIR)/sim.log || true
	@$(call expect_pass,$(DEDUP_WINDOW_DIR)/sim.log,BENCH)
