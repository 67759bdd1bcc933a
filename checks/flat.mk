# ============================================================================
# flat.mk : flat slice timing on both levels' final views
# ============================================================================

FLAT         := build/flat
FLAT_THREADS := 4
FLAT_TIMEOUT := 1800

# Drivers that the parasitics leave out, wholly or in part, before the
# check fails. Drivers that join no net (the trees' dummy loads) do not count.
FLAT_MAX_UNANNOTATED := 0

# ---------------------------------------------------------------- inputs
# The top's final database, netlist and SPEF per corner (PREFIX_CORNER.spef)
# beside it, and the tile's hand-off views from make tile-abstract. The
# tile's LEF and Liberty (PREFIX_CORNER.lib) serve the session that finds
# the top's port reference registers.
FLAT_TOP_DB       ?= $(or $(TOP_FINAL),build/whitby_top/6_final.odb)
FLAT_TOP_NETLIST  ?= $(basename $(FLAT_TOP_DB)).v
FLAT_TOP_SPEF     ?= $(basename $(FLAT_TOP_DB))
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/$(TILE).v
FLAT_TILE_SPEF    ?= $(TILE_BUILD)/$(TILE)
FLAT_TILE_LEF     ?= $(TILE_BUILD)/$(TILE).lef
FLAT_TILE_LIBERTY ?= $(TILE_BUILD)/$(TILE)

# Development only: the latest top database, whose wires are estimated
FLAT_ESTIMATE_DB  ?= $(lastword $(wildcard $(addprefix build/whitby_top/,3_2_place.odb 4_2_cts.odb 4_3_stitch.odb 5_1_grt.odb \
  5_2_route.odb 5_3_eco.odb)))

FLAT_TIMING = python3 checks/flat_timing.py --threads $(FLAT_THREADS) --sessions 2 --timeout $(FLAT_TIMEOUT) \
  --max-unannotated $(FLAT_MAX_UNANNOTATED) --flow-dir $(FLOW_DIR) --vts "$(sort $(PLACE_VTS) $(TOP_PLACE_VTS))" \
  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
  --tile-lef $(FLAT_TILE_LEF) --tile-liberty $(FLAT_TILE_LIBERTY)

# ---------------------------------------------------------------- targets
.PHONY: check-flat-timing check-flat-timing-estimate check-flat-timing-negative
check-flat-timing: $(FLAT_TOP_DB) tile-abstract
	$(FLAT_TIMING) --out $(FLAT)/final --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF)

# Top wires estimated from placement: for development, never a sign-off result
check-flat-timing-estimate:
	$(FLAT_TIMING) --out $(FLAT)/estimate --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --estimate-top-wires $(FLAT_ESTIMATE_DB)

# The fast case halves the core clock period in a copy of the constraints.
# The bare clock case counts the port budgets from the clock alone, so the
# top's session finds no reference register. The own reference case ignores
# port_reference and picks its reference from the flat registers.
check-flat-timing-negative:
	@mkdir -p $(FLAT)/negative
	sed 's/: 1000.0}/: 500.0}/' constraints/whitby_top.sdc > $(FLAT)/negative/whitby_top_fast.sdc
	grep -q ': 500.0}' $(FLAT)/negative/whitby_top_fast.sdc
	sed 's|constraints/whitby_top.sdc|$(FLAT)/negative/whitby_top_fast.sdc|' constraints/whitby_top_func.sdc \
	  > $(FLAT)/negative/whitby_top_func_fast.sdc
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' constraints/whitby_top.sdc \
	  > $(FLAT)/negative/whitby_top_bare_clock.sdc
	grep -q '\[list -clock clk\]' $(FLAT)/negative/whitby_top_bare_clock.sdc
	sed 's|constraints/whitby_top.sdc|$(FLAT)/negative/whitby_top_bare_clock.sdc|' constraints/whitby_top_func.sdc \
	  > $(FLAT)/negative/whitby_top_func_bare_clock.sdc
	sed 's/::port_reference(/::no_port_reference(/' constraints/whitby_top.sdc > $(FLAT)/negative/whitby_top_own_reference.sdc
	grep -q '::no_port_reference(clk)' $(FLAT)/negative/whitby_top_own_reference.sdc
	sed 's|constraints/whitby_top.sdc|$(FLAT)/negative/whitby_top_own_reference.sdc|' constraints/whitby_top_func.sdc \
	  > $(FLAT)/negative/whitby_top_func_own_reference.sdc
	$(EXPECT_FAIL) tests/cases/flat_timing_faults.txt \
	  $(FLAT_TIMING) --out $(FLAT)/negative --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF)
