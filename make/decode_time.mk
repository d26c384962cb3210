# ============================================================================
# decode_time.mk : decode time of one frame over eight noise draws
# ============================================================================

# The draws are written from the decode case's base seed on into the
# check's own root, and the testbench reads them relative to the working
# folder, so the runs start there. The refinement's cycles come from a
# probe bound into the burst engine, which only this check compiles.
DECODE_ROOT  := $(abspath build/checks/decode_time)
DECODE_DRAWS ?= 8
DECODE_JOBS  ?= 2

.PHONY: check-decode-time

check-decode-time: THREADS := 2
check-decode-time:
	@rm -rf $(DECODE_ROOT) && mkdir -p $(DECODE_ROOT)/logs
	@$(PYTHON) model/sweep_decode.py write --root $(DECODE_ROOT) --draws $(DECODE_DRAWS) > $(DECODE_ROOT)/write.log
	@ls $(DECODE_ROOT)/tests/cases | xargs -P $(DECODE_JOBS) -I{} sh -c 'cd $(DECODE_ROOT) && \
	  $(call simulate,unbrx_tb,logs/{}.log,$(abspath $(RTL)) $(abspath tb/unbrx_tb.sv) $(abspath tests/refine_probe.sv) $(RTL_MODELS) \
	  +test=decode +case={} +seed=1) || true'
	@$(PYTHON) model/sweep_decode.py tally --root $(DECODE_ROOT) --draws $(DECODE_DRAWS) > $(DECODE_ROOT)/table.txt; \
	  status=$$?; cat $(DECODE_ROOT)/table.txt; exit $$status
