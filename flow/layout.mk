# ------------------------------------------------------------------
# layout.mk  Layout stages from floorplan to GDS
# ------------------------------------------------------------------
# The place-and-route command comes from tools/tools.mk. The default below
# only serves where that file is not included.
PNR             ?= openroad
PICTURE         ?= openroad
PYTHON          ?= python3
LAYOUT_THREADS  ?= 8
LAYOUT_DIR      ?= $(BUILD)/layout
LAYOUT_NETLIST  ?= $(BUILD)/synth/quirpon_rts.v
LAYOUT_SDC      ?= constraints/quirpon_rts_func.sdc
LAYOUT_SCAN_SDC ?= constraints/quirpon_rts_scan.sdc
LAYOUT_SETTINGS ?=
LAYOUT_VARIANT  ?=
SDC_INCLUDES    ?=
PIN_REFERENCE   ?=
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs

PLACED_DEF     := $(LAYOUT_DIR)/4_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/4_place.v
PLACE_LOGS      = $(wildcard $(LAYOUT_LOGS)/place.log)
LAYOUT_PICTURE := $(LAYOUT_DIR)/quirpon_rts_place.png

SPARES_DB      := $(LAYOUT_DIR)/4_spares.odb
SPARES_DEF     := $(LAYOUT_DIR)/4_spares.def
CTS_DB         := $(LAYOUT_DIR)/5_cts.odb
FINAL_DEF      := $(LAYOUT_DIR)/final.def
FINAL_NETLIST  := $(LAYOUT_DIR)/final.v
FINAL_SPEF     := $(LAYOUT_DIR)/final.spef
FINAL_GDS      := $(LAYOUT_DIR)/final.gds
ROUTE_PICTURE  ?= doc/images/quirpon_rts_route.png

# Layout of the cells for the GDS; the SRAMs have none and stay black boxes
LAYOUT_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
STREAM_TECH      := $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
STREAM_LEFS      := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_2048x39,$(LAYOUT_PLATFORM)/lef/$(sram).lef)
STREAM_GDS       := $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_BLACK_BOX := fakeram.*

LAYOUT_ENV = LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
             LAYOUT_SCAN_SDC=$(LAYOUT_SCAN_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
             LAYOUT_THREADS=$(LAYOUT_THREADS) $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)) \
             $(if $(PIN_REFERENCE),PIN_REFERENCE=$(PIN_REFERENCE)) \
             $(if $(LAYOUT_VARIANT),LAYOUT_VARIANT=$(LAYOUT_VARIANT))

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------
# $(call layout_stamp,STAMP,INPUTS) rewrites STAMP only when the content of
# INPUTS or the layout variables change, so a stage reruns on new content
# and never on a new date alone. Every stamp is looked at on each call.
define layout_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(LAYOUT_ENV)'; } > $(1).new.$$$$ \
	    && if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# $(call layout_stage,SCRIPT,LOG) runs one stage and shows the end of its log
# on failure.
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1), log in $(LAYOUT_LOGS)/$(2).log"
	@$(LAYOUT_ENV) $(PNR) -exit -threads $(LAYOUT_THREADS) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(PIN_REFERENCE) flow/settings.tcl $(LAYOUT_SETTINGS) flow/floorplan.tcl
PDN_INPUTS       := $(LAYOUT_DIR)/1_floorplan.odb flow/settings.tcl $(LAYOUT_SETTINGS) flow/pdn.tcl
SCAN_SWAP_INPUTS := $(LAYOUT_DIR)/2_pdn.odb flow/settings.tcl $(LAYOUT_SETTINGS) flow/scan_swap.tcl
PLACE_INPUTS     := $(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_SDC) $(SDC_INCLUDES) flow/settings.tcl $(LAYOUT_SETTINGS) \
                    flow/place.tcl flow/scan_stitch.tcl
PICTURE_INPUTS   := $(PLACED_DEF) flow/settings.tcl $(LAYOUT_SETTINGS) flow/picture.tcl
SPARES_INPUTS    := $(LAYOUT_DIR)/4_place.odb flow/settings.tcl $(LAYOUT_SETTINGS) flow/spares.tcl
CTS_INPUTS       := $(SPARES_DB) $(LAYOUT_SDC) $(SDC_INCLUDES) $(LAYOUT_SCAN_SDC) \
                    flow/settings.tcl $(LAYOUT_SETTINGS) flow/corners.tcl flow/cts.tcl flow/scan_reorder.tcl
GLOBAL_ROUTE_INPUTS := $(CTS_DB) $(LAYOUT_SDC) $(SDC_INCLUDES) $(LAYOUT_SCAN_SDC) \
                    flow/settings.tcl $(LAYOUT_SETTINGS) flow/corners.tcl flow/global_route.tcl
ROUTE_INPUTS     := $(LAYOUT_DIR)/6_global_route.odb $(LAYOUT_SDC) $(SDC_INCLUDES) $(LAYOUT_SCAN_SDC) \
                    flow/settings.tcl $(LAYOUT_SETTINGS) flow/corners.tcl flow/route.tcl
FINAL_INPUTS     := $(LAYOUT_DIR)/7_route.odb $(LAYOUT_SDC) $(SDC_INCLUDES) $(LAYOUT_SCAN_SDC) \
                    flow/settings.tcl $(LAYOUT_SETTINGS) flow/corners.tcl flow/final.tcl
GDS_INPUTS       := $(FINAL_DEF) flow/stream.py $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_GDS)
ROUTE_PICTURE_INPUTS := $(FINAL_DEF) flow/settings.tcl $(LAYOUT_SETTINGS) flow/route_picture.tcl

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

$(LAYOUT_DIR)/spares.stamp: $(LAYOUT_DIR)/4_place.odb layout-inputs
	$(call layout_stamp,$@,$(SPARES_INPUTS))

$(LAYOUT_DIR)/cts.stamp: $(SPARES_DB) layout-inputs
	$(call layout_stamp,$@,$(CTS_INPUTS))

$(LAYOUT_DIR)/global_route.stamp: $(CTS_DB) layout-inputs
	$(call layout_stamp,$@,$(GLOBAL_ROUTE_INPUTS))

$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/6_global_route.odb layout-inputs
	$(call layout_stamp,$@,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/final.stamp: $(LAYOUT_DIR)/7_route.odb layout-inputs
	$(call layout_stamp,$@,$(FINAL_INPUTS))

$(LAYOUT_DIR)/gds.stamp: $(FINAL_DEF) layout-inputs
	$(call layout_stamp,$@,$(GDS_INPUTS))

$(LAYOUT_DIR)/route_picture.stamp: $(FINAL_DEF) layout-inputs
	$(call layout_stamp,$@,$(ROUTE_PICTURE_INPUTS))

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

$(LAYOUT_DIR)/1_floorplan_pins.txt: $(LAYOUT_DIR)/1_floorplan.odb
	@test -f $@ || { echo "layout: $@ missing after the floorplan"; exit 1; }

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/4_place.odb
	@test -f $@ || { echo "layout: $@ missing after placement"; exit 1; }

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/picture.stamp
	@echo "layout: picture $@"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit flow/picture.tcl \
	    > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }

$(SPARES_DB): $(LAYOUT_DIR)/spares.stamp
	$(call layout_stage,flow/spares.tcl,spares)

$(SPARES_DEF): $(SPARES_DB)
	@test -f $@ || { echo "layout: $@ missing after the spare cells"; exit 1; }

$(CTS_DB): $(LAYOUT_DIR)/cts.stamp
	$(call layout_stage,flow/cts.tcl,cts)

$(LAYOUT_DIR)/6_global_route.odb: $(LAYOUT_DIR)/global_route.stamp
	$(call layout_stage,flow/global_route.tcl,global_route)

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/route.stamp
	$(call layout_stage,flow/route.tcl,route)

$(LAYOUT_DIR)/final.done: $(LAYOUT_DIR)/final.stamp
	$(call layout_stage,flow/final.tcl,final)
	@touch $@

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(LAYOUT_DIR)/final.done
	@test -f $@ || { echo "layout: $@ missing after the final stage"; exit 1; }

$(FINAL_GDS): $(LAYOUT_DIR)/gds.stamp
	@echo "layout: GDS $@, log in $(LAYOUT_LOGS)/gds.log"
	@$(PYTHON) flow/stream.py --def $(FINAL_DEF) --top quirpon_rts --tech $(STREAM_TECH) \
	    --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --black-box '$(STREAM_BLACK_BOX)' --out $@ \
	    > $(LAYOUT_LOGS)/gds.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/gds.log; rm -f $@; exit 1; }

$(ROUTE_PICTURE): $(LAYOUT_DIR)/route_picture.stamp
	@echo "layout: picture $@"
	@$(LAYOUT_ENV) ROUTE_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit \
	    flow/route_picture.tcl > $(LAYOUT_LOGS)/route_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/route_picture.log; exit 1; }

# ------------------------------------------------------------------
# Overview picture
# ------------------------------------------------------------------
# Units, macros and data flow of the routed layout. The script draws its
# labels and colours through the viewer's own window, so it runs with the
# window offscreen. The picture is kept to 64 colours for the README.
OVERVIEW_PICTURE        ?= doc/images/quirpon_rts_overview.png
OVERVIEW_PICTURE_INPUTS := $(FINAL_DEF) flow/settings.tcl $(LAYOUT_SETTINGS) flow/overview_picture.tcl

$(LAYOUT_DIR)/overview_picture.stamp: $(FINAL_DEF) layout-inputs
	$(call layout_stamp,$@,$(OVERVIEW_PICTURE_INPUTS))

$(OVERVIEW_PICTURE): $(LAYOUT_DIR)/overview_picture.stamp
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: picture $@, log in $(LAYOUT_LOGS)/overview_picture.log"
	@$(LAYOUT_ENV) OVERVIEW_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -no_init -no_splash -no_settings \
	    -threads $(LAYOUT_THREADS) -exit flow/overview_picture.tcl > $(LAYOUT_LOGS)/overview_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/overview_picture.log; exit 1; }
	@convert $@ -strip -colors 64 PNG8:$@

overview-picture: $(OVERVIEW_PICTURE)

.PHONY: overview-picture

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
floorplan: $(LAYOUT_DIR)/3_scan_swap.odb

place: $(PLACED_DEF) $(PLACED_NETLIST) $(LAYOUT_PICTURE)

spares: $(SPARES_DB) $(SPARES_DEF)

cts: $(CTS_DB)

global-route: $(LAYOUT_DIR)/6_global_route.odb

route: $(LAYOUT_DIR)/7_route.odb

final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS) $(ROUTE_PICTURE) $(OVERVIEW_PICTURE)

layout-inputs:

.PHONY: floorplan place spares cts global-route route final layout-inputs
