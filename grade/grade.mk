# ===========================================================================
# grade.mk  Make rules of the 1.2 GHz speed grade (release 2.0)
# ===========================================================================

# The grade is release 1.3's function (the release's RTL with the patches of
# ECOs 1, 2 and 4), synthesized and laid out afresh at core_clk 833 ps in
# the release's outline, with its own build folder. Its own patches come
# after ECO 4's, so that rtl/ and the ECO patches stay as released.

GRADE_DIR        := build/g1200
GRADE_SRC        := $(GRADE_DIR)/src
GRADE_PATCHES    := $(wildcard grade/rtl.patch) $(wildcard grade/bench.patch)
GRADE_PERIOD_PS  := 833
GRADE_PLUSARGS   := +period_ns=0.833 +trc_period_ns=1.25

# ===========================================================================
# Patched copy of the sources
# ===========================================================================

$(GRADE_DIR)/src.stamp: FORCE $(ECO4_SRC)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(GRADE_PERIOD_PS) $(GRADE_PLUSARGS)" $(ECO4_SRC)/design.json \
	    $(shell find $(ECO4_SRC) -type f -not -name design.json | sort) $(GRADE_PATCHES)

# ECO 4's copy, then the grade's patches; design.json takes the grade's
# clocks, and every bench run the grade's periods.
$(GRADE_SRC)/design.json: $(GRADE_DIR)/src.stamp
	@rm -rf $(GRADE_SRC) $(GRADE_SRC).part
	@mkdir -p $(GRADE_SRC).part
	@cd $(ECO4_SRC) && cp -r --parents $$(find . -type f -not -name design.json | sort) $(CURDIR)/$(GRADE_SRC).part/
	@for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s -d $(GRADE_SRC).part --no-backup-if-mismatch < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	  old, new, period, plusargs = sys.argv[1] + "/", sys.argv[2] + "/", float(sys.argv[3]) / 1000, sys.argv[4]; \
	  design = json.load(open(old + "design.json")); \
	  swap = lambda name: new + name[len(old):] if name.startswith(old) else name; \
	  design["files"] = [swap(name) for name in design["files"]]; \
	  design["bench"]["files"] = [swap(name) for name in design["bench"]["files"]]; \
	  design["model"] = swap(design["model"]); \
	  scale = {"core_clk": period, "cfg_clk": 2 * period}; \
	  [clock.update(period_ns=scale[clock["port"]], target_ns=scale[clock["port"]]) \
	   for clock in design["clocks"] if clock["port"] in scale]; \
	  design["bench"]["plusargs"] = [run + " " + plusargs for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	  $(ECO4_SRC) $(GRADE_SRC) $(GRADE_PERIOD_PS) "$(GRADE_PLUSARGS)" $(GRADE_SRC).part/design.json && test -f $(GRADE_SRC).part/design.json \
	  || { echo "grade: design.json not written"; exit 1; }
	@mv $(GRADE_SRC).part $(GRADE_SRC)
	@echo "grade: sources of ECO 4 patched with: $(or $(notdir $(GRADE_PATCHES)),nothing more)"

.PHONY: grade-src
grade-src: $(GRADE_SRC)/design.json

# ===========================================================================
# Layout
# ===========================================================================

# The release's stages, run by a recursive make in the grade's folder with
# the grade's netlist, skew schedule and settings, and the core period set
# for the SDCs. Spares go in between placement and the tree.
GRADE_PNR       := $(GRADE_DIR)/pnr
GRADE_SCHEDULE  := grade/skew_schedule.csv
GRADE_SETTINGS  := grade/settings.tcl
GRADE_CLUSTERS   = $(GRADE_PNR)/clusters.csv
GRADE_SPARES    := 46

GRADE_MAKE = env CORE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) PNR_SETTINGS=$(GRADE_SETTINGS) \
  $(MAKE) --no-print-directory -o $(GRADE_SYNTH_NETLIST) \
  PNR_DIR=$(GRADE_PNR) NETLIST=$(GRADE_SYNTH_NETLIST) SYNTH_NETLIST=$(GRADE_SYNTH_NETLIST) \
  SKEW_SCHEDULE=$(GRADE_SCHEDULE) PNR_SETTINGS=$(GRADE_SETTINGS) CTS_START_DB=$(GRADE_PNR)/2_spares.odb \
  HANDOFF_DIR=$(GRADE_DIR)/handoff VIEWS_WORK=$(GRADE_DIR)/views_work VIEWS_CHECK_DIR=$(GRADE_DIR)/checks/views \
  GRAY_DIR=$(GRADE_DIR)/checks/gray CHECKS_DIR=$(GRADE_DIR)/checks GATE_DIR=$(GRADE_DIR)/checks/gate \
  RTL_FILES="$(GRADE_RTL_FILES)"

# Spare grid over the placed design, whose pin channel fences it reads
$(GRADE_PNR)/grid.stamp: FORCE $(GRADE_PNR)/2_place.odb
	@$(STAMP) $@ $(GRADE_PNR)/2_place.def scripts/spare_grid.py flow/spares.tcl

$(GRADE_CLUSTERS): $(GRADE_PNR)/grid.stamp
	@$(PYTHON) scripts/spare_grid.py --def $(GRADE_PNR)/2_place.def $(addprefix --lef ,$(filter %/fakeram_256x64.lef \
	    %/fakeregfile_128x64.lef %/fakeregfile_64x64.lef,$(PLATFORM_LEFS))) --settings flow/spares.tcl \
	    --out $@.part --expect $(GRADE_SPARES) > $(GRADE_PNR)/grid.log || { cat $(GRADE_PNR)/grid.log; exit 1; }
	@mv $@.part $@

$(GRADE_PNR)/2_spares.stamp: FORCE $(GRADE_PNR)/2_place.odb $(GRADE_CLUSTERS)
	@$(STAMP) $@ $(GRADE_PNR)/2_place.odb $(GRADE_CLUSTERS) flow/spares_placed.tcl flow/spares.tcl $(FLOW_COMMON) \
	    flow/settings.tcl $(GRADE_SETTINGS)

$(GRADE_PNR)/2_spares.odb: $(GRADE_PNR)/2_spares.stamp
	@echo "layout stage 2_spares"
	@SPARE_CLUSTERS=$(GRADE_CLUSTERS) PNR_DIR=$(GRADE_PNR) $(LAYOUT_RUN) flow/spares_placed.tcl \
	    > $(GRADE_PNR)/2_spares.log 2>&1 || { tail -n 30 $(GRADE_PNR)/2_spares.log; exit 1; }
	@grep '^FLOW:' $(GRADE_PNR)/2_spares.log || true

.PHONY: grade-synth grade-equiv-synth grade-place grade-spares grade-cts grade-groute grade-route grade-layout \
        grade-equiv-place
grade-synth:       $(GRADE_SYNTH_NETLIST)
grade-equiv-synth: build/equiv/g1200_synth/pass
grade-place: grade-synth
	+@$(GRADE_MAKE) pnr-place
grade-equiv-place: grade-place
	+@$(GRADE_MAKE) build/equiv/g1200_place/pass
grade-spares: grade-place
	+@$(GRADE_MAKE) $(GRADE_PNR)/2_spares.odb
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
GRADE_GATES     = $(GRADE_PNR)/gates.csv
GRADE_CHECKS_DIR = $(GRADE_DIR)/checks

# The release's checks take the grade's folders, limits and schedule.
# SLVT is allowed on the critical cones under a budget of 10% of the
# instances, within the specification's 25%.
GRADE_VT_BUDGET  = 10
GRADE_CHECK_MAKE = $(GRADE_MAKE) -o $(GRADE_FINAL_ODB) SLEW_LIMITS=signoff/requester_1200.limits.toml \
                   VT_BUDGET=$(GRADE_VT_BUDGET)

$(GRADE_GATES): $(GRADE_SYNTH_NETLIST) scripts/eco2_gates.py scripts/netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/eco2_gates.py --synth $(GRADE_SYNTH_NETLIST) --out $@.part
	@mv $@.part $@

# Every macro clock pin through its own gate to its clock's test mux, and
# the same check failing with one pin wired past its gate
GRADE_CLOCK_DIR  = $(GRADE_CHECKS_DIR)/gated_clock
GRADE_BREAK_PIN  = u_tag_table_ram_0.u_macro/rclk
grade_clock_check = PNR_DIR=$(GRADE_PNR) REPORT_DB=$(GRADE_FINAL_ODB) ECO_GATES=$(GRADE_GATES) BREAK_PIN=$(1) \
                      $(LAYOUT_RUN) scripts/gated_clock_check.tcl > $(GRADE_CLOCK_DIR)/$(2).log 2>&1

.PHONY: grade-clock-check grade-clock-check-bad
grade-clock-check: $(GRADE_FINAL_ODB) $(GRADE_GATES) scripts/gated_clock_check.tcl flow/eco2_common.tcl flow/clock.tcl
	@mkdir -p $(GRADE_CLOCK_DIR)
	@$(call grade_clock_check,,check) || { tail -n 20 $(GRADE_CLOCK_DIR)/check.log; echo "grade-clock-check: FAIL"; exit 1; }
	@grep '^gated clock check: PASS' $(GRADE_CLOCK_DIR)/check.log

grade-clock-check-bad: grade-clock-check
	@if $(call grade_clock_check,$(GRADE_BREAK_PIN),bad); then \
	  tail -n 5 $(GRADE_CLOCK_DIR)/bad.log; echo "grade-clock-check-bad: FAIL, the check passed with $(GRADE_BREAK_PIN) off its gate"; \
	  exit 1; \
	fi
	@grep -F '$(GRADE_BREAK_PIN)' $(GRADE_CLOCK_DIR)/bad.log | grep -v 'for the failing run\| through ' | head -n 3 | grep . \
	  || { tail -n 20 $(GRADE_CLOCK_DIR)/bad.log; echo "grade-clock-check-bad: FAIL, the check ended without naming $(GRADE_BREAK_PIN)"; exit 1; }
	@echo "grade-clock-check-bad: PASS, the check failed with $(GRADE_BREAK_PIN) off its gate"

# The schedule's FF column against its derivation through the gates, and
# a copy with one FF offset 5 ps off, which must fail
GRADE_PATHS = $(GRADE_CHECKS_DIR)/clock_paths_slow.csv

$(GRADE_PATHS): $(GRADE_FINAL_ODB) $(GRADE_PNR)/final_slow.spef $(GRADE_SCHEDULE) scripts/clock_paths.tcl flow/clock.tcl
	@mkdir -p $(@D)
	@CORE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) REPORT_DB=$(GRADE_FINAL_ODB) REPORT_CORNER=slow \
	  REPORT_SPEF=$(GRADE_PNR)/final_slow.spef REPORT_OUT=$@.part PNR_DIR=$(GRADE_PNR) \
	  SKEW_SCHEDULE=$(GRADE_SCHEDULE) $(LAYOUT_RUN) scripts/clock_paths.tcl > $(GRADE_CHECKS_DIR)/clock_paths_slow.log 2>&1 \
	  || { tail -n 20 $(GRADE_CHECKS_DIR)/clock_paths_slow.log; exit 1; }
	@mv $@.part $@

.PHONY: grade-ff-offsets grade-ff-offsets-bad
grade-ff-offsets: $(GRADE_PATHS) scripts/derive_ff_offsets.py
	@$(PYTHON) scripts/derive_ff_offsets.py --paths $(GRADE_PATHS) --schedule $(GRADE_SCHEDULE)

grade-ff-offsets-bad: $(GRADE_PATHS) scripts/derive_ff_offsets.py
	@awk -F, 'BEGIN { OFS = "," } $$1 == "tag_table_write" { $$6 = $$6 + 5 } { print }' $(GRADE_SCHEDULE) \
	  > $(GRADE_CHECKS_DIR)/skew_schedule_bad.csv
	@if $(PYTHON) scripts/derive_ff_offsets.py --paths $(GRADE_PATHS) --schedule $(GRADE_CHECKS_DIR)/skew_schedule_bad.csv; then \
	  echo "grade-ff-offsets-bad: FAIL, a schedule 5 ps off its derivation passed"; exit 1; \
	fi
	@echo "grade-ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation"

# Reset runs of the grade's bench on the synchronizer jitter model, at the
# grade's periods
.PHONY: grade-cdc-jitter
grade-cdc-jitter: grade-src
	+@$(MAKE) --no-print-directory cdc-jitter CDC_DIR=$(GRADE_DIR)/tb_reset/cdc RTL_FILES="$(GRADE_RTL_FILES)" \
	  TB_FILES="$(sort $(wildcard $(GRADE_SRC)/tb/*.sv))" MODEL_FILES="$(sort $(wildcard $(GRADE_SRC)/model/*.sv))" \
	  CDC_PLUSARGS="$(GRADE_PLUSARGS)"

GRADE_CHECKS = layout-check scan-check xcheck xcheck-final cells-final pnr-check-clock pnr-check-hold pnr-check-vt \
               pnr-check-distances gray-check views-check pnr-check-slew grade-clock-check grade-clock-check-bad \
               grade-ff-offsets grade-ff-offsets-bad

.PHONY: grade-equiv grade-handoff grade-checks grade-build grade-signoff-run
grade-equiv: grade-layout
	+@$(GRADE_MAKE) build/equiv/g1200_final/pass

grade-handoff: grade-layout
	+@$(GRADE_MAKE) -o $(GRADE_FINAL_ODB) handoff

grade-checks: grade-layout $(GRADE_GATES)
	+@failed=0; \
	for target in $(GRADE_CHECKS); do \
	  echo "1.2 GHz grade check $$target"; \
	  case $$target in \
	    grade-*) $(MAKE) --no-print-directory $$target ;; \
	    *) $(GRADE_CHECK_MAKE) $$target ;; \
	  esac || { echo "make grade-checks: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory grade-cdc-jitter || { echo "make grade-checks: grade-cdc-jitter failed"; failed=1; }; \
	exit $$failed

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

# Worst setup slack into and out of each macro at SS, which the read
# groups' scheduled lead trades, for the run record
$(GRADE_CHECKS_DIR)/macro_setup_slow.csv: $(GRADE_FINAL_ODB) $(GRADE_PNR)/final_slow.spef scripts/macro_setup_report.tcl \
  $(FUNC_SDC)
	@mkdir -p $(@D)
	@CORE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) PNR_DIR=$(GRADE_PNR) REPORT_DB=$(GRADE_FINAL_ODB) REPORT_CORNER=slow \
	  REPORT_SPEF=$(GRADE_PNR)/final_slow.spef REPORT_SDC=$(FUNC_SDC) REPORT_OUT=$@.part \
	  $(LAYOUT_RUN) scripts/macro_setup_report.tcl > $(GRADE_CHECKS_DIR)/macro_setup_slow.log 2>&1 \
	  || { tail -n 20 $(GRADE_CHECKS_DIR)/macro_setup_slow.log; exit 1; }
	@mv $@.part $@

.PHONY: grade-macro-report
grade-macro-report: $(GRADE_CHECKS_DIR)/macro_setup_slow.csv
	@cat $<

# The committed picture of the grade's layout is remade by this rule from
# its final DEF.
runs/g1200_layout.png: $(GRADE_PNR)/final.def scripts/layout_picture.py
	@$(PYTHON_EXE) scripts/layout_picture.py $(GRADE_PNR)/final.def $@ $(addprefix --lef ,$(PLATFORM_LEFS)) --width 1200 \
	  > $(GRADE_DIR)/picture.log 2>&1 || { tail -n 5 $(GRADE_DIR)/picture.log; exit 1; }
