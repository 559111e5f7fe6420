# ===========================================================================
# eco4_bench.mk  Testbench runs of ECO 4's patched copy
# ===========================================================================

# Included by the top-level Makefile after eco/eco4.mk, which makes the
# patched copy of the sources.
ECO4_BENCH_DIR      := build/eco4/bench
ECO4_BENCH_VARIANTS := $(sort $(wildcard eco/eco4/bench_variants/*.patch))
ECO4_BENCH_CELLS    := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 \
                         OA_RVT_TT_201020,$(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
ECO4_BENCH_CATCH    := io_cfg resets_core resets_domains

.PHONY: eco4-bench eco4-bench-bad

# ---------------------------------------------------------------------------
# Runs on the patched RTL
# ---------------------------------------------------------------------------

# The model's self-test, then every run of the copy in the four-state
# simulator and in Verilator, which the sign-off command runs benches in
eco4-bench: $(ECO4_SRC)/design.json
	@[ -n "$(SIM_RUN)" ] || { echo "make eco4-bench: SIM_RUN from tools/tools.mk is not defined"; exit 1; }
	@mkdir -p $(ECO4_BENCH_DIR)
	@failed=0; \
	$(PYTHON) $(ECO4_SRC)/model/reference.py selftest > $(ECO4_BENCH_DIR)/selftest.log 2>&1 \
	  && echo "ECO 4 model self-test: PASS, $$(grep -c '^PASS' $(ECO4_BENCH_DIR)/selftest.log) cases" \
	  || { grep -v '^PASS' $(ECO4_BENCH_DIR)/selftest.log; echo "ECO 4 model self-test: FAIL"; failed=1; }; \
	for simulator in $(SIM_RUN) verilator; do \
	  BENCH_CELLS="$(ECO4_BENCH_CELLS)" eco/eco4/run_bench.sh $$simulator $(ECO4_SRC) \
	    $(ECO4_BENCH_DIR)/$$(basename $$simulator) || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "eco4-bench: FAIL"; exit 1; }; \
	echo "eco4-bench: PASS"

# ---------------------------------------------------------------------------
# Seen to fail
# ---------------------------------------------------------------------------

# Each variant breaks the decode, the response or UNMAPPED in the patched
# RTL, and some run that carries ECO 4's cases must fail on it.
eco4-bench-bad: $(ECO4_SRC)/design.json
	@[ -n "$(SIM_RUN)" ] || { echo "make eco4-bench-bad: SIM_RUN from tools/tools.mk is not defined"; exit 1; }
	@[ -n "$(ECO4_BENCH_VARIANTS)" ] || { echo "make eco4-bench-bad: no variants in eco/eco4/bench_variants"; exit 1; }
	@failed=0; \
	for variant in $(ECO4_BENCH_VARIANTS); do \
	  BENCH_CELLS="$(ECO4_BENCH_CELLS)" BENCH_RUNS="$(ECO4_BENCH_CATCH)" eco/eco4/run_bench.sh --expect-fail \
	    $(SIM_RUN) $(ECO4_SRC) $(ECO4_BENCH_DIR)/bad/$$(basename $$variant .patch) $$variant || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "eco4-bench-bad: FAIL, a variant was not caught"; exit 1; }; \
	echo "eco4-bench-bad: PASS, every variant failed"
