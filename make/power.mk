# ============================================================================
# power.mk : VDD_SW power cycle of the slice netlist
# ============================================================================

# ---------------------------------------------------------------- settings
POWER_CASE     := tests/cases/power_cycle
POWER_FILES    := $(addprefix $(POWER_CASE)/,meta.hex stim.hex frames.hex columns.hex residual.hex records.hex)
POWER_CELLS    := $(filter %_stdcell.v,$(CELL_MODELS))
POWER_BAD_PORT ?= bist_fail

# power_cycle DIR,TOP_NETLIST writes the netlist names into DIR and runs
# the testbench on TOP_NETLIST and the partition's netlist.
power_cycle = mkdir -p $(1) && rm -f $(1)/sim.log $(1)/sim.log.status && \
  $(PYTHON) scripts/power_cycle_nets.py lists --top $(2) --partition $(NETLIST_unbrx_cancel) \
    --cells $(POWER_CELLS) --out $(1)/power_cycle_nets.svh > $(1)/nets.txt && \
  $(call run_sim,power_cycle_tb,$(1)/sim.log,$(call sim_include,$(1)) tests/power_cycle_tb.sv \
    $(2) $(NETLIST_unbrx_cancel) $(GATE_MODELS))

# The resume line must be there, or the run did not get that far.
power_report = cat $(1)/nets.txt; grep -E '^(resumed|timeline|monitor|POWER)|VDD_SW on' $(1)/sim.log; \
  grep -q -E '^resumed at cycle [0-9]+$$' $(1)/sim.log || { echo "no resume cycle in $(1)/sim.log"; exit 1; }

.PHONY: check-power check-power-bad

# ---------------------------------------------------------------- checks
check-power:
	@$(call need_files,$(GATES_unbrx_slice) $(POWER_FILES))
	@echo "power cycle unbrx_slice"
	@start=$$(date +%s); $(call power_cycle,$(CHECKS)/power,$(NETLIST_unbrx_slice)); \
	  echo "  $$(( $$(date +%s) - start )) s"
	@$(call power_report,$(CHECKS)/power)
	@$(call expect_pass,$(CHECKS)/power/sim.log,POWER)

# The clamp of one partition output bit passes the bit through, so the
# unknown of the switched-off partition reaches the always-on side.
check-power-bad:
	@$(call need_files,$(GATES_unbrx_slice) $(POWER_FILES))
	@mkdir -p $(CHECKS)/power_bad
	@$(PYTHON) scripts/power_cycle_nets.py bypass --port $(POWER_BAD_PORT) --top $(NETLIST_unbrx_slice) \
	  --cells $(POWER_CELLS) --out $(CHECKS)/power_bad/unbrx_slice.v
	@$(call power_cycle,$(CHECKS)/power_bad,$(CHECKS)/power_bad/unbrx_slice.v)
	@grep -E 'FAIL' $(CHECKS)/power_bad/sim.log | head -5
	@$(call expect_fail,$(CHECKS)/power_bad/sim.log,POWER) > /dev/null
	@grep -q -E '^POWER FAIL monitor' $(CHECKS)/power_bad/sim.log || { echo "the monitor did not fail"; exit 1; }

# Each run takes under two minutes on the placed netlists.
CHECK_STEPS += check-power check-power-bad
