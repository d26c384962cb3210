# ============================================================================
# start_header.mk : start_header case over twelve noise draws
# ============================================================================

# The case is written for each draw from its base seed on into the sweep's
# own root, and the testbench reads it relative to the working folder, so
# the runs start there. A run reports every failure, not only the first.
HEADER_NAME  ?= start_header
HEADER_ROOT  := $(abspath build/checks/$(HEADER_NAME))
HEADER_DRAWS ?= 12
HEADER_JOBS  ?= 2

.PHONY: check-start-header

check-start-header: THREADS := 2
check-start-header:
	@rm -rf $(HEADER_ROOT) && mkdir -p $(HEADER_ROOT)/logs
	@$(PYTHON) model/sweep_header.py write --root $(HEADER_ROOT) --draws $(HEADER_DRAWS) --name $(HEADER_NAME) > $(HEADER_ROOT)/write.log
	@ls $(HEADER_ROOT)/tests/cases | xargs -P $(HEADER_JOBS) -I{} sh -c 'cd $(HEADER_ROOT) && \
	  $(call simulate,unbrx_tb,logs/{}.log,$(abspath $(RTL)) $(abspath tb/unbrx_tb.sv) $(RTL_MODELS) \
	  +test=start +case={} +seed=1 +max_errors=100) || true'
	@$(PYTHON) model/sweep_header.py tally --root $(HEADER_ROOT) --draws $(HEADER_DRAWS) --name $(HEADER_NAME) > $(HEADER_ROOT)/table.txt; \
	  status=$$?; cat $(HEADER_ROOT)/table.txt; exit $$status
