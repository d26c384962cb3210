# ============================================================================
# link.mk : track linking against the model
# ============================================================================

# Each run feeds the search testbench 200 columns of levels and compares
# the open candidates and the dropped detections after every column, and
# every track handed over, with the model. A run is SEED:READY_PCT:PATTERN.
# The mixed pattern holds wandering tones and fresh peaks that keep the
# candidate table full. The rising pattern holds runs of 6 to 33 detections
# two bins apart, each stronger than the one below and sharing a candidate
# with it, up to the longest run that the 32 entries allow. Hand-over is
# always ready, because the model frees the entry of a closed candidate at
# once.
LINK_RUNS := 1:60:mixed 2:20:mixed 3:90:mixed 4:60:rising 5:90:rising
LINK_BAD  := 1:60:mixed

link_word = $(word $(2),$(subst :, ,$(1)))
link_name = $(call link_word,$(1),3)_$(call link_word,$(1),1)

define link_run
	@mkdir -p $(2)
	@$(PYTHON) tests/search_link.py write --seed $(call link_word,$(1),1) --pattern $(call link_word,$(1),3) \
	  --levels $(2)/levels_$(call link_name,$(1)).hex
	@$(call run_sim,search_floor_tb,$(2)/sim_$(call link_name,$(1)).log,$(3) tests/search_floor_tb.sv \
	  +seed=$(call link_word,$(1),1) +ready_pct=$(call link_word,$(1),2) +link_pct=100 \
	  +levels=$(2)/levels_$(call link_name,$(1)).hex +dump=$(2)/dump_$(call link_name,$(1)).txt)
	@grep -q '^FLOOR TB DONE' $(2)/sim_$(call link_name,$(1)).log \
	  || { tail -20 $(2)/sim_$(call link_name,$(1)).log; echo "run $(1) did not finish"; exit 1; }
	@$(PYTHON) tests/search_link.py compare --seed $(call link_word,$(1),1) --pattern $(call link_word,$(1),3) \
	  --dump $(2)/dump_$(call link_name,$(1)).txt > $(2)/compare_$(call link_name,$(1)).txt; \
	  status=$$?; echo "run $(1)"; cat $(2)/compare_$(call link_name,$(1)).txt; $(4)

endef

.PHONY: check-link check-link-bad

check-link:
	@rm -rf $(CHECKS)/link
	$(foreach run,$(LINK_RUNS),$(call link_run,$(run),$(CHECKS)/link,$(RTL),test $$status = 0))

# New detections that find the table full are dropped at once, so the
# entries go to the first new detections in bin order. A defer stack of
# four links a longer rising run five at a time from its lowest bin.
LINK_BAD_DEPTH := 4:60:rising

check-link-bad:
	@rm -rf $(CHECKS)/link_bad $(CHECKS)/link_bad_depth && mkdir -p $(CHECKS)/link_bad $(CHECKS)/link_bad_depth
	@cp -r $(ECO_RTL_DIR) $(CHECKS)/link_bad/rtl
	@sed -i 's/assign start_turn   = full_open/assign start_turn   = 1'"'"'b0 \& full_open/' $(CHECKS)/link_bad/rtl/search_link.sv
	@grep -q "assign start_turn   = 1'b0 & full_open" $(CHECKS)/link_bad/rtl/search_link.sv || { echo "the fault was not inserted"; exit 1; }
	$(foreach run,$(LINK_BAD),$(call link_run,$(run),$(CHECKS)/link_bad,$(patsubst $(ECO_RTL_DIR)/%,$(CHECKS)/link_bad/rtl/%,$(RTL)),\
	  { test $$status != 0 && grep -q '^FAIL' $(CHECKS)/link_bad/compare_$(call link_name,$(run)).txt; } || { echo "the check passed on a faulty input"; exit 1; }))
	@cp -r $(ECO_RTL_DIR) $(CHECKS)/link_bad_depth/rtl
	@sed -i 's/localparam int DEPTH      = N;/localparam int DEPTH      = 4;/' $(CHECKS)/link_bad_depth/rtl/search_link.sv
	@grep -q "localparam int DEPTH      = 4;" $(CHECKS)/link_bad_depth/rtl/search_link.sv || { echo "the fault was not inserted"; exit 1; }
	$(foreach run,$(LINK_BAD_DEPTH),$(call link_run,$(run),$(CHECKS)/link_bad_depth,$(patsubst $(ECO_RTL_DIR)/%,$(CHECKS)/link_bad_depth/rtl/%,$(RTL)),\
	  { test $$status != 0 && grep -q '^FAIL' $(CHECKS)/link_bad_depth/compare_$(call link_name,$(run)).txt; } || { echo "the check passed on a faulty input"; exit 1; }))

CHECK_STEPS += check-link check-link-bad
