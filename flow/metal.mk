# ------------------------------------------------------------------
# metal.mk  Metal-only ECO of the metal revision
# ------------------------------------------------------------------
# Included after flow/eco.mk and tools/tools.mk. The stage starts from
# the ECO revision's routed database, which make brings up to date
# first, and takes its gates from the spare cells of the base.

METAL_BASE_LAYOUT ?= $(ECO_LAYOUT)

METAL_SYNTH_DIR     := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_EDIT_DIR      := $(METAL_DIR)/edit
METAL_DIFFERENCE    := $(METAL_EDIT_DIR)/difference.tcl
METAL_LAYOUT        := $(METAL_DIR)/layout
METAL_LOGS          := $(METAL_LAYOUT)/logs
METAL_CHECKS        := $(METAL_DIR)/checks

metal_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN) 2>/dev/null)

METAL_ENV = LAYOUT_DIR=$(METAL_LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SCAN_SDC=$(LAYOUT_SCAN_SDC) \
            METAL_BASE_LAYOUT=$(METAL_BASE_LAYOUT) METAL_DIFFERENCE=$(METAL_DIFFERENCE)

# ------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------
# Its netlist is not placed. It gives the difference to the ECO
# revision and the hints of the equivalence proof.
$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_DESIGN) FORCE
	$(call content_stamp,$@,$(METAL_DESIGN) $(call metal_design_files) $(FUNC_SDC) tools/synth.tcl,$(TOOL_VERSIONS) threads=$(SYNTH_THREADS))

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha256
	@echo "metal: synthesis of the patched copy, log in $(METAL_SYNTH_DIR)/synth.log"
	@rm -rf $(METAL_SYNTH_DIR)/stages $(METAL_SYNTH_DIR)/hints $(METAL_SYNTH_DIR)/reports
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(call metal_design_files)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_OUT=$(METAL_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(METAL_SYNTHESIZE) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(METAL_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Difference to the ECO revision
# ------------------------------------------------------------------
# The ECO's routed netlist is written as its logical view, and the
# router's netlist edit turns it into one whose registers, macros and
# ports see the metal netlist. What that edit adds and moves is the
# synthesized difference. The layout stage does not take its gates,
# which are not spare functions, but refuses to run when the difference
# edits a base cell that the spare change leaves alone.
METAL_VIEW   := $(METAL_EDIT_DIR)/view.v
METAL_EDITED := $(METAL_EDIT_DIR)/view_edited.v

METAL_EDIT_INPUTS := $(METAL_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(METAL_BASE_LAYOUT)/final.v \
                     scripts/eco_edit.py scripts/netlist.py flow/eco_netlist.tcl flow/settings.tcl

$(METAL_EDIT_DIR)/inputs.sha256: $(METAL_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(METAL_BASE_LAYOUT)/final.v FORCE
	$(call content_stamp,$@,$(METAL_EDIT_INPUTS),$(METAL_BASE_LAYOUT))

$(METAL_DIFFERENCE): $(METAL_EDIT_DIR)/inputs.sha256
	@echo "metal: difference to the ECO revision, report in $(METAL_EDIT_DIR)/difference.txt"
	@rm -f $@ $(METAL_VIEW) $(METAL_EDITED)
	@$(PYTHON) scripts/eco_edit.py view --routed $(METAL_BASE_LAYOUT)/final.v \
	    --synthesized $(ECO_SYNTH_NETLIST) --out $(METAL_VIEW) > $(METAL_EDIT_DIR)/view.log 2>&1 \
	    || { tail -20 $(METAL_EDIT_DIR)/view.log; exit 1; }
	@ECO_VIEW=$(METAL_VIEW) ECO_NETLIST=$(METAL_SYNTH_NETLIST) ECO_EDITED=$(METAL_EDITED) \
	ECO_NETLIST_EDIT="$(ECO_NETLIST_EDIT)" \
	    $(METAL_PNR) flow/eco_netlist.tcl > $(METAL_EDIT_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(METAL_EDIT_DIR)/netlist.log; exit 1; }
	@$(PYTHON) scripts/eco_edit.py edit --view $(METAL_VIEW) --edited $(METAL_EDITED) \
	    --routed $(METAL_BASE_LAYOUT)/final.v --max-cells 20 \
	    --out $@.new --report $(METAL_EDIT_DIR)/difference.txt > $(METAL_EDIT_DIR)/difference.log 2>&1 \
	    || { tail -20 $(METAL_EDIT_DIR)/difference.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@head -5 $(METAL_EDIT_DIR)/difference.txt

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
METAL_LAYOUT_INPUTS := $(METAL_DIFFERENCE) $(METAL_BASE_LAYOUT)/7_route.odb $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) \
                       flow/settings.tcl flow/corners.tcl flow/metal_eco.tcl
METAL_FINAL_INPUTS  := $(METAL_LAYOUT)/7_route.odb flow/final.tcl flow/metal_eco.tcl

$(METAL_LAYOUT)/metal.stamp: $(METAL_DIFFERENCE) $(METAL_BASE_LAYOUT)/7_route.odb FORCE
	$(call content_stamp,$@,$(METAL_LAYOUT_INPUTS),$(METAL_ENV))

$(METAL_LAYOUT)/7_route.odb: $(METAL_LAYOUT)/metal.stamp
	@mkdir -p $(METAL_LOGS)
	@rm -f $@ $(METAL_LAYOUT)/metal_changes.txt $(METAL_LAYOUT)/spares_used.txt
	@echo "metal: spare rewiring and routing, log in $(METAL_LOGS)/metal.log"
	@$(METAL_ENV) $(METAL_ROUTE_PNR) flow/metal_eco.tcl > $(METAL_LOGS)/metal.log 2>&1 \
	    || { tail -30 $(METAL_LOGS)/metal.log; rm -f $@; exit 1; }
	@cat $(METAL_LAYOUT)/metal_changes.txt

$(METAL_LAYOUT)/final.stamp: $(METAL_LAYOUT)/7_route.odb FORCE
	$(call content_stamp,$@,$(METAL_FINAL_INPUTS),$(METAL_ENV))

# The worst paths through the changed nets are read on the ECO
# revision's parasitics and on the metal revision's.
$(METAL_LAYOUT)/final.done: $(METAL_LAYOUT)/final.stamp
	@echo "metal: final views, log in $(METAL_LOGS)/final.log"
	@$(METAL_ENV) $(METAL_PNR) flow/final.tcl > $(METAL_LOGS)/final.log 2>&1 \
	    || { tail -30 $(METAL_LOGS)/final.log; exit 1; }
	@for side in before after; do \
	    report_dir=$(METAL_LAYOUT); \
	    test $$side = before && report_dir=$(METAL_BASE_LAYOUT); \
	    METAL_STEP=report METAL_REPORT_DIR=$$report_dir METAL_REPORT_OUT=$(METAL_LAYOUT)/metal_$$side \
	    $(METAL_ENV) $(METAL_PNR) flow/metal_eco.tcl > $(METAL_LOGS)/report_$$side.log 2>&1 \
	        || { tail -30 $(METAL_LOGS)/report_$$side.log; exit 1; }; \
	    echo "metal: paths through the changed nets, $$side"; \
	    cat $(METAL_LAYOUT)/metal_$$side.txt; \
	done
	@grep -h '^Slack' $(METAL_LOGS)/final.log
	@touch $@

$(eval $(call revision_views,$(METAL_LAYOUT),metal))

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
# The metal netlist against the RTL of all four patches, with the hints
# of its own synthesis.
$(METAL_DIR)/equiv/passed: $(METAL_LAYOUT)/final.v
	@rm -f $@
	$(METAL_EQUIV) --netlist $(METAL_LAYOUT)/final.v --rtl $(call metal_design_files) \
	    --hints $(METAL_SYNTH_DIR)/hints --work $(METAL_DIR)/equiv/job
	@touch $@

# ------------------------------------------------------------------
# Control of the equivalence job
# ------------------------------------------------------------------
# The unchanged ECO netlist must be told apart from the metal RTL. On the
# whole block the job ends with no answer, so the control compares the
# tick unit alone: the registers of u_tick and the gates before them, cut
# at the configuration flops and the core reset synchronizer. The metal
# netlist must pass the same cut, and the ECO netlist must fail it.
METAL_CONTROL_DIR      ?= $(METAL_DIR)/equiv_control
METAL_CONTROL_INSTANCE := u_tick
METAL_CONTROL_MODULE   := qr_tick
METAL_CONTROL_CUTS     := 'u_config_crossing.destination_data[16:1]=tick_period[15:0]' \
                          'u_core_reset_sync.reset_stage2=~rst' \
                          'u_tick.now[12:0]=now[12:0]' 'u_tick.last_cycle=tick_soon'
METAL_CONTROL_JOB       = $(METAL_EQUIV) --rtl $(call metal_design_files) \
                          --cone $(METAL_CONTROL_INSTANCE) $(METAL_CONTROL_MODULE) --cut $(METAL_CONTROL_CUTS)

$(METAL_CONTROL_DIR)/passed: $(METAL_LAYOUT)/final.v $(METAL_BASE_LAYOUT)/final.v tools/equiv.py
	@rm -f $@
	$(METAL_CONTROL_JOB) --netlist $(METAL_LAYOUT)/final.v --work $(METAL_CONTROL_DIR)/metal
	@status=0; \
	$(METAL_CONTROL_JOB) --netlist $(METAL_BASE_LAYOUT)/final.v --work $(METAL_CONTROL_DIR)/eco || status=$$?; \
	test $$status -eq 1 || { echo "metal-equiv-control: the ECO netlist was not told apart (exit $$status)"; exit 1; }
	@touch $@

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
metal-synth: $(METAL_SYNTH_NETLIST)

metal-edit: $(METAL_DIFFERENCE)

metal-layout: $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final.spef \
              $(METAL_LAYOUT)/final.gds

metal-equiv: $(METAL_DIR)/equiv/passed

metal-equiv-control: $(METAL_CONTROL_DIR)/passed

# The metal revision's RTL and bench go with its layout. The macro
# models are the unpatched ones, which no patch touches.
METAL_CHECK_SETTINGS = CHECK_NETLIST=$(METAL_LAYOUT)/final.v CHECK_DESIGN=$(METAL_LAYOUT)/final.def \
                       CHECK_SPEF=$(METAL_LAYOUT)/final.spef ROUTED_DEF=$(METAL_LAYOUT)/final.def \
                       SPARES_ROUTED_DEF=$(METAL_LAYOUT)/final.def SPARES_USED=$(METAL_LAYOUT)/spares_used.txt \
                       CHECK_RTL_FILES="$(call metal_design_files)" CHECK_BENCH_FILES="$(METAL_BENCH_FILES)" \
                       CHECKS_DIR=$(METAL_CHECKS) \
                       TREE_DB=$(METAL_LAYOUT)/final.def ACK_COMMIT_DESIGN=$(METAL_DESIGN)

metal-scan-shift: $(METAL_LAYOUT)/final.v
	$(MAKE) --no-print-directory check-scan-shift $(METAL_CHECK_SETTINGS)

metal-checks: metal-layout
	@failed=""; \
	for check in $(ECO_PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(METAL_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "metal-checks: failed:$$failed"; exit 1; }

metal: metal-layout metal-equiv metal-equiv-control metal-scan-shift

.PHONY: metal metal-synth metal-edit metal-layout metal-equiv metal-equiv-control metal-scan-shift metal-checks
