# ------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, equivalence and simulation
# ------------------------------------------------------------------
# Included by the top Makefile, which sets TOP, BUILD, RTL_FILES,
# BENCH_FILES, BENCH_TOP, FUNC_SDC, SYNTH_NETLIST, PLACED_NETLIST and
# content_stamp.

SYNTHESIS     := gatesyn
EQUIVALENCE   := eqcheck
SIMULATOR     := poppy
PNR           := laypnr

SYNTH_THREADS := 8

# Fewest register bits on one enable that get a clock gate, and the most
# behind one gate (left to synthesis unless set)
SYNTH_GATING_MIN_BITS ?= 16
SYNTH_GATING_MAX_BITS ?=
EQUIV_THREADS := 4
SIM_THREADS   := 4
EQUIV_BUDGET  := 600

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null; $(EQUIVALENCE) --version 2>/dev/null)

# ------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_CELLS    := fakeram_256x128 fakeram_256x64 fakeram7_2048x39

slow_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
            $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
            $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
            $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
            $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz

SLOW_LIBS := $(foreach vt,R L SL,$(call slow_libs,$(vt))) \
             $(foreach sram,$(SRAM_CELLS),$(ASAP7_LIB_DIR)/$(sram).lib)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
SYNTH_DIR     := $(patsubst %/,%,$(dir $(SYNTH_NETLIST)))
SYNTH_INPUTS  := $(RTL_FILES) $(FUNC_SDC) $(SDC_INCLUDES) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(TOOL_VERSIONS) threads=$(SYNTH_THREADS) gating=$(SYNTH_GATING_MIN_BITS)/$(SYNTH_GATING_MAX_BITS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(TOP) at the slow corner, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_GATING_MIN_BITS=$(SYNTH_GATING_MIN_BITS) SYNTH_GATING_MAX_BITS=$(SYNTH_GATING_MAX_BITS) \
	    $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-040\|FLOW-042' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/reports/vt_mix.txt

# ------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------
# Scan outputs are taken off both designs, and scan_en and scan_mode are
# held low, so the comparison is of functional mode.
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_INPUTS := $(PLACED_NETLIST) $(RTL_FILES) tools/equiv.py

$(EQUIV_DIR)/inputs.sha256: $(PLACED_NETLIST) FORCE
	$(call content_stamp,$@,$(EQUIV_INPUTS),$(TOOL_VERSIONS) threads=$(EQUIV_THREADS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	@rm -f $@
	python3 tools/equiv.py --top $(TOP) --netlist $(PLACED_NETLIST) --work $(EQUIV_DIR)/job \
	    --rtl $(RTL_FILES) --lib $(SLOW_LIBS) --hints $(SYNTH_DIR)/hints \
	    --clock clk pclk --remove-port scan_out --hold scan_en=0 scan_mode=0 \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)
	touch $@

# ------------------------------------------------------------------
# Simulation of the testbench on the RTL
# ------------------------------------------------------------------
SEED ?= 1
TEST ?= workload

# The RTL's clock gate is a kit cell, whose model is written from the kit
# into the build first.
SIM_CELL_MODELS = $(BUILD)/sim/models/asap7_cells.v

sim:
	@mkdir -p $(BUILD)/sim
	$(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); import cell_models; \
	    cell_models.models_for_sources(sys.argv[1:], '$(BUILD)/sim')" $(RTL_FILES)
	$(SIMULATOR) sim $(SIM_CELL_MODELS) $(BENCH_FILES) $(RTL_FILES) --top $(BENCH_TOP) --seed $(SEED) \
	    --threads $(SIM_THREADS) +test=$(TEST)

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------
# Commands that the scripts of the project checks call for simulation
# and for analysis in the router's shell.
CHECK_SIMULATE = $(PYTHON) tools/simulate.py
CHECK_ANALYZE  = $(PYTHON) tools/analyze.py

# ------------------------------------------------------------------
# Handshake crossing alone
# ------------------------------------------------------------------
# tests/cdc_handshake_tb.sv on the crossing module of the sources in
# force, with resets of either side at swept times. The run must print
# its PASS line, so a run that stops early fails.
CDC_HANDSHAKE_SOURCES = $(filter %/qr_sync.sv %/qr_cdc_handshake.sv,$(CHECK_RTL_FILES))
CDC_HANDSHAKE_LOG     = $(CHECKS_DIR)/cdc_handshake.log

test-cdc-handshake:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_SIMULATE) --top cdc_handshake_tb --threads $(SIM_THREADS) \
	    tests/cdc_handshake_tb.sv $(CDC_HANDSHAKE_SOURCES) > $(CDC_HANDSHAKE_LOG) 2>&1; \
	status=$$?; \
	grep -h '^CHECK\|^VIOLATION\|^CDC HANDSHAKE' $(CDC_HANDSHAKE_LOG); \
	test $$status -eq 0 && grep -q '^CDC HANDSHAKE PASS$$' $(CDC_HANDSHAKE_LOG) \
	    || { echo "test-cdc-handshake: FAIL, log in $(CDC_HANDSHAKE_LOG)"; exit 1; }

.PHONY: test-cdc-handshake

# ------------------------------------------------------------------
# Placed layout checks
# ------------------------------------------------------------------
# Runs scripts/check_placed.tcl in the router's shell on the placed DEF.
PLACE_CHECK = $(PNR) -exit -no_splash -threads 4

# ------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------
tools-present:
	@for command in $(SYNTHESIS) $(PNR) $(EQUIVALENCE) $(SIMULATOR) openroad signoff; do \
	    command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done

.PHONY: sim tools-present

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# Runs the scripts of flow/views.mk in the router's shell. Each corner's
# timing model is written by a process of its own.
VIEWS_THREADS := 4
VIEWS_RUN      = $(PNR) -exit -no_splash -threads $(VIEWS_THREADS)

# ------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------
# Commands that flow/eco.mk runs: synthesis of the patched copy with the
# base script, the router's shell on the routed base database, its own
# netlist edit (update_netlist keeps every cell that still serves and
# proves the nets that it reuses), and the equivalence job of the ECO
# netlist and of the base netlist.
ECO_THREADS     := 4
ECO_SYNTHESIZE   = $(SYNTHESIS) tools/synth.tcl
ECO_PNR          = $(PNR) -exit -no_splash -threads $(ECO_THREADS)
ECO_NETLIST_EDIT = update_netlist
ECO_EQUIV        = python3 tools/equiv.py --top $(TOP) --lib $(SLOW_LIBS) \
                   --clock clk pclk --remove-port scan_out --hold scan_en=0 scan_mode=0 \
                   --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# ------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------
# Commands that flow/metal.mk runs: synthesis of the metal revision's
# patched copy with the base script, the router's shell on the ECO
# revision's routed database, and the equivalence job of the metal
# netlist.
METAL_THREADS    := 4
METAL_SYNTHESIZE  = $(SYNTHESIS) tools/synth.tcl
METAL_PNR         = $(PNR) -exit -no_splash -threads $(METAL_THREADS)
METAL_ROUTE_PNR   = $(PNR) -exit -no_splash -threads 8
METAL_EQUIV       = $(ECO_EQUIV)

# ------------------------------------------------------------------
# Second functional ECO
# ------------------------------------------------------------------
# Commands that flow/eco2.mk runs: the first ECO's synthesis script,
# netlist edit and equivalence job, and the router's shell on the metal
# revision's routed database.
ECO2_THREADS     := 4
ECO2_SYNTHESIZE   = $(SYNTHESIS) tools/synth.tcl
ECO2_PNR          = $(PNR) -exit -no_splash -threads $(ECO2_THREADS)
ECO2_NETLIST_EDIT = update_netlist
ECO2_EQUIV        = $(ECO_EQUIV)
