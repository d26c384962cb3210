# ============================================================================
# resets.mk : asynchronous clears against their own clock's reset
# ============================================================================

# reset_check LEVEL,NETLIST,OPTIONS,LOG reads the level's Liberty files. The
# top also reads the partition's netlist for the ports of its macro.
reset_check = { $(PYTHON) scripts/check_resets.py --top $(1) --netlist $(2) \
  $(foreach lib,$(LIBS_$(1)),--lib $(lib)) $(3) > $(4); status=$$?; cat $(4); test $$status = 0; }

.PHONY: check-resets check-resets-bad

check-resets:
	@$(call need_files,$(NETLIST_unbrx_slice) $(NETLIST_unbrx_cancel))
	@mkdir -p $(CHECKS)/resets
	@status=0; \
	$(call reset_check,unbrx_cancel,$(NETLIST_unbrx_cancel),,$(CHECKS)/resets/unbrx_cancel.log) || status=1; \
	$(call reset_check,unbrx_slice,$(NETLIST_unbrx_slice),--block $(NETLIST_unbrx_cancel),$(CHECKS)/resets/unbrx_slice.log) \
	  || status=1; \
	exit $$status

# The faulty netlist clears a clk_core flop from both resets and another
# from pwr_sw_rst_n, and holds a latch that is not allowed. The check must
# list exactly these three and neither of the flops that their own reset
# clears. An exit status of 2 means that the check could not run.
RESETS_BAD := tests/cases/resets_bad

check-resets-bad:
	@mkdir -p $(CHECKS)/resets_bad
	@$(PYTHON) $(RESETS_BAD)/make_case.py $(CHECKS)/resets_bad
	@$(PYTHON) scripts/check_resets.py --top unbrx_slice --netlist $(CHECKS)/resets_bad/bad.v \
	  --lib $(call cell_lib,$(SLOW)) > $(CHECKS)/resets_bad/check.log; \
	status=$$?; cat $(CHECKS)/resets_bad/check.log; \
	test $$status = 1 \
	  && test $$(grep -c '  FAIL  ' $(CHECKS)/resets_bad/check.log) = 3 \
	  && grep -q 'driven from pwr_sw_rst_n (port)$$' $(CHECKS)/resets_bad/check.log \
	  && grep -q 'driven from rst_host_n (port), u_host_reset.stages\[1\] (clk_host)$$' $(CHECKS)/resets_bad/check.log \
	  && grep -q -x ' *flop_switch' $(CHECKS)/resets_bad/check.log \
	  && grep -q -x ' *flop_cross' $(CHECKS)/resets_bad/check.log \
	  && grep -q 'latch stray_latch is not allowed' $(CHECKS)/resets_bad/check.log \
	  && ! grep -q -x ' *flop_\(core\|host\)' $(CHECKS)/resets_bad/check.log \
	  || { echo "the check passed on a faulty input"; exit 1; }

CHECK_STEPS += check-resets check-resets-bad

# ---------------------------------------------------------------- frame FIFO across resets
# host_if alone is synthesized and simulated with the slow corner's cell
# delays, so that a reset of one side that lands shortly before an edge of
# the other clock reaches that clock's registers at different times, as on
# silicon. Timing checks stay off, so each flop takes the value at its edge.
FIFO_RESET_RTL := $(addprefix $(ECO_RTL_DIR)/,host_if.sv host_fifo.sv host_arbiter.sv host_stream.sv \
  sync_bit.sv reset_sync.sv)
FIFO_RESET_ARGS := +resets=100 +seed=1

# fifo_reset DIR,RTL
fifo_reset = mkdir -p $(1) && \
  $(call synthesize,host_if,$(1),$(2),$(call cell_lib,$(SLOW)),) > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }; \
  UNIT_TOP=host_if UNIT_NETLIST=$(1)/synth.v UNIT_LIBS="$(call cell_lib,$(SLOW))" UNIT_LEFS="$(TECH_LEF) $(CELL_LEF)" \
    UNIT_SDC=constraints/host_if.sdc UNIT_DONT_USE="$(SYNTH_DONT_USE)" UNIT_OUT=$(1) SDF_OPTIONS="$(SDF_OPTIONS)" \
    $(layout) scripts/unit_delays.tcl > $(1)/delays.log 2>&1 || { tail -20 $(1)/delays.log; exit 1; }; \
  $(call run_sim,fifo_reset_tb,$(1)/sim.log,tests/fifo_reset_tb.sv $(1)/buffered.v \
    $(call sim_library,$(CELL_MODELS)) $(sim_untimed_checks) $(FIFO_RESET_ARGS) +sdf=$(1)/buffered.sdf)

.PHONY: check-fifo-reset check-fifo-reset-bad

check-fifo-reset:
	@$(call fifo_reset,$(CHECKS)/fifo_reset,$(FIFO_RESET_RTL))
	@grep -E 'FAIL' $(CHECKS)/fifo_reset/sim.log | head -6; grep -E '^records|errors after' $(CHECKS)/fifo_reset/sim.log
	@$(call expect_pass,$(CHECKS)/fifo_reset/sim.log,FIFO RESET)

# The same run on the design before eco/0012-fifo-reset-in-step.patch, in
# which each reset clears the other clock's FIFO half through its clear pins.
FIFO_RESET_PATCH := eco/0012-fifo-reset-in-step.patch

check-fifo-reset-bad:
	@rm -rf $(CHECKS)/fifo_reset_bad && mkdir -p $(CHECKS)/fifo_reset_bad
	@cp -r $(ECO_RTL_DIR) $(CHECKS)/fifo_reset_bad/rtl
	@patch -s -R -p1 -d $(CHECKS)/fifo_reset_bad < $(FIFO_RESET_PATCH)
	@$(call fifo_reset,$(CHECKS)/fifo_reset_bad,$(patsubst $(ECO_RTL_DIR)/%,$(CHECKS)/fifo_reset_bad/rtl/%,$(FIFO_RESET_RTL)))
	@grep -E 'FAIL' $(CHECKS)/fifo_reset_bad/sim.log | head -6; grep -E '^records|errors after' $(CHECKS)/fifo_reset_bad/sim.log
	@$(call expect_fail,$(CHECKS)/fifo_reset_bad/sim.log,FIFO RESET) > /dev/null

CHECK_STEPS += check-fifo-reset check-fifo-reset-bad
