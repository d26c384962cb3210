# ============================================================================
# late.mk : late-start frames with one listed miss
# ============================================================================

# The four frames of the case start 96 to 123 samples into column 2. The
# first, in bin 82, is tracked only when the bins beside a detection keep
# their floor (eco/0006-search-floor-beside-detection.patch). The frame in
# bin 53 is tracked from bin 54 with a peak of 192, and acquisition passes
# none of its windows without eco/0005-burst-engine-acquisition-gate.patch.
# Each bad run takes one of the two patches out again.
LATE_CASE ?= late_miss
LATE_BAD  := eco/0005-burst-engine-acquisition-gate.patch:bin_53,_length_1,_CRC_d581 \
             eco/0006-search-floor-beside-detection.patch:bin_82,_length_1,_CRC_5218

late_run = $(call run_sim,unbrx_tb,$(1),$(2) tb/unbrx_tb.sv $(RTL_MODELS) \
  +test=single +case=$(LATE_CASE) +seed=1 +period_ns=9.765625)

.PHONY: check-late check-late-bad

check-late:
	@mkdir -p $(CHECKS)/late
	@echo "late starts, case $(LATE_CASE)"
	@$(call late_run,$(CHECKS)/late/sim.log,$(RTL))
	@grep -E 'expected frame|not decoded|^BENCH' $(CHECKS)/late/sim.log || true
	@$(call expect_pass,$(CHECKS)/late/sim.log,BENCH)

# The bench ends a failing run with status 0, so a bad run is judged by its
# frame line and verdict alone.
check-late-bad:
	@rm -rf $(CHECKS)/late_bad
	@$(foreach bad,$(LATE_BAD),$(call late_bad_run,$(word 1,$(subst :, ,$(bad))),$(subst _, ,$(word 2,$(subst :, ,$(bad))))))

late_bad_dir = $(CHECKS)/late_bad/$(basename $(notdir $(1)))

define late_bad_run
	@mkdir -p $(late_bad_dir)
	@cp -r $(ECO_RTL_DIR) $(late_bad_dir)/rtl
	@patch -s -R -p1 -d $(late_bad_dir) < $(1)
	@$(call late_run,$(late_bad_dir)/sim.log,$(patsubst $(ECO_RTL_DIR)/%,$(late_bad_dir)/rtl/%,$(RTL)))
	@grep -E 'not decoded' $(late_bad_dir)/sim.log || true
	@grep -q -F '$(2)) not decoded' $(late_bad_dir)/sim.log \
	  && ! grep -q -E '^BENCH PASS' $(late_bad_dir)/sim.log \
	  || { tail -20 $(late_bad_dir)/sim.log; echo "the check passed on a faulty input"; exit 1; }

endef

CHECK_STEPS += check-late check-late-bad

# ---------------------------------------------------------------- start-offset sweep
# The single run on every case of model/sweep_offset.py, one simulation a
# core. The testbench reads its case relative to the working folder, so the
# runs start in the sweep's own root.
SWEEP_ROOT := $(abspath build/sweep_offset)
SWEEP_JOBS ?= 4

.PHONY: sweep-offset

sweep-offset: THREADS := 1
sweep-offset:
	@rm -rf $(SWEEP_ROOT) && mkdir -p $(SWEEP_ROOT)/logs
	@$(PYTHON) model/sweep_offset.py write --root $(SWEEP_ROOT) --jobs $(SWEEP_JOBS)
	@ls $(SWEEP_ROOT)/tests/cases | xargs -P $(SWEEP_JOBS) -I{} sh -c 'cd $(SWEEP_ROOT) && \
	  $(call simulate,unbrx_tb,logs/{}.log,$(abspath $(RTL) tb/unbrx_tb.sv) $(RTL_MODELS) \
	  +test=single +case={} +seed=1 +period_ns=9.765625 +max_errors=20) || true'
	@$(PYTHON) model/sweep_offset.py tally --root $(SWEEP_ROOT) | tee $(SWEEP_ROOT)/table.txt
