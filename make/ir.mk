# ============================================================================
# ir.mk : flat VSS drop of the slice over the partition's grid
# ============================================================================

# ---------------------------------------------------------------- inputs
# The analysis reads both levels' final databases and the IR-drop and
# power reports of a finished sign-off. IR_FLAT_SIGNOFF selects another
# sign-off folder and IR_FLAT_DIR the output folder.
IR_FLAT_SIGNOFF  ?= $(SIGNOFF_OUT)
IR_FLAT_DIR      ?= $(BUILD)/ir_flat
IR_FLAT_BAD_DIR  ?= $(IR_FLAT_DIR)/bad
IR_FLAT_THREADS  := 3
IR_FLAT_MARGIN   := 1.25
IR_FLAT_INSTANCE  = $(FLAT_INSTANCE)
IR_FLAT_SCRIPTS  := $(PYTHON) scripts/ir_flat
NGSPICE          ?= ngspice

ir_report = $(IR_FLAT_SIGNOFF)/$(1)/$(2)

IR_FLAT_FILES = $(SLICE)/final.odb $(CANCEL)/final.odb $(PLACE_LIBS_unbrx_slice) $(LIBS_unbrx_cancel) \
  $(SLICE)/power_sources.toml $(SLICE)/power_sources_VDD.csv $(SLICE)/power_sources_VSS.csv \
  $(CANCEL)/power_sources_VSS.csv $(call ir_report,unbrx_slice,power/instances.tsv) \
  $(call ir_report,unbrx_cancel,power/instances.tsv) $(call ir_report,unbrx_slice,ir/VSS.current.csv) \
  $(call ir_report,unbrx_slice,ir/VDD.voltage.csv) $(call ir_report,unbrx_slice,ir/VSS.voltage.csv) \
  $(call ir_report,unbrx_cancel,ir/VSS.voltage.csv)

# Every network is solved at the supply of the slice's VDD entries.
IR_FLAT_VOLTS = $(strip $(shell test -f $(SLICE)/power_sources_VDD.csv && cut -d, -f4 $(SLICE)/power_sources_VDD.csv | sort -u))

# ---------------------------------------------------------------- tool runs
# ir_layout LEVEL,SCRIPT,DIR,NETS,LIBS,POWERS
ir_layout = start=$$(date +%s); \
  THREADS=$(IR_FLAT_THREADS) IR_DB=$(BUILD)/$(1)/final.odb IR_LIBS="$(5)" IR_SDC=constraints/$(1).sdc \
  IR_POWERS=$(6) IR_SOURCES=$(BUILD)/$(1) IR_NETS="$(4)" IR_OUT=$(3) IR_INSTANCE=$(IR_FLAT_INSTANCE) \
  $(layout) scripts/ir_flat/$(2) > $(3)/layout.log 2>&1 || { tail -20 $(3)/layout.log; exit 1; }; \
  ! grep -E '$(SDC_UNMATCHED)' $(3)/layout.log || { echo "$(3): SDC names objects that do not exist"; exit 1; }; \
  echo "  networks $(1): $$(( $$(date +%s) - start )) s"

# ir_solve DECK runs ngspice in the deck's folder, because the deck names
# its raw file without one. An old raw file is removed first, so a failed
# run cannot leave a stale solution behind.
ir_solve = deck=$(1); rm -f $${deck%.cir}.raw; start=$$(date +%s); \
  ( cd $$(dirname $$deck) && OMP_NUM_THREADS=$(IR_FLAT_THREADS) $(NGSPICE) -b $$(basename $$deck) \
    > $$(basename $${deck%.cir}).ngspice.log 2>&1 ) && test -s $${deck%.cir}.raw \
    || { tail -5 $${deck%.cir}.ngspice.log; echo "ngspice did not solve $$deck"; exit 1; }; \
  echo "  ngspice $${deck\#$(IR_FLAT_DIR)/}: $$(( $$(date +%s) - start )) s"

ir_dbu = $$($(IR_FLAT_SCRIPTS)/partition.py show $(IR_FLAT_DIR)/partition.json dbu)

.PHONY: ir-flat ir-flat-bad

# ---------------------------------------------------------------- analysis
ir-flat:
	@for file in $(IR_FLAT_FILES); do \
	  test -f $$file || { echo "$$file is missing, the analysis needs the final layouts and a finished sign-off"; exit 1; }; \
	done
	@command -v $(NGSPICE) > /dev/null || { echo "ngspice is missing, and the flat IR analysis solves its networks with it"; exit 1; }
	@test $(words $(IR_FLAT_VOLTS)) -eq 1 || { echo "$(SLICE)/power_sources_VDD.csv gives no single supply voltage"; exit 1; }
	@rm -rf $(addprefix $(IR_FLAT_DIR)/,slice partition cases partition.json source_current.txt analyze.txt estimate.txt)
	@mkdir -p $(IR_FLAT_DIR)/slice $(IR_FLAT_DIR)/partition $(IR_FLAT_DIR)/cases
	@echo "flat IR analysis of $(SLICE)/final.odb with $(CANCEL)/final.odb as $(IR_FLAT_INSTANCE)"

	@$(IR_FLAT_SCRIPTS)/inst_powers.py $(call ir_report,unbrx_slice,power/instances.tsv) $(IR_FLAT_DIR)/slice/powers.tcl
	@$(IR_FLAT_SCRIPTS)/inst_powers.py --table $(call ir_report,unbrx_cancel,power/instances.tsv) $(IR_FLAT_DIR)/partition/powers.tcl

# Both levels analyse the power net ahead of VSS. Analysed alone, VSS
# draws its currents at the Liberty's 1.08 V, and its sinks then exceed
# the power report by 11%.
	@$(call ir_layout,unbrx_slice,slice_ir.tcl,$(IR_FLAT_DIR)/slice,VDD VSS,$(PLACE_LIBS_unbrx_slice),$(IR_FLAT_DIR)/slice/powers.tcl)
	@$(call ir_layout,unbrx_cancel,part_ir.tcl,$(IR_FLAT_DIR)/partition,VDD_SW VSS,$(LIBS_unbrx_cancel),$(IR_FLAT_DIR)/partition/powers.tcl)
	@grep '^instances matched' $(IR_FLAT_DIR)/partition/layout.log
	@$(IR_FLAT_SCRIPTS)/partition.py derive --layout $(IR_FLAT_DIR)/slice/partition.txt \
	  --currents $(call ir_report,unbrx_slice,ir/VSS.current.csv) --report $(call ir_report,unbrx_cancel,power/instances.tsv) \
	  --volts $(IR_FLAT_VOLTS) --out $(IR_FLAT_DIR)/partition.json

	@$(IR_FLAT_SCRIPTS)/sink_total.py $(IR_FLAT_DIR)/slice/VDD.sp $(call ir_report,unbrx_slice,power/instances.tsv) --volts $(IR_FLAT_VOLTS)
	@$(IR_FLAT_SCRIPTS)/sink_total.py $(IR_FLAT_DIR)/slice/VSS.sp $(call ir_report,unbrx_slice,power/instances.tsv) --volts $(IR_FLAT_VOLTS)
	@$(IR_FLAT_SCRIPTS)/sink_total.py $(IR_FLAT_DIR)/partition/VSS.sp $(call ir_report,unbrx_cancel,power/instances.tsv) --volts $(IR_FLAT_VOLTS)

	@for stem in slice/VDD slice/VSS partition/VSS; do \
	  $(IR_FLAT_SCRIPTS)/to_spice.py $(IR_FLAT_DIR)/$$stem.sp $(IR_FLAT_DIR)/$$stem.cir || exit 1; \
	  $(call ir_solve,$(IR_FLAT_DIR)/$$stem.cir); \
	done
	@$(IR_FLAT_SCRIPTS)/check_solution.py $(IR_FLAT_DIR)/slice/VDD.raw $(IR_FLAT_DIR)/slice/VDD.voltage.csv \
	  --supply $(IR_FLAT_VOLTS) --dbu $(ir_dbu)
	@$(IR_FLAT_SCRIPTS)/check_solution.py $(IR_FLAT_DIR)/slice/VSS.raw $(IR_FLAT_DIR)/slice/VSS.voltage.csv --supply 0 --dbu $(ir_dbu)
	@$(IR_FLAT_SCRIPTS)/check_solution.py $(IR_FLAT_DIR)/partition/VSS.raw $(IR_FLAT_DIR)/partition/VSS.voltage.csv \
	  --supply 0 --dbu $(ir_dbu)

	@for case in joined flat; do \
	  $(IR_FLAT_SCRIPTS)/cases.py $$case --top $(IR_FLAT_DIR)/slice/VSS.sp --partition $(IR_FLAT_DIR)/partition/VSS.sp \
	    --facts $(IR_FLAT_DIR)/partition.json --out $(IR_FLAT_DIR)/cases/vss_$$case.cir > $(IR_FLAT_DIR)/cases/$$case.log \
	    || { cat $(IR_FLAT_DIR)/cases/$$case.log; exit 1; }; \
	  $(call ir_solve,$(IR_FLAT_DIR)/cases/vss_$$case.cir); \
	done

	@offset=$$($(IR_FLAT_SCRIPTS)/partition.py show $(IR_FLAT_DIR)/partition.json offset); \
	joint=$$($(IR_FLAT_SCRIPTS)/partition.py show $(IR_FLAT_DIR)/partition.json joint); \
	{ $(PYTHON) scripts/source_current.py $(IR_FLAT_SIGNOFF)/unbrx_slice/ir VDD \
	  && $(PYTHON) scripts/source_current.py $(IR_FLAT_SIGNOFF)/unbrx_slice/ir VSS --joint $$joint \
	  && $(PYTHON) scripts/source_current.py $(IR_FLAT_SIGNOFF)/unbrx_cancel/ir VDD_SW VSS --offset $$offset; } \
	  > $(IR_FLAT_DIR)/source_current.txt; \
	status=$$?; grep -E '^[A-Z_]+:|through|balance|UNBALANCED' $(IR_FLAT_DIR)/source_current.txt; exit $$status

	@$(IR_FLAT_SCRIPTS)/analyze.py alone=$(IR_FLAT_DIR)/slice/VSS.cir joined=$(IR_FLAT_DIR)/cases/vss_joined.cir \
	  flat=$(IR_FLAT_DIR)/cases/vss_flat.cir --entries $(SLICE)/power_sources.toml --sources $(SLICE)/power_sources_VSS.csv \
	  --facts $(IR_FLAT_DIR)/partition.json --volts $(IR_FLAT_VOLTS) > $(IR_FLAT_DIR)/analyze.txt; \
	status=$$?; cat $(IR_FLAT_DIR)/analyze.txt; exit $$status
	@$(IR_FLAT_SCRIPTS)/estimate.py $(IR_FLAT_DIR)/analyze.txt --signoff $(IR_FLAT_SIGNOFF) \
	  --tool-vdd $(IR_FLAT_DIR)/slice/VDD.voltage.csv --volts $(IR_FLAT_VOLTS) --margin $(IR_FLAT_MARGIN) \
	  > $(IR_FLAT_DIR)/estimate.txt; \
	status=$$?; cat $(IR_FLAT_DIR)/estimate.txt; exit $$status

# ---------------------------------------------------------------- faulty inputs
# ir_expect_fail NAME,COMMAND,VERDICT passes only when the check fails with
# its own verdict, not when it merely stops.
ir_expect_fail = if $(2) > $(IR_FLAT_BAD_DIR)/$(1).log 2>&1; then echo "  PASSED  $(1)"; status=1; \
  elif grep -q -E '$(3)' $(IR_FLAT_BAD_DIR)/$(1).log; then echo "  failed  $(1)"; \
  else tail -5 $(IR_FLAT_BAD_DIR)/$(1).log; echo "  STOPPED $(1), without its verdict"; status=1; fi

IR_FLAT_BAD_NEEDS = $(addprefix $(IR_FLAT_DIR)/,slice/VSS.sp slice/VSS.cir slice/VSS.raw slice/VSS.voltage.csv slice/partition.txt \
  slice/powers.tcl partition.json cases/vss_flat.cir cases/vss_flat.raw analyze.txt)

# Each check runs once on a faulty copy of its input. The target fails
# unless every one of them fails.
ir-flat-bad:
	@for file in $(IR_FLAT_BAD_NEEDS); do test -f $$file || { echo "$$file is missing, run make ir-flat first"; exit 1; }; done
	@test $(words $(IR_FLAT_VOLTS)) -eq 1 || { echo "$(SLICE)/power_sources_VDD.csv gives no single supply voltage"; exit 1; }
	@rm -rf $(IR_FLAT_BAD_DIR) && mkdir -p $(IR_FLAT_BAD_DIR)/powers
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py report $(call ir_report,unbrx_slice,power/instances.tsv) $(IR_FLAT_BAD_DIR)/instances.tsv
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py powers $(IR_FLAT_DIR)/slice/powers.tcl $(IR_FLAT_BAD_DIR)/powers/powers.tcl
	@$(call ir_layout,unbrx_slice,slice_ir.tcl,$(IR_FLAT_BAD_DIR)/powers,VDD VSS,$(PLACE_LIBS_unbrx_slice),$(IR_FLAT_BAD_DIR)/powers/powers.tcl)
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py voltage $(IR_FLAT_DIR)/slice/VSS.voltage.csv $(IR_FLAT_BAD_DIR)/VSS.voltage.csv
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py strap $(IR_FLAT_DIR)/slice/VSS.sp $(IR_FLAT_BAD_DIR)/VSS.sp --facts $(IR_FLAT_DIR)/partition.json
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py sink $(IR_FLAT_DIR)/cases/vss_flat.cir $(IR_FLAT_BAD_DIR)/vss_flat.cir
	@ln -sf $(abspath $(IR_FLAT_DIR)/cases/vss_flat.raw) $(IR_FLAT_BAD_DIR)/vss_flat.raw
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py analysis $(IR_FLAT_DIR)/analyze.txt $(IR_FLAT_BAD_DIR)/analyze.txt
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py sources $(SLICE)/power_sources_VSS.csv $(IR_FLAT_BAD_DIR)/power_sources_VSS.csv
	@$(IR_FLAT_SCRIPTS)/bad_inputs.py layout $(IR_FLAT_DIR)/slice/partition.txt $(IR_FLAT_BAD_DIR)/partition.txt
	@status=0; joint=$$($(IR_FLAT_SCRIPTS)/partition.py show $(IR_FLAT_DIR)/partition.json joint); \
	$(call ir_expect_fail,report,$(IR_FLAT_SCRIPTS)/inst_powers.py $(IR_FLAT_BAD_DIR)/instances.tsv \
	  $(IR_FLAT_BAD_DIR)/powers.tcl,no instance or total_w column); \
	$(call ir_expect_fail,sinks,$(IR_FLAT_SCRIPTS)/sink_total.py $(IR_FLAT_BAD_DIR)/powers/VSS.sp \
	  $(call ir_report,unbrx_slice,power/instances.tsv) --volts $(IR_FLAT_VOLTS),MISSING); \
	$(call ir_expect_fail,solution,$(IR_FLAT_SCRIPTS)/check_solution.py $(IR_FLAT_DIR)/slice/VSS.raw \
	  $(IR_FLAT_BAD_DIR)/VSS.voltage.csv --supply 0 --dbu $(ir_dbu),MISMATCH); \
	$(call ir_expect_fail,joint,$(IR_FLAT_SCRIPTS)/partition.py derive --layout $(IR_FLAT_BAD_DIR)/partition.txt \
	  --currents $(call ir_report,unbrx_slice,ir/VSS.current.csv) --report $(call ir_report,unbrx_cancel,power/instances.tsv) \
	  --volts $(IR_FLAT_VOLTS) --out $(IR_FLAT_BAD_DIR)/partition.json,no single joint height); \
	$(call ir_expect_fail,straps,$(IR_FLAT_SCRIPTS)/cases.py flat --top $(IR_FLAT_BAD_DIR)/VSS.sp \
	  --partition $(IR_FLAT_DIR)/partition/VSS.sp --facts $(IR_FLAT_DIR)/partition.json \
	  --out $(IR_FLAT_BAD_DIR)/vss_flat_straps.cir,not whole); \
	$(call ir_expect_fail,balance,$(IR_FLAT_SCRIPTS)/analyze.py flat=$(IR_FLAT_BAD_DIR)/vss_flat.cir \
	  --entries $(SLICE)/power_sources.toml --sources $(SLICE)/power_sources_VSS.csv \
	  --facts $(IR_FLAT_DIR)/partition.json --volts $(IR_FLAT_VOLTS),UNBALANCED); \
	$(call ir_expect_fail,sources,$(IR_FLAT_SCRIPTS)/analyze.py alone=$(IR_FLAT_DIR)/slice/VSS.cir \
	  --entries $(SLICE)/power_sources.toml --sources $(IR_FLAT_BAD_DIR)/power_sources_VSS.csv \
	  --facts $(IR_FLAT_DIR)/partition.json --volts $(IR_FLAT_VOLTS),does not hold the entry points); \
	$(call ir_expect_fail,entries,$(PYTHON) scripts/source_current.py $(IR_FLAT_SIGNOFF)/unbrx_slice/ir VSS \
	  --joint $${joint% *} 0,UNBALANCED); \
	$(call ir_expect_fail,estimate,$(IR_FLAT_SCRIPTS)/estimate.py $(IR_FLAT_BAD_DIR)/analyze.txt \
	  --signoff $(IR_FLAT_SIGNOFF) --tool-vdd $(IR_FLAT_DIR)/slice/VDD.voltage.csv --volts $(IR_FLAT_VOLTS),cases missing); \
	test $$status -eq 0 || echo "a check passed on a faulty input or stopped without its verdict"; exit $$status
