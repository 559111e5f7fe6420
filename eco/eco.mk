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
