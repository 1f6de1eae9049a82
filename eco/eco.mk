# ------------------------------------------------------------------
# eco.mk  Patched source copies of the later revisions
# ------------------------------------------------------------------
BUILD  ?= build
PYTHON ?= python3

# Patch sets by number. Each revision applies its set in this order to
# a fresh copy of rtl/, tb/ and design.json.
ECO_PATCH_NUMBERS     := 0001 0002
METAL_PATCH_NUMBERS   := 0001 0002 0003 0004
GRADE_PATCH_NUMBERS   := 0001 0002 0003 0004 0005
COMPACT_PATCH_NUMBERS := $(METAL_PATCH_NUMBERS)
LP_PATCH_NUMBERS      := $(METAL_PATCH_NUMBERS) 0006
ECO2_PATCH_NUMBERS    := $(METAL_PATCH_NUMBERS) 0007 0008

patch_files     = $(foreach number,$(1),$(wildcard eco/$(number)-*.patch))
missing_patches = $(strip $(foreach number,$(1),$(if $(wildcard eco/$(number)-*.patch),,$(number))))

ECO_PATCHES     := $(call patch_files,$(ECO_PATCH_NUMBERS))
METAL_PATCHES   := $(call patch_files,$(METAL_PATCH_NUMBERS))
GRADE_PATCHES   := $(call patch_files,$(GRADE_PATCH_NUMBERS))
COMPACT_PATCHES := $(call patch_files,$(COMPACT_PATCH_NUMBERS))
LP_PATCHES      := $(call patch_files,$(LP_PATCH_NUMBERS))
ECO2_PATCHES    := $(call patch_files,$(ECO2_PATCH_NUMBERS))

PATCH_COPY    := rtl tb design.json
PATCH_SOURCES := $(sort $(shell find rtl tb -type f)) design.json eco/eco.mk

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_DESIGN     := $(ECO_SRC)/design.json
METAL_DIR      := $(BUILD)/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_DESIGN   := $(METAL_SRC)/design.json
GRADE_DIR      := $(BUILD)/1ghz
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_DESIGN   := $(GRADE_SRC)/design.json
COMPACT_DIR    := $(BUILD)/compact
COMPACT_SRC    := $(COMPACT_DIR)/src
COMPACT_DESIGN := $(COMPACT_SRC)/design.json
LP_DIR         := $(BUILD)/lp
LP_SRC         := $(LP_DIR)/src
LP_DESIGN      := $(LP_SRC)/design.json
ECO2_DIR       := $(BUILD)/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_DESIGN    := $(ECO2_SRC)/design.json

# Source lists of the copies. No patch changes the lists of design.json.
ECO_RTL_FILES     = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES   = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
METAL_RTL_FILES   = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_BENCH_FILES = $(addprefix $(METAL_SRC)/,$(BENCH_FILES))

# ------------------------------------------------------------------
# Copy and patch
# ------------------------------------------------------------------
# $(call patched_copy,DIR,NUMBERS,PATCHES) makes DIR/src from the sources
# and the patches of the numbers given. A number without its patch stops
# the build. The folder is part of the stamp, since design.json in the
# copy names it. The old copy is removed first, and the new one is moved
# in place only once every patch has applied without fuzz, so a reject
# leaves no source for a later stage to pick up.
define patched_copy
$(1)/src.sha256: FORCE
	@test -z "$(call missing_patches,$(2))" \
	    || { echo "eco: no patch $(call missing_patches,$(2)) in eco/"; exit 1; }
	$$(call content_stamp,$$@,$(PATCH_SOURCES) $(3),$(PATCH_COPY) $(2) $(1))

$(1)/src/design.json: $(1)/src.sha256
	@rm -rf $(1)/src $(1)/src.new
	@mkdir -p $(1)/src.new
	cp -r $(PATCH_COPY) $(1)/src.new/
	@for patch_file in $(3); do \
	    echo "eco: applying $$$$patch_file to $(1)/src"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	        -d $(1)/src.new -i $(CURDIR)/$$$$patch_file \
	        || { echo "eco: $$$$patch_file does not apply"; rm -rf $(1)/src.new; exit 1; }; \
	done

	sed -i -e 's#"\(rtl\|tb\)/#"$(1)/src/\1/#g' $(1)/src.new/design.json
	@$(PYTHON) -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    outside = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(sys.argv[2])]; \
	    sys.exit("eco: sources outside the copy: " + " ".join(outside) if outside else None)' \
	    $(1)/src.new/design.json $(1)/src/ || { rm -rf $(1)/src.new; exit 1; }

	@mv $(1)/src.new $(1)/src
	@echo "eco: patched sources in $(1)/src"
endef

$(eval $(call patched_copy,$(ECO_DIR),$(ECO_PATCH_NUMBERS),$(ECO_PATCHES)))
$(eval $(call patched_copy,$(METAL_DIR),$(METAL_PATCH_NUMBERS),$(METAL_PATCHES)))
$(eval $(call patched_copy,$(GRADE_DIR),$(GRADE_PATCH_NUMBERS),$(GRADE_PATCHES)))
$(eval $(call patched_copy,$(COMPACT_DIR),$(COMPACT_PATCH_NUMBERS),$(COMPACT_PATCHES)))
$(eval $(call patched_copy,$(LP_DIR),$(LP_PATCH_NUMBERS),$(LP_PATCHES)))
$(eval $(call patched_copy,$(ECO2_DIR),$(ECO2_PATCH_NUMBERS),$(ECO2_PATCHES)))

eco-src: $(ECO_DESIGN)

metal-src: $(METAL_DESIGN)

grade-src: $(GRADE_DESIGN)

compact-src: $(COMPACT_DESIGN)

lp-src: $(LP_DESIGN)

eco2-src: $(ECO2_DESIGN)

# Each set is whole and still applies, in order, to a copy of the
# current sources
eco-check-patches:
	@test -z "$(call missing_patches,$(sort $(ECO_PATCH_NUMBERS) $(METAL_PATCH_NUMBERS) $(GRADE_PATCH_NUMBERS) $(LP_PATCH_NUMBERS) $(ECO2_PATCH_NUMBERS)))" \
	    || { echo "eco: no patch $(call missing_patches,$(sort $(ECO_PATCH_NUMBERS) $(METAL_PATCH_NUMBERS) $(GRADE_PATCH_NUMBERS) $(LP_PATCH_NUMBERS) $(ECO2_PATCH_NUMBERS))) in eco/"; exit 1; }
	@for set in "$(ECO_PATCHES)" "$(METAL_PATCHES)" "$(GRADE_PATCHES)" "$(LP_PATCHES)" "$(ECO2_PATCHES)"; do \
	    scratch=$$(mktemp -d); \
	    cp -r $(PATCH_COPY) $$scratch/; \
	    for patch_file in $$set; do \
	        patch -p1 --forward --batch --fuzz=0 --dry-run -d $$scratch -i $(CURDIR)/$$patch_file > /dev/null \
	            && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $$scratch \
	               -i $(CURDIR)/$$patch_file > /dev/null \
	            || { echo "eco: $$patch_file does not apply in its set"; rm -rf $$scratch; exit 1; }; \
	    done; \
	    rm -rf $$scratch; \
	    echo "eco: $$set apply"; \
	done

eco-clean:
	rm -rf $(ECO_SRC) $(ECO_SRC).new $(ECO_DIR)/src.sha256 $(ECO_DIR)/src.sha256.list

metal-clean:
	rm -rf $(METAL_SRC) $(METAL_SRC).new $(METAL_DIR)/src.sha256 $(METAL_DIR)/src.sha256.list

.PHONY: eco-src metal-src grade-src compact-src lp-src eco2-src eco-check-patches eco-clean metal-clean
