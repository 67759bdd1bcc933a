# ============================================================================
# common.mk : shared tools, threads and content stamps
# ============================================================================

export FLOW_DIR   := flow
export THREADS    := 8

OPENROAD := openroad -threads $(THREADS) -no_splash -exit
OPENROAD_PYTHON := openroad -threads $(THREADS) -python -no_splash -exit
YOSYS := yosys

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# Stages rerun when the content of their inputs changes, not their dates,
# because the checkout is laid anew for every session while build/ stays.
# $(call content_stamp,STAMP,FILES,SETTINGS) declares STAMP, a file whose
# date moves only when the hash of FILES and SETTINGS differs from the last.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(@F)"; fi
endef

# ---------------------------------------------------------------- timing models
# A level's Liberty model is measured on its netlist with the SPEF of one
# corner and its hand-off SDC, over the kit's own slew and load index, so
# that the model's tables interpolate where the cells' tables do.
MODEL_SLEWS := 5 10 20 40 80 160 320
MODEL_LOADS := 1.44 2.88 5.76 11.52 17.28 23.04 34.56 46.08 69.12 92.16
MODEL_FILES := flow/common/timing_model.tcl flow/common/timing_model.py flow/common/platform.tcl

MODEL_TILES := $(shell sed -n 's/.*localparam int TILES *= *\([0-9]*\);.*/\1/p' rtl/whitby_pkg.sv)
MODEL_SWEEPS = TILES=$(MODEL_TILES) CLOCK_SLEWS="$(MODEL_SLEWS)" INPUT_SLEWS="$(MODEL_SLEWS)" LOADS="$(MODEL_LOADS)"
MODEL_WRITE = python3 flow/common/timing_model.py --clock-slews "$(MODEL_SLEWS)" --input-slews "$(MODEL_SLEWS)" \
  --loads "$(MODEL_LOADS)"
