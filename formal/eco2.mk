# ===========================================================================
# eco2.mk  Proofs and simulation test of ECO 2's SRAM clock gates
# ===========================================================================

# Included by the top-level Makefile after eco/eco.mk, which makes the
# patched copy of the sources.
ECO2_PROOF_SRC     ?= build/eco2/src
ECO2_PROOF_DIR     := build/eco2/formal
ECO2_PROOF_KINDS   := regfile_128x64 regfile_64x64 ram_256x128
ECO2_GATE_DIR      := build/eco2/gate_test
ECO2_VARIANT_DIR   := formal/eco2/variants
ECO2_ICG_LIBS      := $(foreach corner,SS TT FF,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)

# A read gate with its test enable inverted changes no read data, so its
# proof passes, and only the gate test's count of clock edges catches it.
ECO2_WRAPPER_VARIANTS := regfile_128x64_read_gate_on_write_enable regfile_64x64_write_gate_on_read_enable \
                         ram_256x128_high_gate_on_write
ECO2_GATE_VARIANTS    := $(ECO2_WRAPPER_VARIANTS) regfile_64x64_read_gate_scan_inverted icg_cell_late_output

.PHONY: eco2-proofs eco2-proofs-bad eco2-gate-test eco2-gate-test-bad

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# The clock gate model against the kit's Liberty, then each gated wrapper
# against release 1.0's. Every proof runs even if one before it failed.
eco2-proofs: $(ECO2_PROOF_SRC)/design.json
	@failed=0; \
	$(PYTHON) formal/eco2/check_icg_cell.py $(addprefix --lib ,$(ECO2_ICG_LIBS)) --model formal/eco2/icg_cell.sv \
	    --work $(ECO2_PROOF_DIR)/icg_cell || failed=1; \
	for kind in $(ECO2_PROOF_KINDS); do \
	  formal/eco2/run_proof.sh $$kind $(ECO2_PROOF_SRC) $(ECO2_PROOF_DIR)/$$kind || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "eco2-proofs: FAIL"; exit 1; }; \
	echo "eco2-proofs: PASS"

# Each variant breaks one gate's enable, or the clock gate model, and its
# proof must fail on an assertion.
eco2-proofs-bad: $(ECO2_PROOF_SRC)/design.json
	@failed=0; \
	for variant in $(ECO2_WRAPPER_VARIANTS); do \
	  kind=$$(echo $$variant | grep -o '^\(regfile_128x64\|regfile_64x64\|ram_256x128\)'); \
	  formal/eco2/run_proof.sh $$kind $(ECO2_PROOF_SRC) $(ECO2_PROOF_DIR)/bad/$$variant \
	      $(ECO2_VARIANT_DIR)/$$variant.patch || failed=1; \
	done; \
	mkdir -p $(ECO2_PROOF_DIR)/bad; \
	patch --silent --output=- formal/eco2/icg_cell.sv $(ECO2_VARIANT_DIR)/icg_cell_no_scan_enable.patch \
	    > $(ECO2_PROOF_DIR)/bad/icg_cell_no_scan_enable.sv \
	  && $(PYTHON) formal/eco2/check_icg_cell.py $(addprefix --lib ,$(ECO2_ICG_LIBS)) --expect-fail \
	       --model $(ECO2_PROOF_DIR)/bad/icg_cell_no_scan_enable.sv --work $(ECO2_PROOF_DIR)/bad/icg_cell \
	  || failed=1; \
	[ $$failed = 0 ] || { echo "eco2-proofs-bad: FAIL, a variant was not caught"; exit 1; }; \
	echo "eco2-proofs-bad: PASS, every variant failed"

# ---------------------------------------------------------------------------
# Simulation test
# ---------------------------------------------------------------------------

# Gated and ungated wrappers side by side, in the four-state simulator and
# in Verilator, which the sign-off command runs benches in
eco2-gate-test: $(ECO2_PROOF_SRC)/design.json
	@[ -n "$(SIM_RUN)" ] || { echo "make eco2-gate-test: SIM_RUN from tools/tools.mk is not defined"; exit 1; }
	@failed=0; \
	for simulator in $(SIM_RUN) verilator; do \
	  eco/eco2/tests/run_gate_test.sh $$simulator $(ECO2_PROOF_SRC) $(ECO2_GATE_DIR)/$$(basename $$simulator) \
	    || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "eco2-gate-test: FAIL"; exit 1; }; \
	echo "eco2-gate-test: PASS"

# The wrong-enable variants of the proofs, a read gate with its test enable
# inverted, and a gate model whose output changes a delta after the
# registers that drive the macros must each fail.
eco2-gate-test-bad: $(ECO2_PROOF_SRC)/design.json
	@[ -n "$(SIM_RUN)" ] || { echo "make eco2-gate-test-bad: SIM_RUN from tools/tools.mk is not defined"; exit 1; }
	@failed=0; \
	for variant in $(ECO2_GATE_VARIANTS); do \
	  for simulator in $(SIM_RUN) verilator; do \
	    GATE_SEEDS=1 eco/eco2/tests/run_gate_test.sh --expect-fail $$simulator $(ECO2_PROOF_SRC) \
	      $(ECO2_GATE_DIR)/bad/$$variant.$$(basename $$simulator) $(ECO2_VARIANT_DIR)/$$variant.patch || failed=1; \
	  done; \
	done; \
	[ $$failed = 0 ] || { echo "eco2-gate-test-bad: FAIL, a variant was not caught"; exit 1; }; \
	echo "eco2-gate-test-bad: PASS, every variant failed"
