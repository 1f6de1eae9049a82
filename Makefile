# ------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of quirpon_rts
# ------------------------------------------------------------------
# Tool commands stand in tools/tools.mk and the layout steps in
# flow/layout.mk. Stages are remade when the content of their inputs
# changes, not their dates.

TOP            := quirpon_rts
BUILD          := build
SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
FUNC_SDC       := constraints/$(TOP)_func.sdc
SCAN_SDC       := constraints/$(TOP)_scan.sdc
PYTHON         := python3
DESIGN         ?= design.json

export FLOW_HOME ?= /opt/orfs/flow

# Checks of the sign-off run in CI, coverage included from RTL freeze on.
SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage

# ------------------------------------------------------------------
# Sources, from design.json or a speed grade's copy of it
# ------------------------------------------------------------------
design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))$(1)))')

RTL_FILES   := $(call design_field,["files"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_TOP   := $(call design_field,["bench"]["top"].split())

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# $(call content_stamp,STAMP,INPUTS,SETTINGS) rewrites STAMP only when the
# content of INPUTS or the SETTINGS text has changed. A missing input
# stops the build. The scratch files carry the shell's process number,
# since checks run by a second make look at the same stamps.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).list.$$$$ && mv $(1).list.$$$$ $(1).list
	@sha256sum < $(1).list > $(1).new.$$$$ \
	    && if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# ------------------------------------------------------------------
# Layout and model fragments
# ------------------------------------------------------------------
-include flow/layout.mk
-include flow/views.mk
-include eco/eco.mk
-include model/model.mk

# The placement stage's results, unless the layout fragment names them
PLACED_DEF     ?= $(BUILD)/layout/4_place.def
PLACED_NETLIST ?= $(BUILD)/layout/4_place.v
PLACE_LOGS     ?= $(wildcard $(BUILD)/layout/logs/place.log)

include tools/tools.mk
-include flow/eco.mk
-include flow/metal.mk
-include flow/eco2.mk
-include flow/grade.mk
-include flow/compact.mk
-include flow/lowpower.mk
-include flow/power.mk
-include flow/trace.mk
-include flow/irmap.mk

# Layout starts from the current synthesis
layout-inputs: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Main targets
# ------------------------------------------------------------------
.DEFAULT_GOAL := synth

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/passed

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Constraints, macros and supplies of the placed block, in both modes.
# The placement logs are searched too where the layout flow keeps them.
check-place: $(PLACED_DEF)
	@mkdir -p $(BUILD)/checks
	@for pair in func:$(FUNC_SDC) scan:$(SCAN_SDC); do \
	    mode=$${pair%%:*}; \
	    log=$(BUILD)/checks/place_$$mode.log; \
	    CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$${pair#*:} CHECK_LOG=$$log \
	    CHECK_LIBS="$(SLOW_LIBS)" $(PLACE_CHECK) -log $$log scripts/check_placed.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    grep -h '^check_placed:' $$log; \
	    if grep -i 'not found' $$log; then echo "check-place: $$mode constraints name objects that do not exist"; exit 1; fi; \
	    test $$status -eq 0 || { echo "check-place: $$mode failed, see $$log"; exit 1; }; \
	done
	@if [ -n "$(PLACE_LOGS)" ]; then \
	    if grep -H -i 'not found\|unconstrained endpoint\|unconnected\|\[ERROR' $(PLACE_LOGS); then \
	        echo "check-place: the placement logs above show faults"; exit 1; \
	    fi; \
	else \
	    echo "check-place: no placement log, so only the placed DEF was checked"; \
	fi

# The chains are reordered after the clock tree, so the routed DEF is
# checked too once it exists. A revision's checks name their own.
ROUTED_DEF ?= $(FINAL_DEF)

FLOORPLAN_LIMITS ?= signoff/$(TOP).limits.toml

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --limits $(FLOORPLAN_LIMITS)
	@if [ -f $(ROUTED_DEF) ]; then \
	    $(PYTHON) scripts/check_floorplan.py --routed --def $(ROUTED_DEF) --limits $(FLOORPLAN_LIMITS); \
	else \
	    echo "check-floorplan: no routed DEF yet, so only the placed one was checked"; \
	fi

# Hold buffers by class on a routed database. HOLD_LAYOUT names the
# revision's layout folder, the base's by default.
HOLD_LAYOUT ?= $(LAYOUT_DIR)
HOLD_DB     ?= $(HOLD_LAYOUT)/7_route.odb

report-hold-cells: $(HOLD_DB)
	HOLD_DESIGN=$(HOLD_DB) $(CHECK_ANALYZE) --threads $(CHECK_THREADS) \
	    scripts/report_hold_cells.tcl

eco-report-hold-cells:
	$(MAKE) --no-print-directory report-hold-cells HOLD_LAYOUT=$(ECO_LAYOUT)

# The same buffers by cause at the fast corner, after the class table. A
# speed grade names its own constraints in LAYOUT_SDC and LAYOUT_SCAN_SDC.
report-hold-causes: $(HOLD_DB)
	HOLD_DESIGN=$(HOLD_DB) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SCAN_SDC=$(LAYOUT_SCAN_SDC) \
	    $(CHECK_ANALYZE) --threads $(CHECK_THREADS) scripts/report_hold_causes.tcl

.PHONY: eco-report-hold-cells report-hold-causes

# Spare cells on a routed database against the base database that placed
# them. A revision that uses spares names its DEF and its list of used ones.
SPARES_ROUTED_DEF ?= $(FINAL_DEF)
SPARES_USED       ?=
SPARES_CLUSTERS   ?= 24

report-spares: $(SPARES_ROUTED_DEF) $(SPARES_DEF)
	$(PYTHON) scripts/report_spares.py --def $(SPARES_ROUTED_DEF) --reference $(SPARES_DEF) \
	    --clusters $(SPARES_CLUSTERS) $(if $(SPARES_USED),--used $(SPARES_USED))

# Worst setup paths by class, on global routes of the placed database or
# on a routed one with its parasitics (PATHS_DB, PATHS_SPEF)
PATHS_DB   ?= $(LAYOUT_DIR)/4_place.odb
PATHS_SPEF ?=

report-path-classes: $(PATHS_DB)
	$(PYTHON) scripts/report_path_classes.py --design $(PATHS_DB) --sdc $(FUNC_SDC) \
	    $(if $(PATHS_SPEF),--spef $(PATHS_SPEF)) --work $(BUILD)/checks/path_classes \
	    --threads 4 --analyze $(CHECK_ANALYZE)

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------
# Figures that sign-off does not measure. They run on the final netlist
# once routing has written it, else on the placed one, whose power is then
# an estimate from placement parasitics.
FINAL_NETLIST ?= $(BUILD)/layout/final.v
FINAL_DEF     ?= $(BUILD)/layout/final.def
FINAL_SPEF    ?= $(BUILD)/layout/final.spef
CTS_DB        ?= $(BUILD)/layout/5_cts.odb

ifneq ($(wildcard $(FINAL_DEF)),)
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_DESIGN  ?= $(FINAL_DEF)
CHECK_SPEF    ?= $(FINAL_SPEF)
TREE_DB       ?= $(FINAL_DEF)
else
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DESIGN  ?= $(PLACED_DEF)
CHECK_SPEF    ?=
TREE_DB       ?= $(CTS_DB)
endif

CHECKS_DIR    := $(BUILD)/checks
CHECK_THREADS := 4
MACRO_MODELS  := $(filter tb/models/%,$(BENCH_FILES))

# Sources that the checks simulate. The ECO revision's checks set these
# to the patched copy; RTL_FILES itself feeds the base synthesis and must
# never be overridden.
CHECK_RTL_FILES   ?= $(RTL_FILES)
CHECK_BENCH_FILES ?= $(BENCH_FILES)
CHECK_SPEF_ARG = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

check-scan-shift: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --models $(MACRO_MODELS) \
	    --work $(CHECKS_DIR)/scan_shift --threads $(CHECK_THREADS) --simulate $(CHECK_SIMULATE)

check-four-state: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_four_state.py --sources $(CHECK_RTL_FILES) $(MACRO_MODELS) \
	    --work $(CHECKS_DIR)/four_state_rtl --threads $(CHECK_THREADS) --simulate $(CHECK_SIMULATE)
	$(PYTHON) scripts/check_four_state.py --sources $(MACRO_MODELS) --netlist $(CHECK_NETLIST) \
	    --work $(CHECKS_DIR)/four_state_netlist --threads $(CHECK_THREADS) --simulate $(CHECK_SIMULATE)

check-vt-mix: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_vt_mix.py $(CHECK_NETLIST)

IDLE_PERIOD_ARG ?=
IDLE_REFERENCE  ?=
IDLE_BOUND_MW   ?=

check-idle-power: $(CHECK_NETLIST) $(CHECK_DESIGN)
	$(PYTHON) scripts/check_idle_power.py --netlist $(CHECK_NETLIST) --design $(CHECK_DESIGN) \
	    $(CHECK_SPEF_ARG) --bench $(CHECK_BENCH_FILES) --bench-top $(BENCH_TOP) \
	    --work $(CHECKS_DIR)/idle_power --threads $(CHECK_THREADS) \
	    --simulate $(CHECK_SIMULATE) --analyze $(CHECK_ANALYZE) \
	    $(IDLE_PERIOD_ARG) $(if $(IDLE_REFERENCE),--reference $(IDLE_REFERENCE)) \
	    $(if $(IDLE_BOUND_MW),--bound-mw $(IDLE_BOUND_MW))

ACK_COMMIT_DESIGN ?= $(DESIGN)

check-ack-commit:
	$(PYTHON) scripts/check_ack_commit.py --design $(ACK_COMMIT_DESIGN) --work $(CHECKS_DIR)/ack_commit \
	    --threads $(CHECK_THREADS) --simulate $(CHECK_SIMULATE)

check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py $(TREE_DB) $(CHECK_SPEF_ARG) \
	    --log $(CHECKS_DIR)/clock_tree.log --threads $(CHECK_THREADS) --analyze $(CHECK_ANALYZE)

PROJECT_CHECKS := check-scan-shift check-four-state check-vt-mix check-idle-power check-clock-tree \
                  check-ack-commit check-floorplan report-hold-cells report-spares

checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "checks: failed:$$failed"; exit 1; }

# ------------------------------------------------------------------
# Whole sign-off of the seven configurations
# ------------------------------------------------------------------
# flow/signoff_all.sh runs the steps: the base's floorplan, then the base,
# its ECO stage, the metal stage and the second ECO stage in one line, and the 1 GHz grade and
# the compact derivative beside them from their own synthesis; the
# sign-off command on each as soon as its layout is done, one run at a
# time; the project's checks of each configuration in three chains beside
# them, the idle checks of the grade and the compact after the metal
# revision's, whose full load bounds them; hand-off views last. Step
# logs and status files go to $(CHECK_LOGS). Every step runs unless the
# layout that it needs failed, and any failing step fails the target.
# SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ARGS      ?=
ECO_CONFIG        := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT    = $(BUILD)/signoff/$(TOP)-eco
METAL_CONFIG      := signoff/$(TOP)_metal.toml
METAL_SIGNOFF_OUT  = $(BUILD)/signoff/$(TOP)-metal
ECO2_CONFIG       := signoff/$(TOP)-eco2.toml
ECO2_SIGNOFF_OUT   = $(BUILD)/signoff/$(TOP)-eco2
CHECK_LOGS         = $(BUILD)/signoff-checks

signoff:
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" LOGS=$(CHECK_LOGS) \
	PIN_LIST=$(BUILD)/layout/1_floorplan_pins.txt BASE_CONFIG=$(SIGNOFF_CONFIG) \
	ECO_CONFIG=$(ECO_CONFIG) ECO_OUT=$(ECO_SIGNOFF_OUT) \
	METAL_CONFIG=$(METAL_CONFIG) METAL_OUT=$(METAL_SIGNOFF_OUT) \
	ECO2_CONFIG=$(ECO2_CONFIG) ECO2_OUT=$(ECO2_SIGNOFF_OUT) GRADE_CONFIG=$(GRADE_CONFIG) \
	COMPACT_CONFIG=$(COMPACT_CONFIG) LP_CONFIG=$(LP_CONFIG) bash flow/signoff_all.sh

# Hand-off views of every revision, the grade, the compact and the
# low-power revision, with their pin-order checks, the drop-in checks of
# the grade, the low-power and second ECO revisions and the compact's pin
# check against the part
handoff:
	$(MAKE) --no-print-directory views VIEWS_REVISION=base
	$(MAKE) --no-print-directory views VIEWS_REVISION=eco
	$(MAKE) --no-print-directory views VIEWS_REVISION=metal
	$(MAKE) --no-print-directory views VIEWS_REVISION=eco2
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory compact-views
	$(MAKE) --no-print-directory lp-views
	$(MAKE) --no-print-directory check-drop-in
	$(MAKE) --no-print-directory check-slot-pins
	$(MAKE) --no-print-directory lp-check-drop-in
	$(MAKE) --no-print-directory eco2-check-drop-in

# Each check on small good and bad inputs of tests/cases
test-scripts:
	$(PYTHON) -m pytest -q tests

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
CI_STEPS := signoff synth place check-place equiv early check-floorplan check-ack-commit test-scripts test-cdc-handshake \
            grade-signoff grade-place grade-check-place grade-early grade-check-floorplan \
            compact-signoff compact-place compact-check-place compact-early compact-check-floorplan \
            lp-signoff lp-compare-port-traces eco2-signoff

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)

ci-synth: synth
ci-place: place
ci-check-place: check-place
ci-equiv: equiv
ci-early: early
ci-check-floorplan: check-floorplan
ci-check-ack-commit: check-ack-commit
ci-test-scripts: test-scripts
ci-test-cdc-handshake: test-cdc-handshake

# The grade's lock, design and bench, and its placement with the early
# check of its constraints and taps
ci-grade-signoff: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-grade

ci-grade-place: grade-place
ci-grade-check-place: grade-check-place
ci-grade-early: grade-early
ci-grade-check-floorplan: grade-check-floorplan

# The same for the compact derivative
ci-compact-signoff: $(COMPACT_DESIGN)
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-compact

ci-compact-place: compact-place
ci-compact-check-place: compact-check-place
ci-compact-early: compact-early
ci-compact-check-floorplan: compact-check-floorplan

# The low-power revision's lock, design and bench, and its port traces
# against the metal revision
ci-lp-signoff: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-lp

ci-lp-compare-port-traces: lp-compare-port-traces

# The second ECO revision's lock, design and bench on its patched RTL
ci-eco2-signoff: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-eco2

ci:
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    step_start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; failures="$$failures $$step"; \
	    fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - step_start )) s"; \
	done; \
	echo "=== total $$(( $$(date +%s) - start )) s; failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

FORCE:

.PHONY: synth equiv bench early check-place check-floorplan report-spares report-path-classes ci signoff handoff FORCE \
        $(addprefix ci-,$(CI_STEPS)) $(PROJECT_CHECKS) checks test-scripts ci-test-scripts test-cdc-handshake
