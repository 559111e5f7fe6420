# ===========================================================================
# eco4.mk  Make rules of ECO 4, the metal-only fix
# ===========================================================================

ECO4_DIR      := build/eco4
ECO4_SRC      := $(ECO4_DIR)/src
ECO4_PATCHES  := eco/eco4/rtl.patch $(wildcard eco/eco4/model.patch) $(wildcard eco/eco4/bench.patch)
ECO4_SOURCES   = $(ECO1_SOURCES)

# ===========================================================================
# Patched copy of the sources
# ===========================================================================

# ECO 1's and ECO 2's patches go in first, as for ECO 2's copy.
$(ECO4_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO4_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO4_PATCHES)

$(ECO4_SRC)/design.json: $(ECO4_DIR)/src.stamp
	@rm -rf $(ECO4_SRC) $(ECO4_SRC).part
	@mkdir -p $(ECO4_SRC).part
	@cp --parents $(ECO4_SOURCES) $(ECO4_SRC).part/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO4_PATCHES); do \
	  patch -p1 -s -d $(ECO4_SRC).part --no-backup-if-mismatch < $$patch || { echo "eco4: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[2])); \
	  prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO4_SRC) $(ECO4_SRC).part/design.json
	@mv $(ECO4_SRC).part $(ECO4_SRC)
	@echo "eco4: sources patched with the patches of ECOs 1 and 2 and $(notdir $(ECO4_PATCHES))"

.PHONY: eco4-src eco4-synth eco4-equiv-synth
eco4-src:         $(ECO4_SRC)/design.json
eco4-synth:       $(ECO4_SYNTH_NETLIST)
eco4-equiv-synth: build/equiv/eco4_synth/pass
