# ===========================================================================
# grade.mk  Make rules of the 1.2 GHz speed grade (release 2.0)
# ===========================================================================

# The grade is the release's function synthesized and laid out afresh at
# core_clk 833 ps in the release's outline, with its own build folder. Its
# patches apply to a copy of the sources, so that rtl/ and tb/ stay as the
# release has them.

GRADE_DIR        := build/g1200
GRADE_SRC        := $(GRADE_DIR)/src
GRADE_PATCHES    := $(wildcard grade/rtl.patch) $(wildcard grade/bench.patch)
GRADE_PERIOD_PS  := 833
GRADE_PLUSARGS   := +period_ns=0.833 +trc_period_ns=1.25
GRADE_SOURCES     = $(RTL_FILES) $(TB_FILES) $(wildcard tb/cdc/*.sv) model/reference.py $(MODEL_FILES)

# ===========================================================================
# Patched copy of the sources
# ===========================================================================

$(GRADE_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(GRADE_PERIOD_PS) $(GRADE_PLUSARGS)" design.json $(GRADE_SOURCES) $(GRADE_PATCHES)

# The release's sources, then the grade's patches; design.json takes the
# copy's paths and the grade's clocks, and every bench run the grade's
# periods.
$(GRADE_SRC)/design.json: $(GRADE_DIR)/src.stamp
	@rm -rf $(GRADE_SRC) $(GRADE_SRC).part
	@mkdir -p $(GRADE_SRC).part
	@cp --parents $(GRADE_SOURCES) $(GRADE_SRC).part/
	@for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s -d $(GRADE_SRC).part --no-backup-if-mismatch < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	  new, period, plusargs = sys.argv[1] + "/", float(sys.argv[2]) / 1000, sys.argv[3]; \
	  design = json.load(open("design.json")); \
	  swap = lambda name: new + name if name.split("/")[0] in ("rtl", "tb", "model") else name; \
	  design["files"] = [swap(name) for name in design["files"]]; \
	  design["bench"]["files"] = [swap(name) for name in design["bench"]["files"]]; \
	  design["model"] = swap(design["model"]); \
	  scale = {"core_clk": period, "cfg_clk": 2 * period}; \
	  [clock.update(period_ns=scale[clock["port"]], target_ns=scale[clock["port"]]) \
	   for clock in design["clocks"] if clock["port"] in scale]; \
	  design["bench"]["plusargs"] = [run + " " + plusargs for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  $(GRADE_SRC) $(GRADE_PERIOD_PS) "$(GRADE_PLUSARGS)" $(GRADE_SRC).part/design.json && test -f $(GRADE_SRC).part/design.json \
	  || { echo "grade: design.json not written"; exit 1; }
	@mv $(GRADE_SRC).part $(GRADE_SRC)
	@echo "grade: sources patched with: $(or $(notdir $(GRADE_PATCHES)),nothing)"

.PHONY: grade-src
grade-src: $(GRADE_SRC)/design.json

# ===========================================================================
# Layout
# ===========================================================================

# The release's stages, run by a recursive make in the grade's folder with
# the grade's netlist and skew schedule, and the core period set for the
# SDCs.
GRADE_PNR       := $(GRADE_DIR)/pnr
GRADE_SCHEDULE  := grade/skew_schedule.csv

GRADE_MAKE = env CORE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
  $(MAKE) --no-print-directory -o $(GRADE_SYNTH_NETLIST) \
  PNR_DIR=$(GRADE_PNR) NETLIST=$(GRADE_SYNTH_NETLIST) SYNTH_NETLIST=$(GRADE_SYNTH_NETLIST) \
  SKEW_SCHEDULE=$(GRADE_SCHEDULE) \
  HANDOFF_DIR=$(GRADE_DIR)/handoff VIEWS_WORK=$(GRADE_DIR)/views_work VIEWS_CHECK_DIR=$(GRADE_DIR)/checks/views \
  GRAY_DIR=$(GRADE_DIR)/checks/gray CHECKS_DIR=$(GRADE_DIR)/checks GATE_DIR=$(GRADE_DIR)/checks/gate \
  RTL_FILES="$(GRADE_RTL_FILES)"

.PHONY: grade-synth grade-equiv-synth grade-place grade-spares grade-cts grade-groute grade-route grade-layout \
        grade-equiv-place
grade-synth:       $(GRADE_SYNTH_NETLIST)
grade-equiv-synth: build/equiv/g1200_synth/pass
grade-place: grade-synth
	+@$(GRADE_MAKE) pnr-place
grade-equiv-place: grade-place
	+@$(GRADE_MAKE) build/equiv/g1200_place/pass
grade-spares: grade-place
	+@$(GRADE_MAKE) pnr-spares
grade-cts: grade-spares
	+@$(GRADE_MAKE) pnr-cts
grade-groute: grade-cts
	+@$(GRADE_MAKE) pnr-groute
grade-route: grade-groute
	+@$(GRADE_MAKE) pnr-route
grade-layout: grade-route
	+@$(GRADE_MAKE) pnr-finish $(GRADE_PNR)/final.gds

# ===========================================================================
# Equivalence, views and own checks
# ===========================================================================

GRADE_FINAL_ODB = $(GRADE_PNR)/7_final.odb

# The release's checks take the grade's folders, limits and schedule.
# SLVT is allowed on the critical cones under a budget of 10% of the
# instances, within the specification's 25%.
GRADE_VT_BUDGET  = 10
GRADE_CHECK_MAKE = $(GRADE_MAKE) -o $(GRADE_FINAL_ODB) SLEW_LIMITS=signoff/requester_1200.limits.toml \
                   VT_BUDGET=$(GRADE_VT_BUDGET)

# Reset runs of the grade's bench on the synchronizer jitter model, at the
# grade's periods
.PHONY: grade-cdc-jitter
grade-cdc-jitter: grade-src
	+@$(MAKE) --no-print-directory cdc-jitter CDC_DIR=$(GRADE_DIR)/tb_reset/cdc RTL_FILES="$(GRADE_RTL_FILES)" \
	  TB_FILES="$(sort $(wildcard $(GRADE_SRC)/tb/*.sv))" MODEL_FILES="$(sort $(wildcard $(GRADE_SRC)/model/*.sv))" \
	  CDC_PLUSARGS="$(GRADE_PLUSARGS)"

GRADE_CHECKS = scan-check xcheck xcheck-final cells-final $(SIGNOFF_CHECKS)

.PHONY: grade-equiv grade-handoff grade-checks grade-build grade-signoff-run
grade-equiv: grade-layout
	+@$(GRADE_MAKE) build/equiv/g1200_final/pass

grade-handoff: grade-layout
	+@$(GRADE_MAKE) -o $(GRADE_FINAL_ODB) handoff

grade-checks: grade-layout
	+@failed=0; \
	for target in $(GRADE_CHECKS); do \
	  echo "1.2 GHz grade check $$target"; \
	  $(GRADE_CHECK_MAKE) $$target || { echo "make grade-checks: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-cdc-jitter || { echo "make grade-checks: grade-cdc-jitter failed"; failed=1; }; \
	exit $$failed

# One own check on the grade's layout, such as make grade-check-gray-check
grade-check-%: grade-layout
	+@$(GRADE_CHECK_MAKE) $*

grade-build: grade-src grade-synth grade-equiv-synth grade-layout grade-equiv-place grade-equiv grade-handoff

grade-signoff-run:
	signoff run signoff/requester_1200.toml $(SIGNOFF_FLAGS)

# CI: the grade through global placement, with the gate on the placed design
# and the floorplan and scan targets
.PHONY: grade-ci-flow grade-layout-check
grade-ci-flow: grade-synth
	+@$(GRADE_MAKE) ci-flow
grade-layout-check: grade-place
	+@$(GRADE_MAKE) layout-check

# Worst setup slack into and out of each macro at SS, for the run record
.PHONY: grade-macro-report
grade-macro-report: grade-layout
	+@$(GRADE_MAKE) -o $(GRADE_FINAL_ODB) macro-report

# The committed picture of the grade's layout is remade by this rule from
# its final DEF.
runs/g1200_layout.png: $(GRADE_PNR)/final.def scripts/layout_picture.py
	@$(PYTHON_EXE) scripts/layout_picture.py $(GRADE_PNR)/final.def $@ $(addprefix --lef ,$(PLATFORM_LEFS)) --width 1200 \
	  > $(GRADE_DIR)/picture.log 2>&1 || { tail -n 5 $(GRADE_DIR)/picture.log; exit 1; }
