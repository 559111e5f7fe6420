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

# The tree starts from the placed design, or from a stage that a flow puts
# between them (the 1.2 GHz grade inserts its spares there).
CTS_START_DB ?= $(PNR_DIR)/2_place.odb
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

.PHONY: gray-check
gray-check: $(GRAY_DIR)/gray_slow.csv $(GRAY_DIR)/gray_fast.csv
	@$(PYTHON) scripts/check_gray.py --slow $(word 1,$^) --fast $(word 2,$^) --summary $(GRAY_DIR)/summary.txt

# The name that CI gives the floorplan and scan check.
.PHONY: layout-check
layout-check: pnr-check-floorplan

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

SIGNOFF_BUILD  = pnr-finish $(FINAL_GDS) $(VIEW_FILES)
SIGNOFF_CHECKS = pnr-checks gray-check views-check

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-groute pnr-route pnr-eco pnr-finish pnr pnr-views
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-place:     $(PNR_DIR)/2_place.odb
pnr-cts:       $(PNR_DIR)/3_cts.odb
pnr-groute:    $(PNR_DIR)/4_groute.odb
pnr-route:     $(PNR_DIR)/5_route.odb
pnr-eco:       $(PNR_DIR)/6_eco.odb
pnr-finish:    $(PNR_DIR)/7_final.odb
pnr-views:     $(VIEW_FILES)
pnr:           pnr-finish $(FINAL_GDS)
