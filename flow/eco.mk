# ------------------------------------------------------------------
# eco.mk  Functional ECO stage on the routed base database
# ------------------------------------------------------------------
# Included after eco/eco.mk, which makes the patched copy, and after
# tools/tools.mk, which holds the ECO's tool commands. The stage starts
# from the base's routed database and final netlist, and make brings
# those up to date first where BASE_LAYOUT is the base flow's folder.

BASE_LAYOUT ?= $(BUILD)/layout
ECO_DIR     ?= $(BUILD)/eco
ECO_DESIGN  ?= $(ECO_DIR)/src/design.json

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EDIT_DIR      := $(ECO_DIR)/edit
ECO_EDIT          := $(ECO_EDIT_DIR)/eco_edit.tcl
ECO_LAYOUT        := $(ECO_DIR)/layout
ECO_LOGS          := $(ECO_LAYOUT)/logs
ECO_CHECKS        := $(ECO_DIR)/checks
ECO_MAX_CHANGES   ?= 500
ECO_SETUP_MARGIN  ?= 15

# Source files of the patched copy, as its design.json lists them
eco_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)

ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SCAN_SDC=$(LAYOUT_SCAN_SDC) \
          ECO_BASE_LAYOUT=$(BASE_LAYOUT) ECO_EDIT=$(ECO_EDIT) ECO_MAX_CHANGES=$(ECO_MAX_CHANGES) \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# ------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------
# The base script, constraints and thread count, on the patched sources.
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$@,$(ECO_DESIGN) $(call eco_design_files) $(FUNC_SDC) tools/synth.tcl,$(TOOL_VERSIONS) threads=$(SYNTH_THREADS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco: synthesis of the patched copy, log in $(ECO_SYNTH_DIR)/synth.log"
	@rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints $(ECO_SYNTH_DIR)/reports
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(call eco_design_files)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(ECO_SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO_SYNTH_DIR)/reports/vt_mix.txt

# ------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------
# The routed base netlist is written back as synthesis would have left it
# (plain flops, clock pins on their roots, no physical cells), and the
# router's shell edits that view until every register, macro and port
# sees the function of the ECO netlist. The difference of the two views
# names routed cells and nets, and becomes the Tcl of the database edit.
# The generated Tcl is a build product and is never committed.
ECO_VIEW   := $(ECO_EDIT_DIR)/view.v
ECO_EDITED := $(ECO_EDIT_DIR)/view_edited.v

ECO_EDIT_INPUTS := $(ECO_SYNTH_NETLIST) $(BASE_LAYOUT)/final.v scripts/eco_edit.py scripts/netlist.py \
                   flow/eco_netlist.tcl flow/settings.tcl

$(ECO_EDIT_DIR)/inputs.sha256: $(ECO_SYNTH_NETLIST) $(BASE_LAYOUT)/final.v FORCE
	$(call content_stamp,$@,$(ECO_EDIT_INPUTS),$(BASE_LAYOUT) $(ECO_MAX_CHANGES))

$(ECO_EDIT): $(ECO_EDIT_DIR)/inputs.sha256
	@echo "eco: netlist edit, report in $(ECO_EDIT_DIR)/eco_edit.txt"
	@rm -f $@ $(ECO_VIEW) $(ECO_EDITED)
	@$(PYTHON) scripts/eco_edit.py view --routed $(BASE_LAYOUT)/final.v \
	    --synthesized $(ECO_SYNTH_NETLIST) --out $(ECO_VIEW) > $(ECO_EDIT_DIR)/view.log 2>&1 \
	    || { tail -20 $(ECO_EDIT_DIR)/view.log; exit 1; }
	@ECO_VIEW=$(ECO_VIEW) ECO_NETLIST=$(ECO_SYNTH_NETLIST) ECO_EDITED=$(ECO_EDITED) \
	ECO_NETLIST_EDIT="$(ECO_NETLIST_EDIT)" \
	    $(ECO_PNR) flow/eco_netlist.tcl > $(ECO_EDIT_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(ECO_EDIT_DIR)/netlist.log; exit 1; }
	@$(PYTHON) scripts/eco_edit.py edit --view $(ECO_VIEW) --edited $(ECO_EDITED) \
	    --routed $(BASE_LAYOUT)/final.v --max-cells $(ECO_MAX_CHANGES) \
	    --out $@.new --report $(ECO_EDIT_DIR)/eco_edit.txt > $(ECO_EDIT_DIR)/eco_edit.log 2>&1 \
	    || { tail -20 $(ECO_EDIT_DIR)/eco_edit.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@head -5 $(ECO_EDIT_DIR)/eco_edit.txt

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
ECO_LAYOUT_INPUTS := $(ECO_EDIT) $(BASE_LAYOUT)/7_route.odb $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) \
                     flow/settings.tcl flow/corners.tcl flow/eco.tcl flow/eco_timing.tcl
ECO_FINAL_INPUTS  := $(ECO_LAYOUT)/7_route.odb flow/final.tcl flow/eco_report.tcl

$(ECO_LAYOUT)/eco.stamp: $(ECO_EDIT) $(BASE_LAYOUT)/7_route.odb FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS),$(ECO_ENV))

# The edit is placed and routed first. Threshold swaps on the paths
# through the change are then chosen on extracted wires and applied to
# the routed database that extraction has not touched.
$(ECO_LAYOUT)/7_route.odb: $(ECO_LAYOUT)/eco.stamp
	@mkdir -p $(ECO_LOGS)
	@rm -f $@ $(ECO_LAYOUT)/eco_routed.odb $(ECO_LAYOUT)/eco_swaps.txt
	@echo "eco: edit, placement and routing, log in $(ECO_LOGS)/eco.log"
	@$(ECO_ENV) $(ECO_PNR) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }
	@echo "eco: threshold swaps, log in $(ECO_LOGS)/timing.log"
	@ECO_TIMING_STEP=choose $(ECO_ENV) $(ECO_PNR) flow/eco_timing.tcl > $(ECO_LOGS)/timing.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/timing.log; exit 1; }
	@ECO_TIMING_STEP=apply $(ECO_ENV) $(ECO_PNR) flow/eco_timing.tcl > $(ECO_LOGS)/timing_apply.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/timing_apply.log; rm -f $@; exit 1; }
	@grep -v '^\(unused\|resized\)' $(ECO_LAYOUT)/eco_changes.txt | grep .

$(ECO_LAYOUT)/final.stamp: $(ECO_LAYOUT)/7_route.odb FORCE
	$(call content_stamp,$@,$(ECO_FINAL_INPUTS),$(ECO_ENV))

# The base's final stage writes the same views of the ECO database. The
# worst paths through the change are read on the base and on the ECO
# parasitics.
$(ECO_LAYOUT)/final.done: $(ECO_LAYOUT)/final.stamp
	@echo "eco: final views, log in $(ECO_LOGS)/final.log"
	@$(ECO_ENV) $(ECO_PNR) flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/final.log; exit 1; }
	@ECO_REPORT_DIR=$(BASE_LAYOUT) ECO_REPORT_OUT=$(ECO_LAYOUT)/eco_before $(ECO_ENV) \
	    $(ECO_PNR) flow/eco_report.tcl > $(ECO_LOGS)/report_before.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/report_before.log; exit 1; }
	@ECO_REPORT_DIR=$(ECO_LAYOUT) ECO_REPORT_OUT=$(ECO_LAYOUT)/eco_after $(ECO_ENV) \
	    $(ECO_PNR) flow/eco_report.tcl > $(ECO_LOGS)/report_after.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/report_after.log; exit 1; }
	@grep -h '^Slack' $(ECO_LOGS)/final.log
	@touch $@

# $(call revision_views,LAYOUT,STAGE) gives the final views of a
# revision's layout folder and streams its GDS.
define revision_views
$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.done
	@test -f $$@ || { echo "$(2): $$@ missing after the final stage"; exit 1; }

$(1)/final.gds: $(1)/final.def
	@echo "$(2): GDS $$@, log in $(1)/logs/gds.log"
	@$$(PYTHON) flow/stream.py --def $(1)/final.def --top $$(TOP) --tech $$(STREAM_TECH) \
	    --lef $$(STREAM_LEFS) --gds $$(STREAM_GDS) --black-box '$$(STREAM_BLACK_BOX)' --out $$@ \
	    > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; rm -f $$@; exit 1; }
endef

$(eval $(call revision_views,$(ECO_LAYOUT),eco))

# ------------------------------------------------------------------
# Frozen-table exceptions
# ------------------------------------------------------------------
# The cells that the stage removed and the flops that it added are the
# exceptions of the ECO configuration's frozen table. They are written
# from the change list into the build, copied to the committed file by
# eco-frozen, and the committed file must equal the build's.
ECO_FROZEN       := signoff/$(TOP)_eco.frozen.toml
ECO_FROZEN_BUILT := $(ECO_LAYOUT)/$(notdir $(ECO_FROZEN))

$(ECO_FROZEN_BUILT): $(ECO_LAYOUT)/7_route.odb scripts/eco_frozen.py
	@$(PYTHON) scripts/eco_frozen.py --changes $(ECO_LAYOUT)/eco_changes.txt --out $@

eco-frozen: $(ECO_FROZEN_BUILT)
	cp $(ECO_FROZEN_BUILT) $(ECO_FROZEN)

eco-frozen-check: $(ECO_FROZEN_BUILT)
	$(PYTHON) scripts/eco_frozen.py --changes $(ECO_LAYOUT)/eco_changes.txt --check $(ECO_FROZEN)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
# The ECO netlist against the patched RTL, and the base netlist against
# the base RTL. Each takes the hints of its own synthesis only, since
# the base hints name the registers of another reference and slow the
# search.
$(ECO_DIR)/equiv/passed: $(ECO_LAYOUT)/final.v
	@rm -f $@
	$(ECO_EQUIV) --netlist $(ECO_LAYOUT)/final.v --rtl $(call eco_design_files) \
	    --hints $(ECO_SYNTH_DIR)/hints --work $(ECO_DIR)/equiv/job
	@touch $@

$(ECO_DIR)/equiv_base/passed: $(BASE_LAYOUT)/final.v
	@rm -f $@
	$(ECO_EQUIV) --netlist $(BASE_LAYOUT)/final.v --rtl $(RTL_FILES) \
	    --hints $(SYNTH_DIR)/hints --work $(ECO_DIR)/equiv_base/job
	@touch $@

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
eco-synth: $(ECO_SYNTH_NETLIST)

eco-edit: $(ECO_EDIT)

eco-layout: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.gds \
            $(ECO_FROZEN_BUILT)

eco-equiv: $(ECO_DIR)/equiv/passed $(ECO_DIR)/equiv_base/passed

# The patched RTL and bench go with the ECO layout. The macro models are
# the unpatched ones, which no patch touches.
# FINAL_DEF must not be set here: the layout rules are written on it,
# and a new value gives the ECO's final DEF a second recipe.
ECO_CHECK_SETTINGS = CHECK_NETLIST=$(ECO_LAYOUT)/final.v CHECK_DESIGN=$(ECO_LAYOUT)/final.def \
                     CHECK_SPEF=$(ECO_LAYOUT)/final.spef ROUTED_DEF=$(ECO_LAYOUT)/final.def \
                     SPARES_ROUTED_DEF=$(ECO_LAYOUT)/final.def \
                     CHECK_RTL_FILES="$(call eco_design_files)" CHECK_BENCH_FILES="$(ECO_BENCH_FILES)" \
                     CHECKS_DIR=$(ECO_CHECKS) \
                     TREE_DB=$(ECO_LAYOUT)/final.def ACK_COMMIT_DESIGN=$(ECO_DESIGN)

eco-scan-shift: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory check-scan-shift $(ECO_CHECK_SETTINGS)

# Project checks of the ECO layout, as the base runs them on its own
ECO_PROJECT_CHECKS := check-scan-shift check-four-state check-vt-mix check-idle-power check-clock-tree \
                      check-ack-commit check-floorplan report-spares

eco-checks: eco-layout
	@failed=""; \
	$(MAKE) --no-print-directory eco-frozen-check || failed="$$failed eco-frozen-check"; \
	for check in $(ECO_PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "eco-checks: failed:$$failed"; exit 1; }

eco: eco-layout eco-equiv eco-scan-shift eco-frozen-check

.PHONY: eco eco-synth eco-edit eco-layout eco-equiv eco-scan-shift eco-checks eco-frozen eco-frozen-check
