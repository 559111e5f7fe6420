# ===========================================================================
# flow.mk  Make rules of the layout stages
# ===========================================================================

# The router is $(PNR), from tools/tools.mk, and FORCE comes from the
# Makefile. Paths count from the repository's root, where make runs.

PNR_DIR       ?= build/pnr
NETLIST       ?= build/synth/requester.v
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
SKEW_SCHEDULE ?= constraints/skew_schedule.csv
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PYTHON        ?= python3
PYTHON_EXE    ?= python3
STAMP         ?= $(PYTHON) scripts/stamp.py

# Eight threads, pinned so that runs repeat.
PNR_THREADS := 8
LAYOUT_RUN   = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

export PNR_DIR NETLIST FUNC_SDC SHIFT_SDC SKEW_SCHEDULE PLATFORM_DIR

FLOW_COMMON = flow/load.tcl

# The tree starts from the placed design with its spare cells.
CTS_START_DB ?= $(PNR_DIR)/2_spares.odb
export CTS_START = $(filter-out $(PNR_DIR)/2_place.odb,$(CTS_START_DB))

# Files that the rest of the build takes from the layout
PLACED_DEF      = $(PNR_DIR)/2_place.def
PLACED_NETLIST  = $(PNR_DIR)/2_place.v
FINAL_ODB       = $(PNR_DIR)/7_final.odb
FINAL_DEF       = $(PNR_DIR)/final.def
FINAL_NETLIST   = $(PNR_DIR)/final.v
FINAL_GDS       = $(PNR_DIR)/final.gds

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates. Its stamp holds the sums of its input files and of its own lines
# of flow/settings.tcl, and changes only when they do.
stage_settings = $(shell grep -hE '^set (flow|$(1))[[:punct:]]' flow/settings.tcl $(PNR_SETTINGS))

FLOORPLAN_INPUTS = $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)
PLACE_INPUTS     = $(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) flow/place.tcl flow/scan.tcl flow/netlist.tcl flow/clock.tcl \
                   $(FLOW_COMMON)
CTS_INPUTS       = $(CTS_START_DB) $(FUNC_SDC) $(SKEW_SCHEDULE) flow/cts.tcl flow/clock.tcl flow/netlist.tcl $(FLOW_COMMON)
GROUTE_INPUTS    = $(PNR_DIR)/3_cts.odb $(FUNC_SDC) $(SKEW_SCHEDULE) flow/groute.tcl flow/netlist.tcl flow/clock.tcl $(FLOW_COMMON)
ROUTE_INPUTS     = $(PNR_DIR)/4_groute.odb $(FUNC_SDC) flow/route.tcl $(FLOW_COMMON)
ECO_INPUTS       = $(PNR_DIR)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(SKEW_SCHEDULE) flow/eco.tcl flow/clock.tcl flow/netlist.tcl $(FLOW_COMMON)
FINISH_INPUTS    = $(PNR_DIR)/6_eco.odb flow/finish.tcl flow/clock.tcl $(FLOW_COMMON)

$(PNR_DIR)/1_floorplan.stamp: FORCE $(NETLIST)
	@$(STAMP) $@ --text "$(call stage_settings,floorplan)" $(FLOORPLAN_INPUTS)
$(PNR_DIR)/2_place.stamp: FORCE $(PNR_DIR)/1_floorplan.odb
	@$(STAMP) $@ --text "$(call stage_settings,place)" $(PLACE_INPUTS)
$(PNR_DIR)/3_cts.stamp: FORCE $(CTS_START_DB)
	@$(STAMP) $@ --text "$(call stage_settings,cts)" $(CTS_INPUTS)
$(PNR_DIR)/4_groute.stamp: FORCE $(PNR_DIR)/3_cts.odb
	@$(STAMP) $@ --text "$(call stage_settings,route)" $(GROUTE_INPUTS)
$(PNR_DIR)/5_route.stamp: FORCE $(PNR_DIR)/4_groute.odb
	@$(STAMP) $@ --text "$(call stage_settings,route)" $(ROUTE_INPUTS)
$(PNR_DIR)/6_eco.stamp: FORCE $(PNR_DIR)/5_route.odb
	@$(STAMP) $@ --text "$(call stage_settings,eco)" $(ECO_INPUTS)
$(PNR_DIR)/7_final.stamp: FORCE $(PNR_DIR)/6_eco.odb
	@$(STAMP) $@ --text "$(call stage_settings,finish)" $(FINISH_INPUTS)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage logs to its own file and leaves its database only on success.
define run_stage
	@echo "layout stage $(1)"
	@$(LAYOUT_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
	@grep '^FLOW:' $(PNR_DIR)/$(1).log || true
endef

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.stamp
	$(call run_stage,2_place,flow/place.tcl)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.stamp
	$(call run_stage,3_cts,flow/cts.tcl)

$(PNR_DIR)/4_groute.odb: $(PNR_DIR)/4_groute.stamp
	$(call run_stage,4_groute,flow/groute.tcl)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.stamp
	$(call run_stage,5_route,flow/route.tcl)

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/6_eco.stamp
	$(call run_stage,6_eco,flow/eco.tcl)

$(PNR_DIR)/7_final.odb: $(PNR_DIR)/7_final.stamp
	$(call run_stage,7_final,flow/finish.tcl)

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/2_place.odb
	@test -f $@

# Spare cells: a grid of clusters over the placed design, whose pin channel
# fences it reads, inserted between placement and the tree
SPARE_CLUSTERS = $(PNR_DIR)/clusters.csv
SPARE_COUNT   ?= 46

$(PNR_DIR)/grid.stamp: FORCE $(PNR_DIR)/2_place.odb
	@$(STAMP) $@ $(PNR_DIR)/2_place.def scripts/spare_grid.py flow/spares.tcl

$(SPARE_CLUSTERS): $(PNR_DIR)/grid.stamp
	@$(PYTHON) scripts/spare_grid.py --def $(PNR_DIR)/2_place.def $(addprefix --lef ,$(filter %/fakeram_256x64.lef \
	    %/fakeregfile_128x64.lef %/fakeregfile_64x64.lef,$(PLATFORM_LEFS))) --settings flow/spares.tcl \
	    --out $@.part --expect $(SPARE_COUNT) > $(PNR_DIR)/grid.log || { cat $(PNR_DIR)/grid.log; exit 1; }
	@mv $@.part $@

$(PNR_DIR)/2_spares.stamp: FORCE $(PNR_DIR)/2_place.odb $(SPARE_CLUSTERS)
	@$(STAMP) $@ $(PNR_DIR)/2_place.odb $(SPARE_CLUSTERS) flow/spares_placed.tcl flow/spares.tcl $(FLOW_COMMON) \
	    flow/settings.tcl $(PNR_SETTINGS)

$(PNR_DIR)/2_spares.odb: $(PNR_DIR)/2_spares.stamp
	@echo "layout stage 2_spares"
	@SPARE_CLUSTERS=$(SPARE_CLUSTERS) $(LAYOUT_RUN) flow/spares_placed.tcl \
	    > $(PNR_DIR)/2_spares.log 2>&1 || { tail -n 30 $(PNR_DIR)/2_spares.log; exit 1; }
	@grep '^FLOW:' $(PNR_DIR)/2_spares.log || true

# ---------------------------------------------------------------------------
# Final files
# ---------------------------------------------------------------------------

LAYOUT_MACROS ?= $(shell sed -n 's/^set flow(macros) *{\(.*\)}/\1/p' flow/settings.tcl)
PLATFORM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PLATFORM_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DEF) $(FINAL_NETLIST) $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef: $(FINAL_ODB)
	@test -f $@

# The SRAM macros have no layout in the kit and stay empty cells.
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	@$(PYTHON_EXE) scripts/merge_gds.py $(FINAL_DEF) $@.part --top requester \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    $(addprefix --cells ,$(PLATFORM_GDS)) --allow-empty 'fake.*' > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }
	@mv $@.part $@

# The committed picture is remade by this rule from the final DEF.
doc/layout.png: $(FINAL_DEF) scripts/layout_picture.py
	@$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) $@ $(addprefix --lef ,$(PLATFORM_LEFS)) --width 1200

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF_DIR = build/handoff
VIEWS_WORK  = build/views_work
PIN_ORDER   = $(PNR_DIR)/requester.pins.csv
FINAL_SPEF  = $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef
HANDOFF_SDC = $(foreach mode,func shift,$(foreach tag,ss ff,$(HANDOFF_DIR)/requester_$(mode)_$(tag).sdc))
HANDOFF_LIB = $(addprefix $(HANDOFF_DIR)/,requester_ss.lib requester_ff.lib requester_shift_ss.lib requester_shift_ff.lib)

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,requester.gds requester.lef requester.v requester_ss.spef \
                  requester_ff.spef skew_schedule.csv requester.pins.csv) $(HANDOFF_LIB) $(HANDOFF_SDC)
VIEW_FILES    = $(HANDOFF_FILES)

# Four threads are plenty for one corner of one block.
$(HANDOFF_FILES): private PNR_THREADS := 4

# The floorplan writes the pin order that goes with the views.
$(PIN_ORDER): $(PNR_DIR)/1_floorplan.odb
	@test -f $@

# Copies of the final files
$(HANDOFF_DIR)/requester.gds: $(FINAL_GDS)
$(HANDOFF_DIR)/requester.v: $(FINAL_NETLIST)
$(HANDOFF_DIR)/requester_ss.spef: $(PNR_DIR)/final_slow.spef
$(HANDOFF_DIR)/requester_ff.spef: $(PNR_DIR)/final_fast.spef
$(HANDOFF_DIR)/skew_schedule.csv: $(SKEW_SCHEDULE)
$(HANDOFF_DIR)/requester.pins.csv: $(PIN_ORDER)
$(addprefix $(HANDOFF_DIR)/,requester.gds requester.v requester_ss.spef requester_ff.spef skew_schedule.csv \
  requester.pins.csv):
	@mkdir -p $(@D)
	@cp $< $@.part && mv $@.part $@

# Abstract: every used layer blocked, then each pin opened to the router
$(HANDOFF_DIR)/requester.lef: $(FINAL_ODB) flow/views.tcl flow/load.tcl scripts/abstract_lef.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	@VIEW_LEF=$(VIEWS_WORK)/requester_raw.lef $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/lef.log; exit 1; }
	@$(PYTHON) scripts/abstract_lef.py $(VIEWS_WORK)/requester_raw.lef $@.part \
	    --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --top-layer M7
	@mv $@.part $@

# Liberty: one session for each mode and corner
$(VIEWS_WORK)/%_no_driving_cell.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v 'set_driving_cell' $< > $@

corner_of = $(if $(filter ss,$(1)),slow,fast)

define liberty_rule
$(HANDOFF_DIR)/$(3): $(FINAL_ODB) $(FINAL_SPEF) $(VIEWS_WORK)/$(1)_no_driving_cell.sdc flow/views.tcl flow/load.tcl
	@mkdir -p $$(@D)
	@VIEW_CORNER=$(call corner_of,$(2)) VIEW_SDC=$(VIEWS_WORK)/$(1)_no_driving_cell.sdc \
	  VIEW_SPEF=$(PNR_DIR)/final_$(call corner_of,$(2)).spef VIEW_LIBERTY=$$@ \
	  $$(LAYOUT_RUN) flow/views.tcl > $(VIEWS_WORK)/liberty_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/liberty_$(1)_$(2).log; exit 1; }
endef
$(eval $(call liberty_rule,func,ss,requester_ss.lib))
$(eval $(call liberty_rule,func,ff,requester_ff.lib))
$(eval $(call liberty_rule,shift,ss,requester_shift_ss.lib))
$(eval $(call liberty_rule,shift,ff,requester_shift_ff.lib))

STA_RUN ?= sta -no_init -no_splash -exit -threads 4

# Plain SDC: the committed SDC read on the final netlist in OpenSTA, with
# its port budgets resolved to numbers at one corner. The session's log
# holds the committed SDC's slacks, which the views check compares.
define sdc_rule
$(HANDOFF_DIR)/requester_$(1)_$(2).sdc: $(FINAL_NETLIST) $(FINAL_SPEF) constraints/$(1).sdc scripts/views_timing.tcl
	@mkdir -p $$(@D) $(VIEWS_WORK)
	@VIEW_ROLE=committed VIEW_MODE=$(1) VIEW_CORNER=$(call corner_of,$(2)) VIEW_SDC=constraints/$(1).sdc \
	  VIEW_NETLIST=$(FINAL_NETLIST) VIEW_SPEF=$(PNR_DIR)/final_$(call corner_of,$(2)).spef VIEW_PLAIN=$$@ \
	  $(STA_RUN) scripts/views_timing.tcl > $(VIEWS_WORK)/committed_$(1)_$(2).log 2>&1 \
	  || { grep VIEWS $(VIEWS_WORK)/committed_$(1)_$(2).log || tail -n 20 $(VIEWS_WORK)/committed_$(1)_$(2).log; exit 1; }
	@grep -q '^VIEWS done' $(VIEWS_WORK)/committed_$(1)_$(2).log && test -f $$@
endef
$(foreach mode,func shift,$(foreach tag,ss ff,$(eval $(call sdc_rule,$(mode),$(tag)))))

.PHONY: handoff
handoff: $(HANDOFF_FILES)

# ---------------------------------------------------------------------------
# Views check
# ---------------------------------------------------------------------------

# The wrapper that holds the block as a macro against flat timing, the
# plain SDC against the committed one, and the LEF pins against the DEF.
# views-check-bad runs it on copies with one slower arc and one moved pin,
# and passes only if the check fails on them.
VIEWS_CHECK_DIR = build/checks/views
VIEWS_CHECK     = $(PYTHON) scripts/check_views.py --handoff $(HANDOFF_DIR) --def $(FINAL_DEF) --db $(FINAL_ODB) \
                    --netlist $(FINAL_NETLIST) --spef-slow $(PNR_DIR)/final_slow.spef \
                    --spef-fast $(PNR_DIR)/final_fast.spef --committed $(VIEWS_WORK) \
                    --work $(VIEWS_WORK)/check --report $(VIEWS_CHECK_DIR)/views.txt \
                    --router "$(PNR) -no_init -no_splash -exit -threads 1" --jobs 4

.PHONY: views-check views-check-bad
views-check: $(HANDOFF_FILES) $(FINAL_DEF) scripts/check_views.py scripts/views_timing.tcl
	@$(VIEWS_CHECK)

views-check-bad: views-check
	@$(VIEWS_CHECK) --bad-copy

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

CHECK_DIR = $(PNR_DIR)/checks
CHECK_ENV = REPORT_DB=$(FINAL_ODB)

$(CHECK_DIR)/clock_%.csv: $(FINAL_ODB) $(SKEW_SCHEDULE) scripts/clock_report.tcl flow/clock.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(FINAL_ODB) REPORT_CORNER=$* REPORT_SPEF=$(PNR_DIR)/final_$*.spef REPORT_OUT=$@.part \
	  $(LAYOUT_RUN) scripts/clock_report.tcl > $(CHECK_DIR)/clock_$*.log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/clock_$*.log; exit 1; }
	@mv $@.part $@

$(CHECK_DIR)/macro_inputs.csv $(CHECK_DIR)/port_registers.csv &: $(FINAL_ODB) scripts/placement_report.tcl flow/netlist.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(FINAL_ODB) REPORT_DIR=$(CHECK_DIR) $(LAYOUT_RUN) scripts/placement_report.tcl \
	  > $(CHECK_DIR)/placement.log 2>&1 || { tail -n 20 $(CHECK_DIR)/placement.log; exit 1; }

.PHONY: pnr-check-clock pnr-check-hold pnr-check-vt pnr-check-distances pnr-check-floorplan pnr-checks
pnr-check-clock: $(CHECK_DIR)/clock_slow.csv $(CHECK_DIR)/clock_fast.csv
	@$(PYTHON) scripts/check_clock.py --schedule $(SKEW_SCHEDULE) --slow $(word 1,$^) --fast $(word 2,$^)

pnr-check-hold: $(CHECK_DIR)/clock_fast.csv
	@$(PYTHON) scripts/check_hold_buffers.py --fast $<

pnr-check-vt: $(FINAL_NETLIST)
	@$(PYTHON) scripts/check_vt_mix.py $< $(if $(VT_BUDGET),--budget $(VT_BUDGET))

pnr-check-distances: $(CHECK_DIR)/macro_inputs.csv $(CHECK_DIR)/port_registers.csv
	@$(PYTHON) scripts/check_distances.py --macro-inputs $(word 1,$^) --ports $(word 2,$^)

# The placed design against the floorplan and scan plan; CI runs it.
pnr-check-floorplan: $(PLACED_DEF)
	@$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PLACED_DEF) \
	    --chains $(PNR_DIR)/scan_chains.csv --settings flow/settings.tcl $(addprefix --settings ,$(PNR_SETTINGS)) \
	    $(addprefix --lef ,$(PLATFORM_LEFS))

pnr-checks: pnr-check-floorplan pnr-check-clock pnr-check-hold pnr-check-vt pnr-check-distances

# Event FIFO pointer buses and reset indications, one session per corner,
# since with both corners loaded one corner's delays leak into the other.
# Four threads are enough for the few dozen paths that it times.
GRAY_DIR = build/checks/gray

$(GRAY_DIR)/gray_%.csv: private PNR_THREADS := 4
$(GRAY_DIR)/gray_%.csv: $(FINAL_ODB) $(PNR_DIR)/final_%.spef $(FUNC_SDC) scripts/gray_report.tcl flow/load.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(FINAL_ODB) REPORT_CORNER=$* REPORT_SPEF=$(PNR_DIR)/final_$*.spef REPORT_OUT=$@.part \
	  $(LAYOUT_RUN) scripts/gray_report.tcl > $(GRAY_DIR)/gray_$*.log 2>&1 \
	  || { tail -n 20 $(GRAY_DIR)/gray_$*.log; exit 1; }
	@mv $@.part $@

.PHONY: gray-check gray-check-bad
gray-check: $(GRAY_DIR)/gray_slow.csv $(GRAY_DIR)/gray_fast.csv
	@$(PYTHON) scripts/check_gray.py --slow $(word 1,$^) --fast $(word 2,$^) --summary $(GRAY_DIR)/summary.txt

# Two copies of the SS report, each just past one limit that follows the
# core_clk period: a write_gray bit 20 ps past half the period from the
# fastest bit, and the trace reset indication trailing read_gray's earliest
# bit by 20 ps more than a core_clk period less 250 ps. The check must fail
# on each, naming that limit.
GRAY_BAD_DIR = $(GRAY_DIR)/bad
gray_bad_copy = $(PYTHON) scripts/gray_bad_copy.py --report $(GRAY_DIR)/gray_slow.csv --case $(1) \
                  --period-ps $(or $(CORE_CLK_PERIOD_PS),1000) --out $(GRAY_BAD_DIR)/$(1).csv

gray-check-bad: $(GRAY_DIR)/gray_slow.csv $(GRAY_DIR)/gray_fast.csv scripts/check_gray.py scripts/gray_bad_copy.py
	@mkdir -p $(GRAY_BAD_DIR)
	@for case in spread async_lead; do \
	  $(call gray_bad_copy,$$case) || exit 1; \
	  if $(PYTHON) scripts/check_gray.py --slow $(GRAY_BAD_DIR)/$$case.csv --fast $(GRAY_DIR)/gray_fast.csv \
	      > $(GRAY_BAD_DIR)/$$case.log; then \
	    cat $(GRAY_BAD_DIR)/$$case.log; echo "gray-check-bad: FAIL, the check passed the $$case copy"; exit 1; \
	  fi; \
	  case $$case in spread) word='write_gray at SS: spread' ;; async_lead) word='read_gray at SS: lead at an asynchronous' ;; esac; \
	  grep -m 1 "$$word" $(GRAY_BAD_DIR)/$$case.log \
	    || { cat $(GRAY_BAD_DIR)/$$case.log; echo "gray-check-bad: FAIL, the $$case copy failed on another rule"; exit 1; }; \
	done
	@echo "gray-check-bad: PASS, the check failed on the spread and asynchronous lead copies"

# The name that CI gives the floorplan and scan check.
.PHONY: layout-check
layout-check: pnr-check-floorplan

# Slew at the 20 SRAM clock gates' inputs and outputs and at the macro clock
# pins, in both modes at SS, TT and FF, one session each. The kit has one
# set of extraction rules, so the slow SPEF serves every corner. A layout
# without the 20 gates fails.
SLEW_GATE    = ICGx8DC_ASAP7_75t_R
SLEW_DIR     = $(PNR_DIR)/checks/slew
SLEW_REPORTS = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(SLEW_DIR)/slew_$(mode)_$(corner).csv))
SLEW_LIMITS ?= signoff/requester.limits.toml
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

# The SRAM clock gates of the synthesized netlist, each with its macro pin
GATES_CSV = $(PNR_DIR)/gates.csv

$(GATES_CSV): $(NETLIST) scripts/eco2_gates.py scripts/netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/eco2_gates.py --synth $(NETLIST) --out $@.part
	@mv $@.part $@

# Every macro clock pin through its own gate to its clock's test mux, and
# the same check failing with one pin wired past its gate
GATED_CLOCK_DIR = $(PNR_DIR)/checks/gated_clock
GATED_BREAK_PIN  = u_tag_table_ram_0.u_macro/rclk
GATED_BREAK_TEST = u_tag_table_ram_1.u_read_gate.u_icg
GATED_TEST_PIN   = u_tag_table_ram_1.u_macro/rclk
gated_clock_check = REPORT_DB=$(FINAL_ODB) ECO_GATES=$(GATES_CSV) BREAK_PIN=$(1) BREAK_TEST=$(3) \
                      $(LAYOUT_RUN) scripts/gated_clock_check.tcl > $(GATED_CLOCK_DIR)/$(2).log 2>&1

.PHONY: gated-clock-check gated-clock-check-bad
gated-clock-check: $(FINAL_ODB) $(GATES_CSV) scripts/gated_clock_check.tcl flow/eco2_common.tcl flow/clock.tcl
	@mkdir -p $(GATED_CLOCK_DIR)
	@$(call gated_clock_check,,check) || { tail -n 20 $(GATED_CLOCK_DIR)/check.log; echo "gated-clock-check: FAIL"; exit 1; }
	@grep '^gated clock check: PASS' $(GATED_CLOCK_DIR)/check.log

gated-clock-check-bad: gated-clock-check
	@if $(call gated_clock_check,$(GATED_BREAK_PIN),bad); then \
	  tail -n 5 $(GATED_CLOCK_DIR)/bad.log; echo "gated-clock-check-bad: FAIL, the check passed with $(GATED_BREAK_PIN) off its gate"; \
	  exit 1; \
	fi
	@grep -F '$(GATED_BREAK_PIN)' $(GATED_CLOCK_DIR)/bad.log | grep -v 'for the failing run\| through ' | head -n 3 | grep . \
	  || { tail -n 20 $(GATED_CLOCK_DIR)/bad.log; echo "gated-clock-check-bad: FAIL, the check ended without naming $(GATED_BREAK_PIN)"; exit 1; }
	@if $(call gated_clock_check,,bad_test,$(GATED_BREAK_TEST)); then \
	  tail -n 5 $(GATED_CLOCK_DIR)/bad_test.log; \
	  echo "gated-clock-check-bad: FAIL, the check passed with $(GATED_BREAK_TEST) on the inverted scan enable"; exit 1; \
	fi
	@grep -F '$(GATED_TEST_PIN): gate test enable is on no scan enable net' $(GATED_CLOCK_DIR)/bad_test.log \
	  || { tail -n 20 $(GATED_CLOCK_DIR)/bad_test.log; echo "gated-clock-check-bad: FAIL, the check ended without naming $(GATED_TEST_PIN)"; exit 1; }
	@echo "gated-clock-check-bad: PASS, the check failed with $(GATED_BREAK_PIN) off its gate and with $(GATED_BREAK_TEST) on the inverted scan enable"

# The schedule's FF column against its derivation through the gates, and
# a copy with one FF offset 5 ps off, which must fail
CLOCK_PATHS = $(PNR_DIR)/checks/clock_paths_slow.csv

$(CLOCK_PATHS): $(FINAL_ODB) $(PNR_DIR)/final_slow.spef $(SKEW_SCHEDULE) scripts/clock_paths.tcl flow/clock.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(FINAL_ODB) REPORT_CORNER=slow REPORT_SPEF=$(PNR_DIR)/final_slow.spef REPORT_OUT=$@.part \
	  $(LAYOUT_RUN) scripts/clock_paths.tcl > $(PNR_DIR)/checks/clock_paths_slow.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/checks/clock_paths_slow.log; exit 1; }
	@mv $@.part $@

.PHONY: ff-offsets ff-offsets-bad
ff-offsets: $(CLOCK_PATHS) scripts/derive_ff_offsets.py
	@$(PYTHON) scripts/derive_ff_offsets.py --paths $(CLOCK_PATHS) --schedule $(SKEW_SCHEDULE)

ff-offsets-bad: $(CLOCK_PATHS) scripts/derive_ff_offsets.py
	@awk -F, 'BEGIN { OFS = "," } $$1 == "tag_table_write" { $$6 = $$6 + 5 } { print }' $(SKEW_SCHEDULE) \
	  > $(PNR_DIR)/checks/skew_schedule_bad.csv
	@if $(PYTHON) scripts/derive_ff_offsets.py --paths $(CLOCK_PATHS) --schedule $(PNR_DIR)/checks/skew_schedule_bad.csv; then \
	  echo "ff-offsets-bad: FAIL, a schedule 5 ps off its derivation passed"; exit 1; \
	fi
	@echo "ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation"

# Worst setup slack into and out of each macro at SS, which the read
# groups' scheduled lead trades, for the run records
$(PNR_DIR)/checks/macro_setup_slow.csv: $(FINAL_ODB) $(PNR_DIR)/final_slow.spef scripts/macro_setup_report.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@REPORT_DB=$(FINAL_ODB) REPORT_CORNER=slow REPORT_SPEF=$(PNR_DIR)/final_slow.spef REPORT_SDC=$(FUNC_SDC) REPORT_OUT=$@.part \
	  $(LAYOUT_RUN) scripts/macro_setup_report.tcl > $(PNR_DIR)/checks/macro_setup_slow.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/checks/macro_setup_slow.log; exit 1; }
	@mv $@.part $@

.PHONY: macro-report
macro-report: $(PNR_DIR)/checks/macro_setup_slow.csv
	@cat $<

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

SIGNOFF_BUILD  = pnr-finish $(FINAL_GDS) $(VIEW_FILES)
SIGNOFF_CHECKS = pnr-checks gray-check gray-check-bad views-check pnr-check-slew pnr-check-slew-bad gated-clock-check \
                 gated-clock-check-bad ff-offsets ff-offsets-bad

.PHONY: pnr-floorplan pnr-place pnr-spares pnr-cts pnr-groute pnr-route pnr-eco pnr-finish pnr pnr-views
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-place:     $(PNR_DIR)/2_place.odb
pnr-spares:    $(PNR_DIR)/2_spares.odb
pnr-cts:       $(PNR_DIR)/3_cts.odb
pnr-groute:    $(PNR_DIR)/4_groute.odb
pnr-route:     $(PNR_DIR)/5_route.odb
pnr-eco:       $(PNR_DIR)/6_eco.odb
pnr-finish:    $(PNR_DIR)/7_final.odb
pnr-views:     $(VIEW_FILES)
pnr:           pnr-finish $(FINAL_GDS)
