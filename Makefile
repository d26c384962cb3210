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
FAST        := fast_1p32V_m40C
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

cell_lib = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_$(subst fast_1p32V_m40C,fast_1p32V_m55C,$(2)).lib
sram_lef = $(PLATFORM_DIR)/lef/$(1).lef

SYNTH_DONT_USE := sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold \
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*

# ---------------------------------------------------------------- RTL
# rtl/ holds the frozen RTL. The flow, the checks and sign-off read a copy
# with the ECO patches that eco/series lists; ECO_SERIES= builds the frozen
# design itself. Packages come first, because the sources form one
# compilation unit.
ECO_RTL_DIR := build/eco/rtl
ECO_SERIES  ?= eco/series
ECO_STATUS  := $(shell $(PYTHON) scripts/apply_eco.py --series '$(ECO_SERIES)' --out $(ECO_RTL_DIR))
ifneq ($(ECO_STATUS),ok)
$(error $(ECO_STATUS))
endif
RTL_FILES := rtl/unbrx_pkg.sv $(filter-out rtl/unbrx_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL ?= $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
RTL_unbrx_cancel ?= $(RTL)
RTL_unbrx_slice  ?= $(RTL)

# ---------------------------------------------------------------- levels
CANCEL := $(BUILD)/unbrx_cancel
SLICE  := $(BUILD)/unbrx_slice
VIEWS  := $(CANCEL)
# The views are taken from the detailed route. The decap cells that the final
# stage adds join no signal net, but their Metal1 moves extracted delays in the
# sixth digit, which is enough to move the top's timing-driven placement.
VIEW_STAGE ?= route

LIBS_unbrx_cancel := $(call cell_lib,$(SLOW)) $(call sram_lib,$(SRAM_SMALL),$(SLOW))
LIBS_unbrx_slice  := $(call cell_lib,$(SLOW)) $(call sram_lib,$(SRAM_LARGE),$(SLOW)) \
  $(call sram_lib,$(SRAM_SMALL),$(SLOW))
LEFS_unbrx_cancel := $(CELL_LEF) $(call sram_lef,$(SRAM_SMALL))
LEFS_unbrx_slice  := $(CELL_LEF) $(call sram_lef,$(SRAM_LARGE)) $(call sram_lef,$(SRAM_SMALL)) \
  $(VIEWS)/unbrx_cancel.lef
PLACE_LIBS_unbrx_cancel := $(LIBS_unbrx_cancel)
PLACE_LIBS_unbrx_slice  := $(LIBS_unbrx_slice) $(VIEWS)/unbrx_cancel_slow.lib
FAST_LIBS_unbrx_cancel  := $(call cell_lib,$(FAST)) $(call sram_lib,$(SRAM_SMALL),$(FAST))
FAST_LIBS_unbrx_slice   := $(call cell_lib,$(FAST)) $(call sram_lib,$(SRAM_LARGE),$(FAST)) \
  $(call sram_lib,$(SRAM_SMALL),$(FAST)) $(VIEWS)/unbrx_cancel_fast.lib
BLACKBOX_unbrx_slice := unbrx_cancel

stage_env = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) SETTINGS=flow/settings_$(1).tcl FLOW_DIR=flow \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(LEFS_$(1))" SLOW_LIBS="$(PLACE_LIBS_$(1))" \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).sdc SIGNOFF_MODE=func \
  PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_HOME=$(SIGNOFF_HOME)

# run_stage LEVEL,SCRIPT,LOG
run_stage = $(stage_env) $$(STAGE_EXTRA_ENV) $(layout) flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }

.PHONY: all synth floorplan place cts groute route gds views picture ci ci-flow check-placed check-placed-bad \
  equivalence early bench clean FORCE
.SECONDARY:

all: place route $(BUILD)/unbrx_slice.png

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

# ---------------------------------------------------------------- timing modes of the stages
# The partition is placed in its functional mode and routed in the SDC's flow
# mode, which leaves scan_en and test_mode free, so that hold repair covers
# the shift paths and scan_en gets a timed tree. The top runs in its own flow
# mode from placement on (test_mode free, scan_en 0), so that its test-mode
# reset bypass is repaired with the functional paths, as capture times it.
PLACE_MODE_unbrx_cancel := func
PLACE_MODE_unbrx_slice  := flow
ROUTE_MODE_unbrx_cancel := flow
ROUTE_MODE_unbrx_slice  := flow
ROUTED_STAGES := cts groute route eco final final_checks
route_mode = $(if $(filter $(2),$(ROUTED_STAGES)),mode=$(ROUTE_MODE_$(1)),$(if $(filter-out func,$(PLACE_MODE_$(1))),mode=$(PLACE_MODE_$(1))))

# ---------------------------------------------------------------- layout stages
# stage_rules LEVEL,STAGE,SCRIPT,PREVIOUS,EXTRA_INPUTS,OUTPUT
define stage_rules
$(BUILD)/$(1)/$(2).hash: $(4) $(5) FORCE
	@$(STAMP) $$@ $(4) flow/$(3).tcl flow/settings_$(1).tcl constraints/$(1).sdc $(5) \
	  $(TECH_LEF) $(LEFS_$(1)) $(PLACE_LIBS_$(1)) $(call route_mode,$(1),$(2))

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
$(call stage_rules,$(1),place,repair,$(BUILD)/$(1)/gplace.def,$(if $(filter unbrx_slice,$(1)),$(SIGNOFF_AIM_HOOK)))
$(call stage_rules,$(1),gplace_checks,report_placed,$(BUILD)/$(1)/gplace.def,,rpt)
$(call stage_rules,$(1),place_checks,report_placed,$(BUILD)/$(1)/place.def,,rpt)
endef
$(eval $(call level_rules,unbrx_cancel,))
$(eval $(call level_rules,unbrx_slice,$(VIEWS)/unbrx_cancel.lef $(VIEWS)/unbrx_cancel_slow.lib))

$(addprefix $(SLICE)/,floorplan.def pdn.def gplace.def place.def gplace_checks.rpt place_checks.rpt): \
  private STAGE_EXTRA_ENV = SIGNOFF_MODE=$(PLACE_MODE_unbrx_slice) SIGNOFF_AIM_HOOK=$(SIGNOFF_AIM_HOOK)

$(CANCEL)/gplace_checks.rpt $(SLICE)/gplace_checks.rpt: REPORT_STAGE = gplace
$(CANCEL)/place_checks.rpt $(SLICE)/place_checks.rpt: REPORT_STAGE = place
export REPORT_STAGE

floorplan: $(CANCEL)/floorplan.def $(SLICE)/floorplan.def

# ---------------------------------------------------------------- clock tree and routing
# These stages time both corners. Both levels are routed to GDS.
route_inputs = flow/corners.tcl flow/stage_report.tcl $(FAST_LIBS_$(1))

$(eval $(call stage_rules,unbrx_cancel,cts,cts,$(CANCEL)/place.def,$(call route_inputs,unbrx_cancel)))
$(eval $(call stage_rules,unbrx_cancel,groute,groute,$(CANCEL)/cts.def,$(call route_inputs,unbrx_cancel)))
$(eval $(call stage_rules,unbrx_cancel,route,route,$(CANCEL)/groute.def,$(call route_inputs,unbrx_cancel)))
$(eval $(call stage_rules,unbrx_cancel,final,final,$(CANCEL)/route.def,$(call route_inputs,unbrx_cancel)))
$(eval $(call stage_rules,unbrx_cancel,final_checks,report_routed,$(CANCEL)/final.def,$(call route_inputs,unbrx_cancel) flow/parasitics.tcl,rpt))
$(eval $(call stage_rules,unbrx_slice,cts,cts,$(SLICE)/place.def,$(call route_inputs,unbrx_slice) $(BLOCK_LATENCY) flow/block_clock.tcl))
$(eval $(call stage_rules,unbrx_slice,groute,groute,$(SLICE)/cts.def,$(call route_inputs,unbrx_slice) $(CLOCK_TREE_HOOK) $(BLOCK_LATENCY) flow/block_clock.tcl))
$(eval $(call stage_rules,unbrx_slice,route,route,$(SLICE)/groute.def,$(call route_inputs,unbrx_slice)))
$(eval $(call stage_rules,unbrx_slice,eco,eco,$(SLICE)/route.def,$(call route_inputs,unbrx_slice) $(ROUTED_REPAIR_HOOK) $(BLOCK_LATENCY) flow/clock_balance.tcl flow/parasitics.tcl))
$(eval $(call stage_rules,unbrx_slice,final,final,$(SLICE)/eco.def,$(call route_inputs,unbrx_slice)))
$(eval $(call stage_rules,unbrx_slice,final_checks,report_routed,$(SLICE)/final.def,$(call route_inputs,unbrx_slice) flow/parasitics.tcl,rpt))

$(addprefix $(CANCEL)/,cts.def groute.def route.def final.def final_checks.rpt): \
  private STAGE_EXTRA_ENV = SIGNOFF_MODE=$(ROUTE_MODE_unbrx_cancel) FAST_LIBS="$(FAST_LIBS_unbrx_cancel)"
$(addprefix $(SLICE)/,cts.def groute.def route.def eco.def final.def final_checks.rpt): \
  private STAGE_EXTRA_ENV = SIGNOFF_MODE=$(ROUTE_MODE_unbrx_slice) FAST_LIBS="$(FAST_LIBS_unbrx_slice)" \
  ROUTE_OPTIONS="$(GLOBAL_ROUTE_OPTIONS)" CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK) \
  ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) ROUTED_INPUT=eco BLOCK_LATENCY=$(BLOCK_LATENCY)

cts: $(CANCEL)/cts.def $(SLICE)/cts.def
groute: $(CANCEL)/groute.def $(SLICE)/groute.def
route: $(CANCEL)/final_checks.rpt $(CANCEL)/final.gds $(SLICE)/final_checks.rpt $(SLICE)/final.gds

# ---------------------------------------------------------------- GDS
# KLayout streams the DEF and puts the kit's cell and SRAM layouts, and at
# the top the partition's GDS, in place of their abstracts.
GDS_FILES_unbrx_cancel := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_SMALL).gds
GDS_FILES_unbrx_slice  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_LARGE).gds \
  $(KIT)/sg13g2_sram/gds/$(SRAM_SMALL).gds $(CANCEL)/final.gds

define gds_rules
$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.def $(filter $(BUILD)/%,$(GDS_FILES_$(1))) FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/final.def flow/stream_gds.py $(GDS_FILES_$(1)) $(TECH_LEF) $(LEFS_$(1)) $(PLATFORM_DIR)/sg13g2.lyt

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash
	@echo "gds $(1)"
	@start=$$$$(date +%s); \
	$$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(BUILD)/$(1)/final.def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	  $(foreach lef,$(TECH_LEF) $(LEFS_$(1)),--lef $(lef)) $(foreach gds,$(GDS_FILES_$(1)),--gds $(gds)) \
	  --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }; \
	echo "  $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/gds.time
endef
$(eval $(call gds_rules,unbrx_cancel))
$(eval $(call gds_rules,unbrx_slice))

gds: $(CANCEL)/final.gds $(SLICE)/final.gds

place: $(CANCEL)/place_checks.rpt $(SLICE)/place_checks.rpt
	@for level in unbrx_cancel unbrx_slice; do \
	  cat $(BUILD)/$$level/place_summary.txt; head -12 $(BUILD)/$$level/place_endpoints.rpt; echo; \
	done

# ---------------------------------------------------------------- partition views
$(VIEWS)/views.hash: $(CANCEL)/$(VIEW_STAGE).def FORCE
	@$(STAMP) $@ $(CANCEL)/$(VIEW_STAGE).def flow/write_views.tcl flow/settings_unbrx_cancel.tcl constraints/unbrx_cancel.sdc $(VIEW_STAGE)

# The slow session also writes the mean clock latency of the partition's
# registers, to which the top aligns the partition's clock pin.
BLOCK_LATENCY := $(VIEWS)/unbrx_cancel_slow_latency.txt

$(VIEWS)/unbrx_cancel.lef $(VIEWS)/unbrx_cancel_slow.lib $(VIEWS)/unbrx_cancel_typ.lib \
  $(VIEWS)/unbrx_cancel_fast.lib $(BLOCK_LATENCY) &: $(VIEWS)/views.hash
	@echo "views unbrx_cancel"
	@for pair in $(VIEW_CORNERS); do \
	  role=$${pair%%:*}; corner=$${pair#*:}; \
	  $(call stage_env,unbrx_cancel) VIEW_ROLE=$$role VIEW_DB=$(CANCEL)/$(VIEW_STAGE).odb VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(VIEWS) \
	  SLOW_LIBS="$(call cell_lib,$$corner) $(KIT)/sg13g2_sram/lib/$(SRAM_SMALL)_$$(echo $$corner | sed s/m40C/m55C/).lib" \
	  $(layout) flow/write_views.tcl > $(VIEWS)/views_$$role.log 2>&1 || { tail -20 $(VIEWS)/views_$$role.log; exit 1; }; \
	done

views: $(VIEWS)/unbrx_cancel.lef

# ---------------------------------------------------------------- picture
# KLayout's Python draws the routed slice, with the cells binned into a map
# of density.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/unbrx_slice.png: $(SLICE)/final.def flow/picture.py flow/cells.py
	$(KLAYOUT_PYTHON) flow/picture.py --def $< $(foreach lef,$(LEFS_unbrx_slice),--lef $(lef)) --out $@ \
	  > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

picture: $(BUILD)/unbrx_slice.png

# ---------------------------------------------------------------- CI
check-placed: $(CANCEL)/place_checks.rpt $(SLICE)/place_checks.rpt
	@status=0; for level in unbrx_cancel unbrx_slice; do \
	  $(PYTHON) scripts/check_placed.py --level $$level --def $(BUILD)/$$level/place.def \
	    --settings flow/settings_$$level.tcl --chains $(BUILD)/$$level/scan_chains.txt \
	    --limits signoff/$$level.limits.toml --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(call sram_lef,$(SRAM_LARGE)) $(call sram_lef,$(SRAM_SMALL)) $(VIEWS)/unbrx_cancel.lef,--lef $(lef)) \
	    || status=1; \
	done; exit $$status

# The faulty case must fail every check, so the script is seen to fail.
BAD_CASE := tests/cases/check_placed_bad

check-placed-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_placed.py --level unbrx_cancel --def $(BAD_CASE)/bad.def \
	  --settings $(BAD_CASE)/settings.tcl --chains $(BAD_CASE)/scan_chains.txt --limits $(BAD_CASE)/limits.toml \
	  $(foreach lef,$(TECH_LEF) $(LEFS_unbrx_cancel),--lef $(lef)) > $(BUILD)/check_placed_bad.log; \
	status=$$?; cat $(BUILD)/check_placed_bad.log; \
	test $$status -ne 0 && test $$(grep -c '  FAIL  ' $(BUILD)/check_placed_bad.log) -eq 7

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

# Coverage joins from RTL freeze on.
BENCH_CHECKS := lock,design,bench,mutants,coverage

bench:
	@status=0; \
	signoff run signoff/unbrx_cancel.toml --only $(BENCH_CHECKS) || status=1; \
	signoff run signoff/unbrx_slice.toml --only $(BENCH_CHECKS) || status=1; \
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

# ---------------------------------------------------------------- design checks
# Simulations of what sign-off does not measure: scan shift and the reset
# of each level's netlist, the ring write-back latency and the live FFT's
# column time in the RTL. The netlists default to the placed ones, and
# CHECK_STAGE or NETLIST_<level> selects another.
CHECKS      := build/checks
CHECK_STAGE ?= place
NETLIST_unbrx_cancel ?= $(CANCEL)/$(CHECK_STAGE).v
NETLIST_unbrx_slice  ?= $(SLICE)/$(CHECK_STAGE).v
GATES_unbrx_cancel = $(NETLIST_unbrx_cancel)
GATES_unbrx_slice  = $(NETLIST_unbrx_slice) $(NETLIST_unbrx_cancel)
DEFINES_unbrx_cancel := PARTITION

SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM_LARGE).v $(KIT)/sg13g2_sram/verilog/$(SRAM_SMALL).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_MODELS := $(call sim_library,$(CELL_MODELS) $(SRAM_MODELS)) $(call sim_define,FUNCTIONAL) $(sim_netlist)
RTL_MODELS  := $(call sim_library,$(SRAM_MODELS)) $(call sim_define,FUNCTIONAL)

# The partition's chains reach the top at scan_in[24:21].
SCAN_PORTS_unbrx_cancel := 4
SCAN_PORTS_unbrx_slice  := 26
SCAN_LISTS_unbrx_cancel = --chains $(CANCEL)/scan_chains.txt
SCAN_LISTS_unbrx_slice  = --chains $(SLICE)/scan_chains.txt --chains $(CANCEL)/scan_chains.txt:21

# run_sim TOP,LOG,ARGUMENTS keeps the simulator's exit status beside its log.
# expect_pass LOG,WORD and expect_fail LOG,WORD then need the status and
# the testbench's verdict line to agree.
run_sim = { $(call simulate,$(1),$(2),$(3)); echo $$? > $(2).status; }
expect_pass = test "$$(cat $(1).status)" = 0 && grep -q -E '^$(2) PASS' $(1) \
  || { tail -20 $(1); exit 1; }
expect_fail = test "$$(cat $(1).status)" != 0 && grep -q -E '$(2) FAIL' $(1) && ! grep -q -E '^$(2) PASS' $(1) \
  || { tail -20 $(1); echo "the check passed on a faulty input"; exit 1; }

# need_files FILES stops a check whose netlists or chain lists the flow has
# not written yet.
need_files = for file in $(1); do test -f $$file || { echo "$$file is missing, run the flow first"; exit 1; }; done

# scan_shift LEVEL,DIR,NETLISTS
scan_shift = mkdir -p $(2) && \
  $(PYTHON) scripts/scan_chains.py $(SCAN_LISTS_$(1)) --ports $(SCAN_PORTS_$(1)) --out $(2)/lengths.hex \
    > $(2)/chains.txt && \
  $(call run_sim,scan_shift_tb,$(2)/sim.log,$(call sim_define,$(DEFINES_$(1))) tests/scan_shift_tb.sv \
    $(3) $(GATE_MODELS) +lengths=$(2)/lengths.hex)

# reset_unknown LEVEL,DIR,NETLISTS
reset_unknown = mkdir -p $(2) && \
  $(call run_sim,reset_x_tb,$(2)/sim.log,$(call sim_define,$(DEFINES_$(1))) tests/reset_x_tb.sv \
    $(3) $(GATE_MODELS))

# column_timing LOG,RTL,CASE,PLUSARGS
column_timing = mkdir -p $(dir $(1)) && \
  $(call run_sim,column_timing_tb,$(1),tests/column_timing_tb.sv $(2) $(RTL_MODELS) +case=$(3) $(4))

# Every case that cancels is run, because together they lease all eight
# banks. The overlap case fills the ring, so its feed is the fastest that
# the live FFT allows.
RING_CASES   ?= workload overlap collision power midcol
COLUMN_CASES ?= workload overlap collision power midcol single noise
FAULT_CASE   ?= midcol

.PHONY: checks check-scan check-scan-bad check-reset check-reset-bad check-ring check-ring-bad \
  check-column check-column-bad

check-scan:
	@$(call need_files,$(GATES_unbrx_slice) $(SLICE)/scan_chains.txt $(CANCEL)/scan_chains.txt)
	@status=0; for level in unbrx_cancel unbrx_slice; do \
	  echo "scan shift $$level"; \
	  case $$level in \
	    unbrx_cancel) $(call scan_shift,unbrx_cancel,$(CHECKS)/scan_unbrx_cancel,$(GATES_unbrx_cancel)) ;; \
	    unbrx_slice)  $(call scan_shift,unbrx_slice,$(CHECKS)/scan_unbrx_slice,$(GATES_unbrx_slice)) ;; \
	  esac || status=1; \
	  grep -E '^chain' $(CHECKS)/scan_$$level/sim.log; \
	  ( $(call expect_pass,$(CHECKS)/scan_$$level/sim.log,SCAN) ) || status=1; \
	done; exit $$status

# A top-level chain loses the third of its flops between the two swapped
# scan inputs.
check-scan-bad:
	@$(call need_files,$(GATES_unbrx_slice) $(SLICE)/scan_chains.txt $(CANCEL)/scan_chains.txt)
	@mkdir -p $(CHECKS)/scan_bad
	@$(PYTHON) scripts/swap_chain_nets.py --netlist $(NETLIST_unbrx_slice) --chains $(SLICE)/scan_chains.txt \
	  --chain 5 --out $(CHECKS)/scan_bad/unbrx_slice.v
	@$(call scan_shift,unbrx_slice,$(CHECKS)/scan_bad,$(CHECKS)/scan_bad/unbrx_slice.v $(NETLIST_unbrx_cancel))
	@grep -E 'FAIL' $(CHECKS)/scan_bad/sim.log | head -5
	@$(call expect_fail,$(CHECKS)/scan_bad/sim.log,SCAN) > /dev/null

check-reset:
	@$(call need_files,$(GATES_unbrx_slice))
	@status=0; for level in unbrx_cancel unbrx_slice; do \
	  echo "reset from unknown $$level"; \
	  case $$level in \
	    unbrx_cancel) $(call reset_unknown,unbrx_cancel,$(CHECKS)/reset_unbrx_cancel,$(GATES_unbrx_cancel)) ;; \
	    unbrx_slice)  $(call reset_unknown,unbrx_slice,$(CHECKS)/reset_unbrx_slice,$(GATES_unbrx_slice)) ;; \
	  esac || status=1; \
	  grep -E 'RESET' $(CHECKS)/reset_$$level/sim.log; \
	  ( $(call expect_pass,$(CHECKS)/reset_$$level/sim.log,RESET) ) || status=1; \
	done; exit $$status

# The flop behind the partition's job_busy loses its reset.
check-reset-bad:
	@$(call need_files,$(GATES_unbrx_cancel))
	@mkdir -p $(CHECKS)/reset_bad
	@$(PYTHON) scripts/tie_reset.py --netlist $(NETLIST_unbrx_cancel) --port job_busy \
	  --out $(CHECKS)/reset_bad/unbrx_cancel.v
	@$(call reset_unknown,unbrx_cancel,$(CHECKS)/reset_bad,$(CHECKS)/reset_bad/unbrx_cancel.v)
	@grep -E '^unknown|FAIL' $(CHECKS)/reset_bad/sim.log
	@$(call expect_fail,$(CHECKS)/reset_bad/sim.log,RESET) > /dev/null

check-ring:
	@status=0; for name in $(RING_CASES); do \
	  $(call column_timing,$(CHECKS)/ring/$$name.log,$(RTL),$$name,+check=ring); \
	  echo "case $$name: $$(grep -E '^ring write-back: [0-9]' $(CHECKS)/ring/$$name.log | cut -d' ' -f3-)"; \
	  ( $(call expect_pass,$(CHECKS)/ring/$$name.log,TIMING) ) || status=1; \
	done; echo "lease words by bank, all cases:"; \
	grep -h -E '^ring write-back: bank' $(addprefix $(CHECKS)/ring/,$(addsuffix .log,$(RING_CASES))) \
	  | awk '{words[$$4 + 0] += $$5} END {for (b = 0; b < 8; b++) printf "  bank %d  %6d\n", b, words[b]}'; \
	exit $$status

# The patch adds two write stages in the partition.
RING_FAULT := tests/check_faults/ring_write_stages.patch

check-ring-bad:
	@rm -rf $(CHECKS)/ring_bad && mkdir -p $(CHECKS)/ring_bad
	@cp -r $(ECO_RTL_DIR) $(CHECKS)/ring_bad/rtl
	@patch -s -p1 -d $(CHECKS)/ring_bad < $(RING_FAULT)
	@$(call column_timing,$(CHECKS)/ring_bad/sim.log,$(patsubst $(ECO_RTL_DIR)/%,$(CHECKS)/ring_bad/rtl/%,$(RTL)),$(FAULT_CASE),+check=ring)
	@grep -E '^ring' $(CHECKS)/ring_bad/sim.log
	@$(call expect_fail,$(CHECKS)/ring_bad/sim.log,TIMING) > /dev/null

check-column:
	@status=0; for name in $(COLUMN_CASES); do \
	  $(call column_timing,$(CHECKS)/column/$$name.log,$(RTL),$$name,+check=column); \
	  echo "case $$name: $$(grep -E '^live FFT: [0-9]' $(CHECKS)/column/$$name.log | cut -d' ' -f3-)"; \
	  ( $(call expect_pass,$(CHECKS)/column/$$name.log,TIMING) ) || status=1; \
	done; exit $$status

# The limit is set below the measured time.
check-column-bad:
	@$(call column_timing,$(CHECKS)/column_bad/sim.log,$(RTL),$(FAULT_CASE),+check=column +column_limit=500)
	@grep -E '^live' $(CHECKS)/column_bad/sim.log
	@$(call expect_fail,$(CHECKS)/column_bad/sim.log,TIMING) > /dev/null

CHECK_STEPS := check-scan check-scan-bad check-reset check-reset-bad check-ring check-ring-bad \
  check-column check-column-bad

checks:
	@mkdir -p $(CHECKS)
	@status=0; : > $(CHECKS)/summary.txt; for step in $(CHECK_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-18s %-5s %4d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/summary.txt; \
	done; echo; cat $(CHECKS)/summary.txt; exit $$status

CI_STEPS += checks

# ---------------------------------------------------------------- one bench run
# One run of the top-level testbench on the ECO copy of the RTL, for
# example make bench-run BENCH_ARGS="+test=single +case=late_miss +seed=1".
BENCH_RUN_DIR ?= build/bench_run
BENCH_ARGS    ?= +test=single +seed=1

.PHONY: bench-run

bench-run:
	@mkdir -p $(BENCH_RUN_DIR)
	@$(call run_sim,unbrx_tb,$(BENCH_RUN_DIR)/sim.log,$(RTL) tb/unbrx_tb.sv $(RTL_MODELS) $(BENCH_ARGS))
	@grep -E '^BENCH' $(BENCH_RUN_DIR)/sim.log || true
	@$(call expect_pass,$(BENCH_RUN_DIR)/sim.log,BENCH)

# ---------------------------------------------------------------- further checks
# Netlist simulations, timing reports and the flat IR-drop analysis stand
# in make/, each in a file of its own.
FINAL_CHECK_STEPS :=
include $(sort $(wildcard make/*.mk))

# ---------------------------------------------------------------- sign-off
# Both levels to GDS with their hand-off views, the sign-off command on the
# partition and then on the top, and the project's own checks on the final
# netlists. Every step runs,
# and the target fails if any of them failed. SIGNOFF_FLAGS passes --record
# or --release to both sign-off runs.
SIGNOFF_OUT   := build/signoff
SIGNOFF_FLAGS :=

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) --no-print-directory route views picture handoff || status=1; \
	for level in unbrx_cancel unbrx_slice; do \
	  echo "== signoff $$level"; \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final CHECKS=build/checks_final || status=1; \
	for step in $(FINAL_CHECK_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step CHECK_STAGE=final CHECKS=build/checks_final || { status=1; echo "== $$step FAILED"; }; \
	done; exit $$status
