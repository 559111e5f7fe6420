# ===========================================================================
# eco.mk  Make rules of ECOs 1, 2 and 3
# ===========================================================================

# Included by the top-level Makefile after flow/flow.mk. Release 1.0's RTL
# and scripts stay as they are. ECO 1 works on a patched copy of the sources
# and on a copy of release 1.0's final database, all under build/eco1,
# ECO 2 likewise on ECO 1's final database, under build/eco2, and ECO 3
# adds spare cells to ECO 2's final database, under build/eco3.

# ===========================================================================
# ECO 1 on release 1.0
# ===========================================================================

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

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The patch is found by simulation of the resynthesized netlist against
# release 1.0's final netlist, and applied by the router to a copy of its
# final database: logic, placement of the new cells, incremental route,
# then the release's repair rounds and its finish stage.
ECO1_PNR      := $(ECO1_DIR)/pnr
ECO1_FINAL_ODB = $(ECO1_PNR)/7_final.odb
ECO1_DEF       = $(ECO1_PNR)/final.def
ECO1_NETLIST   = $(ECO1_PNR)/final.v
ECO1_GDS       = $(ECO1_PNR)/final.gds
ECO1_SPEF      = $(ECO1_PNR)/final_slow.spef $(ECO1_PNR)/final_fast.spef
ECO1_LIBS      = $(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)
ECO1_RUN       = PNR_DIR=$(ECO1_PNR) ECO_START=$(FINAL_ODB) ECO_PATCH=$(ECO1_PNR)/patch.tcl $(LAYOUT_RUN)

ECO1_PATCH_INPUTS  = $(ECO1_SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DEF) $(SKEW_SCHEDULE) scripts/eco_patch.py \
                     scripts/netlist.py
ECO1_STAGE_COMMON  = flow/eco1_common.tcl flow/load.tcl flow/clock.tcl flow/netlist.tcl flow/settings.tcl
ECO1_ROUTE_INPUTS  = $(FINAL_ODB) $(ECO1_PNR)/patch.tcl flow/eco1_patch.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO1_STAGE_COMMON)
ECO1_REPAIR_INPUTS = $(ECO1_PNR)/5_route.odb flow/eco1_repair.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SKEW_SCHEDULE) \
                     $(ECO1_STAGE_COMMON)
ECO1_FINISH_INPUTS = $(ECO1_PNR)/6_eco.odb flow/finish.tcl $(ECO1_STAGE_COMMON)

# The release's stage rules name the same files when the ECO's checks run
# them on the ECO's folder, where the ECO's database is taken as it stands.
ifneq ($(PNR_DIR),$(ECO1_PNR))
$(ECO1_PNR)/patch.stamp: FORCE $(ECO1_SYNTH_NETLIST) $(FINAL_ODB)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO1_PATCH_INPUTS)
$(ECO1_PNR)/5_route.stamp: FORCE $(ECO1_PNR)/patch.tcl
	@$(STAMP) $@ $(ECO1_ROUTE_INPUTS)
$(ECO1_PNR)/6_eco.stamp: FORCE $(ECO1_PNR)/5_route.odb
	@$(STAMP) $@ --text "$(call stage_settings,eco)" $(ECO1_REPAIR_INPUTS)
$(ECO1_PNR)/7_final.stamp: FORCE $(ECO1_PNR)/6_eco.odb
	@$(STAMP) $@ --text "$(call stage_settings,finish)" $(ECO1_FINISH_INPUTS)

$(ECO1_PNR)/patch.tcl: $(ECO1_PNR)/patch.stamp
	@$(PYTHON) scripts/eco_patch.py --synth $(ECO1_SYNTH_NETLIST) --routed $(FINAL_NETLIST) --def $(FINAL_DEF) \
	    $(addprefix --lib ,$(ECO1_LIBS)) --skew-schedule $(SKEW_SCHEDULE) --inserted-port 'scan_out*' \
	    --tcl $@.part --report $(ECO1_PNR)/patch.txt
	@mv $@.part $@

define eco1_stage
	@echo "ECO 1 layout stage $(1)"
	@$(ECO1_RUN) $(2) > $(ECO1_PNR)/$(1).log 2>&1 || { tail -n 30 $(ECO1_PNR)/$(1).log; exit 1; }
	@grep '^FLOW:' $(ECO1_PNR)/$(1).log || true
endef

$(ECO1_PNR)/5_route.odb: $(ECO1_PNR)/5_route.stamp
	$(call eco1_stage,5_route,flow/eco1_patch.tcl)

$(ECO1_PNR)/6_eco.odb: $(ECO1_PNR)/6_eco.stamp
	$(call eco1_stage,6_eco,flow/eco1_repair.tcl)

$(ECO1_PNR)/7_final.odb: $(ECO1_PNR)/7_final.stamp
	$(call eco1_stage,7_final,flow/finish.tcl)

$(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_SPEF): $(ECO1_FINAL_ODB)
	@test -f $@

$(ECO1_GDS): $(ECO1_DEF) scripts/merge_gds.py
	@$(PYTHON_EXE) scripts/merge_gds.py $(ECO1_DEF) $@.part --top requester \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    $(addprefix --cells ,$(PLATFORM_GDS)) --allow-empty 'fake.*' > $(ECO1_PNR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_PNR)/gds.log; exit 1; }
	@mv $@.part $@
endif

.PHONY: eco1-patch eco1-route eco1-repair eco1-finish eco1-layout
eco1-patch:  $(ECO1_PNR)/patch.tcl
eco1-route:  $(ECO1_PNR)/5_route.odb
eco1-repair: $(ECO1_PNR)/6_eco.odb
eco1-finish: $(ECO1_FINAL_ODB)
eco1-layout: $(ECO1_FINAL_ODB) $(ECO1_GDS)

# ---------------------------------------------------------------------------
# Equivalence, views and own checks
# ---------------------------------------------------------------------------

.PHONY: eco1-synth eco1-equiv-synth eco1-equiv eco1-handoff eco1-checks eco1-signoff-run eco1-build
eco1-synth:       $(ECO1_SYNTH_NETLIST)
eco1-equiv-synth: build/equiv/eco1_synth/pass
eco1-equiv:       build/equiv/eco1_final/pass

# The release's rules run again on the ECO's layout, with its folders. The
# ECO's database, netlist and pin order are taken as they stand (-o), so that
# the release's stage rules never run on the ECO's folder.
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1_FINAL_ODB) -o $(ECO1_SYNTH_NETLIST) -o $(PIN_ORDER) \
  PNR_DIR=$(ECO1_PNR) HANDOFF_DIR=$(ECO1_DIR)/handoff VIEWS_WORK=$(ECO1_DIR)/views_work \
  VIEWS_CHECK_DIR=$(ECO1_DIR)/checks/views GRAY_DIR=$(ECO1_DIR)/checks/gray CHECKS_DIR=$(ECO1_DIR)/checks \
  PIN_ORDER=$(PIN_ORDER) SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) RTL_FILES="$(ECO1_RTL_FILES)"

ECO1_CHECKS = scan-check xcheck xcheck-final cells-final pnr-check-clock pnr-check-hold pnr-check-vt \
              pnr-check-distances gray-check views-check

eco1-handoff: $(ECO1_FINAL_ODB) $(ECO1_GDS) $(PIN_ORDER)
	+@$(ECO1_MAKE) handoff

# Each check runs even if one before it failed, and the target fails if any
# did. The recursive calls run under make -n as well, which then lists them.
eco1-checks: $(ECO1_FINAL_ODB) $(PIN_ORDER)
	+@failed=0; \
	for target in $(ECO1_CHECKS); do \
	  echo "ECO 1 check $$target"; \
	  $(ECO1_MAKE) $$target || { echo "make eco1-checks: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

eco1-build: eco1-src eco1-synth eco1-equiv-synth eco1-layout eco1-equiv eco1-handoff

eco1-signoff-run:
	signoff run signoff/requester_eco1.toml $(SIGNOFF_FLAGS)

# ===========================================================================
# ECO 2 on release 1.1
# ===========================================================================

ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := eco/eco2/rtl.patch
ECO2_SOURCES   = $(ECO1_SOURCES)

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# ECO 1's patches go in first. ECO 2's patch adds a file to design.json, so
# the copy's own design.json is patched and then given the copy's paths.
$(ECO2_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO2_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES)

$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.stamp
	@rm -rf $(ECO2_SRC) $(ECO2_SRC).part
	@mkdir -p $(ECO2_SRC).part
	@cp --parents $(ECO2_SOURCES) $(ECO2_SRC).part/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  patch -p1 -s -d $(ECO2_SRC).part --no-backup-if-mismatch < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[2])); \
	  prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO2_SRC) $(ECO2_SRC).part/design.json
	@mv $(ECO2_SRC).part $(ECO2_SRC)
	@echo "eco2: sources patched with $(notdir $(ECO1_PATCHES)) of ECO 1 and $(notdir $(ECO2_PATCHES))"

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/design.json

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The 20 SRAM clock gates of the resynthesized netlist are placed, wired and
# routed into a copy of ECO 1's final database, then the ECO's repair and
# its own finish stage run.
ECO2_PNR       := $(ECO2_DIR)/pnr
ECO2_START      = $(ECO1_FINAL_ODB)
ECO2_FINAL_ODB  = $(ECO2_PNR)/7_final.odb
ECO2_DEF        = $(ECO2_PNR)/final.def
ECO2_NETLIST    = $(ECO2_PNR)/final.v
ECO2_GDS        = $(ECO2_PNR)/final.gds
ECO2_SPEF       = $(ECO2_PNR)/final_slow.spef $(ECO2_PNR)/final_fast.spef
ECO2_GATES      = $(ECO2_PNR)/gates.csv
ECO2_SCHEDULE   = eco/eco2/skew_schedule.csv
ECO2_RUN        = PNR_DIR=$(ECO2_PNR) ECO_START=$(ECO2_START) ECO_GATES=$(ECO2_GATES) \
                  SKEW_SCHEDULE=$(ECO2_SCHEDULE) $(LAYOUT_RUN)

ECO2_GATE_INPUTS   = $(ECO2_SYNTH_NETLIST) scripts/eco2_gates.py scripts/netlist.py
ECO2_STAGE_COMMON  = flow/eco2_common.tcl flow/eco1_common.tcl flow/load.tcl flow/clock.tcl flow/netlist.tcl \
                     flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO2_SCHEDULE) $(ECO2_GATES)
ECO2_ROUTE_INPUTS  = $(ECO2_START) $(ECO1_PNR)/final_slow.spef flow/eco2_patch.tcl $(ECO2_STAGE_COMMON)
ECO2_REPAIR_INPUTS = $(ECO2_PNR)/5_route.odb flow/eco2_repair.tcl $(ECO2_STAGE_COMMON)
ECO2_FINISH_INPUTS = $(ECO2_PNR)/6_eco.odb flow/eco2_finish.tcl $(ECO2_STAGE_COMMON)

$(ECO2_PNR)/gates.stamp: FORCE $(ECO2_SYNTH_NETLIST)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO2_GATE_INPUTS)

$(ECO2_GATES): $(ECO2_PNR)/gates.stamp
	@$(PYTHON) scripts/eco2_gates.py --synth $(ECO2_SYNTH_NETLIST) --out $@

# The release's stage rules name the same files when ECO 2's checks run
# them on its folder, where its database is taken as it stands.
ifneq ($(PNR_DIR),$(ECO2_PNR))
$(ECO2_PNR)/5_route.stamp: FORCE $(ECO2_GATES) $(ECO2_START) $(ECO1_PNR)/final_slow.spef
	@$(STAMP) $@ $(ECO2_ROUTE_INPUTS)
$(ECO2_PNR)/6_eco.stamp: FORCE $(ECO2_PNR)/5_route.odb
	@$(STAMP) $@ --text "$(call stage_settings,eco)" $(ECO2_REPAIR_INPUTS)
$(ECO2_PNR)/7_final.stamp: FORCE $(ECO2_PNR)/6_eco.odb
	@$(STAMP) $@ --text "$(call stage_settings,finish)" $(ECO2_FINISH_INPUTS)

define eco2_stage
	@echo "ECO 2 layout stage $(1)"
	@$(ECO2_RUN) $(2) > $(ECO2_PNR)/$(1).log 2>&1 || { tail -n 30 $(ECO2_PNR)/$(1).log; exit 1; }
	@grep '^FLOW:' $(ECO2_PNR)/$(1).log || true
endef

$(ECO2_PNR)/5_route.odb: $(ECO2_PNR)/5_route.stamp
	$(call eco2_stage,5_route,flow/eco2_patch.tcl)

$(ECO2_PNR)/6_eco.odb: $(ECO2_PNR)/6_eco.stamp
	$(call eco2_stage,6_eco,flow/eco2_repair.tcl)

$(ECO2_PNR)/7_final.odb: $(ECO2_PNR)/7_final.stamp
	$(call eco2_stage,7_final,flow/eco2_finish.tcl)

$(ECO2_DEF) $(ECO2_NETLIST) $(ECO2_SPEF): $(ECO2_FINAL_ODB)
	@test -f $@

$(ECO2_GDS): $(ECO2_DEF) scripts/merge_gds.py
	@$(PYTHON_EXE) scripts/merge_gds.py $(ECO2_DEF) $@.part --top requester \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    $(addprefix --cells ,$(PLATFORM_GDS)) --allow-empty 'fake.*' > $(ECO2_PNR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR)/gds.log; exit 1; }
	@mv $@.part $@
endif

.PHONY: eco2-gates eco2-route eco2-repair eco2-finish eco2-layout
eco2-gates:  $(ECO2_GATES)
eco2-route:  $(ECO2_PNR)/5_route.odb
eco2-repair: $(ECO2_PNR)/6_eco.odb
eco2-finish: $(ECO2_FINAL_ODB)
eco2-layout: $(ECO2_FINAL_ODB) $(ECO2_GDS)

# ---------------------------------------------------------------------------
# Slew at the SRAM clock pins
# ---------------------------------------------------------------------------

# Slew at the output of every ICGx8DC gate and at every macro clock pin of
# the layout in PNR_DIR, in both modes at SS, TT and FF, one session each.
# The kit has one set of extraction rules, so the slow SPEF serves every
# corner. A layout without the 20 gates fails, so the check is ECO 2's.
SLEW_GATE    = ICGx8DC_ASAP7_75t_R
SLEW_DIR     = $(PNR_DIR)/checks/slew
SLEW_REPORTS = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(SLEW_DIR)/slew_$(mode)_$(corner).csv))
SLEW_LIMITS  = signoff/requester.limits.toml
slew_check   = $(PYTHON) scripts/check_slew.py $(SLEW_REPORTS) --limits $(1) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
                 --gates 20 --macro-pins 20 --summary $(2)

$(SLEW_DIR)/slew_%.csv: private PNR_THREADS := 4
$(SLEW_DIR)/slew_%.csv: $(FINAL_ODB) $(PNR_DIR)/final_slow.spef $(FUNC_SDC) $(SHIFT_SDC) scripts/slew_report.tcl \
  flow/load.tcl flow/clock.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(FINAL_ODB) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_SPEF=$(PNR_DIR)/final_slow.spef REPORT_GATE=$(SLEW_GATE) REPORT_OUT=$@.part \
	  $(LAYOUT_RUN) scripts/slew_report.tcl > $(SLEW_DIR)/slew_$*.log 2>&1 \
	  || { tail -n 20 $(SLEW_DIR)/slew_$*.log; exit 1; }
	@mv $@.part $@

.PHONY: pnr-check-slew pnr-check-slew-bad
pnr-check-slew: $(SLEW_REPORTS) scripts/check_slew.py
	@$(call slew_check,$(SLEW_LIMITS),$(SLEW_DIR)/summary.txt)

# The same reports against a copy of the limits that sets the clock slew
# at 5 ps, below every figure. It passes only if the check fails.
pnr-check-slew-bad: $(SLEW_REPORTS) scripts/check_slew.py
	@mkdir -p $(SLEW_DIR)/bad
	@sed '/^\[limits\]/a clock_slew_ps = 5' $(SLEW_LIMITS) > $(SLEW_DIR)/bad/limits.toml
	@if $(call slew_check,$(SLEW_DIR)/bad/limits.toml,$(SLEW_DIR)/bad/summary.txt) > $(SLEW_DIR)/bad/check.log; then \
	  cat $(SLEW_DIR)/bad/check.log; echo "pnr-check-slew-bad: FAIL, the check passed at 5 ps"; exit 1; \
	fi
	@grep -m 1 'slew .* over 5.0 ps' $(SLEW_DIR)/bad/check.log
	@echo "pnr-check-slew-bad: PASS, the check failed at 5 ps"

# ---------------------------------------------------------------------------
# Equivalence, views and own checks
# ---------------------------------------------------------------------------

.PHONY: eco2-synth eco2-equiv-synth eco2-equiv eco2-handoff eco2-checks eco2-signoff-run eco2-build
eco2-synth:       $(ECO2_SYNTH_NETLIST)
eco2-equiv-synth: build/equiv/eco2_synth/pass
eco2-equiv:       build/equiv/eco2_final/pass

# The release's rules run again on ECO 2's layout with its folders and its
# own skew schedule, as for ECO 1.
ECO2_MAKE = $(MAKE) --no-print-directory -o $(ECO2_FINAL_ODB) -o $(ECO2_SYNTH_NETLIST) -o $(PIN_ORDER) \
  PNR_DIR=$(ECO2_PNR) HANDOFF_DIR=$(ECO2_DIR)/handoff VIEWS_WORK=$(ECO2_DIR)/views_work \
  VIEWS_CHECK_DIR=$(ECO2_DIR)/checks/views GRAY_DIR=$(ECO2_DIR)/checks/gray CHECKS_DIR=$(ECO2_DIR)/checks \
  PIN_ORDER=$(PIN_ORDER) SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) RTL_FILES="$(ECO2_RTL_FILES)" \
  SKEW_SCHEDULE=$(ECO2_SCHEDULE)

ECO2_CHECKS = $(ECO1_CHECKS) pnr-check-slew eco2-clock-check eco2-clock-check-bad eco2-ff-offsets \
              eco2-ff-offsets-bad

# Every macro clock pin through its own gate to its clock's test mux.
# eco2-clock-check-bad wires one pin past its gate in the session and
# passes only if the check then fails on that pin.
ECO2_CLOCK_DIR = $(ECO2_DIR)/checks/gated_clock
ECO2_BREAK_PIN = u_tag_table_ram_0.u_macro/rclk
gated_clock_check = PNR_DIR=$(ECO2_PNR) REPORT_DB=$(ECO2_FINAL_ODB) ECO_GATES=$(ECO2_GATES) BREAK_PIN=$(1) \
                      $(LAYOUT_RUN) scripts/gated_clock_check.tcl > $(ECO2_CLOCK_DIR)/$(2).log 2>&1

.PHONY: eco2-clock-check eco2-clock-check-bad
eco2-clock-check: $(ECO2_FINAL_ODB) $(ECO2_GATES) scripts/gated_clock_check.tcl flow/eco2_common.tcl flow/clock.tcl
	@mkdir -p $(ECO2_CLOCK_DIR)
	@$(call gated_clock_check,,check) || { tail -n 20 $(ECO2_CLOCK_DIR)/check.log; echo "eco2-clock-check: FAIL"; exit 1; }
	@grep '^gated clock check: PASS' $(ECO2_CLOCK_DIR)/check.log

eco2-clock-check-bad: eco2-clock-check
	@if $(call gated_clock_check,$(ECO2_BREAK_PIN),bad); then \
	  tail -n 5 $(ECO2_CLOCK_DIR)/bad.log; echo "eco2-clock-check-bad: FAIL, the check passed with $(ECO2_BREAK_PIN) off its gate"; \
	  exit 1; \
	fi
	@grep -F '$(ECO2_BREAK_PIN)' $(ECO2_CLOCK_DIR)/bad.log | grep -v 'for the failing run\| through ' | head -n 3 | grep . \
	  || { tail -n 20 $(ECO2_CLOCK_DIR)/bad.log; echo "eco2-clock-check-bad: FAIL, the check ended without naming $(ECO2_BREAK_PIN)"; exit 1; }
	@echo "eco2-clock-check-bad: PASS, the check failed with $(ECO2_BREAK_PIN) off its gate"

# The schedule's FF column against its derivation from the SS cell, gate
# and wire delays of the gated paths. eco2-ff-offsets-bad gives it a copy of
# the schedule with one FF offset 5 ps off, which must fail.
ECO2_PATHS = $(ECO2_DIR)/checks/clock_paths_slow.csv

$(ECO2_PATHS): $(ECO2_FINAL_ODB) $(ECO2_PNR)/final_slow.spef $(ECO2_SCHEDULE) scripts/clock_paths.tcl flow/clock.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(ECO2_FINAL_ODB) REPORT_CORNER=slow REPORT_SPEF=$(ECO2_PNR)/final_slow.spef REPORT_OUT=$@.part \
	  SKEW_SCHEDULE=$(ECO2_SCHEDULE) $(LAYOUT_RUN) scripts/clock_paths.tcl > $(ECO2_DIR)/checks/clock_paths_slow.log 2>&1 \
	  || { tail -n 20 $(ECO2_DIR)/checks/clock_paths_slow.log; exit 1; }
	@mv $@.part $@

.PHONY: eco2-ff-offsets eco2-ff-offsets-bad
eco2-ff-offsets: $(ECO2_PATHS) scripts/derive_ff_offsets.py
	@$(PYTHON) scripts/derive_ff_offsets.py --paths $(ECO2_PATHS) --schedule $(ECO2_SCHEDULE)

eco2-ff-offsets-bad: $(ECO2_PATHS) scripts/derive_ff_offsets.py
	@awk -F, 'BEGIN { OFS = "," } $$1 == "tag_table_write" { $$6 = $$6 + 5 } { print }' $(ECO2_SCHEDULE) \
	  > $(ECO2_DIR)/checks/skew_schedule_bad.csv
	@if $(PYTHON) scripts/derive_ff_offsets.py --paths $(ECO2_PATHS) --schedule $(ECO2_DIR)/checks/skew_schedule_bad.csv; then \
	  echo "eco2-ff-offsets-bad: FAIL, a schedule 5 ps off its derivation passed"; exit 1; \
	fi
	@echo "eco2-ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation"

# Each gate's enable slack and clock offsets at SS and FF, for the run
# record; one router session for each corner.
$(ECO2_DIR)/checks/enable_%.csv: $(ECO2_FINAL_ODB) $(ECO2_PNR)/final_%.spef $(ECO2_GATES) scripts/gate_enable_report.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(ECO2_FINAL_ODB) REPORT_CORNER=$* REPORT_SPEF=$(ECO2_PNR)/final_$*.spef REPORT_OUT=$@.part \
	  ECO_GATES=$(ECO2_GATES) $(LAYOUT_RUN) scripts/gate_enable_report.tcl > $(ECO2_DIR)/checks/enable_$*.log 2>&1 \
	  || { tail -n 20 $(ECO2_DIR)/checks/enable_$*.log; exit 1; }
	@mv $@.part $@

.PHONY: eco2-enable-report
eco2-enable-report: $(ECO2_DIR)/checks/enable_slow.csv $(ECO2_DIR)/checks/enable_fast.csv
	@cat $^

# Worst hold slack at each macro's data pins at FF, before (e1) and after
# (e2) the gates, for the run record
build/eco1/checks/macro_hold_fast.csv: $(ECO1_FINAL_ODB)
build/eco2/checks/macro_hold_fast.csv: $(ECO2_FINAL_ODB)
build/eco1/checks/macro_hold_fast.csv build/eco2/checks/macro_hold_fast.csv: scripts/macro_hold_report.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@REPORT_DB=$(dir $(@D))pnr/7_final.odb REPORT_CORNER=fast REPORT_SPEF=$(dir $(@D))pnr/final_fast.spef \
	  REPORT_SDC=$(FUNC_SDC) REPORT_OUT=$@.part $(LAYOUT_RUN) scripts/macro_hold_report.tcl > $(@D)/macro_hold_fast.log 2>&1 \
	  || { tail -n 20 $(@D)/macro_hold_fast.log; exit 1; }
	@mv $@.part $@

.PHONY: eco2-macro-hold-report
eco2-macro-hold-report: build/eco1/checks/macro_hold_fast.csv build/eco2/checks/macro_hold_fast.csv
	@cat $^

# The committed picture of ECO 2's gates in pin channel 2, between tag
# table RAMs 0 and 1, is remade by this rule from its final DEF.
runs/eco2_channel.png: $(ECO2_DEF) scripts/layout_picture.py
	@$(PYTHON_EXE) scripts/layout_picture.py $(ECO2_DEF) $@ $(addprefix --lef ,$(PLATFORM_LEFS)) --width 900 \
	  --window 124 40 172 77.7 > $(ECO2_DIR)/picture.log 2>&1 || { tail -n 5 $(ECO2_DIR)/picture.log; exit 1; }

eco2-handoff: $(ECO2_FINAL_ODB) $(ECO2_GDS) $(PIN_ORDER)
	+@$(ECO2_MAKE) handoff

eco2-checks: $(ECO2_FINAL_ODB) $(PIN_ORDER)
	+@failed=0; \
	for target in $(ECO2_CHECKS); do \
	  echo "ECO 2 check $$target"; \
	  $(ECO2_MAKE) $$target || { echo "make eco2-checks: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

eco2-build: eco2-src eco2-synth eco2-equiv-synth eco2-layout eco2-equiv eco2-handoff

eco2-signoff-run:
	signoff run signoff/requester_eco2.toml $(SIGNOFF_FLAGS)

# ===========================================================================
# ECO 3 on release 1.2
# ===========================================================================

# Release 1.2's design and netlist stay as they are. Spare clusters are
# placed into a copy of ECO 2's final database and their tie nets routed
# with every other wire held, so that a later fix can be made in metal.
ECO3_DIR        := build/eco3
ECO3_PNR        := $(ECO3_DIR)/pnr
ECO3_START      = $(ECO2_FINAL_ODB)
ECO3_FINAL_ODB  = $(ECO3_PNR)/7_final.odb
ECO3_DEF        = $(ECO3_PNR)/final.def
ECO3_NETLIST    = $(ECO3_PNR)/final.v
ECO3_GDS        = $(ECO3_PNR)/final.gds
ECO3_SPEF       = $(ECO3_PNR)/final_slow.spef $(ECO3_PNR)/final_fast.spef
ECO3_CLUSTERS   = $(ECO3_PNR)/clusters.csv
ECO3_NETS       = $(ECO3_PNR)/route_nets.txt
ECO3_COUNT      = 46
ECO3_LAYERS    := $(shell sed -n 's/^set spare(route_layers) *//p' flow/spares.tcl)
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

ECO3_GRID_INPUTS   = $(ECO2_DEF) scripts/spare_grid.py flow/spares.tcl
ECO3_STAGE_COMMON  = flow/load.tcl flow/settings.tcl flow/spares.tcl
ECO3_SPARE_INPUTS  = $(ECO3_START) $(ECO3_CLUSTERS) flow/eco3_spares.tcl flow/eco1_common.tcl $(ECO3_STAGE_COMMON)
ECO3_HOLD_INPUTS   = $(ECO3_PNR)/5_spares.def $(ECO3_NETS) scripts/def_hold.py $(TECH_LEF)
ECO3_ROUTE_INPUTS  = $(ECO3_PNR)/6_hold.def $(ECO3_NETS) flow/hold_route.tcl $(ECO3_STAGE_COMMON)
ECO3_SPLICE_INPUTS = $(ECO3_PNR)/5_spares.def $(ECO3_PNR)/6_route.def $(ECO3_NETS) scripts/def_hold.py
ECO3_FINISH_INPUTS = $(ECO3_PNR)/6_spliced.def flow/eco3_finish.tcl $(ECO3_STAGE_COMMON)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Stages: cluster grid, spares placed (5_spares), every other net made
# special (6_hold.def), tie nets routed in a scratch session read from that
# DEF (6_route), their wiring spliced into the placed DEF (6_spliced.def),
# and the release's fill and outputs on the spliced DEF (7_final).
ifneq ($(PNR_DIR),$(ECO3_PNR))
$(ECO3_PNR)/grid.stamp: FORCE $(ECO2_DEF)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO3_GRID_INPUTS)
$(ECO3_PNR)/5_spares.stamp: FORCE $(ECO3_CLUSTERS) $(ECO3_START)
	@$(STAMP) $@ $(ECO3_SPARE_INPUTS)
$(ECO3_PNR)/6_hold.stamp: FORCE $(ECO3_PNR)/5_spares.odb
	@$(STAMP) $@ $(ECO3_HOLD_INPUTS)
$(ECO3_PNR)/6_route.stamp: FORCE $(ECO3_PNR)/6_hold.def
	@$(STAMP) $@ --text "$(call stage_settings,route) layers=$(ECO3_LAYERS)" $(ECO3_ROUTE_INPUTS)
$(ECO3_PNR)/6_splice.stamp: FORCE $(ECO3_PNR)/6_route.odb
	@$(STAMP) $@ $(ECO3_SPLICE_INPUTS)
$(ECO3_PNR)/7_final.stamp: FORCE $(ECO3_PNR)/6_spliced.def
	@$(STAMP) $@ --text "$(call stage_settings,finish)" $(ECO3_FINISH_INPUTS)

$(ECO3_CLUSTERS): $(ECO3_PNR)/grid.stamp
	@$(PYTHON) scripts/spare_grid.py --def $(ECO2_DEF) $(addprefix --lef ,$(filter %/fakeram_256x64.lef \
	    %/fakeregfile_128x64.lef %/fakeregfile_64x64.lef,$(PLATFORM_LEFS))) --settings flow/spares.tcl \
	    --out $@.part --expect $(ECO3_COUNT) | tee $(ECO3_PNR)/grid.log
	@mv $@.part $@

define eco3_stage
	@echo "ECO 3 layout stage $(1)"
	@PNR_DIR=$(ECO3_PNR) $(2) $(LAYOUT_RUN) $(3) > $(ECO3_PNR)/$(1).log 2>&1 || { tail -n 30 $(ECO3_PNR)/$(1).log; exit 1; }
	@grep '^FLOW:' $(ECO3_PNR)/$(1).log | grep -v ' cells within ' || true
endef

$(ECO3_PNR)/5_spares.odb: $(ECO3_PNR)/5_spares.stamp
	$(call eco3_stage,5_spares,ECO_START=$(ECO3_START) ECO_CLUSTERS=$(ECO3_CLUSTERS),flow/eco3_spares.tcl)

$(ECO3_PNR)/5_spares.def $(ECO3_NETS): $(ECO3_PNR)/5_spares.odb
	@test -f $@

$(ECO3_PNR)/6_hold.def: $(ECO3_PNR)/6_hold.stamp
	@$(PYTHON) scripts/def_hold.py hold --def $(ECO3_PNR)/5_spares.def --nets $(ECO3_NETS) --lef $(TECH_LEF) \
	    --out $@.part
	@mv $@.part $@

$(ECO3_PNR)/6_route.odb: $(ECO3_PNR)/6_route.stamp
	$(call eco3_stage,6_route,HOLD_DEF=$(ECO3_PNR)/6_hold.def HOLD_STAGE=6_route ROUTE_NETS=$(ECO3_NETS) \
	  ROUTE_LAYERS=$(ECO3_LAYERS),flow/hold_route.tcl)

$(ECO3_PNR)/6_route.def: $(ECO3_PNR)/6_route.odb
	@test -f $@

$(ECO3_PNR)/6_spliced.def: $(ECO3_PNR)/6_splice.stamp
	@$(PYTHON) scripts/def_hold.py splice --def $(ECO3_PNR)/5_spares.def --routed $(ECO3_PNR)/6_route.def \
	    --nets $(ECO3_NETS) --out $@.part
	@mv $@.part $@

$(ECO3_PNR)/7_final.odb: $(ECO3_PNR)/7_final.stamp
	$(call eco3_stage,7_final,SPLICED_DEF=$(ECO3_PNR)/6_spliced.def,flow/eco3_finish.tcl)

$(ECO3_DEF) $(ECO3_NETLIST) $(ECO3_SPEF): $(ECO3_FINAL_ODB)
	@test -f $@

$(ECO3_GDS): $(ECO3_DEF) scripts/merge_gds.py
	@$(PYTHON_EXE) scripts/merge_gds.py $(ECO3_DEF) $@.part --top requester \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    $(addprefix --cells ,$(PLATFORM_GDS)) --allow-empty 'fake.*' > $(ECO3_PNR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO3_PNR)/gds.log; exit 1; }
	@mv $@.part $@
endif

.PHONY: eco3-grid eco3-spares eco3-route eco3-finish eco3-layout
eco3-grid:   $(ECO3_CLUSTERS)
eco3-spares: $(ECO3_PNR)/5_spares.odb
eco3-route:  $(ECO3_PNR)/6_route.odb
eco3-finish: $(ECO3_FINAL_ODB)
eco3-layout: $(ECO3_FINAL_ODB) $(ECO3_GDS)

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------

# Every start net of e2 keeps its pins and wiring in e3, and the only new
# nets are the listed tie nets. eco3-held-check-bad moves one point of one
# start net's wiring in a copy of e3's DEF, which must fail.
ECO3_BAD_DIR = $(ECO3_DIR)/checks/bad
held_check   = $(PYTHON) scripts/def_hold.py compare --start $(ECO2_DEF) --final $(1) --nets $(ECO3_NETS)

.PHONY: eco3-held-check eco3-held-check-bad
eco3-held-check: $(ECO3_DEF) $(ECO3_NETS) scripts/def_hold.py
	@$(call held_check,$(ECO3_DEF))

eco3-held-check-bad: $(ECO3_DEF) $(ECO3_NETS) scripts/def_hold.py
	@mkdir -p $(ECO3_BAD_DIR)
	@sed '0,/^      + ROUTED M5 ( 101148 2128 )/s//      + ROUTED M5 ( 101148 2164 )/' $(ECO3_DEF) > $(ECO3_BAD_DIR)/moved_wire.def
	@if $(call held_check,$(ECO3_BAD_DIR)/moved_wire.def) > $(ECO3_BAD_DIR)/held.log; then \
	  cat $(ECO3_BAD_DIR)/held.log; echo "eco3-held-check-bad: FAIL, a moved start wire passed"; exit 1; \
	fi
	@grep -m 1 'differs from the start' $(ECO3_BAD_DIR)/held.log
	@echo "eco3-held-check-bad: PASS, the check failed on a moved start wire"

# ---------------------------------------------------------------------------
# Spares in the own checks
# ---------------------------------------------------------------------------

# Spare flops are on no chain: the scan check lists them, and fails on a
# plain flop that is no spare and on a spare flop that is not tied low.
# eco3-scan-check-bad gives it a copy of e3's netlist with one spare flop
# renamed out of the pattern and one with its D on a logic net.
scan_trace = $(PYTHON) scripts/scan_shift.py --netlist $(1) --cells $(SIM_CELLS) --models "$(MODEL_FILES)" \
               --simulator $(SIM_RUN) --chains 16 --work $(ECO3_BAD_DIR)/$(2)

.PHONY: eco3-scan-check-bad
eco3-scan-check-bad: $(ECO3_NETLIST) $(SIM_CELLS) scripts/scan_shift.py scripts/spares.py
	@mkdir -p $(ECO3_BAD_DIR)
	@sed 's/ spare_00_flop (/ stray_00_flop (/' $(ECO3_NETLIST) > $(ECO3_BAD_DIR)/renamed_flop.v
	@sed '/ spare_00_flop (/,/;/s/\.D(spare_00_tie_low)/.D(_000001_)/' $(ECO3_NETLIST) > $(ECO3_BAD_DIR)/untied_flop.v
	@if $(call scan_trace,$(ECO3_BAD_DIR)/renamed_flop.v,renamed) > $(ECO3_BAD_DIR)/renamed.log; then \
	  echo "eco3-scan-check-bad: FAIL, a plain flop out of the spare pattern passed"; exit 1; \
	fi
	@grep -m 1 'stray_00_flop .* no spare' $(ECO3_BAD_DIR)/renamed.log
	@if $(call scan_trace,$(ECO3_BAD_DIR)/untied_flop.v,untied) > $(ECO3_BAD_DIR)/untied.log; then \
	  echo "eco3-scan-check-bad: FAIL, a spare flop with D off its tie net passed"; exit 1; \
	fi
	@grep -m 1 'spare_00_flop has D on no tie-low net' $(ECO3_BAD_DIR)/untied.log
	@echo "eco3-scan-check-bad: PASS, the check failed on a flop out of the pattern and on an untied spare flop"

# The pin channel rule on e3's final DEF: spares are admitted by their
# pattern, and the cells that e2 already had in the channels are left as
# they stand. eco3-channel-check-bad renames one spare of pin channel 0
# out of the pattern, which must fail.
ECO3_CHANNEL_SPARE = spare_34_aoi
channel_check = $(PYTHON) scripts/check_floorplan.py --only keepouts --start $(ECO2_DEF) --floorplan $(FLOORPLAN_DEF) \
                  --placed $(1) --chains build/pnr/scan_chains.csv --settings flow/settings.tcl \
                  $(addprefix --lef ,$(PLATFORM_LEFS))
FLOORPLAN_DEF = build/pnr/1_floorplan.def

.PHONY: eco3-channel-check eco3-channel-check-bad
eco3-channel-check: $(ECO3_DEF) scripts/check_floorplan.py scripts/spares.py
	@$(call channel_check,$(ECO3_DEF))

eco3-channel-check-bad: $(ECO3_DEF) scripts/check_floorplan.py scripts/spares.py
	@mkdir -p $(ECO3_BAD_DIR)
	@sed 's/\b$(ECO3_CHANNEL_SPARE)\b/stray_channel_cell/g' $(ECO3_DEF) > $(ECO3_BAD_DIR)/channel.def
	@if $(call channel_check,$(ECO3_BAD_DIR)/channel.def) > $(ECO3_BAD_DIR)/channel.log; then \
	  cat $(ECO3_BAD_DIR)/channel.log; echo "eco3-channel-check-bad: FAIL, a cell out of the spare pattern passed"; \
	  exit 1; \
	fi
	@grep -m 1 'holds 1 cells of other logic, such as stray_channel_cell' $(ECO3_BAD_DIR)/channel.log
	@echo "eco3-channel-check-bad: PASS, the check failed on a cell out of the spare pattern in pin channel 0"

# ---------------------------------------------------------------------------
# ECO 2's own checks on e3
# ---------------------------------------------------------------------------

# The gated macro clocks and the FF offsets of ECO 2, on e3's database
ECO3_CLOCK_DIR = $(ECO3_DIR)/checks/gated_clock
eco3_clock_check = PNR_DIR=$(ECO3_PNR) REPORT_DB=$(ECO3_FINAL_ODB) ECO_GATES=$(ECO2_GATES) BREAK_PIN=$(1) \
                     $(LAYOUT_RUN) scripts/gated_clock_check.tcl > $(ECO3_CLOCK_DIR)/$(2).log 2>&1

.PHONY: eco3-clock-check eco3-clock-check-bad
eco3-clock-check: $(ECO3_FINAL_ODB) $(ECO2_GATES) scripts/gated_clock_check.tcl flow/eco2_common.tcl flow/clock.tcl
	@mkdir -p $(ECO3_CLOCK_DIR)
	@$(call eco3_clock_check,,check) || { tail -n 20 $(ECO3_CLOCK_DIR)/check.log; echo "eco3-clock-check: FAIL"; exit 1; }
	@grep '^gated clock check: PASS' $(ECO3_CLOCK_DIR)/check.log

eco3-clock-check-bad: eco3-clock-check
	@if $(call eco3_clock_check,$(ECO2_BREAK_PIN),bad); then \
	  tail -n 5 $(ECO3_CLOCK_DIR)/bad.log; echo "eco3-clock-check-bad: FAIL, the check passed with $(ECO2_BREAK_PIN) off its gate"; \
	  exit 1; \
	fi
	@grep -F '$(ECO2_BREAK_PIN)' $(ECO3_CLOCK_DIR)/bad.log | grep -v 'for the failing run\| through ' | head -n 3 | grep . \
	  || { tail -n 20 $(ECO3_CLOCK_DIR)/bad.log; echo "eco3-clock-check-bad: FAIL, the check ended without naming $(ECO2_BREAK_PIN)"; exit 1; }
	@echo "eco3-clock-check-bad: PASS, the check failed with $(ECO2_BREAK_PIN) off its gate"

ECO3_PATHS = $(ECO3_DIR)/checks/clock_paths_slow.csv

$(ECO3_PATHS): $(ECO3_FINAL_ODB) $(ECO3_PNR)/final_slow.spef $(ECO2_SCHEDULE) scripts/clock_paths.tcl flow/clock.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(ECO3_FINAL_ODB) REPORT_CORNER=slow REPORT_SPEF=$(ECO3_PNR)/final_slow.spef REPORT_OUT=$@.part \
	  SKEW_SCHEDULE=$(ECO2_SCHEDULE) $(LAYOUT_RUN) scripts/clock_paths.tcl > $(ECO3_DIR)/checks/clock_paths_slow.log 2>&1 \
	  || { tail -n 20 $(ECO3_DIR)/checks/clock_paths_slow.log; exit 1; }
	@mv $@.part $@

.PHONY: eco3-ff-offsets eco3-ff-offsets-bad
eco3-ff-offsets: $(ECO3_PATHS) scripts/derive_ff_offsets.py
	@$(PYTHON) scripts/derive_ff_offsets.py --paths $(ECO3_PATHS) --schedule $(ECO2_SCHEDULE)

eco3-ff-offsets-bad: $(ECO3_PATHS) scripts/derive_ff_offsets.py
	@mkdir -p $(ECO3_BAD_DIR)
	@awk -F, 'BEGIN { OFS = "," } $$1 == "tag_table_write" { $$6 = $$6 + 5 } { print }' $(ECO2_SCHEDULE) \
	  > $(ECO3_BAD_DIR)/skew_schedule_bad.csv
	@if $(PYTHON) scripts/derive_ff_offsets.py --paths $(ECO3_PATHS) --schedule $(ECO3_BAD_DIR)/skew_schedule_bad.csv; then \
	  echo "eco3-ff-offsets-bad: FAIL, a schedule 5 ps off its derivation passed"; exit 1; \
	fi
	@echo "eco3-ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation"

# ---------------------------------------------------------------------------
# Picture, views and own checks
# ---------------------------------------------------------------------------

# The committed picture of the spare clusters in pin channel 0, between
# the descriptor RAMs, and in the rows below it, remade from e3's DEF
runs/eco3_spares.png: $(ECO3_DEF) scripts/layout_picture.py
	@$(PYTHON_EXE) scripts/layout_picture.py $(ECO3_DEF) $@ $(addprefix --lef ,$(PLATFORM_LEFS)) --width 900 \
	  --window 10 22 50 77.7 --mark '$(shell sed -n 's/^set spare(pattern) *//p' flow/spares.tcl)' \
	  > $(ECO3_DIR)/picture.log 2>&1 || { tail -n 5 $(ECO3_DIR)/picture.log; exit 1; }

# The spare map of the run record, a row for each cluster
$(ECO3_DIR)/spare_map.rst: $(ECO3_CLUSTERS) $(ECO3_DEF) scripts/spare_map.py scripts/spares.py
	@$(PYTHON) scripts/spare_map.py --clusters $(ECO3_CLUSTERS) --def $(ECO3_DEF) \
	    --lef $(filter %_R_1x_220121a.lef,$(PLATFORM_LEFS)) > $@.part
	@mv $@.part $@

.PHONY: eco3-spare-map
eco3-spare-map: $(ECO3_DIR)/spare_map.rst
	@cat $<

.PHONY: eco3-handoff eco3-checks eco3-signoff-run eco3-build

# The release's rules run again on e3 with its folders, release 1.2's
# netlist and RTL and ECO 2's skew schedule.
ECO3_MAKE = $(MAKE) --no-print-directory -o $(ECO3_FINAL_ODB) -o $(ECO2_SYNTH_NETLIST) -o $(PIN_ORDER) \
  PNR_DIR=$(ECO3_PNR) HANDOFF_DIR=$(ECO3_DIR)/handoff VIEWS_WORK=$(ECO3_DIR)/views_work \
  VIEWS_CHECK_DIR=$(ECO3_DIR)/checks/views GRAY_DIR=$(ECO3_DIR)/checks/gray CHECKS_DIR=$(ECO3_DIR)/checks \
  PIN_ORDER=$(PIN_ORDER) SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) RTL_FILES="$(ECO2_RTL_FILES)" \
  SKEW_SCHEDULE=$(ECO2_SCHEDULE)

ECO3_CHECKS = $(ECO1_CHECKS) pnr-check-slew eco3-clock-check eco3-clock-check-bad eco3-ff-offsets eco3-ff-offsets-bad \
              eco3-held-check eco3-held-check-bad eco3-scan-check-bad eco3-channel-check eco3-channel-check-bad

eco3-handoff: $(ECO3_FINAL_ODB) $(ECO3_GDS) $(PIN_ORDER)
	+@$(ECO3_MAKE) handoff

eco3-checks: $(ECO3_FINAL_ODB) $(PIN_ORDER)
	+@failed=0; \
	for target in $(ECO3_CHECKS); do \
	  echo "ECO 3 check $$target"; \
	  $(ECO3_MAKE) $$target || { echo "make eco3-checks: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

eco3-build: eco3-layout eco3-handoff

eco3-signoff-run:
	signoff run signoff/requester_eco3.toml $(SIGNOFF_FLAGS)
