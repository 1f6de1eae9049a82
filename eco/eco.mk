# ------------------------------------------------------------------
# eco.mk  Patched source copy of the ECO revision
# ------------------------------------------------------------------
BUILD  ?= build
PYTHON ?= python3

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := rtl tb design.json
ECO_INPUTS  := $(sort $(shell find rtl tb -type f)) design.json $(ECO_PATCHES) eco/eco.mk

# Source lists of the copy. No patch changes the lists of design.json.
ECO_RTL_FILES   = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

# ------------------------------------------------------------------
# Copy and patch
# ------------------------------------------------------------------
$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),$(ECO_COPY))

# The old copy is removed first, and the new one is moved in place only
# once every patch has applied without fuzz, so a reject leaves no source
# for a later stage to pick up.
$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPY) $(ECO_SRC).new/
	@for patch_file in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch_file"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	        -d $(ECO_SRC).new -i $(CURDIR)/$$patch_file \
	        || { echo "eco: $$patch_file does not apply"; rm -rf $(ECO_SRC).new; exit 1; }; \
	done

# Source paths from the repository root into the copy
	sed -i -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC).new/design.json
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    outside = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(sys.argv[2])]; \
	    sys.exit("eco: sources outside the copy: " + " ".join(outside) if outside else None)' \
	    $(ECO_SRC).new/design.json $(ECO_SRC)/ || { rm -rf $(ECO_SRC).new; exit 1; }

	@mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco: patched sources in $(ECO_SRC)"

eco-src: $(ECO_DESIGN)

# Patches still apply to the current sources
eco-check-patches:
	@for patch_file in $(ECO_PATCHES); do \
	    patch -p1 --forward --batch --fuzz=0 --dry-run -i $$patch_file > /dev/null \
	        || { echo "eco: $$patch_file does not apply to this checkout"; exit 1; }; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches apply"

eco-clean:
	rm -rf $(ECO_DIR)/src $(ECO_DIR)/src.new $(ECO_DIR)/src.sha256 $(ECO_DIR)/src.sha256.list

.PHONY: eco-src eco-check-patches eco-clean
