# ============================================================================
# Makefile : slice implementation flow
# ============================================================================

# ---------------------------------------------------------------- paths
BUILD        := build/flow
THREADS      := 4
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_HOME ?= $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
PYTHON       ?= python3
STAMP        := $(PYTHON) flow/stamp.py

include tools/tools.mk

# ---------------------------------------------------------------- kit views
# Layout reads the platform's LEF views, as sign-off does, and timing the
# kit's Liberty.
TECH_LEF    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF    := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LARGE  := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_SMALL  := RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW        := slow_1p08V_125C
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

cell_lib = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_$(subst fast_1p32V_m40C,fast_1p32V_m55C,$(2)).lib
sram_lef = $(PLATFORM_DIR)/lef/$(1).lef

SYNTH_DONT_USE := sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold \
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*

# ---------------------------------------------------------------- RTL
# Packages come first, because the sources form one compilation unit.
RTL ?= rtl/unbrx_pkg.sv $(filter-out rtl/unbrx_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_unbrx_cancel ?= $(RTL)
RTL_unbrx_slice  ?= $(RTL)

# ---------------------------------------------------------------- levels
CANCEL := $(BUILD)/unbrx_cancel
SLICE  := $(BUILD)/unbrx_slice
VIEWS  := $(CANCEL)
VIEW_STAGE ?= place

LIBS_unbrx_cancel := $(call cell_lib,$(SLOW)) $(call sram_lib,$(SRAM_SMALL),$(SLOW))
LIBS_unbrx_slice  := $(call cell_lib,$(SLOW)) $(call sram_lib,$(SRAM_LARGE),$(SLOW)) \
  $(call sram_lib,$(SRAM_SMALL),$(SLOW))
LEFS_unbrx_cancel := $(CELL_LEF) $(call sram_lef,$(SRAM_SMALL))
LEFS_unbrx_slice  := $(CELL_LEF) $(call sram_lef,$(SRAM_LARGE)) $(call sram_lef,$(SRAM_SMALL)) \
  $(VIEWS)/unbrx_cancel.lef
PLACE_LIBS_unbrx_cancel := $(LIBS_unbrx_cancel)
PLACE_LIBS_unbrx_slice  := $(LIBS_unbrx_slice) $(VIEWS)/unbrx_cancel_slow.lib
BLACKBOX_unbrx_slice := unbrx_cancel

stage_env = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) SETTINGS=flow/settings_$(1).tcl FLOW_DIR=flow \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(LEFS_$(1))" SLOW_LIBS="$(PLACE_LIBS_$(1))" \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).sdc SIGNOFF_MODE=func \
  PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_HOME=$(SIGNOFF_HOME)

# run_stage LEVEL,SCRIPT,LOG
run_stage = $(stage_env) $(layout) flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }

.PHONY: all synth floorplan place views picture ci ci-flow check-placed check-placed-bad \
  equivalence early bench clean FORCE
.SECONDARY:

all: place $(BUILD)/unbrx_slice.png

FORCE:

# ---------------------------------------------------------------- synthesis
define synthesis_rules
$(BUILD)/$(1)/synth.hash: FORCE
	@$(STAMP) $$@ $(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl tools/tools.mk $(LIBS_$(1)) $(SYNTH_DONT_USE)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "synthesis $(1)"
	@start=$$$$(date +%s); \
	$(call synthesize,$(1),$(BUILD)/$(1),$(RTL_$(1)),$(LIBS_$(1)),$(BLACKBOX_$(1))) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }; \
	echo "  $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/synth.time
	@$(PYTHON) flow/cells.py $$@ --level $(1) --block unbrx_cancel $(foreach lef,$(LEFS_$(1)),--lef $(lef)) \
	  | tee $(BUILD)/$(1)/synth_cells.txt
endef
$(eval $(call synthesis_rules,unbrx_cancel))
$(eval $(call synthesis_rules,unbrx_slice))

synth: $(CANCEL)/synth.v $(SLICE)/synth.v

# ---------------------------------------------------------------- floorplan plan of both levels
$(BUILD)/plan.hash: $(CANCEL)/synth.v $(SLICE)/synth.v FORCE
	@$(STAMP) $@ $^ flow/floorplan.py flow/cells.py flow/settings_unbrx_cancel.tcl flow/settings_unbrx_slice.tcl

$(BUILD)/plan.json: $(BUILD)/plan.hash
	$(PYTHON) flow/floorplan.py --slice-netlist $(SLICE)/synth.v --cancel-netlist $(CANCEL)/synth.v \
	  --slice-settings flow/settings_unbrx_slice.tcl --cancel-settings flow/settings_unbrx_cancel.tcl \
	  --lef $(CELL_LEF) --lef $(call sram_lef,$(SRAM_LARGE)) --lef $(call sram_lef,$(SRAM_SMALL)) \
	  --out $(BUILD) | tee $(BUILD)/floorplan.txt

# ---------------------------------------------------------------- layout stages
# stage_rules LEVEL,STAGE,SCRIPT,PREVIOUS,EXTRA_INPUTS,OUTPUT
define stage_rules
$(BUILD)/$(1)/$(2).hash: $(4) $(5) FORCE
	@$(STAMP) $$@ $(4) flow/$(3).tcl flow/settings_$(1).tcl constraints/$(1).sdc $(5) \
	  $(TECH_LEF) $(LEFS_$(1)) $(PLACE_LIBS_$(1))

$(BUILD)/$(1)/$(2).$(or $(6),def): $(BUILD)/$(1)/$(2).hash
	@echo "$(2) $(1)"
	@rm -f $$@
	@start=$$$$(date +%s); $(call run_stage,$(1),$(3),$(2)); \
	echo "  $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/$(2).time
	@! grep -E '$(SDC_UNMATCHED)' $(BUILD)/$(1)/$(2).log || { echo "$(2) $(1): SDC names objects that do not exist"; rm -f $$@; exit 1; }
	@! grep -E '$(UNCONSTRAINED)' $(BUILD)/$(1)/$(2).log || { echo "$(2) $(1): unconstrained timing"; rm -f $$@; exit 1; }
endef

define level_rules
$(call stage_rules,$(1),floorplan,floorplan,$(BUILD)/plan.json $(BUILD)/$(1)/synth.v,flow/scan_replace.tcl $(2))
$(call stage_rules,$(1),pdn,pdn,$(BUILD)/$(1)/floorplan.def,)
$(call stage_rules,$(1),gplace,place,$(BUILD)/$(1)/pdn.def,flow/sram_regions.tcl flow/scan_stitch.tcl)
$(call stage_rules,$(1),place,repair,$(BUILD)/$(1)/gplace.def,)
$(call stage_rules,$(1),gplace_checks,report_placed,$(BUILD)/$(1)/gplace.def,,rpt)
$(call stage_rules,$(1),place_checks,report_placed,$(BUILD)/$(1)/place.def,,rpt)
endef
$(eval $(call level_rules,unbrx_cancel,))
$(eval $(call level_rules,unbrx_slice,$(VIEWS)/unbrx_cancel.lef $(VIEWS)/unbrx_cancel_slow.lib))

$(CANCEL)/gplace_checks.rpt $(SLICE)/gplace_checks.rpt: REPORT_STAGE = gplace
$(CANCEL)/place_checks.rpt $(SLICE)/place_checks.rpt: REPORT_STAGE = place
export REPORT_STAGE

floorplan: $(CANCEL)/floorplan.def $(SLICE)/floorplan.def

place: $(CANCEL)/place_checks.rpt $(SLICE)/place_checks.rpt
	@for level in unbrx_cancel unbrx_slice; do \
	  cat $(BUILD)/$$level/place_summary.txt; head -12 $(BUILD)/$$level/place_endpoints.rpt; echo; \
	done

# ---------------------------------------------------------------- partition views
$(VIEWS)/views.hash: $(CANCEL)/$(VIEW_STAGE).def FORCE
	@$(STAMP) $@ $(CANCEL)/$(VIEW_STAGE).def flow/write_views.tcl constraints/unbrx_cancel.sdc

$(VIEWS)/unbrx_cancel.lef $(VIEWS)/unbrx_cancel_slow.lib &: $(VIEWS)/views.hash
	@echo "views unbrx_cancel"
	@for pair in $(VIEW_CORNERS); do \
	  role=$${pair%%:*}; corner=$${pair#*:}; \
	  $(call stage_env,unbrx_cancel) VIEW_ROLE=$$role VIEW_DB=$(CANCEL)/$(VIEW_STAGE).odb VIEW_DIR=$(VIEWS) \
	  SLOW_LIBS="$(call cell_lib,$$corner) $(KIT)/sg13g2_sram/lib/$(SRAM_SMALL)_$$(echo $$corner | sed s/m40C/m55C/).lib" \
	  $(layout) flow/write_views.tcl > $(VIEWS)/views_$$role.log 2>&1 || { tail -20 $(VIEWS)/views_$$role.log; exit 1; }; \
	done

views: $(VIEWS)/unbrx_cancel.lef

# ---------------------------------------------------------------- picture
# KLayout's Python draws the picture, with the cells binned into a map of
# density.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/unbrx_slice.png: $(SLICE)/place.def flow/picture.py flow/cells.py
	$(KLAYOUT_PYTHON) flow/picture.py --def $< $(foreach lef,$(LEFS_unbrx_slice),--lef $(lef)) --out $@ \
	  > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

picture: $(BUILD)/unbrx_slice.png

# ---------------------------------------------------------------- CI
check-placed: $(CANCEL)/place_checks.rpt $(SLICE)/place_checks.rpt
	@status=0; for level in unbrx_cancel unbrx_slice; do \
	  $(PYTHON) scripts/check_placed.py --level $$level --def $(BUILD)/$$level/place.def \
	    --settings flow/settings_$$level.tcl --chains $(BUILD)/$$level/scan_chains.txt \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(call sram_lef,$(SRAM_LARGE)) $(call sram_lef,$(SRAM_SMALL)) $(VIEWS)/unbrx_cancel.lef,--lef $(lef)) \
	    || status=1; \
	done; exit $$status

# The faulty case must fail every check, so the script is seen to fail.
BAD_CASE := tests/cases/check_placed_bad

check-placed-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_placed.py --level unbrx_cancel --def $(BAD_CASE)/bad.def \
	  --settings $(BAD_CASE)/settings.tcl --chains $(BAD_CASE)/scan_chains.txt \
	  $(foreach lef,$(TECH_LEF) $(LEFS_unbrx_cancel),--lef $(lef)) > $(BUILD)/check_placed_bad.log; \
	status=$$?; cat $(BUILD)/check_placed_bad.log; \
	test $$status -ne 0 && test $$(grep -c '  FAIL  ' $(BUILD)/check_placed_bad.log) -eq 6

CLOCKS_unbrx_cancel := clk_core
CLOCKS_unbrx_slice  := clk_core clk_host

# The last netlist of the flow against the RTL, with the partition a black
# box at the top.
equivalence: $(CANCEL)/place.def $(SLICE)/place.def
	@status=0; \
	$(call equivalence,unbrx_cancel,$(CANCEL)/place.v,$(CANCEL)/equivalence,$(CLOCKS_unbrx_cancel),$(LIBS_unbrx_cancel),,scan_out,$(RTL_unbrx_cancel)) || status=1; \
	$(call equivalence,unbrx_slice,$(SLICE)/place.v,$(SLICE)/equivalence,$(CLOCKS_unbrx_slice),$(LIBS_unbrx_slice),unbrx_cancel,scan_out,$(RTL_unbrx_slice)) || status=1; \
	exit $$status

# Both levels run, and the target fails if either fails.
early: $(CANCEL)/place.def $(SLICE)/place.def
	@status=0; \
	signoff run signoff/unbrx_cancel.toml --early $(CANCEL)/place.def || status=1; \
	signoff run signoff/unbrx_slice.toml --early $(SLICE)/place.def || status=1; \
	exit $$status

bench:
	@status=0; \
	signoff run signoff/unbrx_cancel.toml --only lock,design,bench || status=1; \
	signoff run signoff/unbrx_slice.toml --only lock,design,bench || status=1; \
	exit $$status

ci-flow: $(CANCEL)/gplace_checks.rpt $(SLICE)/gplace_checks.rpt $(CANCEL)/place_checks.rpt $(SLICE)/place_checks.rpt

# Every step runs, and ci fails if any of them failed.
CI_STEPS := bench ci-flow equivalence early check-placed check-placed-bad

ci:
	@status=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "== $$step FAILED"; }; \
	  echo "== $$step $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
