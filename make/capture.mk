# ============================================================================
# capture.mk : cancel jobs recorded from the bench, for the exact residual
# ============================================================================
# The burst engine's job descriptor (phase, increment, amplitude, start)
# depends on the slice's cycle timing, which the model does not follow, so
# the exact rewritten columns of a case are computed from the descriptors
# that a bench run queued (doc/verification.rst, 3.5). capture-jobs runs
# the bench as sign-off builds it, with tests/cancel_capture.sv bound into
# pwr_job and the partition, writes tests/cases/CASE/jobs.txt, replays
# every recorded column through model/cancel_exact.py and writes the cases
# again. Runs that share a case must queue the same descriptors. The files
# of a run are named by run and case, because one run reads several cases.
CAPTURE_DIR  ?= build/capture
# run:case pairs of the runs that read rewritten columns
CAPTURE_RUNS ?= workload:workload collision:collision overlap:overlap power:power midcol:midcol \
  backpressure:midcol rescan_lap:rescan_lap start:start_boundary start:start_pair start:start_beside start:start_strong
CAPTURE_PERIOD := 9.76562
CAPTURE_SRAMS := $(KIT)/sg13g2_sram/verilog/$(SRAM_LARGE).v $(KIT)/sg13g2_sram/verilog/$(SRAM_SMALL).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: capture-jobs capture-check

$(CAPTURE_DIR)/obj/bench: $(RTL) tb/unbrx_tb.sv tests/cancel_capture.sv
	@mkdir -p $(CAPTURE_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(CAPTURE_DIR)/obj --cc --main --exe \
	  --prefix Vbench --top-module unbrx_tb -o bench --x-initial unique --x-assign unique -Irtl -Itb \
	  $(CAPTURE_SRAMS) $(RTL) tb/unbrx_tb.sv tests/cancel_capture.sv > $(CAPTURE_DIR)/build.log 2>&1
	$(MAKE) -s -C $(CAPTURE_DIR)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(CAPTURE_DIR)/compile.log 2>&1

# capture-check runs and replays without writing the cases.
capture-check: $(CAPTURE_DIR)/obj/bench
	@status=0; for pair in $(CAPTURE_RUNS); do run=$${pair%%:*}; name=$${pair##*:}; \
	  $(CAPTURE_DIR)/obj/bench +verilator+seed+1 +test=$$run +case=$$name +seed=1 +period_ns=$(CAPTURE_PERIOD) \
	    +capture=$(CAPTURE_DIR)/$$run-$$name > $(CAPTURE_DIR)/$$run-$$name.log 2>&1 & \
	done; wait; \
	for pair in $(CAPTURE_RUNS); do run=$${pair%%:*}; name=$${pair##*:}; \
	  echo "$$run $$name: $$(grep -E '^BENCH' $(CAPTURE_DIR)/$$run-$$name.log)"; \
	  $(PYTHON) model/capture.py $(CAPTURE_DIR)/$$run-$$name.cancel || status=1; \
	done; \
	for pair in $(CAPTURE_RUNS); do run=$${pair%%:*}; name=$${pair##*:}; \
	  first=$$(for p in $(CAPTURE_RUNS); do test $${p##*:} = $$name && echo $${p%%:*}; done | head -1); \
	  cmp -s $(CAPTURE_DIR)/$$run-$$name.jobs $(CAPTURE_DIR)/$$first-$$name.jobs \
	    || { echo "runs $$first and $$run queue different jobs for case $$name"; status=1; }; \
	done; exit $$status

capture-jobs: capture-check
	@for pair in $(CAPTURE_RUNS); do run=$${pair%%:*}; name=$${pair##*:}; \
	  { echo "# cancel jobs queued in bench run +test=$$run +case=$$name +seed=1, recorded by make capture-jobs;"; \
	    echo "# Q id first_seq first_sample nsym syms inc phase amp pass dropped (hex); do not edit"; \
	    cat $(CAPTURE_DIR)/$$run-$$name.jobs; } > tests/cases/$$name/jobs.txt; \
	done
	$(PYTHON) model/gen_cases.py $(sort $(foreach pair,$(CAPTURE_RUNS),$(lastword $(subst :, ,$(pair)))))
