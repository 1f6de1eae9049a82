# ------------------------------------------------------------------
# model.mk  Protocol model checks and reference-model self-test
# ------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur

# Two message scopes stop at a depth in rules, the others run out.
MODEL_CHECKS  := messages-timers messages-held-rto messages-chains pipeline pipeline-eco \
                 pipeline-eco2
BOUND_messages-timers   := --bound 32
BOUND_messages-held-rto :=
BOUND_messages-chains   := --bound 34
BOUND_pipeline          :=
BOUND_pipeline-eco      :=
BOUND_pipeline-eco2     :=

# Removals of eco2 terms, each of which must break the check named
ECO2_TERMS               := PRESENT_COUNT NO_DECREMENT SECOND_LOADS LOAD_ONCE
BREAKS_PRESENT_COUNT     := invariant "count never exceeds the queue count" failed
BREAKS_NO_DECREMENT      := invariant "count never exceeds the queue count" failed
BREAKS_SECOND_LOADS      := held check granted with a non-zero count
BREAKS_LOAD_ONCE         := expiry where the metal revision yields to an ACK of its connection
ECO2_TERM_RUNS           := $(ECO2_TERMS:%=model-pipeline-eco2-no-%)

.PHONY: model model-reference $(MODEL_CHECKS:%=model-%) model-pipeline-eco2-terms $(ECO2_TERM_RUNS)

model: $(MODEL_CHECKS:%=model-%) model-pipeline-eco2-terms model-reference

model-reference:
	python3 $(MODEL_DIR)/quirpon_model.py --selftest

# ------------------------------------------------------------------
# Model sources
# ------------------------------------------------------------------

$(MODEL_BUILD)/rumur.version:
	@mkdir -p $(MODEL_BUILD)
	command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(RUMUR) --version > $@

$(MODEL_BUILD)/messages-timers.m: $(MODEL_DIR)/murphi/messages.m $(MODEL_BUILD)/rumur.version
	sed -e 's/^\(  SCOPE_TIMERS *: *\)[a-z]*;/\1true;/' \
	    -e 's/^\(  SCOPE_CHAINS *: *\)[a-z]*;/\1false;/' $< > $@

$(MODEL_BUILD)/messages-held-rto.m: $(MODEL_DIR)/murphi/messages.m $(MODEL_BUILD)/rumur.version
	sed -e 's/^\(  SCOPE_TIMERS *: *\)[a-z]*;/\1true;/' \
	    -e 's/^\(  SCOPE_CHAINS *: *\)[a-z]*;/\1false;/' \
	    -e 's/^\(  RTO_FROM_EVENTS *: *\)[a-z]*;/\1false;/' $< > $@

$(MODEL_BUILD)/messages-chains.m: $(MODEL_DIR)/murphi/messages.m $(MODEL_BUILD)/rumur.version
	sed -e 's/^\(  SCOPE_TIMERS *: *\)[a-z]*;/\1false;/' \
	    -e 's/^\(  SCOPE_CHAINS *: *\)[a-z]*;/\1true;/' $< > $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/murphi/pipeline.m $(MODEL_BUILD)/rumur.version
	cp $< $@

$(MODEL_BUILD)/pipeline-eco.m: $(MODEL_DIR)/murphi/pipeline.m $(MODEL_BUILD)/rumur.version
	sed -e 's/^\(  ECO_ORDER *: *\)[a-z]*;/\1true;/' $< > $@

$(MODEL_BUILD)/pipeline-eco2.m: $(MODEL_DIR)/murphi/pipeline.m $(MODEL_BUILD)/rumur.version
	sed -e 's/^\(  ECO2_ORDER *: *\)[a-z]*;/\1true;/' $< > $@
	grep -q '^  ECO2_ORDER *: *true;' $@

$(MODEL_BUILD)/pipeline-eco2-%.m: $(MODEL_DIR)/murphi/pipeline.m $(MODEL_BUILD)/rumur.version
	sed -e 's/^\(  ECO2_ORDER *: *\)[a-z]*;/\1true;/' \
	    -e 's/^\(  ECO2_$* *: *\)[a-z]*;/\1true;/' $< > $@
	grep -q '^  ECO2_$* *: *true;' $@

# ------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck $(BOUND_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that stops early or never prints its verdict fails the run.
$(MODEL_CHECKS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1

# A removal passes only if its verifier reports the expected error.
model-pipeline-eco2-terms: $(ECO2_TERM_RUNS)

$(ECO2_TERM_RUNS): model-pipeline-eco2-no-%: $(MODEL_BUILD)/pipeline-eco2-%.bin
	! ./$< > $(MODEL_BUILD)/pipeline-eco2-$*.log 2>&1
	grep -q '$(BREAKS_$*)' $(MODEL_BUILD)/pipeline-eco2-$*.log
	@echo 'ECO2_$*: $(BREAKS_$*), trace of' $$(grep -c '^Rule' $(MODEL_BUILD)/pipeline-eco2-$*.log) rules
