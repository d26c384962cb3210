# ============================================================================
# link.mk : track linking under a full table against the model
# ============================================================================

# Each run feeds the search testbench 200 columns of wandering tones and
# fresh peaks that keep the candidate table full, and compares the open
# candidates and the dropped detections after every column, and every track
# handed over, with the model. A run is SEED:READY_PCT. Hand-over is always
# ready, because the model frees the entry of a closed candidate at once.
LINK_RUNS := 1:60 2:20 3:90
LINK_BAD  := 1:60

link_word = $(word $(2),$(subst :, ,$(1)))

define link_run
	@mkdir -p $(2)
	@$(PYTHON) tests/search_link.py write --seed $(call link_word,$(1),1) --levels $(2)/levels_$(call link_word,$(1),1).hex
	@$(call run_sim,search_floor_tb,$(2)/sim_$(call link_word,$(1),1).log,$(3) tests/search_floor_tb.sv \
	  +seed=$(call link_word,$(1),1) +ready_pct=$(call link_word,$(1),2) +link_pct=100 \
	  +levels=$(2)/levels_$(call link_word,$(1),1).hex +dump=$(2)/dump_$(call link_word,$(1),1).txt)
	@grep -q '^FLOOR TB DONE' $(2)/sim_$(call link_word,$(1),1).log \
	  || { tail -20 $(2)/sim_$(call link_word,$(1),1).log; echo "run $(1) did not finish"; exit 1; }
	@$(PYTHON) tests/search_link.py compare --seed $(call link_word,$(1),1) \
	  --dump $(2)/dump_$(call link_word,$(1),1).txt > $(2)/compare_$(call link_word,$(1),1).txt; \
	  status=$$?; echo "run $(1)"; cat $(2)/compare_$(call link_word,$(1),1).txt; $(4)

endef

.PHONY: check-link check-link-bad

check-link:
	@rm -rf $(CHECKS)/link
	$(foreach run,$(LINK_RUNS),$(call link_run,$(run),$(CHECKS)/link,$(RTL),test $$status = 0))

# New detections that find the table full are dropped at once, so the
# entries go to the first new detections in bin order.
check-link-bad:
	@rm -rf $(CHECKS)/link_bad && mkdir -p $(CHECKS)/link_bad
	@cp -r $(ECO_RTL_DIR) $(CHECKS)/link_bad/rtl
	@sed -i 's/assign start_turn   = full_open/assign start_turn   = 1'"'"'b0 \& full_open/' $(CHECKS)/link_bad/rtl/search_link.sv
	@grep -q "assign start_turn   = 1'b0 & full_open" $(CHECKS)/link_bad/rtl/search_link.sv || { echo "the fault was not inserted"; exit 1; }
	$(foreach run,$(LINK_BAD),$(call link_run,$(run),$(CHECKS)/link_bad,$(patsubst $(ECO_RTL_DIR)/%,$(CHECKS)/link_bad/rtl/%,$(RTL)),\
	  { test $$status != 0 && grep -q '^FAIL' $(CHECKS)/link_bad/compare_1.txt; } || { echo "the check passed on a faulty input"; exit 1; }))

CHECK_STEPS += check-link check-link-bad
