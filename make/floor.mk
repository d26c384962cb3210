# ============================================================================
# floor.mk : search noise floors against the model
# ============================================================================

# Each run feeds track_search 200 columns of levels with peaks on the step
# boundaries (bins 8c+6 and 8c+7) and the band edges, under random waterfall
# and link stalls, and compares every detection and every floor after each
# column with the model. A run is SEED:READY_PCT:LINK_PCT[:PRESET_COLUMN].
FLOOR_RUNS := 1:60:40 2:20:5 3:90:95 4:30:10 5:60:40:100
FLOOR_BAD  := 1:60:40

floor_word = $(word $(2),$(subst :, ,$(1)))

define floor_run
	@mkdir -p $(2)
	@$(PYTHON) tests/search_floor.py write --seed $(call floor_word,$(1),1) --levels $(2)/levels_$(call floor_word,$(1),1).hex
	@$(call run_sim,search_floor_tb,$(2)/sim_$(call floor_word,$(1),1).log,$(3) tests/search_floor_tb.sv \
	  +seed=$(call floor_word,$(1),1) +ready_pct=$(call floor_word,$(1),2) +link_pct=$(call floor_word,$(1),3) \
	  $(if $(call floor_word,$(1),4),+preset_at=$(call floor_word,$(1),4)) \
	  +levels=$(2)/levels_$(call floor_word,$(1),1).hex +dump=$(2)/dump_$(call floor_word,$(1),1).txt)
	@grep -q '^FLOOR TB DONE' $(2)/sim_$(call floor_word,$(1),1).log \
	  || { tail -20 $(2)/sim_$(call floor_word,$(1),1).log; echo "run $(1) did not finish"; exit 1; }
	@echo "run $(1): $$(grep '^FLOOR TB DONE' $(2)/sim_$(call floor_word,$(1),1).log | cut -d' ' -f4-)"
	@$(PYTHON) tests/search_floor.py compare --seed $(call floor_word,$(1),1) \
	  --dump $(2)/dump_$(call floor_word,$(1),1).txt > $(2)/compare_$(call floor_word,$(1),1).txt; \
	  status=$$?; cat $(2)/compare_$(call floor_word,$(1),1).txt; $(4)

endef

.PHONY: check-floor check-floor-bad

check-floor:
	@rm -rf $(CHECKS)/floor
	$(foreach run,$(FLOOR_RUNS),$(call floor_run,$(run),$(CHECKS)/floor,$(RTL),test $$status = 0))

# The write-back of a step's last floor is removed, so a bin 8c+6 learns
# while the next step detects bin 8c+7.
check-floor-bad:
	@rm -rf $(CHECKS)/floor_bad && mkdir -p $(CHECKS)/floor_bad
	@cp -r $(ECO_RTL_DIR) $(CHECKS)/floor_bad/rtl
	@sed -i 's/assign restore = held_valid & detect\[0\] & ~preset;/assign restore = 1'"'"'b0;/' $(CHECKS)/floor_bad/rtl/search_detect.sv
	@grep -q "assign restore = 1'b0;" $(CHECKS)/floor_bad/rtl/search_detect.sv || { echo "the fault was not inserted"; exit 1; }
	$(foreach run,$(FLOOR_BAD),$(call floor_run,$(run),$(CHECKS)/floor_bad,$(patsubst $(ECO_RTL_DIR)/%,$(CHECKS)/floor_bad/rtl/%,$(RTL)),\
	  { test $$status != 0 && grep -q '^FAIL' $(CHECKS)/floor_bad/compare_1.txt; } || { echo "the check passed on a faulty input"; exit 1; }))

CHECK_STEPS += check-floor check-floor-bad
