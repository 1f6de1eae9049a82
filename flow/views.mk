# ------------------------------------------------------------------
# views.mk  Hand-off views of a routed revision
# ------------------------------------------------------------------
# The router's command comes from tools/tools.mk. The default below only
# serves where that file is not included.
VIEWS_RUN        ?= openroad -exit -no_splash -threads 4
PYTHON           ?= python3

VIEWS_REVISION   ?= base
VIEWS_LAYOUT_DIR ?= $(if $(filter eco metal eco2,$(VIEWS_REVISION)),$(BUILD)/$(VIEWS_REVISION)/layout,$(BUILD)/layout)
VIEWS_DIR        ?= $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_FUNC_SDC   ?= constraints/$(TOP)_func.sdc
VIEWS_SCAN_SDC   ?= constraints/$(TOP)_scan.sdc
VIEWS_LOGS       := $(VIEWS_DIR)/logs
VIEWS_CORNERS    := slow typical fast

VIEWS_GDS        := $(VIEWS_DIR)/$(TOP).gds
VIEWS_NETLISTS   := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v
VIEWS_LEF        := $(VIEWS_DIR)/$(TOP).lef
VIEWS_SDCS       := $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_scan.sdc
VIEWS_LIBS       := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEFS      := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_FILES      := $(VIEWS_GDS) $(VIEWS_NETLISTS) $(VIEWS_LEF) $(VIEWS_SDCS) $(VIEWS_LIBS) $(VIEWS_SPEFS)

VIEWS_ENV = LAYOUT_DIR=$(VIEWS_LAYOUT_DIR) LAYOUT_SDC=$(VIEWS_FUNC_SDC) \
            LAYOUT_SCAN_SDC=$(VIEWS_SCAN_SDC) VIEWS_DIR=$(VIEWS_DIR)

# ------------------------------------------------------------------
# Port order
# ------------------------------------------------------------------
# The writers sort the ports by name, and the abstract and the parasitics
# also sort the bits of each bus as text. Netlists, abstract, models and
# parasitics are therefore put back into the RTL's port order after they
# are written, and every view is then compared with the port table of the
# specification and the stream table of the interface document.
PIN_ORDER_RTL    := rtl/$(TOP).sv
PIN_ORDER_TABLES := --table doc/specification.rst Ports --table doc/interface.rst Streams
PIN_ORDER_VIEWS  := $(PIN_ORDER_RTL) $(VIEWS_NETLISTS) $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_SPEFS)

reorder_views = $(PYTHON) scripts/check_pin_order.py --top $(TOP) reorder --rtl $(PIN_ORDER_RTL) $(1) \
                > $(VIEWS_LOGS)/$(2).log 2>&1 || { cat $(VIEWS_LOGS)/$(2).log; exit 1; }

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
# $(call views_session,SCRIPT,LOG,SETTINGS) runs one script in the
# router's shell and shows the end of its log on failure.
define views_session
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(strip $(1) $(3)), log in $(VIEWS_LOGS)/$(2).log"
	@$(VIEWS_ENV) $(3) $(VIEWS_RUN) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	    || { tail -30 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

VIEWS_INPUTS := $(VIEWS_LAYOUT_DIR)/7_route.odb $(VIEWS_LAYOUT_DIR)/final.gds \
                $(VIEWS_FUNC_SDC) $(VIEWS_SCAN_SDC) $(PIN_ORDER_RTL) \
                flow/settings.tcl flow/corners.tcl flow/views.tcl flow/views_corner.tcl \
                flow/views_read.tcl scripts/check_pin_order.py

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_LAYOUT_DIR)/7_route.odb $(VIEWS_LAYOUT_DIR)/final.gds FORCE
	$(call content_stamp,$@,$(VIEWS_INPUTS),$(VIEWS_ENV) $(VIEWS_RUN))

$(VIEWS_GDS): $(VIEWS_DIR)/inputs.sha256
	cp $(VIEWS_LAYOUT_DIR)/final.gds $@

# Netlists, abstract and mode constraints
$(VIEWS_DIR)/abstract.done: $(VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call views_session,flow/views.tcl,abstract)
	@$(call reorder_views,$(VIEWS_NETLISTS) $(VIEWS_LEF),reorder_abstract)
	@touch $@

# Parasitics and timing model, one session a corner
$(VIEWS_DIR)/timing_%.done: $(VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call views_session,flow/views_corner.tcl,timing_$*,VIEWS_CORNER=$*)
	@$(call reorder_views,$(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef,reorder_$*)
	@touch $@

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing_$(corner).done)

$(VIEWS_NETLISTS) $(VIEWS_LEF) $(VIEWS_SDCS): $(VIEWS_DIR)/abstract.done
	@test -f $@ || { echo "views: $@ missing after the session"; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/timing_%.done
	@test -f $@ || { echo "views: $@ missing after the session"; exit 1; }

$(VIEWS_DIR)/read.done: $(VIEWS_DIR)/abstract.done $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing_$(corner).done)
	@rm -f $@
	$(call views_session,flow/views_read.tcl,read)
	@grep '^Read back:' $(VIEWS_LOGS)/read.log
	@touch $@

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
views: $(VIEWS_FILES) $(VIEWS_DIR)/read.done
	@$(PYTHON) scripts/check_pin_order.py --top $(TOP) check $(PIN_ORDER_TABLES) $(PIN_ORDER_VIEWS) \
	    > $(VIEWS_DIR)/pin_order.txt; status=$$?; cat $(VIEWS_DIR)/pin_order.txt; exit $$status
	@echo "views: $(VIEWS_REVISION) revision from $(VIEWS_LAYOUT_DIR) in $(VIEWS_DIR)"
	@ls -l $(VIEWS_FILES)

check-pin-order:
	$(PYTHON) scripts/check_pin_order.py --top $(TOP) check $(PIN_ORDER_TABLES) $(PIN_ORDER_VIEWS)

# Port timing of the written models by port group, for the integration
# notes: first table entries at each corner
report-port-timing:
	$(PYTHON) scripts/report_port_timing.py --groups scripts/port_timing_groups.json \
	    SS=$(VIEWS_DIR)/$(TOP)_slow.lib TT=$(VIEWS_DIR)/$(TOP)_typical.lib FF=$(VIEWS_DIR)/$(TOP)_fast.lib

.PHONY: views check-pin-order report-port-timing
