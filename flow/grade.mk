# ------------------------------------------------------------------
# grade.mk  Build and checks of the 1 GHz speed grade
# ------------------------------------------------------------------
# The grade is a full implementation of the metal revision's sources at
# its own clock. Each target runs the block's own target in a make of its
# own, with the grade's sources, constraints and build folder. The grade
# runs the part's layout settings unchanged.

GRADE_NAME     := quirpon_rts_1ghz
GRADE_CONFIG   := signoff/$(GRADE_NAME).toml
GRADE_FUNC_SDC := constraints/$(GRADE_NAME)_func.sdc
GRADE_SCAN_SDC := constraints/$(GRADE_NAME)_scan.sdc
GRADE_PICTURE  := doc/images/$(GRADE_NAME)_route.png
GRADE_OVERVIEW := doc/images/$(GRADE_NAME)_overview.png

# The grade is a drop-in, so its pins are those of the part's floorplan.
# The part's floorplan stage writes the list with its database.
GRADE_PIN_REFERENCE := $(BUILD)/layout/1_floorplan_pins.txt

# Synthesis gates groups of 8 to 64 flops, where the part gates groups
# of 16 or more, so that the grade's idle
# power at 1.000 ns stays under the metal revision's allowance in mW.
GRADE_GATING_MIN_BITS := 8
GRADE_GATING_MAX_BITS := 64
GRADE_SETTINGS        := flow/settings_grade.tcl

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) DESIGN=$(GRADE_DESIGN) \
             SIGNOFF_CONFIG=$(GRADE_CONFIG) FUNC_SDC=$(GRADE_FUNC_SDC) SCAN_SDC=$(GRADE_SCAN_SDC) \
             SYNTH_GATING_MIN_BITS=$(GRADE_GATING_MIN_BITS) SYNTH_GATING_MAX_BITS=$(GRADE_GATING_MAX_BITS) \
             LAYOUT_SDC=$(GRADE_FUNC_SDC) LAYOUT_SCAN_SDC=$(GRADE_SCAN_SDC) LAYOUT_SETTINGS=$(GRADE_SETTINGS) \
             SDC_INCLUDES="$(FUNC_SDC) $(SCAN_SDC)" \
             PIN_REFERENCE=$(GRADE_PIN_REFERENCE) ROUTE_PICTURE=$(GRADE_PICTURE) OVERVIEW_PICTURE=$(GRADE_OVERVIEW) \
             VIEWS_DIR=$(GRADE_DIR)/views \
             VIEWS_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_SCAN_SDC=$(GRADE_SCAN_SDC) \
             IDLE_PERIOD_ARG="--bench-period-ns 1.0" IDLE_REFERENCE=$(METAL_CHECKS)/idle_power/result.json \
             MACRO_MODELS="$(MACRO_MODELS)" GRADE_BUILD=1

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
# grade-TARGET makes TARGET of the block for the grade, for example
# grade-place, grade-final or grade-checks.
ifndef GRADE_BUILD
grade-%: $(GRADE_DESIGN) $(GRADE_PIN_REFERENCE)
	+$(GRADE_MAKE) $*

# ------------------------------------------------------------------
# Drop-in check
# ------------------------------------------------------------------
# The grade's abstract must match the metal revision's in outline, pins,
# layers and pin shapes.
GRADE_LEF := $(GRADE_DIR)/views/$(TOP).lef
PART_LEF  := $(BUILD)/views/metal/$(TOP).lef

check-drop-in:
	$(PYTHON) scripts/check_drop_in.py --reference $(PART_LEF) --candidate $(GRADE_LEF)

.PHONY: check-drop-in
endif
