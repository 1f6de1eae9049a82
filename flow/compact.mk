# ------------------------------------------------------------------
# compact.mk  Build and checks of the compact derivative
# ------------------------------------------------------------------
# The compact is a full implementation of the metal revision's sources in
# the NIC's narrower slot. Each target runs the block's own target in a
# make of its own, with the compact's sources, settings and build folder.
# Its constraints are the part's.

COMPACT_NAME     := quirpon_rts_compact
COMPACT_CONFIG   := signoff/$(COMPACT_NAME).toml
COMPACT_LIMITS   := signoff/$(COMPACT_NAME).limits.toml
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_PICTURE  := doc/images/$(COMPACT_NAME)_route.png
COMPACT_OVERVIEW := doc/images/$(COMPACT_NAME)_overview.png

# West and east pins stay at the part's heights, so the part's floorplan
# pin list is the reference. The floorplan moves the east pins with the
# edge and spreads the south pins in their order.
COMPACT_PIN_REFERENCE := $(BUILD)/layout/1_floorplan_pins.txt

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_DIR) DESIGN=$(COMPACT_DESIGN) \
               SIGNOFF_CONFIG=$(COMPACT_CONFIG) FLOORPLAN_LIMITS=$(COMPACT_LIMITS) \
               LAYOUT_SETTINGS=$(COMPACT_SETTINGS) PIN_REFERENCE=$(COMPACT_PIN_REFERENCE) \
               ROUTE_PICTURE=$(COMPACT_PICTURE) OVERVIEW_PICTURE=$(COMPACT_OVERVIEW) \
               VIEWS_DIR=$(COMPACT_DIR)/views \
               IDLE_REFERENCE=$(METAL_CHECKS)/idle_power/result.json \
               MACRO_MODELS="$(MACRO_MODELS)" COMPACT_BUILD=1 GRADE_BUILD=1 \
               $(if $(COMPACT_VARIANT),LAYOUT_VARIANT=$(COMPACT_VARIANT))

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
# compact-TARGET makes TARGET of the block for the compact, for example
# compact-place, compact-final or compact-checks.
ifndef COMPACT_BUILD
compact-%: $(COMPACT_DESIGN) $(COMPACT_PIN_REFERENCE)
	+$(COMPACT_MAKE) $*

# ------------------------------------------------------------------
# Pin check against the part
# ------------------------------------------------------------------
COMPACT_LEF := $(COMPACT_DIR)/views/$(TOP).lef

check-slot-pins:
	$(PYTHON) scripts/check_slot_pins.py --reference $(PART_LEF) --candidate $(COMPACT_LEF)

.PHONY: check-slot-pins
endif
