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

# ===========================================================================
# Patch onto the spares
# ===========================================================================

# The changed cones of the patched RTL, written against e3's netlist in
# eco/eco4/patch.v with its inputs bound by eco/eco4/terms.csv, are mapped
# by synthesis onto the spare kinds alone; each mapped cell then takes the
# nearest free spare of its kind.
ECO4_PNR        := $(ECO4_DIR)/pnr
ECO4_MAP        := $(ECO4_DIR)/map
ECO3_FINAL_DEF   = build/eco3/pnr/final.def
ECO3_FINAL_V     = build/eco3/pnr/final.v
ECO3_FINAL_ODB   = build/eco3/pnr/7_final.odb
ECO4_TERMS       = eco/eco4/terms.csv
ECO4_REGISTERS   = eco/eco4/register_map.csv
ECO4_LIBS        = $(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)
ECO4_FINAL_ODB   = $(ECO4_PNR)/7_final.odb
ECO4_DEF         = $(ECO4_PNR)/final.def
ECO4_NETLIST     = $(ECO4_PNR)/final.v
ECO4_GDS         = $(ECO4_PNR)/final.gds
ECO4_SPEF        = $(ECO4_PNR)/final_slow.spef $(ECO4_PNR)/final_fast.spef
ECO4_PATCH       = $(PYTHON) scripts/eco4_patch.py

$(ECO4_MAP)/cone.stamp: FORCE $(ECO3_FINAL_V) $(ECO3_FINAL_DEF)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO3_FINAL_V) $(ECO3_FINAL_DEF) $(ECO4_TERMS) $(ECO4_REGISTERS) scripts/eco4_patch.py \
	    scripts/eco_patch.py scripts/netlist.py

$(ECO4_MAP)/cone.v: $(ECO4_MAP)/cone.stamp
	@$(ECO4_PATCH) cone --routed $(ECO3_FINAL_V) --def $(ECO3_FINAL_DEF) $(addprefix --lib ,$(ECO4_LIBS)) \
	    --terms $(ECO4_TERMS) --register-map $(ECO4_REGISTERS) --out $(ECO4_MAP) > $(ECO4_MAP)/cone.log 2>&1 \
	  || { tail -n 20 $(ECO4_MAP)/cone.log; exit 1; }
	@tail -n +2 $(ECO4_MAP)/cone.log

$(ECO4_MAP)/patch.tcl: $(ECO4_MAP)/mapped.v scripts/eco4_patch.py
	@$(ECO4_PATCH) assign --routed $(ECO3_FINAL_V) --def $(ECO3_FINAL_DEF) $(addprefix --lib ,$(ECO4_LIBS)) \
	    --register-map $(ECO4_REGISTERS) --skew-schedule $(ECO2_SCHEDULE) --mapped $< --out $(ECO4_MAP) \
	    > $(ECO4_MAP)/assign.log 2>&1 || { tail -n 20 $(ECO4_MAP)/assign.log; exit 1; }
	@head -n 8 $(ECO4_MAP)/assign.log

# ===========================================================================
# Layout
# ===========================================================================

# Connections in the database, cuts of the wires that reached a moved pin,
# a scratch route of the new nets and branches on M2 to M4 with every other
# wire held, the splice, and the final database from the spliced DEF.
ECO4_RUN = PNR_DIR=$(ECO4_PNR) $(LAYOUT_RUN)

define eco4_stage
	@echo "ECO 4 layout stage $(1)"
	@$(2) $(ECO4_RUN) $(3) > $(ECO4_PNR)/$(1).log 2>&1 || { tail -n 30 $(ECO4_PNR)/$(1).log; exit 1; }
	@grep '^FLOW:' $(ECO4_PNR)/$(1).log || true
endef

$(ECO4_PNR)/5_patch.def: $(ECO4_MAP)/patch.tcl $(ECO3_FINAL_ODB) flow/eco4_patch.tcl flow/load.tcl
	@mkdir -p $(@D)
	$(call eco4_stage,5_patch,ECO_START=$(ECO3_FINAL_ODB) ECO_PATCH=$(ECO4_MAP)/patch.tcl,flow/eco4_patch.tcl)

# A branch whose scratch route leaves a violation with another net gets its
# anchor moved to another stretch of its net's wire, and the route runs
# again, up to ECO4_ROUTE_TRIES times; violations that the splice clears
# (a branch against its own net at the anchor) are counted and passed.
ECO4_ROUTE_TRIES = 4
ECO4_WIRING      = $(PYTHON) scripts/eco4_wiring.py
ECO4_CELL_LEFS   = $(wordlist 2,4,$(PLATFORM_LEFS))

$(ECO4_PNR)/6_route.def: $(ECO4_PNR)/5_patch.def scripts/eco4_wiring.py scripts/def_hold.py flow/hold_route.tcl
	@rm -f $(ECO4_PNR)/wiring/avoid.txt $@
	@mkdir -p $(ECO4_PNR)/wiring
	@for try in $$(seq 1 $(ECO4_ROUTE_TRIES)); do \
	  echo "ECO 4 layout stage 6_route, try $$try"; \
	  $(ECO4_WIRING) prepare --def $< --moves $(ECO4_PNR)/moves.csv --lef $(TECH_LEF) \
	      $(addprefix --cell-lef ,$(ECO4_CELL_LEFS)) --avoid $(ECO4_PNR)/wiring/avoid.txt --out $(ECO4_PNR)/wiring \
	      > $(ECO4_PNR)/prepare.log 2>&1 || { tail -n 20 $(ECO4_PNR)/prepare.log; exit 1; }; \
	  head -n 1 $(ECO4_PNR)/prepare.log; \
	  HOLD_DEF=$(ECO4_PNR)/wiring/scratch.def HOLD_STAGE=6_route ROUTE_NETS=$(ECO4_PNR)/wiring/route_nets.txt \
	    ROUTE_LAYERS=M2-M4 $(ECO4_RUN) flow/hold_route.tcl > $(ECO4_PNR)/6_route_$$try.log 2>&1 \
	    || { tail -n 30 $(ECO4_PNR)/6_route_$$try.log; exit 1; }; \
	  if $(ECO4_WIRING) judge --drc $(ECO4_PNR)/6_route_drc.rpt --plan $(ECO4_PNR)/wiring/plan.json \
	      --avoid $(ECO4_PNR)/wiring/avoid.txt --def $< --out $(ECO4_PNR)/wiring > $(ECO4_PNR)/judge_$$try.log 2>&1; then \
	    cat $(ECO4_PNR)/judge_$$try.log; exit 0; \
	  fi; \
	  cat $(ECO4_PNR)/judge_$$try.log; \
	done; \
	rm -f $@; echo "ECO 4 layout stage 6_route: FAIL after $(ECO4_ROUTE_TRIES) tries"; exit 1

$(ECO4_PNR)/wiring/spliced.def: $(ECO4_PNR)/6_route.def scripts/eco4_wiring.py
	@$(PYTHON) scripts/eco4_wiring.py splice --def $(ECO4_PNR)/wiring/cut.def --routed $< \
	    --plan $(ECO4_PNR)/wiring/plan.json --out $@

$(ECO4_FINAL_ODB): $(ECO4_PNR)/wiring/spliced.def flow/eco4_finish.tcl
	$(call eco4_stage,7_final,SPLICED_DEF=$< ECO_GATES=$(ECO2_GATES),flow/eco4_finish.tcl)

$(ECO4_DEF) $(ECO4_NETLIST) $(ECO4_SPEF): $(ECO4_FINAL_ODB)
	@test -f $@

$(ECO4_GDS): $(ECO4_DEF) scripts/merge_gds.py
	@$(PYTHON_EXE) scripts/merge_gds.py $(ECO4_DEF) $@.part --top requester \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    $(addprefix --cells ,$(PLATFORM_GDS)) --allow-empty 'fake.*' > $(ECO4_PNR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO4_PNR)/gds.log; exit 1; }
	@mv $@.part $@

.PHONY: eco4-map eco4-layout
eco4-map:    $(ECO4_MAP)/patch.tcl
eco4-layout: $(ECO4_FINAL_ODB) $(ECO4_GDS)
