# ============================================================================
# tally.mk : timing, clock, Vt and leakage tallies of the views
# ============================================================================

TALLY         ?= build/tally
TALLY_THREADS := 2

# ---------------------------------------------------------------- inputs
# Each level's final database and the prefix of its SPEF and SDC views, and
# the tile's databases before and after its Vt recovery. Override them on
# the command line to tally another build.
TALLY_TILE_DB     ?= $(TILE_FINAL)
TALLY_TILE_BEFORE ?= $(TILE_BUILD)/5_3_eco.odb
TALLY_TILE_AFTER  ?= $(TILE_BUILD)/5_4_vt.odb
TALLY_TILE_VIEWS  ?= $(TILE_BUILD)/$(TILE)
TALLY_TOP_DB      ?= $(TOP_FINAL)
TALLY_TOP_VIEWS   ?= $(TOP_BUILD)/$(TOP)

tally_timing_views = $(foreach corner,SS FF,$(1)_$(corner).spef $(foreach mode,func shift,$(1)_$(mode)_$(corner).sdc))
TALLY_SCRIPTS := checks/tally.py checks/tally.tcl checks/leakage.tcl
TALLY_TILE_INPUTS := $(TALLY_TILE_DB) $(TALLY_TILE_BEFORE) $(TALLY_TILE_AFTER) $(call tally_timing_views,$(TALLY_TILE_VIEWS))

TALLY_RUN = python3 checks/tally.py --threads $(TALLY_THREADS) --flow-dir $(FLOW_DIR) \
  --vts "$(sort $(PLACE_VTS) $(TOP_PLACE_VTS))"
TALLY_TILE_RUN = $(TALLY_RUN) --level tile --db $(TALLY_TILE_DB) --views $(TALLY_TILE_VIEWS) \
  --before $(TALLY_TILE_BEFORE) --after $(TALLY_TILE_AFTER)

# ---------------------------------------------------------------- tallies
# The slice's leakage takes the tile's figures from the tile's tally.
$(TALLY)/whitby_tile.txt: $(TALLY_SCRIPTS) $(TALLY_TILE_INPUTS)
	$(TALLY_TILE_RUN) --out $(TALLY)

$(TALLY)/whitby_top.txt: $(TALLY_SCRIPTS) $(TALLY)/whitby_tile.txt $(TALLY_TOP_DB) $(call tally_timing_views,$(TALLY_TOP_VIEWS)) \
  $(TALLY_TILE_VIEWS).lef $(foreach corner,SS TT FF,$(TALLY_TILE_VIEWS)_$(corner).lib)
	$(TALLY_RUN) --level top --db $(TALLY_TOP_DB) --views $(TALLY_TOP_VIEWS) --tile-views $(TALLY_TILE_VIEWS) \
	  --tile-tally $(TALLY)/whitby_tile --out $(TALLY)

.PHONY: tally check-tally-negative
tally: $(TALLY)/whitby_tile.txt $(TALLY)/whitby_top.txt

# The bare SDC views are the tile's func views without their port delays.
TALLY_NEGATIVE := $(TALLY)/negative

check-tally-negative: $(TALLY_SCRIPTS) $(TALLY_TILE_INPUTS)
	@mkdir -p $(TALLY_NEGATIVE)
	$(foreach corner,SS FF,grep -v '^set_\(input\|output\)_delay' $(TALLY_TILE_VIEWS)_func_$(corner).sdc \
	  > $(TALLY_NEGATIVE)/bare_func_$(corner).sdc &&) true
	$(foreach corner,SS FF,ln -sf $(abspath $(TALLY_TILE_VIEWS)_shift_$(corner).sdc) $(TALLY_NEGATIVE)/bare_shift_$(corner).sdc &&) true
	$(foreach corner,SS FF,ln -sf $(abspath $(TALLY_TILE_VIEWS)_$(corner).spef) $(TALLY_NEGATIVE)/bare_$(corner).spef &&) true
	$(EXPECT_FAIL) tests/cases/tally_faults.txt $(TALLY_TILE_RUN) --out $(TALLY_NEGATIVE)

checks-negative: check-tally-negative
