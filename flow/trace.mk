# ------------------------------------------------------------------
# trace.mk  Port trace compare of two RTL revisions
# ------------------------------------------------------------------
# Every bench test runs on both revisions, and each output must carry
# the same value in every cycle of clk and pclk.

TRACE_REFERENCE ?= $(METAL_DESIGN)
TRACE_CANDIDATE ?=

# Tests by name, all by default. +test=stress +seed=2 is stress_seed2.
TRACE_TESTS     ?=
TRACE_DIR       := $(BUILD)/checks/port_traces

compare-port-traces: $(TRACE_REFERENCE) $(TRACE_CANDIDATE)
	@test -n "$(TRACE_CANDIDATE)" \
	    || { echo "compare-port-traces: set TRACE_CANDIDATE to the candidate's design.json"; exit 1; }
	$(PYTHON) scripts/compare_port_traces.py --reference $(TRACE_REFERENCE) --candidate $(TRACE_CANDIDATE) \
	    --work $(TRACE_DIR) --threads $(CHECK_THREADS) --simulate $(CHECK_SIMULATE) \
	    $(if $(TRACE_TESTS),--tests $(TRACE_TESTS))

.PHONY: compare-port-traces
