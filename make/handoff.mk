# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

# ---------------------------------------------------------------- settings
# HANDOFF_FROM may point at a copy of the flow's final outputs of both levels.
HANDOFF_FROM   ?= $(BUILD)
HANDOFF        ?= build/handoff
HANDOFF_BAD    ?= $(CHECKS)/handoff_bad
HANDOFF_LEVELS := unbrx_cancel unbrx_slice
HANDOFF_RULES  := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# handoff_libs_LEVEL CORNER,ROLE. The top times the partition's instance by
# the partition's flow view of the same corner.
handoff_libs_unbrx_cancel = $(call cell_lib,$(1)) $(call sram_lib,$(SRAM_SMALL),$(1))
handoff_libs_unbrx_slice  = $(call cell_lib,$(1)) $(call sram_lib,$(SRAM_LARGE),$(1)) \
  $(call sram_lib,$(SRAM_SMALL),$(1)) $(HANDOFF_FROM)/unbrx_cancel/unbrx_cancel_$(2).lib

# The slice's straps cross the partition on TopMetal1.
HANDOFF_OPEN_unbrx_cancel := TopMetal1
HANDOFF_OPEN_unbrx_slice  :=

handoff_views = $(foreach pair,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).lib \
  $(HANDOFF)/$(1)/$(1)_$(lastword $(subst :, ,$(pair))).spef)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .sdc .upf _pins.csv) $(call handoff_views,$(1))

# handoff_env LEVEL,ROLE,CORNER
handoff_env = LEVEL=$(1) SETTINGS=flow/settings_$(1).tcl SDC=constraints/$(1).sdc SIGNOFF_MODE=func \
  HANDOFF_ROLE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_DB=$(HANDOFF_FROM)/$(1)/final.odb \
  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_OPEN_LAYERS="$(HANDOFF_OPEN_$(1))" \
  HANDOFF_LIBS="$(call handoff_libs_$(1),$(3),$(if $(filter sdc,$(2)),slow,$(2)))"

# run_handoff LEVEL,ROLE,CORNER,TARGETS
run_handoff = mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs && echo "handoff $(1) $(2)" && \
  start=$$(date +%s) && \
  { $(call handoff_env,$(1),$(2),$(3)) $(layout) flow/write_handoff.tcl > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 \
    || { tail -20 $(HANDOFF)/logs/$(1)_$(2).log; rm -f $(4); exit 1; }; } && \
  { ! grep -E '$(SDC_UNMATCHED)|$(UNCONSTRAINED)' $(HANDOFF)/logs/$(1)_$(2).log \
    || { echo "handoff $(1) $(2): SDC names objects that do not exist, or timing is open"; rm -f $(4); exit 1; }; } && \
  echo "  $$(( $$(date +%s) - start )) s"

.PHONY: handoff handoff-bad

# ---------------------------------------------------------------- views of one corner
# handoff_corner_rules LEVEL,ROLE,CORNER. The slow session writes the abstract too.
handoff_corner_files = $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(if $(filter slow,$(2)),$(HANDOFF)/$(1)/$(1).lef)

define handoff_corner_rules
$(call handoff_corner_files,$(1),$(2),$(3)) &: $(HANDOFF_FROM)/$(1)/final.def $(call handoff_libs_$(1),$(3),$(2)) \
  flow/write_handoff.tcl constraints/$(1).sdc flow/settings_$(1).tcl
	@$$(call run_handoff,$(1),$(2),$(3),$(call handoff_corner_files,$(1),$(2),$(3)))
endef

# ---------------------------------------------------------------- views of one level
define handoff_rules
$(foreach pair,$(VIEW_CORNERS),$(eval $(call handoff_corner_rules,$(1),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

$(HANDOFF)/$(1)/$(1).sdc: $(HANDOFF)/$(1)/$(1)_$(SLOW).spef $(HANDOFF_FROM)/$(1)/final.def \
  $(call handoff_libs_$(1),$(SLOW),slow) flow/write_handoff.tcl constraints/$(1).sdc
	@$$(call run_handoff,$(1),sdc,$(SLOW),$$@)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The flow writes the netlist and the database beside the DEF.
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM)/$(1)/final.def
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1).upf: upf/$(1).upf
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_pins.csv: $(HANDOFF_FROM)/$(1)/final.def scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py write --level $(1) --def $$< --netlist $(HANDOFF_FROM)/$(1)/final.v --out $$@

# Every view carries the ports of the pin order, and each corner's
# clock-to-output lies below the slower corner's.
$(HANDOFF)/logs/$(1)_views.log: $(HANDOFF)/$(1)/$(1)_pins.csv $(call handoff_views,$(1)) scripts/pin_order.py
	@echo "views check $(1)"
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/pin_order.py views --level $(1) --pins $$< \
	  $(foreach pair,$(VIEW_CORNERS),--liberty $(lastword $(subst :, ,$(pair)))=$(HANDOFF)/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).lib) \
	  > $$@.tmp; status=$$$$?; cat $$@.tmp; test $$$$status = 0 && mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)) $(HANDOFF)/logs/$(level)_views.log)
	@for level in $(HANDOFF_LEVELS); do \
	  echo "$$level"; grep -E '^(clock-to-output|VIEWS)' $(HANDOFF)/logs/$${level}_views.log; \
	  ls -l $(HANDOFF)/$$level | awk 'NR > 1 {printf "  %12d  %s\n", $$5, $$9}'; \
	done

# ---------------------------------------------------------------- faulty inputs
# The partition's DEF loses job_busy or has it moved into the die, a view
# loses it, and the slow view stands in for the fast one. Each must fail.
HANDOFF_BAD_DEF := $(HANDOFF_FROM)/unbrx_cancel/final.def
HANDOFF_BAD_LIB  = $(HANDOFF_FROM)/unbrx_cancel/unbrx_cancel_$(1).lib

handoff-bad:
	@$(call need_files,$(HANDOFF_BAD_DEF) $(HANDOFF_FROM)/unbrx_cancel/final.v $(call HANDOFF_BAD_LIB,slow) \
	  $(call HANDOFF_BAD_LIB,fast))
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@awk '/^END PINS/ {print; exit} /^ *- job_busy / {skip = 1} !skip {print} skip && / ;$$/ {skip = 0}' \
	  $(HANDOFF_BAD_DEF) > $(HANDOFF_BAD)/missing.def
	@awk '/^DIEAREA/ {x = int($$7 / 2); y = int($$8 / 2)} /^ *- job_busy / {inside = 1} \
	  inside && /FIXED/ {sub(/FIXED \( -?[0-9]+ -?[0-9]+ \)/, "FIXED ( " x " " y " )"); inside = 0} \
	  {print} /^END PINS/ {exit}' $(HANDOFF_BAD_DEF) > $(HANDOFF_BAD)/inside.def
	@sed 's/pin("job_busy")/pin("job_busy_spare")/' $(call HANDOFF_BAD_LIB,slow) > $(HANDOFF_BAD)/renamed_slow.lib
	@for case in missing inside; do \
	  $(PYTHON) scripts/pin_order.py write --level unbrx_cancel --def $(HANDOFF_BAD)/$$case.def \
	    --netlist $(HANDOFF_FROM)/unbrx_cancel/final.v --out $(HANDOFF_BAD)/$$case.csv > $(HANDOFF_BAD)/$$case.log; \
	  echo $$? > $(HANDOFF_BAD)/$$case.log.status; \
	done
	@$(PYTHON) scripts/pin_order.py write --level unbrx_cancel --def $(HANDOFF_BAD_DEF) \
	  --netlist $(HANDOFF_FROM)/unbrx_cancel/final.v --out $(HANDOFF_BAD)/pins.csv > /dev/null
	@$(PYTHON) scripts/pin_order.py views --level unbrx_cancel --pins $(HANDOFF_BAD)/pins.csv \
	  --liberty $(SLOW)=$(HANDOFF_BAD)/renamed_slow.lib --liberty $(FAST)=$(call HANDOFF_BAD_LIB,fast) \
	  > $(HANDOFF_BAD)/renamed.log; echo $$? > $(HANDOFF_BAD)/renamed.log.status
	@$(PYTHON) scripts/pin_order.py views --level unbrx_cancel --pins $(HANDOFF_BAD)/pins.csv \
	  --liberty $(SLOW)=$(call HANDOFF_BAD_LIB,slow) --liberty $(FAST)=$(call HANDOFF_BAD_LIB,slow) \
	  > $(HANDOFF_BAD)/swapped.log; echo $$? > $(HANDOFF_BAD)/swapped.log.status
	@for case in missing inside renamed swapped; do \
	  echo "case $$case:"; grep -E 'FAIL' $(HANDOFF_BAD)/$$case.log | head -4; \
	done
	@$(call expect_fail,$(HANDOFF_BAD)/missing.log,PINS) > /dev/null
	@$(call expect_fail,$(HANDOFF_BAD)/inside.log,PINS) > /dev/null
	@$(call expect_fail,$(HANDOFF_BAD)/renamed.log,VIEWS) > /dev/null
	@$(call expect_fail,$(HANDOFF_BAD)/swapped.log,VIEWS) > /dev/null
