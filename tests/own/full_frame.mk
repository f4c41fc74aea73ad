# ============================================================================
# full_frame.mk : full-size 128 x 128 frame on the top bench
# ============================================================================

BUILD      ?= build
PYTHON     ?= python3
FULL_CASES ?= $(BUILD)/cases
FULL_CASE   = $(FULL_CASES)/frame_128x128
FULL_DIR   ?= $(BUILD)/full_frame
FULL_MODEL ?= model
OWN_FILES  ?= tb/files.f
FULL_LOG    = $(FULL_DIR)/lapis_dpu_full_tb.log

# ---- Case -------------------------------------------------------------------
# The full-size case is too large to commit, so the model writes it here.
$(FULL_CASE)/config.hex: $(FULL_MODEL)/gen_vectors.py $(FULL_MODEL)/lapis_model.py
	$(PYTHON) $(FULL_MODEL)/gen_vectors.py --full $(FULL_CASES)

# ---- Run --------------------------------------------------------------------
# The bench reads the case, streams the frame, compares every map word and
# the whole cube with the model, and prints the throughput figures.
full-frame: $(FULL_CASE)/config.hex
	@mkdir -p $(FULL_DIR)
	$(SIM_RUN) -f $(OWN_FILES) $(SIM_TOP) lapis_dpu_full_tb +case=$(FULL_CASE) > $(FULL_LOG) 2>&1 \
	  || { tail -20 $(FULL_LOG); echo "full-size frame failed, see $(FULL_LOG)"; exit 1; }
	@grep '^FIGURE' $(FULL_LOG) || true
	@grep -q 'BENCH FAIL' $(FULL_LOG) && { grep '^ERROR' $(FULL_LOG) | head -20; exit 1; } || true
	@test "$$(grep '^BENCH' $(FULL_LOG) | tail -1)" = "BENCH PASS" \
	  || { echo "no BENCH PASS in $(FULL_LOG)"; exit 1; }
	@echo "full-size frame passed"

.PHONY: full-frame
