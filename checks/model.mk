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

# Each SDC view is also timed at its own corner and compared with the worst
# slack that sign-off reports for its level, mode and corner. A view may read
# at most this much better (ps).
MODEL_CHECK_VIEW_TOLERANCE := 0.05

MODEL_TIMING = python3 checks/model_timing.py --threads $(MODEL_CHECK_THREADS) --sessions 2 \
  --timeout $(MODEL_CHECK_TIMEOUT) --flow-dir $(FLOW_DIR) --vts "$(sort $(PLACE_VTS) $(TOP_PLACE_VTS))" \
  $(foreach ports,$(MODEL_CHECK_TILE_PORTS),--environment tile:$(ports)) \
  --signoff-dir $(SIGNOFF_OUT) --view-corners $(TILE_CORNERS) --tolerance $(MODEL_CHECK_VIEW_TOLERANCE)

# ---------------------------------------------------------------- targets
.PHONY: check-model-timing check-model-timing-negative
# Within make signoff the check waits for sign-off's reports. Run alone, it
# reads the reports that build/signoff holds, and fails on one of another
# layout.
check-model-timing: $(TILE_VIEWS) $(TOP_VIEWS) $(if $(filter signoff,$(MAKECMDGOALS)),signoff-top)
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

# Release 1.0 handed over one SDC view per mode, read at SS, for every
# corner. $(call single_view,FOLDER,DESIGN) links a level's views into a
# folder of its own, with the SS view of each mode standing for every corner.
MODEL_CHECK_SINGLE := $(MODEL_CHECK_NEGATIVE)/single_view
define single_view
	mkdir -p $(MODEL_CHECK_SINGLE)/$(2)
	ln -sf $(abspath $(1))/{6_final.odb,$(2).v} $(MODEL_CHECK_SINGLE)/$(2)/
	$(foreach corner,$(TILE_CORNERS),ln -sf $(abspath $(1))/$(2)_$(corner).{spef,lib} $(MODEL_CHECK_SINGLE)/$(2)/ && \
	  $(foreach mode,func shift,ln -sf $(abspath $(1))/$(2)_$(mode)_SS.sdc \
	  $(MODEL_CHECK_SINGLE)/$(2)/$(2)_$(mode)_$(corner).sdc &&)) true
endef

# The tile's FF func view with 1 ps less hold uncertainty, and sign-off's
# tile report with the hash of another final database
MODEL_CHECK_HOLD := $(MODEL_CHECK_NEGATIVE)/hold_uncertainty/$(TILE)
MODEL_CHECK_OTHER := $(MODEL_CHECK_NEGATIVE)/other_layout/$(TILE)

check-model-timing-negative: $(TILE_VIEWS) $(TOP_VIEWS) $(MODEL_CHECK_NEGATIVE)/tool_only_SS.lib \
  $(MODEL_CHECK_NEGATIVE)/tool_only_FF.lib
	$(call single_view,$(TILE_BUILD),$(TILE))
	$(call single_view,$(TOP_BUILD),$(TOP))
	mkdir -p $(MODEL_CHECK_HOLD) $(MODEL_CHECK_OTHER)
	ln -sf $(abspath $(TILE_BUILD))/{6_final.odb,$(TILE).v,$(TILE)_FF.spef} $(MODEL_CHECK_HOLD)/
	sed 's/^set_clock_uncertainty -hold 8.000 /set_clock_uncertainty -hold 7.000 /' $(TILE_BUILD)/$(TILE)_func_FF.sdc \
	  > $(MODEL_CHECK_HOLD)/$(TILE)_func_FF.sdc
	grep -q '^set_clock_uncertainty -hold 7.000 ' $(MODEL_CHECK_HOLD)/$(TILE)_func_FF.sdc
	sed 's|"\([^"]*/$(TILE)/6_final.odb\)": "[0-9a-f]*"|"\1": "0"|' $(SIGNOFF_OUT)/$(TILE)/report.json \
	  > $(MODEL_CHECK_OTHER)/report.json
	grep -q '/$(TILE)/6_final.odb": "0"' $(MODEL_CHECK_OTHER)/report.json
	$(EXPECT_FAIL) tests/cases/model_timing_faults.txt \
	  $(MODEL_TIMING) --out $(MODEL_CHECK_NEGATIVE) --tile-dir $(TILE_BUILD) --top-dir $(TOP_BUILD) --levels tile

checks-negative: check-model-timing-negative
