# ------------------------------------------------------------------
# lowpower.mk  Build and checks of the low-power revision
# ------------------------------------------------------------------
# The low-power revision is a full implementation of the metal
# revision's sources with the power patch, in the part's outline and
# pins. Each target runs the block's own target in a make of its own,
# with the revision's sources, synthesis settings and build folder. Its
# constraints and layout settings are the part's.

LP_NAME     := quirpon_rts_lp
LP_CONFIG   := signoff/$(LP_NAME).toml
LP_LIMITS   := signoff/$(LP_NAME).limits.toml
LP_PICTURE  := doc/images/$(LP_NAME)_route.png
LP_OVERVIEW := doc/images/$(LP_NAME)_overview.png

# Bounds of the revision's own power targets, in mW
LP_CELL_BOUND_MW := 11.10
LP_IDLE_BOUND_MW := 1.40

# Enables of 8 register bits or more get a synthesis clock gate, with up
# to 32 bits behind one gate. Groups of up to 64 bits took a driver and
# several leaves each below their gate, and the tree padded the other
# branches to that depth, 18 ps over the metal revision's mean at SS.
LP_GATING_MIN_BITS := 8
LP_GATING_MAX_BITS := 32

# Layout settings read after the part's
LP_SETTINGS ?= flow/settings_lp.tcl

# The revision is a drop-in, so its pins are those of the part's
# floorplan, which writes the list with its database.
LP_PIN_REFERENCE := $(BUILD)/layout/1_floorplan_pins.txt

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) DESIGN=$(LP_DESIGN) \
          SIGNOFF_CONFIG=$(LP_CONFIG) FLOORPLAN_LIMITS=$(LP_LIMITS) \
          SYNTH_GATING_MIN_BITS=$(LP_GATING_MIN_BITS) SYNTH_GATING_MAX_BITS=$(LP_GATING_MAX_BITS) \
          PIN_REFERENCE=$(LP_PIN_REFERENCE) $(if $(LP_SETTINGS),LAYOUT_SETTINGS=$(LP_SETTINGS)) \
          ROUTE_PICTURE=$(LP_PICTURE) OVERVIEW_PICTURE=$(LP_OVERVIEW) VIEWS_DIR=$(LP_DIR)/views \
          IDLE_REFERENCE=$(METAL_CHECKS)/idle_power/result.json IDLE_BOUND_MW=$(LP_IDLE_BOUND_MW) \
          MACRO_MODELS="$(MACRO_MODELS)" LP_BUILD=1 COMPACT_BUILD=1 GRADE_BUILD=1 \
          $(if $(LP_VARIANT),LAYOUT_VARIANT=$(LP_VARIANT))

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
# lp-TARGET makes TARGET of the block for the revision, for example
# lp-place, lp-final or lp-checks.
ifndef LP_BUILD
lp-%: $(LP_DESIGN) $(LP_PIN_REFERENCE)
	+$(LP_MAKE) $*

# ------------------------------------------------------------------
# Drop-in check against the metal revision
# ------------------------------------------------------------------
LP_LEF := $(LP_DIR)/views/$(TOP).lef

lp-check-drop-in:
	$(PYTHON) scripts/check_drop_in.py --reference $(PART_LEF) --candidate $(LP_LEF)

# ------------------------------------------------------------------
# Checks of the revision beyond the block's own
# ------------------------------------------------------------------
# The block's project checks, then the hold causes, the power split and
# the trace compare; the power targets need the sign-off report.
LP_CHECKS := lp-checks-block lp-report-hold-causes lp-report-power-split lp-compare-port-traces

lp-checks-block: $(LP_DESIGN) $(LP_PIN_REFERENCE)
	+$(LP_MAKE) checks

lp-all-checks:
	@failed=""; \
	for check in $(LP_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "lp-all-checks: failed:$$failed"; exit 1; }

.PHONY: lp-check-drop-in lp-checks-block lp-all-checks
endif

# ------------------------------------------------------------------
# Port traces against the metal revision
# ------------------------------------------------------------------
lp-compare-port-traces: $(LP_DESIGN) $(METAL_DESIGN)
	$(MAKE) --no-print-directory compare-port-traces TRACE_CANDIDATE=$(LP_DESIGN)

.PHONY: lp-compare-port-traces

# ------------------------------------------------------------------
# Power targets against the metal revision
# ------------------------------------------------------------------
# Standard-cell power by group and the mean clk insertion delay at each
# corner, from the sign-off reports of both
LP_REPORT    := $(BUILD)/signoff/$(LP_NAME)/report.json
METAL_REPORT ?= $(METAL_SIGNOFF_OUT)/report.json

lp-check-power-targets:
	$(PYTHON) scripts/check_power_targets.py --report $(LP_REPORT) --reference $(METAL_REPORT) \
	    --cell-bound-mw $(LP_CELL_BOUND_MW)

.PHONY: lp-check-power-targets

# ------------------------------------------------------------------
# Power of a saved stage
# ------------------------------------------------------------------
# The idle-power check on the netlist of a layout stage, with parasitics
# estimated from placement, to judge a step after the tree or global
# routing. STAGE names the database in the layout folder.
STAGE           ?= 6_global_route
STAGE_LAYOUT    ?= $(LAYOUT_DIR)
STAGE_DIR       := $(BUILD)/checks/stage_$(STAGE)

stage-idle-power: $(STAGE_LAYOUT)/$(STAGE).odb
	@mkdir -p $(STAGE_DIR)
	STAGE_DB=$(STAGE_LAYOUT)/$(STAGE).odb STAGE_OUT=$(STAGE_DIR)/$(STAGE) \
	    $(CHECK_ANALYZE) --threads 2 scripts/write_stage_netlist.tcl > $(STAGE_DIR)/write.log 2>&1 \
	    || { tail -20 $(STAGE_DIR)/write.log; exit 1; }
	$(MAKE) --no-print-directory check-idle-power CHECK_NETLIST=$(STAGE_DIR)/$(STAGE).v \
	    CHECK_DESIGN=$(STAGE_DIR)/$(STAGE).def CHECK_SPEF= CHECKS_DIR=$(STAGE_DIR) IDLE_REFERENCE=

.PHONY: stage-idle-power

# ------------------------------------------------------------------
# Register clock arrival by unit
# ------------------------------------------------------------------
# UNITS_GATE_CELL times the routed tree with the RTL clock gates in
# another size, as a what-if.
UNITS_LAYOUT    ?= $(LAYOUT_DIR)
UNITS_GATE_CELL ?=

report-clock-units: $(UNITS_LAYOUT)/final.def
	UNITS_DESIGN=$(UNITS_LAYOUT)/final.def UNITS_SPEF=$(UNITS_LAYOUT)/final.spef \
	UNITS_GATE_CELL=$(UNITS_GATE_CELL) $(CHECK_ANALYZE) --threads 2 scripts/report_clock_units.tcl \
	    | grep '^CLOCK_'

.PHONY: report-clock-units
