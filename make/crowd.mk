# ============================================================================
# crowd.mk : twelve frames at one start, single pass and cancelled
# ============================================================================

# Every case of model/sweep_crowd.py runs once at iteration limit 0 and once
# at 1, on the design and on a copy without the symbol timing repair. The
# testbench reads its case relative to the working folder, so the runs start
# in the sweep's own root. A run reports every failure, because the first
# one would end it before the final status read.
CROWD_ROOT    ?= build/sweep_crowd
CROWD_NAMES   ?= start_crowd start_crowd_inside
CROWD_SEEDS   ?= 3000 3001 3002 3003 3004 3005 3006 3007
CROWD_JOBS    ?= 3
CROWD_WITHOUT := eco/0008-burst-timing-frame-windows.patch
CROWD_RTL_DIR  = $(abspath $(CROWD_ROOT))/without_0008/rtl

crowd_runs = ls $(abspath $(CROWD_ROOT))/tests/cases | xargs -P $(CROWD_JOBS) -I{} sh -c 'cd $(abspath $(CROWD_ROOT)) && \
  $(call simulate,unbrx_tb,logs/$(1)/{}.log,$(2) $(abspath tb/unbrx_tb.sv) $(RTL_MODELS) \
  +test=workload +case={} +seed=1 +period_ns=9.765625 +max_errors=200 +budget=3000000) || true'

.PHONY: sweep-crowd

sweep-crowd: THREADS := 2
sweep-crowd:
	@rm -rf $(CROWD_ROOT) && mkdir -p $(CROWD_ROOT)/logs/eco $(CROWD_ROOT)/logs/without_0008
	@$(PYTHON) model/sweep_crowd.py write --root $(CROWD_ROOT) --seeds $(CROWD_SEEDS) --names $(CROWD_NAMES) > $(CROWD_ROOT)/write.log
	@mkdir -p $(dir $(CROWD_RTL_DIR))
	@cp -r $(ECO_RTL_DIR) $(CROWD_RTL_DIR)
	@patch -s -R -p1 -d $(dir $(CROWD_RTL_DIR)) < $(CROWD_WITHOUT)
	@$(call crowd_runs,eco,$(abspath $(RTL)))
	@$(call crowd_runs,without_0008,$(patsubst $(abspath $(ECO_RTL_DIR))/%,$(CROWD_RTL_DIR)/%,$(abspath $(RTL))))
	@$(PYTHON) model/sweep_crowd.py tally --root $(CROWD_ROOT) --names $(CROWD_NAMES) | tee $(CROWD_ROOT)/table.txt
