# ===========================================================================
# eco.mk  Make rules of ECO 1 on release 1.0
# ===========================================================================

# Included by the top-level Makefile after flow/flow.mk. Release 1.0's RTL
# and scripts stay as they are; ECO 1 works on a patched copy of the sources
# and on a copy of release 1.0's final database, all under build/eco1.

ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES   = $(RTL_FILES) $(TB_FILES) $(wildcard tb/cdc/*.sv) model/reference.py $(MODEL_FILES) design.json

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# The copy's design.json names the copied RTL, bench and model, so that the
# ECO's sign-off configuration reads the patched design.
$(ECO1_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO1_SOURCES) $(ECO1_PATCHES)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.stamp
	@rm -rf $(ECO1_SRC) $(ECO1_SRC).part
	@mkdir -p $(ECO1_SRC).part
	@cp --parents $(filter-out design.json,$(ECO1_SOURCES)) $(ECO1_SRC).part/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC).part --no-backup-if-mismatch < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $(ECO1_SRC).part/design.json
	@mv $(ECO1_SRC).part $(ECO1_SRC)
	@echo "eco1: sources patched with $(notdir $(ECO1_PATCHES))"

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/design.json
