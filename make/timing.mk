# ============================================================================
# timing.mk : flat timing and clock checks of the routed layout
# ============================================================================

# ---------------------------------------------------------------- inputs
# Both checks read each level's final netlist with its own parasitics, the
# partition as a netlist inside the top. The parasitics are extracted here
# from the flow's final databases, unless FLAT_INPUTS names a folder that
# holds LEVEL/final.v, LEVEL/final.def, LEVEL/CORNER.spef and the
# partition's LEF in their place.
FLAT_INPUTS   ?=
FLAT_SPEF_DIR := $(CHECKS)/flat_timing/spef
FLAT_CORNERS  := slow fast
FLAT_MODES    := func func_swoff shift capture
FLAT_INSTANCE := u_cancel

flat_level = $(if $(FLAT_INPUTS),$(FLAT_INPUTS),$(BUILD))/$(1)
flat_spef  = $(if $(FLAT_INPUTS),$(FLAT_INPUTS),$(FLAT_SPEF_DIR))/$(1)/$(2).spef

FLAT_TOP_NETLIST     ?= $(call flat_level,unbrx_slice)/final.v
FLAT_BLOCK_NETLIST   ?= $(call flat_level,unbrx_cancel)/final.v
FLAT_TOP_DEF         ?= $(call flat_level,unbrx_slice)/final.def
FLAT_BLOCK_DEF       ?= $(call flat_level,unbrx_cancel)/final.def
FLAT_BLOCK_LEF       ?= $(if $(FLAT_INPUTS),$(FLAT_INPUTS)/unbrx_cancel,$(VIEWS))/unbrx_cancel.lef
FLAT_TOP_SPEF_slow   ?= $(call flat_spef,unbrx_slice,$(SLOW))
FLAT_TOP_SPEF_fast   ?= $(call flat_spef,unbrx_slice,$(FAST))
FLAT_BLOCK_SPEF_slow ?= $(call flat_spef,unbrx_cancel,$(SLOW))
FLAT_BLOCK_SPEF_fast ?= $(call flat_spef,unbrx_cancel,$(FAST))
FLAT_SPEFS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_BLOCK_SPEF_$(corner)))

FLAT_LIBS_slow := $(call cell_lib,$(SLOW)) $(call sram_lib,$(SRAM_LARGE),$(SLOW)) $(call sram_lib,$(SRAM_SMALL),$(SLOW))
FLAT_LIBS_fast := $(call cell_lib,$(FAST)) $(call sram_lib,$(SRAM_LARGE),$(FAST)) $(call sram_lib,$(SRAM_SMALL),$(FAST))

# ---------------------------------------------------------------- parasitics
# The kit's extraction rules are nominal only, so each corner's copy scales
# the capacitance as sign-off does, by the spread of the kit's other rule
# sets (1.12 slow, 0.88 fast). Resistance is left nominal.
EXTRACTION_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RC_SCALE_slow    := 1.12
RC_SCALE_fast    := 0.88

# scale_spef CORNER,NOMINAL,OUT
scale_spef = sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_$(1)) PF/' $(2) > $(3) && \
  grep -q -m1 '^\*C_UNIT $(RC_SCALE_$(1)) PF$$' $(3) || { echo "$(3): no capacitance unit to scale"; rm -f $(3); exit 1; }

$(FLAT_SPEF_DIR)/%/$(SLOW).spef $(FLAT_SPEF_DIR)/%/$(FAST).spef: $(BUILD)/%/final.odb scripts/extract_spef.tcl
	@echo "parasitics $*"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	THREADS=$(THREADS) SPEF_DB=$< SPEF_RULES=$(EXTRACTION_RULES) SPEF_OUT=$(@D)/nominal.spef \
	  $(layout) scripts/extract_spef.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }; \
	echo "  $$(( $$(date +%s) - start )) s"
	@$(call scale_spef,slow,$(@D)/nominal.spef,$(@D)/$(SLOW).spef)
	@$(call scale_spef,fast,$(@D)/nominal.spef,$(@D)/$(FAST).spef)
	@rm -f $(@D)/nominal.spef

# ---------------------------------------------------------------- sessions
# flat_env CORNER sets up one session of the layout tool. Each mode and
# corner has a session of its own. With several corners loaded the delays
# mix, and with the four modes loaded as scenes of one session the later
# modes read hold slacks that no session of one mode shows.
flat_env = THREADS=$(THREADS) FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_TOP=unbrx_slice \
  FLAT_INSTANCE=$(FLAT_INSTANCE) FLAT_SDC=constraints/unbrx_slice.sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF_$(1)) \
  CLOCK_SRAMS="$(SRAM_LARGE) $(SRAM_SMALL)"

# flat_session CORNER,MODE,SCRIPT,DIR,LOG leaves no result behind when the
# session fails or the SDC names objects that do not exist.
flat_session = start=$$(date +%s); \
  SIGNOFF_MODE=$(2) FLAT_OUT=$(4) CLOCK_OUT=$(4) $(call flat_env,$(1)) $(layout) $(3) > $(5) 2>&1 \
    || { tail -5 $(5); rm -f $(4)/$(1)_$(2).row $(4)/arrivals_$(1).tsv; }; \
  ! grep -E -q '$(SDC_UNMATCHED)' $(5) \
    || { echo "$(2) $(1): SDC names objects that do not exist"; rm -f $(4)/$(1)_$(2).row $(4)/arrivals_$(1).tsv; }; \
  echo "  $(2) $(1): $$(( $$(date +%s) - start )) s"

.PHONY: check-flat check-flat-bad check-clock check-clock-bad

# ---------------------------------------------------------------- flat timing
FLAT_RUN_DIR ?= $(CHECKS)/flat_timing

check-flat: $(filter $(FLAT_SPEF_DIR)/%,$(FLAT_SPEFS))
	@$(call need_files,$(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(FLAT_SPEFS))
	@mkdir -p $(FLAT_RUN_DIR)
	@rm -f $(FLAT_RUN_DIR)/*.row $(FLAT_RUN_DIR)/*.failing $(FLAT_RUN_DIR)/*.rpt $(FLAT_RUN_DIR)/summary.txt
	@echo "flat timing of $(FLAT_TOP_NETLIST) with $(FLAT_BLOCK_NETLIST) as $(FLAT_INSTANCE)"
	@$(foreach corner,$(FLAT_CORNERS),for mode in $(FLAT_MODES); do \
	  $(call flat_session,$(corner),$$mode,scripts/flat_timing.tcl,$(FLAT_RUN_DIR),$(FLAT_RUN_DIR)/$(corner)_$$mode.log); \
	done;)
	@$(PYTHON) scripts/flat_summary.py --rows $(FLAT_RUN_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --out $(FLAT_RUN_DIR)/summary.txt

# The partition's register behind mask_last[3], which takes its data from
# the top's job register, is clocked through four delay cells. Its hold
# check at the partition's edge must fail, which the partition's timing
# view cannot show.
FLAT_FAULT_REGISTER := mask_last[3]
FLAT_FAULT_DELAYS   := 4
FLAT_BAD_DIR        := $(CHECKS)/flat_timing_bad

check-flat-bad: $(filter $(FLAT_SPEF_DIR)/%,$(FLAT_SPEFS))
	@$(call need_files,$(FLAT_BLOCK_NETLIST) $(FLAT_BLOCK_SPEF_slow) $(FLAT_BLOCK_SPEF_fast))
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)
	@$(foreach corner,$(FLAT_CORNERS),$(PYTHON) scripts/delay_clock_pin.py --netlist $(FLAT_BLOCK_NETLIST) \
	  --spef $(FLAT_BLOCK_SPEF_$(corner)) --register '$(FLAT_FAULT_REGISTER)' --count $(FLAT_FAULT_DELAYS) \
	  --out-netlist $(FLAT_BAD_DIR)/unbrx_cancel.v --out-spef $(FLAT_BAD_DIR)/unbrx_cancel_$(corner).spef || exit 1;)
	@$(MAKE) --no-print-directory check-flat FLAT_RUN_DIR=$(FLAT_BAD_DIR)/run \
	  FLAT_BLOCK_NETLIST=$(FLAT_BAD_DIR)/unbrx_cancel.v \
	  $(foreach corner,$(FLAT_CORNERS),FLAT_BLOCK_SPEF_$(corner)=$(FLAT_BAD_DIR)/unbrx_cancel_$(corner).spef) \
	  > $(FLAT_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep -h -F '$(FLAT_INSTANCE)/$(FLAT_FAULT_REGISTER)' $(FLAT_BAD_DIR)/run/*.failing | grep '^boundary_hold' | sort -u; \
	tail -1 $(FLAT_BAD_DIR)/run/summary.txt; \
	test $$status -ne 0 && grep -q '^FLAT FAIL' $(FLAT_BAD_DIR)/run/summary.txt \
	  && ! grep -q '^FLAT PASS' $(FLAT_BAD_DIR)/run/summary.txt \
	  && grep -h -F '$(FLAT_INSTANCE)/$(FLAT_FAULT_REGISTER)' $(FLAT_BAD_DIR)/run/*.failing | grep -q '^boundary_hold' \
	  || { tail -20 $(FLAT_BAD_DIR)/check.log; echo "the check missed the delayed partition register"; exit 1; }

# ---------------------------------------------------------------- clock tree
# No document bounds the skew, so the check takes the bound that both
# levels' tree builders are given. Utilization is held to the floorplan's
# 52%, with 2 points either way for the tree and repair.
CLOCK_SKEW_BOUND      := 0.15
UTILIZATION_TARGET    := 52
UTILIZATION_TOLERANCE := 2
CLOCK_RUN_DIR         ?= $(CHECKS)/clock
CLOCK_LEFS = $(CELL_LEF) $(call sram_lef,$(SRAM_LARGE)) $(call sram_lef,$(SRAM_SMALL)) $(FLAT_BLOCK_LEF)

check-clock: $(filter $(FLAT_SPEF_DIR)/%,$(FLAT_SPEFS))
	@$(call need_files,$(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(FLAT_SPEFS) $(FLAT_TOP_DEF) $(FLAT_BLOCK_DEF) $(CLOCK_LEFS))
	@mkdir -p $(CLOCK_RUN_DIR)
	@rm -f $(CLOCK_RUN_DIR)/arrivals_*.tsv $(CLOCK_RUN_DIR)/summary.txt
	@echo "clock arrival of $(FLAT_TOP_NETLIST) with $(FLAT_BLOCK_NETLIST) as $(FLAT_INSTANCE)"
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(corner),func,scripts/clock_report.tcl,$(CLOCK_RUN_DIR),$(CLOCK_RUN_DIR)/clock_$(corner).log);)
	@$(PYTHON) scripts/clock_summary.py $(foreach corner,$(FLAT_CORNERS),--arrivals $(corner)=$(CLOCK_RUN_DIR)/arrivals_$(corner).tsv) \
	  --clocks $(CLOCKS_unbrx_slice) --def unbrx_slice=$(FLAT_TOP_DEF) --def unbrx_cancel=$(FLAT_BLOCK_DEF) $(foreach lef,$(CLOCK_LEFS),--lef $(lef)) \
	  --skew-bound $(CLOCK_SKEW_BOUND) --utilization $(UTILIZATION_TARGET) \
	  --utilization-tolerance $(UTILIZATION_TOLERANCE) --out $(CLOCK_RUN_DIR)/summary.txt

# One of the top's job registers is clocked through two delay cells. It
# must come out as the latest register of clk_core at every corner, with
# the skew over its bound.
CLOCK_FAULT_REGISTER := u_power.u_job.job_mask_last[3]
CLOCK_FAULT_DELAYS   := 2
CLOCK_BAD_DIR        := $(CHECKS)/clock_bad

check-clock-bad: $(filter $(FLAT_SPEF_DIR)/%,$(FLAT_SPEFS))
	@$(call need_files,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast))
	@rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)
	@$(foreach corner,$(FLAT_CORNERS),$(PYTHON) scripts/delay_clock_pin.py --netlist $(FLAT_TOP_NETLIST) \
	  --spef $(FLAT_TOP_SPEF_$(corner)) --register '$(CLOCK_FAULT_REGISTER)' --count $(CLOCK_FAULT_DELAYS) \
	  --out-netlist $(CLOCK_BAD_DIR)/unbrx_slice.v --out-spef $(CLOCK_BAD_DIR)/unbrx_slice_$(corner).spef || exit 1;)
	@$(MAKE) --no-print-directory check-clock CLOCK_RUN_DIR=$(CLOCK_BAD_DIR)/run \
	  FLAT_TOP_NETLIST=$(CLOCK_BAD_DIR)/unbrx_slice.v \
	  $(foreach corner,$(FLAT_CORNERS),FLAT_TOP_SPEF_$(corner)=$(CLOCK_BAD_DIR)/unbrx_slice_$(corner).spef) \
	  > $(CLOCK_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep -F 'latest $(CLOCK_FAULT_REGISTER)' $(CLOCK_BAD_DIR)/run/summary.txt; \
	tail -1 $(CLOCK_BAD_DIR)/run/summary.txt; \
	test $$status -ne 0 && grep -q '^CLOCK FAIL' $(CLOCK_BAD_DIR)/run/summary.txt \
	  && ! grep -q '^CLOCK PASS' $(CLOCK_BAD_DIR)/run/summary.txt \
	  && test $$(grep -F 'latest $(CLOCK_FAULT_REGISTER)' $(CLOCK_BAD_DIR)/run/summary.txt | grep -c '^  FAIL  skew clk_core') \
	    -eq $(words $(FLAT_CORNERS)) \
	  || { tail -20 $(CLOCK_BAD_DIR)/check.log; echo "the check missed the delayed register"; exit 1; }

# ---------------------------------------------------------------- steps
# These need a routed layout, which CI does not build.
FINAL_CHECK_STEPS += check-flat check-flat-bad check-clock check-clock-bad
