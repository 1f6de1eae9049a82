# ------------------------------------------------------------------
# power.mk  Power of each unit and cell class by window
# ------------------------------------------------------------------
# Included by the top Makefile after the check settings and the
# revision fragments. The split takes the netlist, layout, parasitics
# and bench of the idle-power check, and a revision's target sets them
# as its checks do.

SPLIT_WINDOWS ?= workload signoff parked
SPLIT_ARGS    ?=

report-power-split: $(CHECK_NETLIST) $(CHECK_DESIGN)
	$(PYTHON) scripts/report_power_split.py --netlist $(CHECK_NETLIST) --design $(CHECK_DESIGN) \
	    $(CHECK_SPEF_ARG) --bench $(CHECK_BENCH_FILES) --bench-top $(BENCH_TOP) \
	    --windows $(SPLIT_WINDOWS) --work $(CHECKS_DIR)/power_split --threads $(CHECK_THREADS) \
	    --simulate $(CHECK_SIMULATE) --analyze $(CHECK_ANALYZE) $(IDLE_PERIOD_ARG) $(SPLIT_ARGS)

metal-report-power-split: $(METAL_LAYOUT)/final.v
	$(MAKE) --no-print-directory report-power-split $(METAL_CHECK_SETTINGS)

.PHONY: report-power-split metal-report-power-split
