# ------------------------------------------------------------------
# eco2.mk  Second functional ECO on the routed metal revision
# ------------------------------------------------------------------
# Included after flow/metal.mk and tools/tools.mk. The stage runs the
# first ECO's scripts on the metal revision's routed database, which make
# brings up to date first. eco/eco.mk makes the patched copy.

ECO2_BASE_LAYOUT  ?= $(METAL_LAYOUT)
ECO2_DIR          ?= $(BUILD)/eco2
ECO2_DESIGN       ?= $(ECO2_DIR)/src/design.json
ECO2_MAX_CHANGES  ?= 1000
ECO2_MAX_MOVED    ?= 0
ECO2_SETUP_MARGIN ?= 15

# New flops are swapped to SLVT SDFHx3 and join the least loaded ungated leaf
# within 25 um, since the arbiter's own leaf is a BUFx4 in some banks.
ECO2_FLOP_DRIVE       ?= 3
ECO2_FLOP_FLAVOR      ?= SL
ECO2_FLOP_LEAF        ?= nearest
ECO2_FLOP_LEAF_REACH  ?= 25

# Threshold swaps take the 50 worst paths through the change in each
# round, and paths through the nets that the new cells touch count too
ECO2_SWAP_PATHS       ?= 50
ECO2_SWAP_NETS        ?= 1

# New flops whose data input misses 20 ps of hold at FF on placement
# estimates get a buffer in front of it
ECO2_HOLD_MARGIN      ?= 20

ECO2_SYNTH_DIR     := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_EDIT_DIR      := $(ECO2_DIR)/edit
ECO2_EDIT          := $(ECO2_EDIT_DIR)/eco_edit.tcl
ECO2_LAYOUT        := $(ECO2_DIR)/layout
ECO2_LOGS          := $(ECO2_LAYOUT)/logs
ECO2_CHECKS        := $(ECO2_DIR)/checks

# The metal revision's spares stay in use, and the stage adds none
ECO2_SPARES_USED := $(ECO2_BASE_LAYOUT)/spares_used.txt

eco2_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN) 2>/dev/null)
eco2_bench_files  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO2_DESIGN) 2>/dev/null)

ECO2_ENV = LAYOUT_DIR=$(ECO2_LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SCAN_SDC=$(LAYOUT_SCAN_SDC) \
           ECO_BASE_LAYOUT=$(ECO2_BASE_LAYOUT) ECO_EDIT=$(ECO2_EDIT) ECO_MAX_CHANGES=$(ECO2_MAX_CHANGES) \
           ECO_MAX_MOVED=$(ECO2_MAX_MOVED) ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
           ECO_FLOP_DRIVE=$(ECO2_FLOP_DRIVE) ECO_FLOP_FLAVOR=$(ECO2_FLOP_FLAVOR) ECO_FLOP_LEAF=$(ECO2_FLOP_LEAF) \
           ECO_FLOP_LEAF_REACH=$(ECO2_FLOP_LEAF_REACH) ECO_SWAP_PATHS=$(ECO2_SWAP_PATHS) \
           ECO_SWAP_NETS=$(ECO2_SWAP_NETS) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN)

# ------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------
$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_DESIGN) FORCE
	$(call content_stamp,$@,$(ECO2_DESIGN) $(call eco2_design_files) $(FUNC_SDC) tools/synth.tcl,$(TOOL_VERSIONS) threads=$(SYNTH_THREADS))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	@echo "eco2: synthesis of the patched copy, log in $(ECO2_SYNTH_DIR)/synth.log"
	@rm -rf $(ECO2_SYNTH_DIR)/stages $(ECO2_SYNTH_DIR)/hints $(ECO2_SYNTH_DIR)/reports
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(call eco2_design_files)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_OUT=$(ECO2_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(ECO2_SYNTHESIZE) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO2_SYNTH_DIR)/reports/vt_mix.txt

# ------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------
# The metal revision's routed netlist is written back as its logical
# view, with the spares that the metal change uses kept as gates, and
# the router's netlist edit turns it into one whose registers, macros
# and ports see the patched netlist.
ECO2_VIEW   := $(ECO2_EDIT_DIR)/view.v
ECO2_EDITED := $(ECO2_EDIT_DIR)/view_edited.v

ECO2_EDIT_INPUTS := $(ECO2_SYNTH_NETLIST) $(ECO2_BASE_LAYOUT)/final.v $(ECO2_SPARES_USED) scripts/eco_edit.py \
                    scripts/netlist.py flow/eco_netlist.tcl flow/settings.tcl

$(ECO2_EDIT_DIR)/inputs.sha256: $(ECO2_SYNTH_NETLIST) $(ECO2_BASE_LAYOUT)/final.v FORCE
	$(call content_stamp,$@,$(ECO2_EDIT_INPUTS),$(ECO2_BASE_LAYOUT) $(ECO2_MAX_CHANGES))

$(ECO2_EDIT): $(ECO2_EDIT_DIR)/inputs.sha256
	@echo "eco2: netlist edit, report in $(ECO2_EDIT_DIR)/eco_edit.txt"
	@rm -f $@ $(ECO2_VIEW) $(ECO2_EDITED)
	@$(PYTHON) scripts/eco_edit.py view --routed $(ECO2_BASE_LAYOUT)/final.v \
	    --synthesized $(ECO2_SYNTH_NETLIST) --used-spares $(ECO2_SPARES_USED) --out $(ECO2_VIEW) \
	    > $(ECO2_EDIT_DIR)/view.log 2>&1 || { tail -20 $(ECO2_EDIT_DIR)/view.log; exit 1; }
	@ECO_VIEW=$(ECO2_VIEW) ECO_NETLIST=$(ECO2_SYNTH_NETLIST) ECO_EDITED=$(ECO2_EDITED) \
	ECO_NETLIST_EDIT="$(ECO2_NETLIST_EDIT)" \
	    $(ECO2_PNR) flow/eco_netlist.tcl > $(ECO2_EDIT_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(ECO2_EDIT_DIR)/netlist.log; exit 1; }
	@$(PYTHON) scripts/eco_edit.py edit --view $(ECO2_VIEW) --edited $(ECO2_EDITED) \
	    --routed $(ECO2_BASE_LAYOUT)/final.v --max-cells $(ECO2_MAX_CHANGES) \
	    --out $@.new --report $(ECO2_EDIT_DIR)/eco_edit.txt > $(ECO2_EDIT_DIR)/eco_edit.log 2>&1 \
	    || { tail -20 $(ECO2_EDIT_DIR)/eco_edit.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@head -5 $(ECO2_EDIT_DIR)/eco_edit.txt

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# The first ECO's placement, routing and threshold swaps, with a limit
# of no moved cell on top of the limit on added ones.
ECO2_LAYOUT_INPUTS := $(ECO2_EDIT) $(ECO2_BASE_LAYOUT)/7_route.odb $(LAYOUT_SDC) $(LAYOUT_SCAN_SDC) \
                      flow/settings.tcl flow/corners.tcl flow/eco.tcl flow/eco_timing.tcl
ECO2_FINAL_INPUTS  := $(ECO2_LAYOUT)/7_route.odb flow/final.tcl flow/eco_report.tcl scripts/check_floorplan.py

$(ECO2_LAYOUT)/eco.stamp: $(ECO2_EDIT) $(ECO2_BASE_LAYOUT)/7_route.odb FORCE
	$(call content_stamp,$@,$(ECO2_LAYOUT_INPUTS),$(ECO2_ENV))

$(ECO2_LAYOUT)/7_route.odb: $(ECO2_LAYOUT)/eco.stamp
	@mkdir -p $(ECO2_LOGS)
	@rm -f $@ $(ECO2_LAYOUT)/eco_routed.odb $(ECO2_LAYOUT)/eco_swaps.txt $(ECO2_LAYOUT)/eco_changes.txt
	@echo "eco2: edit, placement and routing, log in $(ECO2_LOGS)/eco.log"
	@$(ECO2_ENV) $(ECO2_PNR) flow/eco.tcl > $(ECO2_LOGS)/eco.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/eco.log; exit 1; }
	@echo "eco2: threshold swaps, log in $(ECO2_LOGS)/timing.log"
	@ECO_TIMING_STEP=choose $(ECO2_ENV) $(ECO2_PNR) flow/eco_timing.tcl > $(ECO2_LOGS)/timing.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/timing.log; exit 1; }
	@ECO_TIMING_STEP=apply $(ECO2_ENV) $(ECO2_PNR) flow/eco_timing.tcl > $(ECO2_LOGS)/timing_apply.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/timing_apply.log; rm -f $@; exit 1; }
	@grep -v '^\(unused\|resized\)' $(ECO2_LAYOUT)/eco_changes.txt | grep .

$(ECO2_LAYOUT)/final.stamp: $(ECO2_LAYOUT)/7_route.odb FORCE
	$(call content_stamp,$@,$(ECO2_FINAL_INPUTS),$(ECO2_ENV))

# Worst paths through the change are read on the metal revision's
# parasitics and on the new ones. The chains are then traced on the
# final DEF, and the clk chains must stay within the specification's
# balance.
$(ECO2_LAYOUT)/final.done: $(ECO2_LAYOUT)/final.stamp
	@echo "eco2: final views, log in $(ECO2_LOGS)/final.log"
	@$(ECO2_ENV) $(ECO2_PNR) flow/final.tcl > $(ECO2_LOGS)/final.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/final.log; exit 1; }
	@ECO_REPORT_DIR=$(ECO2_BASE_LAYOUT) ECO_REPORT_OUT=$(ECO2_LAYOUT)/eco_before $(ECO2_ENV) \
	    $(ECO2_PNR) flow/eco_report.tcl > $(ECO2_LOGS)/report_before.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/report_before.log; exit 1; }
	@ECO_REPORT_DIR=$(ECO2_LAYOUT) ECO_REPORT_OUT=$(ECO2_LAYOUT)/eco_after $(ECO2_ENV) \
	    $(ECO2_PNR) flow/eco_report.tcl > $(ECO2_LOGS)/report_after.log 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/report_after.log; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --routed --def $(ECO2_LAYOUT)/final.def --limits $(FLOORPLAN_LIMITS) \
	    > $(ECO2_LOGS)/chains.log 2>&1; status=$$?; \
	    grep -h 'scan chains' $(ECO2_LOGS)/chains.log; \
	    test $$status -eq 0 || { cat $(ECO2_LOGS)/chains.log; echo "eco2: the routed DEF fails its floorplan and scan checks"; exit 1; }
	@grep -h '^Slack' $(ECO2_LOGS)/final.log
	@touch $@

$(eval $(call revision_views,$(ECO2_LAYOUT),eco2))

# ------------------------------------------------------------------
# Frozen-table exceptions
# ------------------------------------------------------------------
# Written from the stage's change list, as the first ECO's are. The
# committed file must equal the build's.
ECO2_FROZEN       := signoff/$(TOP)_eco2.frozen.toml
ECO2_FROZEN_BUILT := $(ECO2_LAYOUT)/$(notdir $(ECO2_FROZEN))

$(ECO2_FROZEN_BUILT): $(ECO2_LAYOUT)/7_route.odb scripts/eco_frozen.py
	@$(PYTHON) scripts/eco_frozen.py --stage eco2 --changes $(ECO2_LAYOUT)/eco_changes.txt --out $@

eco2-frozen: $(ECO2_FROZEN_BUILT)
	cp $(ECO2_FROZEN_BUILT) $(ECO2_FROZEN)

eco2-frozen-check: $(ECO2_FROZEN_BUILT)
	$(PYTHON) scripts/eco_frozen.py --stage eco2 --changes $(ECO2_LAYOUT)/eco_changes.txt --check $(ECO2_FROZEN)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
eco2-synth: $(ECO2_SYNTH_NETLIST)

eco2-edit: $(ECO2_EDIT)

eco2-layout: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/final.spef $(ECO2_LAYOUT)/final.gds \
             $(ECO2_FROZEN_BUILT)

# Worst setup paths by class on the routed result
eco2-path-classes: $(ECO2_LAYOUT)/final.spef
	$(PYTHON) scripts/report_path_classes.py --design $(ECO2_LAYOUT)/7_route.odb --sdc $(FUNC_SDC) \
	    --spef $(ECO2_LAYOUT)/final.spef --work $(ECO2_CHECKS)/path_classes \
	    --threads $(ECO2_THREADS) --analyze $(CHECK_ANALYZE)

ECO2_CHECK_SETTINGS = CHECK_NETLIST=$(ECO2_LAYOUT)/final.v CHECK_DESIGN=$(ECO2_LAYOUT)/final.def \
                      CHECK_SPEF=$(ECO2_LAYOUT)/final.spef ROUTED_DEF=$(ECO2_LAYOUT)/final.def \
                      SPARES_ROUTED_DEF=$(ECO2_LAYOUT)/final.def SPARES_USED=$(ECO2_SPARES_USED) \
                      CHECK_RTL_FILES="$(call eco2_design_files)" CHECK_BENCH_FILES="$(call eco2_bench_files)" \
                      CHECKS_DIR=$(ECO2_CHECKS) \
                      TREE_DB=$(ECO2_LAYOUT)/final.def ACK_COMMIT_DESIGN=$(ECO2_DESIGN)

eco2-scan-shift: $(ECO2_LAYOUT)/final.v
	$(MAKE) --no-print-directory check-scan-shift $(ECO2_CHECK_SETTINGS)

eco2-spares: $(ECO2_LAYOUT)/final.def
	$(MAKE) --no-print-directory report-spares $(ECO2_CHECK_SETTINGS)

eco2-checks: eco2-layout
	@failed=""; \
	$(MAKE) --no-print-directory eco2-frozen-check || failed="$$failed eco2-frozen-check"; \
	for check in $(ECO_PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO2_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	for check in report-hold-cells report-hold-causes; do \
	    $(MAKE) --no-print-directory $$check HOLD_LAYOUT=$(ECO2_LAYOUT) || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "eco2-checks: failed:$$failed"; exit 1; }

# Picture of the routed revision for its run record, without supplies
ECO2_PICTURE := doc/images/quirpon_rts_eco2_route.png

$(ECO2_PICTURE): $(ECO2_LAYOUT)/final.def flow/route_picture.tcl
	@echo "eco2: picture $@, log in $(ECO2_LOGS)/route_picture.log"
	@LAYOUT_DIR=$(ECO2_LAYOUT) ROUTE_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit \
	    flow/route_picture.tcl > $(ECO2_LOGS)/route_picture.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/route_picture.log; exit 1; }

eco2-picture: $(ECO2_PICTURE)

eco2: eco2-picture

# ------------------------------------------------------------------
# Hand-off views against the metal revision's
# ------------------------------------------------------------------
# The revision takes the metal revision's place, so its abstract must
# match that one, and its port timing is read from its own models.
ECO2_LEF := $(BUILD)/views/eco2/$(TOP).lef

eco2-check-drop-in:
	$(PYTHON) scripts/check_drop_in.py --reference $(PART_LEF) --candidate $(ECO2_LEF)

eco2-report-port-timing:
	$(MAKE) --no-print-directory report-port-timing VIEWS_DIR=$(BUILD)/views/eco2

.PHONY: eco2-check-drop-in eco2-report-port-timing eco2-picture

eco2: eco2-layout eco2-equiv eco2-scan-shift eco2-spares eco2-frozen-check

.PHONY: eco2 eco2-synth eco2-edit eco2-layout eco2-equiv eco2-path-classes eco2-scan-shift eco2-spares \
        eco2-checks eco2-frozen eco2-frozen-check

# ==================================================================
# Equivalence and its controls
# ==================================================================
# The equivalence job of the revision and the controls of design review
# rows Z4 and Z13. Both run on whatever netlist ECO2_EQUIV_NETLIST names,
# so a trial netlist can be checked without the layout stage.
ECO2_EQUIV_NETLIST ?= $(ECO2_LAYOUT)/final.v
ECO2_EQUIV_DIR     ?= $(ECO2_DIR)/equiv
ECO2_CONTROL_DIR   ?= $(ECO2_DIR)/equiv_control
ECO2_CONTROL_BASE  ?= $(ECO2_BASE_LAYOUT)/final.v

# $(call eco2_timed_job,NAME,EXPECTED,COMMAND,RECORD) runs one job and
# appends its exit code and wall time to RECORD. The caller's shell
# collects the names of jobs that missed their code in $failed.
eco2_timed_job = start=$$(date +%s.%N); status=0; \
    $(3) || status=$$?; \
    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
    printf '%-10s expected %s  exit %s  %8s s\n' $(1) $(2) $$status $$seconds | tee -a $(4); \
    test $$status -eq $(2) || failed="$$failed $(1)";

# ------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------
# The revision's netlist against the RTL of patches 0001 to 0004 and
# 0007, with the hints of the patched copy's synthesis
$(ECO2_EQUIV_DIR)/passed: $(ECO2_EQUIV_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO2_DESIGN) tools/equiv.py
	@rm -f $@ $(ECO2_EQUIV_DIR)/exits.txt
	@mkdir -p $(ECO2_EQUIV_DIR)
	@failed=""; \
	$(call eco2_timed_job,revision,0,$(ECO2_EQUIV) --netlist $(ECO2_EQUIV_NETLIST) --rtl $(call eco2_design_files) \
	    --hints $(ECO2_SYNTH_DIR)/hints --work $(ECO2_EQUIV_DIR)/job,$(ECO2_EQUIV_DIR)/exits.txt) \
	test -z "$$failed" || { echo "eco2-equiv: the revision's netlist is not proven equal to its RTL"; exit 1; }
	@touch $@

# ------------------------------------------------------------------
# Controls
# ------------------------------------------------------------------
# On the whole block the tied copy below ends with no answer, so the
# controls cut the top at its registers. The kept registers hold the
# change: the arbiters with their holding registers, the ingress channel
# with the bank queues, their pointers and counts, the wheel's check
# registers, the engines' request and walk-slot stages and the engine
# gate enables. Every other register is an input common to both
# designs.
ECO2_CONTROL_KEEP := 'g_bank[*].u_arbiter.*' 'u_ingress.*' 'u_wheel.check*' \
                     'g_bank[*].u_engine.d_*' 'g_bank[*].u_engine.c_*' 'g_bank[*].u_engine.slot_*' \
                     'u_clock_control.gate_enable'

# Bit 6 of bank 0's held connection (held[9], conn[6]) is tied low on
# the first gate that also reads an entry of bank 0's ACK queue. Bit 5
# was not used, since its first such gate takes the bit on two inputs
# and a tie of one of them changes nothing.
ECO2_CONTROL_TIE  := 'g_bank[0].u_arbiter.held[9]:u_ingress.ack_queue[0][=0'
ECO2_CONTROL_JOB   = $(ECO2_EQUIV) --rtl $(call eco2_design_files) --keep $(ECO2_CONTROL_KEEP)

# The revision's netlist must pass the cut, and the metal netlist and the
# tied copy must each end with a difference (exit 1). No answer (exit 2)
# fails the target like any other code.
$(ECO2_CONTROL_DIR)/passed: $(ECO2_EQUIV_NETLIST) $(ECO2_CONTROL_BASE) $(ECO2_DESIGN) tools/equiv.py
	@rm -f $@ $(ECO2_CONTROL_DIR)/exits.txt
	@mkdir -p $(ECO2_CONTROL_DIR)
	@failed=""; \
	$(call eco2_timed_job,revision,0,$(ECO2_CONTROL_JOB) --netlist $(ECO2_EQUIV_NETLIST) \
	    --work $(ECO2_CONTROL_DIR)/revision,$(ECO2_CONTROL_DIR)/exits.txt) \
	$(call eco2_timed_job,metal,1,$(ECO2_CONTROL_JOB) --netlist $(ECO2_CONTROL_BASE) \
	    --work $(ECO2_CONTROL_DIR)/metal,$(ECO2_CONTROL_DIR)/exits.txt) \
	$(call eco2_timed_job,tied,1,$(ECO2_CONTROL_JOB) --netlist $(ECO2_EQUIV_NETLIST) --tie $(ECO2_CONTROL_TIE) \
	    --work $(ECO2_CONTROL_DIR)/tied,$(ECO2_CONTROL_DIR)/exits.txt) \
	test -z "$$failed" || { echo "eco2-equiv-control: unexpected exit code:$$failed"; exit 1; }
	@touch $@

eco2-equiv: $(ECO2_EQUIV_DIR)/passed

eco2-equiv-control: $(ECO2_CONTROL_DIR)/passed

eco2: eco2-equiv-control

.PHONY: eco2-equiv eco2-equiv-control
