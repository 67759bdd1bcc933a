# ============================================================================
# model.mk : both levels' timing models against flat timing
# ============================================================================

MODEL_CHECK         := build/model_timing
MODEL_CHECK_THREADS := 4
MODEL_CHECK_TIMEOUT := 1800

# Besides the SDC's own drivers and loads, the tile is timed at the clock
# slew, input slew (ps) and output load (fF) that the top presents at its
# pins on the final layout, rounded outward: clock 12 to 43 ps at FF and
# 20 to 75 ps at SS, inputs 5 to 44 and 10 to 95 ps, top wire at the
# outputs up to 23 fF.
MODEL_CHECK_TILE_PORTS := FF=12/5/1 FF=45/45/30 FF=45/5/30 FF=12/45/1 \
                          SS=20/10/1 SS=80/100/30 SS=80/10/30 SS=20/100/1

MODEL_TIMING = python3 checks/model_timing.py --threads $(MODEL_CHECK_THREADS) --sessions 2 \
  --timeout $(MODEL_CHECK_TIMEOUT) --flow-dir $(FLOW_DIR) --vts "$(sort $(PLACE_VTS) $(TOP_PLACE_VTS))" \
  $(foreach ports,$(MODEL_CHECK_TILE_PORTS),--environment tile:$(ports))

# ---------------------------------------------------------------- targets
.PHONY: check-model-timing check-model-timing-negative
check-model-timing: $(TILE_VIEWS) $(TOP_VIEWS)
	$(MODEL_TIMING) --out $(MODEL_CHECK)/final --tile-dir $(TILE_BUILD) --top-dir $(TOP_BUILD)

# The faulty model is the tile's as write_timing_model gives it from the
# func constraints without drivers, which leaves out the derates, the clock
# port's slew and the early clock-to-output.
define MODEL_TIMING_FAULTS
source $::env(FLOW_DIR)/common/platform.tcl
platform_read $::env(CORNER) $::env(PLACE_VTS)
read_db $::env(INPUT)
set ::clock_tree_built 1
set ::whitby_timing_model 1
read_spef $::env(SPEF)
read_sdc constraints/whitby_tile_func.sdc
read_spef $::env(SPEF)
write_timing_model -library_name whitby_tile_$::env(CORNER) -cell_name whitby_tile $::env(OUTPUT)
endef

MODEL_CHECK_NEGATIVE := $(MODEL_CHECK)/negative

$(MODEL_CHECK_NEGATIVE):
	mkdir -p $@

$(MODEL_CHECK_NEGATIVE)/tool_only_%.lib: $(TILE_FINAL) | $(MODEL_CHECK_NEGATIVE)
	$(file >$(MODEL_CHECK_NEGATIVE)/faults.tcl,$(value MODEL_TIMING_FAULTS))
	INPUT=$(TILE_FINAL) SPEF=$(TILE_BUILD)/6_final_$*.spef CORNER=$* OUTPUT=$@ \
	  $(CHECK_OPENROAD) $(MODEL_CHECK_NEGATIVE)/faults.tcl > $(MODEL_CHECK_NEGATIVE)/faults_$*.log 2>&1

check-model-timing-negative: $(TILE_VIEWS) $(MODEL_CHECK_NEGATIVE)/tool_only_SS.lib $(MODEL_CHECK_NEGATIVE)/tool_only_FF.lib
	$(EXPECT_FAIL) tests/cases/model_timing_faults.txt \
	  $(MODEL_TIMING) --out $(MODEL_CHECK_NEGATIVE) --tile-dir $(TILE_BUILD) --top-dir $(TOP_BUILD) --levels tile

checks-negative: check-model-timing-negative
