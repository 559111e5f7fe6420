# ===========================================================================
# tools.mk  Synthesis, equivalence and simulation rules of the build
# ===========================================================================

# Included by the top-level Makefile after RTL_FILES, STAMP and FORCE.

ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM
MACRO_NAMES    := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS     := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)

# Slow-corner cell libraries of the flavours given, in gatesyn's order
slow_libs = $(foreach flavour,$(1), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# The layout scripts are OpenROAD Tcl, which laypnr runs as it stands.
PNR         ?= laypnr
PNR_THREADS ?= 4
PNR_RUN      = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The highest mapping effort gives the smallest netlist, which keeps the
# starting utilization within its window with ECOs 1, 2 and 4 folded in.
SYNTH_FLAVOURS ?= RVT LVT
SYNTH_EFFORT   ?= max
SYNTH_JOBS     ?= 4
SYNTH_DIR      := build/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/requester.v
SYNTH_UNITS    := $(SYNTH_DIR)/units/requester.v
SYNTH_INPUTS    = tools/synth.tcl constraints/func.sdc $(RTL_FILES)
SYNTH_SETTINGS  = $(shell gatesyn --version) flavours=$(SYNTH_FLAVOURS) effort=$(SYNTH_EFFORT) $(SYNTH_PARAMETERS)

$(SYNTH_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ --text "$(SYNTH_SETTINGS)" $(SYNTH_INPUTS)

# The rule names the release's netlist, not SYNTH_NETLIST, since the
# grade's checks set SYNTH_NETLIST to its own netlist, which has a rule below.
$(SYNTH_DIR)/requester.v: $(SYNTH_DIR)/synth.stamp
	@rm -f $@
	@echo "synthesis: $(SYNTH_FLAVOURS), effort $(SYNTH_EFFORT), $(SYNTH_JOBS) threads"
	@gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl out=$(SYNTH_DIR) threads=$(SYNTH_JOBS) \
	    flavours="$(SYNTH_FLAVOURS)" effort=$(SYNTH_EFFORT) $(SYNTH_PARAMETERS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synthesis: FAIL"; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log | sed 's/^Note: //'

# The same synthesis with the units kept apart, for the cell count by unit
$(SYNTH_DIR)/units.stamp: FORCE
	@$(STAMP) $@ --text "$(SYNTH_SETTINGS)" $(SYNTH_INPUTS)

$(SYNTH_UNITS): $(SYNTH_DIR)/units.stamp
	@rm -f $@
	@mkdir -p $(dir $@)
	@gatesyn tools/synth.tcl out=$(dir $@) threads=$(SYNTH_JOBS) flavours="$(SYNTH_FLAVOURS)" effort=$(SYNTH_EFFORT) keep=units \
	    $(SYNTH_PARAMETERS) > $(dir $@)synth.log 2>&1 \
	  || { tail -n 30 $(dir $@)synth.log; echo "synthesis by unit: FAIL"; exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_WALL_S   ?= 300
EQUIV_THREADS  ?= 4
EQUIV_ENV       = EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(EQUIV_THREADS) RTL_FILES="$(RTL_FILES)"

# RTL against the synthesized netlist, guided by synthesis's stages
build/equiv/synth/pass: $(SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml
	@EQUIV_LIBS="$(call slow_libs,$(SYNTH_FLAVOURS)) $(MACRO_LIBS)" $(EQUIV_ENV) \
	  tools/equiv.sh synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages 0

# RTL against the netlist after global placement: scan inserted, scan_en held
# low and the scan outputs left out on both sides
build/equiv/place/pass: $(PLACED_NETLIST) $(SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml tools/drop_ports.py
	@EQUIV_LIBS="$(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)" $(EQUIV_ENV) \
	  tools/equiv.sh place $(PLACED_NETLIST) $(SYNTH_DIR)/stages 1

# RTL against the final netlist, scan held off as for the placed one
build/equiv/final/pass: $(FINAL_NETLIST) $(SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml tools/drop_ports.py
	@EQUIV_LIBS="$(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)" $(EQUIV_ENV) \
	  tools/equiv.sh final $(FINAL_NETLIST) $(SYNTH_DIR)/stages 1

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Zero-delay models of every cell, from the libraries of all flavours
SIM_CELLS := build/sim/cells.v
SIM_RUN   := tools/sim.sh

$(SIM_CELLS):
	@mkdir -p $(dir $@)
	@gatesyn models $(foreach lib,$(call slow_libs,RVT LVT SLVT),--lib $(lib)) -o $@ > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }

# ---------------------------------------------------------------------------
# 1.2 GHz grade
# ---------------------------------------------------------------------------

# The grade's copy (grade/grade.mk) is synthesized by the same script at
# the grade's core period, with SLVT allowed beside RVT and LVT and the
# highest mapping effort, which gives the smallest netlist at this clock.
GRADE_SYNTH_DIR      := build/g1200/synth
GRADE_SYNTH_NETLIST  := $(GRADE_SYNTH_DIR)/requester.v
GRADE_SYNTH_FLAVOURS := RVT LVT SLVT
GRADE_SYNTH_EFFORT   := max
GRADE_RTL_FILES       = $(sort $(wildcard build/g1200/src/rtl/*.sv))
GRADE_SYNTH_SETTINGS  = $(shell gatesyn --version) flavours=$(GRADE_SYNTH_FLAVOURS) effort=$(GRADE_SYNTH_EFFORT) \
                        period=$(GRADE_PERIOD_PS) $(SYNTH_PARAMETERS)

$(GRADE_SYNTH_DIR)/synth.stamp: FORCE build/g1200/src/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(GRADE_SYNTH_SETTINGS)" tools/synth.tcl constraints/func.sdc build/g1200/src/rtl/*.sv

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/synth.stamp
	@rm -f $@
	@mkdir -p build/g1200/src/constraints
	@cp constraints/func.sdc build/g1200/src/constraints/func.sdc
	@echo "synthesis of the 1.2 GHz grade: $(GRADE_SYNTH_FLAVOURS), effort $(GRADE_SYNTH_EFFORT), $(SYNTH_JOBS) threads"
	@cd build/g1200/src && CORE_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) gatesyn --run-record $(CURDIR)/$(GRADE_SYNTH_DIR)/run.json \
	    $(CURDIR)/tools/synth.tcl out=$(CURDIR)/$(GRADE_SYNTH_DIR) threads=$(SYNTH_JOBS) \
	    flavours="$(GRADE_SYNTH_FLAVOURS)" effort=$(GRADE_SYNTH_EFFORT) $(SYNTH_PARAMETERS) \
	    > $(CURDIR)/$(GRADE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(GRADE_SYNTH_DIR)/synth.log; echo "synthesis of the grade: FAIL"; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(GRADE_SYNTH_DIR)/synth.log | sed 's/^Note: //'

# The grade's RTL against its synthesized netlist
build/equiv/g1200_synth/pass: $(GRADE_SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml
	@EQUIV_LIBS="$(call slow_libs,$(GRADE_SYNTH_FLAVOURS)) $(MACRO_LIBS)" $(EQUIV_ENV) RTL_FILES="$(GRADE_RTL_FILES)" \
	  tools/equiv.sh g1200_synth $(GRADE_SYNTH_NETLIST) $(GRADE_SYNTH_DIR)/stages 0

# The grade's placed and final netlists against its RTL, scan held off
build/equiv/g1200_place/pass: build/g1200/pnr/2_place.v $(GRADE_SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml \
  tools/drop_ports.py
	@EQUIV_LIBS="$(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)" $(EQUIV_ENV) RTL_FILES="$(GRADE_RTL_FILES)" \
	  tools/equiv.sh g1200_place build/g1200/pnr/2_place.v $(GRADE_SYNTH_DIR)/stages 1

build/equiv/g1200_final/pass: build/g1200/pnr/final.v $(GRADE_SYNTH_NETLIST) tools/equiv.sh tools/equiv.yaml \
  tools/drop_ports.py
	@EQUIV_LIBS="$(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)" $(EQUIV_ENV) RTL_FILES="$(GRADE_RTL_FILES)" \
	  tools/equiv.sh g1200_final build/g1200/pnr/final.v $(GRADE_SYNTH_DIR)/stages 1
