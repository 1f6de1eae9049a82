# ------------------------------------------------------------------
# layout.mk  Layout stages from floorplan to global placement
# ------------------------------------------------------------------
# The place-and-route command comes from tools/tools.mk. The default below
# only serves where that file is not included.
PNR            ?= openroad
PICTURE        ?= openroad
PYTHON         ?= python3
LAYOUT_THREADS ?= 8
LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/quirpon_rts.v
LAYOUT_SDC     ?= constraints/quirpon_rts_func.sdc
LAYOUT_LOGS    := $(LAYOUT_DIR)/logs

PLACED_DEF     := $(LAYOUT_DIR)/4_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/4_place.v
PLACE_LOGS      = $(wildcard $(LAYOUT_LOGS)/place.log)
LAYOUT_PICTURE := $(LAYOUT_DIR)/quirpon_rts_place.png

LAYOUT_ENV = LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
             LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------
# $(call layout_stamp,STAMP,INPUTS) rewrites STAMP only when the content of
# INPUTS or the layout variables change, so a stage reruns on new content
# and never on a new date alone. Every stamp is looked at on each call.
define layout_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(LAYOUT_ENV)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# $(call layout_stage,SCRIPT,LOG) runs one stage and shows the end of its log
# on failure.
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1), log in $(LAYOUT_LOGS)/$(2).log"
	@$(LAYOUT_ENV) $(PNR) -exit -threads $(LAYOUT_THREADS) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) flow/settings.tcl flow/floorplan.tcl
PDN_INPUTS       := $(LAYOUT_DIR)/1_floorplan.odb flow/settings.tcl flow/pdn.tcl
SCAN_SWAP_INPUTS := $(LAYOUT_DIR)/2_pdn.odb flow/settings.tcl flow/scan_swap.tcl
PLACE_INPUTS     := $(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_SDC) flow/settings.tcl \
                    flow/place.tcl flow/scan_stitch.tcl
PICTURE_INPUTS   := $(PLACED_DEF) flow/settings.tcl flow/picture.tcl

$(LAYOUT_DIR)/floorplan.stamp: layout-inputs
	$(call layout_stamp,$@,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/pdn.stamp: $(LAYOUT_DIR)/1_floorplan.odb layout-inputs
	$(call layout_stamp,$@,$(PDN_INPUTS))

$(LAYOUT_DIR)/scan_swap.stamp: $(LAYOUT_DIR)/2_pdn.odb layout-inputs
	$(call layout_stamp,$@,$(SCAN_SWAP_INPUTS))

$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/3_scan_swap.odb layout-inputs
	$(call layout_stamp,$@,$(PLACE_INPUTS))

$(LAYOUT_DIR)/picture.stamp: $(PLACED_DEF) layout-inputs
	$(call layout_stamp,$@,$(PICTURE_INPUTS))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	$(call layout_stage,flow/floorplan.tcl,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/pdn.stamp
	$(call layout_stage,flow/pdn.tcl,pdn)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/scan_swap.stamp
	$(call layout_stage,flow/scan_swap.tcl,scan_swap)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/place.stamp
	$(call layout_stage,flow/place.tcl,place)

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/4_place.odb
	@test -f $@ || { echo "layout: $@ missing after placement"; exit 1; }

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/picture.stamp
	@echo "layout: picture $@"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit flow/picture.tcl \
	    > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/3_scan_swap.odb

place: $(PLACED_DEF) $(PLACED_NETLIST) $(LAYOUT_PICTURE)

layout-inputs:

.PHONY: floorplan place layout-inputs
