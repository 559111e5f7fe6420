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
	@$(STAMP) $@ $(ECO3_FINAL_V) $(ECO3_FINAL_DEF) $(ECO4_TERMS) $(ECO4_REGISTERS) eco/eco4/patch.v \
	    scripts/eco4_patch.py scripts/eco_patch.py scripts/netlist.py

ECO4_CONE = $(ECO4_PATCH) cone --routed $(ECO3_FINAL_V) --def $(ECO3_FINAL_DEF) $(addprefix --lib ,$(ECO4_LIBS)) \
              --terms $(ECO4_TERMS) --register-map $(ECO4_REGISTERS) --out $(ECO4_MAP)

# The nets that could serve each input, their slack at SS on e3, then the
# cone with each input on the nearest net that keeps headroom
$(ECO4_MAP)/candidates.csv: $(ECO4_MAP)/cone.stamp
	@$(ECO4_CONE) --list-candidates $@.part > $(ECO4_MAP)/candidates.log 2>&1 \
	  || { tail -n 20 $(ECO4_MAP)/candidates.log; exit 1; }
	@mv $@.part $@

$(ECO4_MAP)/slacks.csv: $(ECO4_MAP)/candidates.csv $(ECO3_FINAL_ODB) scripts/net_slack_report.tcl
	@REPORT_DB=$(ECO3_FINAL_ODB) REPORT_SPEF=build/eco3/pnr/final_slow.spef REPORT_NETS=$< REPORT_OUT=$@.part \
	  PNR_DIR=$(ECO4_MAP) $(LAYOUT_RUN) scripts/net_slack_report.tcl > $(ECO4_MAP)/slacks.log 2>&1 \
	  || { tail -n 20 $(ECO4_MAP)/slacks.log; exit 1; }
	@mv $@.part $@

$(ECO4_MAP)/cone.v: $(ECO4_MAP)/slacks.csv
	@$(ECO4_CONE) --slacks $< > $(ECO4_MAP)/cone.log 2>&1 || { tail -n 20 $(ECO4_MAP)/cone.log; exit 1; }
	@tail -n +2 $(ECO4_MAP)/cone.log | cut -c 1-160

# Hold at FF, in both modes, of the registers on each clock leaf that a
# spare flop could take, so that a leaf with little hold is passed over
$(ECO4_MAP)/leaves.csv: $(ECO4_MAP)/cone.stamp
	@$(ECO4_PATCH) leaves --routed $(ECO3_FINAL_V) $(addprefix --lib ,$(ECO4_LIBS)) --register-map $(ECO4_REGISTERS) \
	    --out $(ECO4_MAP) > $(ECO4_MAP)/leaves.log 2>&1 || { tail -n 20 $(ECO4_MAP)/leaves.log; exit 1; }

$(ECO4_MAP)/leaf_hold_%.csv: $(ECO4_MAP)/leaves.csv $(ECO3_FINAL_ODB) scripts/pin_hold_report.tcl constraints/%.sdc
	@REPORT_DB=$(ECO3_FINAL_ODB) REPORT_SPEF=build/eco3/pnr/final_fast.spef REPORT_SDC=constraints/$*.sdc \
	  REPORT_PINS=$< REPORT_OUT=$@.part PNR_DIR=$(ECO4_MAP) $(LAYOUT_RUN) scripts/pin_hold_report.tcl \
	  > $(ECO4_MAP)/leaf_hold_$*.log 2>&1 || { tail -n 20 $(ECO4_MAP)/leaf_hold_$*.log; exit 1; }
	@mv $@.part $@

$(ECO4_MAP)/leaf_hold.csv: $(ECO4_MAP)/leaf_hold_func.csv $(ECO4_MAP)/leaf_hold_shift.csv
	@{ echo "leaf,pin,hold_ps"; grep -hv '^#\|^leaf,' $^; } > $@

$(ECO4_MAP)/patch.tcl: $(ECO4_MAP)/mapped.v scripts/eco4_patch.py eco/eco4/hold.csv $(ECO4_MAP)/leaf_hold.csv
	@$(ECO4_PATCH) assign --routed $(ECO3_FINAL_V) --def $(ECO3_FINAL_DEF) $(addprefix --lib ,$(ECO4_LIBS)) \
	    --register-map $(ECO4_REGISTERS) --skew-schedule $(ECO2_SCHEDULE) --hold eco/eco4/hold.csv --mapped $< \
	    --leaf-hold $(ECO4_MAP)/leaf_hold.csv --out $(ECO4_MAP) > $(ECO4_MAP)/assign.log 2>&1 \
	  || { tail -n 20 $(ECO4_MAP)/assign.log; exit 1; }
	@grep '^assignment\|^mapped cells' $(ECO4_MAP)/assign.log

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

# The release's stage rules name the same files when ECO 4's checks run
# them on its folder, where its database is taken as it stands.
ifneq ($(PNR_DIR),$(ECO4_PNR))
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
endif

.PHONY: eco4-map eco4-layout
eco4-map:    $(ECO4_MAP)/patch.tcl
eco4-layout: $(ECO4_FINAL_ODB) $(ECO4_GDS)

.PHONY: eco4-equiv
eco4-equiv: build/equiv/eco4_final/pass

# ===========================================================================
# Own checks
# ===========================================================================

ECO4_BAD_DIR = $(ECO4_DIR)/checks/bad

# The next states of the registers that the patch drives, the final netlist
# against the resynthesized one, with the used spare flops named by the
# register map. eco4-proof-bad swaps the two decode registers' spares in a
# copy of the map, which must fail.
eco4_proof = $(PYTHON) scripts/eco4_proof.py --synth $(ECO4_SYNTH_NETLIST) --final $(ECO4_NETLIST) \
               $(addprefix --lib ,$(ECO4_LIBS)) --terms $(ECO4_TERMS) --register-map $(1)

.PHONY: eco4-proof eco4-proof-bad
eco4-proof: $(ECO4_NETLIST) $(ECO4_SYNTH_NETLIST) scripts/eco4_proof.py $(ECO4_REGISTERS) $(ECO4_TERMS)
	@$(call eco4_proof,$(ECO4_REGISTERS))

eco4-proof-bad: $(ECO4_NETLIST) $(ECO4_SYNTH_NETLIST) scripts/eco4_proof.py $(ECO4_REGISTERS) $(ECO4_TERMS)
	@mkdir -p $(ECO4_BAD_DIR)
	@awk -F, 'BEGIN { OFS = "," } /unlisted_q/ { unlisted = NR } /error_word_q/ { error = NR } { line[NR] = $$0; spare[NR] = $$2 } \
	  END { for (i = 1; i <= NR; i++) { if (i == unlisted || i == error) { split(line[i], f, ","); \
	  f[2] = (i == unlisted) ? spare[error] : spare[unlisted]; print f[1], f[2], f[3] } else print line[i] } }' \
	  $(ECO4_REGISTERS) > $(ECO4_BAD_DIR)/register_map_swapped.csv
	@if $(call eco4_proof,$(ECO4_BAD_DIR)/register_map_swapped.csv) > $(ECO4_BAD_DIR)/proof.log; then \
	  cat $(ECO4_BAD_DIR)/proof.log; echo "eco4-proof-bad: FAIL, the proof passed with two spares swapped"; exit 1; \
	fi
	@grep -m 1 'unlisted_q.*next state differs' $(ECO4_BAD_DIR)/proof.log
	@echo "eco4-proof-bad: PASS, the proof failed with the decode registers' spares swapped"

# The scan check on e4 lists the used spare flops as an exception of the
# scan plan; without the register map it must fail on them.
.PHONY: eco4-scan-check-bad
eco4-scan-check-bad: $(ECO4_NETLIST) $(SIM_CELLS) scripts/scan_shift.py scripts/spares.py
	@mkdir -p $(ECO4_BAD_DIR)
	@if $(PYTHON) scripts/scan_shift.py --netlist $(ECO4_NETLIST) --cells $(SIM_CELLS) --models "$(MODEL_FILES)" \
	    --simulator $(SIM_RUN) --chains 16 --work $(ECO4_BAD_DIR)/scan > $(ECO4_BAD_DIR)/scan.log 2>&1; then \
	  echo "eco4-scan-check-bad: FAIL, the scan check passed the used spare flops without the register map"; exit 1; \
	fi
	@grep -m 1 'spare flop spare_.* on no tie-low net' $(ECO4_BAD_DIR)/scan.log
	@echo "eco4-scan-check-bad: PASS, the scan check failed on the used spare flops without the register map"

# ECO 2's gated clock check and FF offsets, and the pin channel rule, on e4
ECO4_CLOCK_DIR = $(ECO4_DIR)/checks/gated_clock
eco4_clock_check = PNR_DIR=$(ECO4_PNR) REPORT_DB=$(ECO4_FINAL_ODB) ECO_GATES=$(ECO2_GATES) BREAK_PIN=$(1) \
                     $(LAYOUT_RUN) scripts/gated_clock_check.tcl > $(ECO4_CLOCK_DIR)/$(2).log 2>&1

.PHONY: eco4-clock-check eco4-clock-check-bad
eco4-clock-check: $(ECO4_FINAL_ODB) $(ECO2_GATES) scripts/gated_clock_check.tcl flow/eco2_common.tcl flow/clock.tcl
	@mkdir -p $(ECO4_CLOCK_DIR)
	@$(call eco4_clock_check,,check) || { tail -n 20 $(ECO4_CLOCK_DIR)/check.log; echo "eco4-clock-check: FAIL"; exit 1; }
	@grep '^gated clock check: PASS' $(ECO4_CLOCK_DIR)/check.log

eco4-clock-check-bad: eco4-clock-check
	@if $(call eco4_clock_check,$(ECO2_BREAK_PIN),bad); then \
	  tail -n 5 $(ECO4_CLOCK_DIR)/bad.log; echo "eco4-clock-check-bad: FAIL, the check passed with $(ECO2_BREAK_PIN) off its gate"; \
	  exit 1; \
	fi
	@grep -F '$(ECO2_BREAK_PIN)' $(ECO4_CLOCK_DIR)/bad.log | grep -v 'for the failing run\| through ' | head -n 3 | grep . \
	  || { tail -n 20 $(ECO4_CLOCK_DIR)/bad.log; echo "eco4-clock-check-bad: FAIL, the check ended without naming $(ECO2_BREAK_PIN)"; exit 1; }
	@echo "eco4-clock-check-bad: PASS, the check failed with $(ECO2_BREAK_PIN) off its gate"

ECO4_PATHS = $(ECO4_DIR)/checks/clock_paths_slow.csv

$(ECO4_PATHS): $(ECO4_FINAL_ODB) $(ECO4_PNR)/final_slow.spef $(ECO2_SCHEDULE) scripts/clock_paths.tcl flow/clock.tcl
	@mkdir -p $(@D)
	@REPORT_DB=$(ECO4_FINAL_ODB) REPORT_CORNER=slow REPORT_SPEF=$(ECO4_PNR)/final_slow.spef REPORT_OUT=$@.part \
	  SKEW_SCHEDULE=$(ECO2_SCHEDULE) $(LAYOUT_RUN) scripts/clock_paths.tcl > $(ECO4_DIR)/checks/clock_paths_slow.log 2>&1 \
	  || { tail -n 20 $(ECO4_DIR)/checks/clock_paths_slow.log; exit 1; }
	@mv $@.part $@

.PHONY: eco4-ff-offsets eco4-ff-offsets-bad eco4-channel-check
eco4-ff-offsets: $(ECO4_PATHS) scripts/derive_ff_offsets.py
	@$(PYTHON) scripts/derive_ff_offsets.py --paths $(ECO4_PATHS) --schedule $(ECO2_SCHEDULE)

eco4-ff-offsets-bad: $(ECO4_PATHS) scripts/derive_ff_offsets.py
	@mkdir -p $(ECO4_BAD_DIR)
	@awk -F, 'BEGIN { OFS = "," } $$1 == "tag_table_write" { $$6 = $$6 + 5 } { print }' $(ECO2_SCHEDULE) \
	  > $(ECO4_BAD_DIR)/skew_schedule_bad.csv
	@if $(PYTHON) scripts/derive_ff_offsets.py --paths $(ECO4_PATHS) --schedule $(ECO4_BAD_DIR)/skew_schedule_bad.csv; then \
	  echo "eco4-ff-offsets-bad: FAIL, a schedule 5 ps off its derivation passed"; exit 1; \
	fi
	@echo "eco4-ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation"

eco4-channel-check: $(ECO4_DEF) scripts/check_floorplan.py scripts/spares.py
	@$(call channel_check,$(ECO4_DEF))

# ===========================================================================
# Picture, views, own checks and sign-off
# ===========================================================================

# The committed picture of the used spares beside the register slave,
# remade from e4's DEF
runs/eco4_patch.png: $(ECO4_DEF) scripts/layout_picture.py
	@$(PYTHON_EXE) scripts/layout_picture.py $(ECO4_DEF) $@ $(addprefix --lef ,$(PLATFORM_LEFS)) --width 900 \
	  --window 10 5 100 55 --mark 'spare_*' > $(ECO4_DIR)/picture.log 2>&1 || { tail -n 5 $(ECO4_DIR)/picture.log; exit 1; }

# The release's rules run again on e4 with its folders, ECO 4's netlist
# and RTL, ECO 2's skew schedule, and the register map, whose spare flops
# the scan check takes as in use
ECO4_MAKE = $(MAKE) --no-print-directory -o $(ECO4_FINAL_ODB) -o $(ECO4_SYNTH_NETLIST) -o $(PIN_ORDER) \
  -o $(ECO2_SYNTH_NETLIST) -o $(ECO2_GATES) \
  PNR_DIR=$(ECO4_PNR) HANDOFF_DIR=$(ECO4_DIR)/handoff VIEWS_WORK=$(ECO4_DIR)/views_work \
  VIEWS_CHECK_DIR=$(ECO4_DIR)/checks/views GRAY_DIR=$(ECO4_DIR)/checks/gray CHECKS_DIR=$(ECO4_DIR)/checks \
  PIN_ORDER=$(PIN_ORDER) SYNTH_NETLIST=$(ECO4_SYNTH_NETLIST) RTL_FILES="$(ECO4_RTL_FILES)" \
  SKEW_SCHEDULE=$(ECO2_SCHEDULE) SCAN_USED_SPARES=$(ECO4_REGISTERS)

ECO4_CHECKS = $(ECO1_CHECKS) pnr-check-slew eco4-clock-check eco4-clock-check-bad eco4-ff-offsets eco4-ff-offsets-bad \
              eco4-channel-check eco4-scan-check-bad eco4-proof eco4-proof-bad

.PHONY: eco4-handoff eco4-checks eco4-build eco4-signoff-run
eco4-handoff: $(ECO4_FINAL_ODB) $(ECO4_GDS) $(PIN_ORDER)
	+@$(ECO4_MAKE) handoff

eco4-checks: $(ECO4_FINAL_ODB) $(PIN_ORDER)
	+@failed=0; \
	for target in $(ECO4_CHECKS); do \
	  echo "ECO 4 check $$target"; \
	  $(ECO4_MAKE) $$target || { echo "make eco4-checks: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

eco4-build: eco4-src eco4-synth eco4-equiv-synth eco4-layout eco4-equiv eco4-handoff

eco4-signoff-run:
	signoff run signoff/requester_eco4.toml $(SIGNOFF_FLAGS)
