# ===========================================================================
# Makefile  Requester build from RTL to sign-off and hand-off views
# ===========================================================================

SHELL  := /bin/bash
PYTHON ?= python3
STAMP   = $(PYTHON) scripts/stamp.py

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
TB_FILES    := $(sort $(wildcard tb/*.sv))
MODEL_FILES := $(sort $(wildcard model/*.sv))

SIGNOFF_CONFIG := signoff/requester.toml

.DELETE_ON_ERROR:
.PHONY: FORCE all synth cells equiv equiv-place equiv-final ci-flow signoff signoff-run scan-check xcheck xcheck-final cells-final views model

all: synth

FORCE:

include tools/tools.mk
-include flow/flow.mk
-include formal/model.mk
-include grade/grade.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_NETLIST) build/synth/cells.txt

build/synth/cells.txt: $(SYNTH_NETLIST) scripts/cell_count.py
	@$(PYTHON) scripts/cell_count.py $(SYNTH_NETLIST) $(addprefix --lib ,$(call slow_libs,$(SYNTH_FLAVOURS))) > $@.part \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# Count by unit, from a second synthesis that keeps the modules apart
cells: build/synth/cells_by_unit.txt

build/synth/cells_by_unit.txt: $(SYNTH_NETLIST) $(SYNTH_UNITS) scripts/cell_count.py
	@$(PYTHON) scripts/cell_count.py $(SYNTH_NETLIST) --units $(SYNTH_UNITS) \
	    $(addprefix --lib ,$(call slow_libs,$(SYNTH_FLAVOURS))) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

equiv: build/equiv/synth/pass

equiv-place: build/equiv/place/pass

equiv-final: build/equiv/final/pass

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stage rules from the synthesized netlist onwards come from flow/flow.mk;
# the first stage's stamp needs a netlist that is up to date.
$(PNR_DIR)/1_floorplan.stamp: $(SYNTH_NETLIST)

# The placed design must have every supply pin connected, legal macros and
# cells, and constraints whose every query matches; an endpoint that no mode
# constrains fails too.
GATE_DIR := build/checks/gate

ifeq ($(strip $(PLACED_DEF)),)
ci-flow:
	$(call missing,PLACED_DEF from flow/flow.mk)
else
ci-flow: $(PLACED_DEF) $(PLACED_NETLIST) scripts/placed_gate.tcl
	@mkdir -p $(GATE_DIR)
	@failed=0; \
	for mode in func shift; do \
	  GATE_DEF=$(PLACED_DEF) GATE_SDC=constraints/$$mode.sdc GATE_MODE=$$mode GATE_OUT=$(GATE_DIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) scripts/placed_gate.tcl > $(GATE_DIR)/$$mode.log 2>&1 \
	    || { grep '^GATE' $(GATE_DIR)/$$mode.log || tail -n 20 $(GATE_DIR)/$$mode.log; failed=1; continue; }; \
	  grep '^GATE' $(GATE_DIR)/$$mode.log; \
	done; \
	[ $$failed = 0 ] || exit 1; \
	sort $(GATE_DIR)/func.endpoints > $(GATE_DIR)/func.sorted; \
	sort $(GATE_DIR)/shift.endpoints > $(GATE_DIR)/shift.sorted; \
	comm -12 $(GATE_DIR)/func.sorted $(GATE_DIR)/shift.sorted > $(GATE_DIR)/unconstrained.txt; \
	if [ -s $(GATE_DIR)/unconstrained.txt ]; then \
	  echo "placed design: $$(wc -l < $(GATE_DIR)/unconstrained.txt) endpoints are unconstrained in every mode:"; \
	  head -n 10 $(GATE_DIR)/unconstrained.txt; exit 1; \
	fi; \
	echo "placed design: PASS"
endif

# A target whose rules have not landed fails instead of passing empty.
missing = @echo "make $@: $(1) is not defined yet"; exit 1

ifeq ($(strip $(VIEW_FILES)),)
views:
	$(call missing,VIEW_FILES from flow/flow.mk)
else
views: $(VIEW_FILES)
endif

ifeq ($(wildcard formal/model.mk),)
model:
	$(call missing,formal/model.mk)
endif

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The grade runs the same checks with its own netlists and folders.
CHECKS_DIR ?= build/checks

scan-check: $(FINAL_NETLIST) $(SIM_CELLS)
	@$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --cells $(SIM_CELLS) \
	    --models "$(MODEL_FILES)" --simulator $(SIM_RUN) --chains 16 --work $(CHECKS_DIR)/scan

xcheck: $(SYNTH_NETLIST) $(SIM_CELLS)
	@$(PYTHON) scripts/xcheck.py --rtl "$(RTL_FILES)" --netlist $(SYNTH_NETLIST) --cells $(SIM_CELLS) \
	    --models "$(MODEL_FILES)" --simulator $(SIM_RUN) --work $(CHECKS_DIR)/xcheck

xcheck-final: $(FINAL_NETLIST) $(SIM_CELLS)
	@$(PYTHON) scripts/xcheck.py --netlist $(FINAL_NETLIST) --cells $(SIM_CELLS) \
	    --models "$(MODEL_FILES)" --simulator $(SIM_RUN) --work $(CHECKS_DIR)/xcheck_final

# Vt mix of the final layout: SLVT at most 25% of instances
cells-final: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/cell_count.py $(FINAL_NETLIST) > $(CHECKS_DIR)/cells_final.txt || { cat $(CHECKS_DIR)/cells_final.txt; exit 1; }
	@cat $(CHECKS_DIR)/cells_final.txt

# ---------------------------------------------------------------------------
# Reset runs with synchronizer jitter
# ---------------------------------------------------------------------------

# The reset runs again with tb/cdc/sync_bit.sv in place of the RTL
# synchronizer, so that a change near a destination edge may resolve one
# cycle late. A run passes on BENCH PASS, and fails as well when no
# synchronizer delayed a change, since the model would then prove nothing.
# resets_domains goes on with fifo_reset_skew, so the latter is not listed.
.PHONY: cdc-jitter

CDC_TESTS   ?= resets_core resets_domains
CDC_SEEDS   ?= 31 32 33 34
CDC_PERCENT ?= 50
CDC_PLUSARGS ?=
CDC_DIR     := build/tb_reset/cdc
CDC_CELLS   := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 \
                 OA_RVT_TT_201020,$(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
CDC_FILES   := $(MODEL_FILES) $(filter-out %rtl/sync_bit.sv,$(RTL_FILES)) tb/cdc/sync_bit.sv $(CDC_CELLS) \
               $(filter %_pkg.sv,$(TB_FILES)) $(filter-out %_pkg.sv,$(TB_FILES))

cdc-jitter:
	@mkdir -p $(CDC_DIR)
	@failed=0; \
	for test in $(CDC_TESTS); do \
	  for seed in $(CDC_SEEDS); do \
	    log=$(CDC_DIR)/$$test.$$seed.log; \
	    $(SIM_RUN) requester_tb $(CDC_FILES) +test=$$test +seed=$$seed +jitter_percent=$(CDC_PERCENT) $(CDC_PLUSARGS) > $$log 2>&1; \
	    status=$$?; \
	    delayed=$$(awk '/^SYNC JITTER / { sum += $$(NF - 1) } END { print sum + 0 }' $$log); \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && [ $$delayed -gt 0 ]; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; failed=1; grep -m 5 'BENCH FAIL\|rror' $$log; \
	    fi; \
	    echo "cdc-jitter: $$test seed $$seed: $$verdict, $$delayed synchronizer changes delayed"; \
	  done; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every stage to GDS and the views, the 1.2 GHz grade included, then the
# sign-off command on both configurations and the project's own checks on
# both layouts. Each part runs even if one before it failed, and the target
# fails if any did.
SIGNOFF_BUILD  ?= $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)
GRADE_TARGETS_BUILD   = grade-build
GRADE_TARGETS_SIGNOFF = grade-signoff-run
GRADE_TARGETS_CHECKS  = grade-checks

signoff:
	@mkdir -p build/checks
	@failed=0; \
	for target in synth equiv $(SIGNOFF_BUILD) equiv-place equiv-final handoff $(GRADE_TARGETS_BUILD); do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; failed=1; }; \
	done; \
	for target in signoff-run $(GRADE_TARGETS_SIGNOFF); do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; failed=1; }; \
	done; \
	for target in scan-check xcheck xcheck-final cells-final $(SIGNOFF_CHECKS) cdc-jitter $(GRADE_TARGETS_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
