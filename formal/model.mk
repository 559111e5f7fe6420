# ===========================================================================
# model.mk  Murphi models of the tag protocol and pipeline
# ===========================================================================

MODEL_DIR     := build/formal
MODEL_NAMES   := tag_protocol cpl_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

RUMUR    ?= rumur
MODEL_CC ?= gcc

.PHONY: model model-variants

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_NAMES)))

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

# Each verifier is generated and compiled in full, because its options are
# fixed when it is generated.
$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

# One thread makes the first counterexample the shortest, and the same on
# every run.
$(MODEL_DIR)/variants/%.c: $(MODEL_DIR)/variants/%.m
	$(RUMUR) --quiet --threads 1 --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only if the verifier exits 0 and says that it found no error.
# Its log keeps the state count and the run time.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E 'cover|states,' $(MODEL_DIR)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A 2 'error trace for the error' $(MODEL_DIR)/$*.log; \
	  echo "model $*: FAIL (exit $$status after $$seconds s, log $(MODEL_DIR)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s" | tee $@

# ---------------------------------------------------------------------------
# Broken variants
# ---------------------------------------------------------------------------

# Each patch in formal/variants breaks one rule of the design, and its
# model must then fail with the message given here.
VARIANT_MESSAGE_tag_protocol_scan_unsent       := allocator: a tag was handed out while another request holds it
VARIANT_MESSAGE_tag_protocol_scan_held         := checker: a completion captured while its request was live was called unexpected
VARIANT_MESSAGE_tag_protocol_no_quarantine     := allocator: a tag was handed out while another request holds it
VARIANT_MESSAGE_tag_protocol_config_init       := checker: a header fault was reported for a correct completion
VARIANT_MESSAGE_tag_protocol_reset_frees       := allocator: a tag was handed out while another request holds it
VARIANT_MESSAGE_cpl_pipeline_no_write_hold     := S2 saw a stale running state
VARIANT_MESSAGE_cpl_pipeline_oldest_first      := S2 saw a stale running state
VARIANT_MESSAGE_cpl_pipeline_flag_first        := S2 saw a stale running state
VARIANT_MESSAGE_cpl_pipeline_no_release_bypass := S2 saw the wrong tag state
VARIANT_MESSAGE_cpl_pipeline_release_s3_only   := S2 saw the wrong tag state
VARIANT_MESSAGE_cpl_pipeline_allocate_held     := S2 saw the wrong tag state
VARIANT_MESSAGE_cpl_pipeline_sent_at_capture   := S2 checked a completion captured before the first beat of its request
VARIANT_MESSAGE_cpl_pipeline_stray_commit      := S2 started a request from a state other than its static entry

VARIANT_NAMES := $(basename $(notdir $(wildcard formal/variants/*.patch)))

model-variants: $(addprefix $(MODEL_DIR)/variants/,$(addsuffix .fails,$(VARIANT_NAMES)))

$(MODEL_DIR)/variants/%.m: formal/variants/%.patch $(wildcard formal/*.m)
	@mkdir -p $(MODEL_DIR)/variants
	@model=$(firstword $(foreach name,$(MODEL_NAMES),$(if $(filter $(name)_%,$*),$(name)))); \
	[ -n "$$model" ] || { echo "variant $*: names no model"; exit 1; }; \
	patch --silent --output=- formal/$$model.m $< > $@

$(MODEL_DIR)/variants/%.fails: $(MODEL_DIR)/variants/%.bin
	@rm -f $@
	@message='$(VARIANT_MESSAGE_$*)'; \
	[ -n "$$message" ] || { echo "variant $*: no expected message"; exit 1; }; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/variants/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$$message" $(MODEL_DIR)/variants/$*.log; then \
	  echo "variant $*: fails as expected ($$message)" | tee $@; \
	else \
	  echo "variant $*: exit $$status without the expected error, log $(MODEL_DIR)/variants/$*.log"; exit 1; \
	fi
