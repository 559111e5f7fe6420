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
STAMP         ?= $(PYTHON) scripts/stamp.py

# Eight threads, pinned so that runs repeat.
PNR_THREADS := 8
LAYOUT_RUN   = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

export PNR_DIR NETLIST FUNC_SDC SHIFT_SDC SKEW_SCHEDULE PLATFORM_DIR

FLOW_COMMON = flow/load.tcl flow/settings.tcl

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
stage_settings = $(shell grep -E '^set (flow|$(1))[[:punct:]]' flow/settings.tcl)

FLOORPLAN_INPUTS = $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)
PLACE_INPUTS     = $(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
CTS_INPUTS       = $(PNR_DIR)/2_place.odb $(FUNC_SDC) $(SKEW_SCHEDULE) flow/cts.tcl flow/clock.tcl $(FLOW_COMMON)
GROUTE_INPUTS    = $(PNR_DIR)/3_cts.odb $(FUNC_SDC) flow/groute.tcl $(FLOW_COMMON)
ROUTE_INPUTS     = $(PNR_DIR)/4_groute.odb $(FUNC_SDC) flow/route.tcl $(FLOW_COMMON)
ECO_INPUTS       = $(PNR_DIR)/5_route.odb $(FUNC_SDC) flow/eco.tcl $(FLOW_COMMON)
FINISH_INPUTS    = $(PNR_DIR)/6_eco.odb $(FUNC_SDC) flow/finish.tcl $(FLOW_COMMON)

$(PNR_DIR)/1_floorplan.stamp: FORCE
	@$(STAMP) $@ --text "$(call stage_settings,floorplan)" $(FLOORPLAN_INPUTS)
$(PNR_DIR)/2_place.stamp: FORCE $(PNR_DIR)/1_floorplan.odb
	@$(STAMP) $@ --text "$(call stage_settings,place)" $(PLACE_INPUTS)
$(PNR_DIR)/3_cts.stamp: FORCE $(PNR_DIR)/2_place.odb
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

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-groute pnr-route pnr-eco pnr-finish pnr
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-place:     $(PNR_DIR)/2_place.odb
pnr-cts:       $(PNR_DIR)/3_cts.odb
pnr-groute:    $(PNR_DIR)/4_groute.odb
pnr-route:     $(PNR_DIR)/5_route.odb
pnr-eco:       $(PNR_DIR)/6_eco.odb
pnr-finish:    $(PNR_DIR)/7_final.odb
pnr:           pnr-finish
