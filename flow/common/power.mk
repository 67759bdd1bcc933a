# ============================================================================
# power.mk : tile power at TT on the workload's activity
# ============================================================================

# make tile-power POWER_STAGE=3_3_place (or 5_1_grt, 6_final) reports the
# stage's power at TT on the locked bench's workload. POWER_SOURCE names
# another build's tile folder, read as given, and POWER_NAME the report.
POWER_STAGE  ?= 6_final
POWER_SOURCE ?= $(TILE_BUILD)
POWER_NAME   ?= $(POWER_STAGE)
POWER_TILES  ?= 0

POWER_BUILD         := $(TILE_BUILD)/power
POWER_MIN_ANNOTATED := 0.95
POWER_PERIOD_NS     := 1
POWER_TIMEOUT       := 1200

# ---------------------------------------------------------------- stage settings
# wires and clocks of each stage: placement estimates with ideal clocks
# before the tree, the stored global route after it, extraction once routed
power_wires = $(strip \
  $(if $(filter 3_%,$(1)),placement, \
  $(if $(filter 4_1_cts,$(1)),placement, \
  $(if $(filter 5_1_grt 5_4_vt,$(1)),global_routing, \
  $(if $(filter 5_2_route 5_3_eco 6_final,$(1)),$(POWER_SOURCE)/$(1)_TT.spef, \
  $(error POWER_STAGE $(1) has no parasitics))))))
power_clocks = $(if $(filter 3_%,$(1)),ideal,propagated)

# The flow writes the netlists of placement and of the final tile beside
# their databases. Other stages' netlists are written here from theirs.
POWER_NETLIST := $(if $(filter 3_3_place 6_final,$(POWER_STAGE)),$(POWER_SOURCE)/$(POWER_STAGE).v,\
  $(POWER_BUILD)/$(POWER_NAME).v)

# ---------------------------------------------------------------- port record
# The locked bench runs its workload on the RTL with a monitor bound to
# every tile, which records each tile's ports at every rising edge.
POWER_BENCH_FILES := $(shell python3 -c 'import json; design = json.load(open("designs/whitby_top.json")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')
POWER_GATE_MODEL  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(eval $(call content_stamp,$(POWER_BUILD)/record.stamp,$(POWER_BENCH_FILES) flow/tile/power_ports.sv,\
  $(POWER_PERIOD_NS)))

$(POWER_BUILD)/ports/done: $(POWER_BUILD)/record.stamp
	rm -rf $(POWER_BUILD)/ports $(POWER_BUILD)/obj
	mkdir -p $(POWER_BUILD)/ports
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(THREADS) \
	  --Mdir $(POWER_BUILD)/obj --top-module whitby_tb -o bench $(POWER_GATE_MODEL) $(POWER_BENCH_FILES) \
	  flow/tile/power_ports.sv > $(POWER_BUILD)/record_build.log 2>&1
	$(POWER_BUILD)/obj/bench +test=workload +period_ns=$(POWER_PERIOD_NS) +power_ports=$(POWER_BUILD)/ports \
	  > $(POWER_BUILD)/record.log 2>&1
	grep -qx "BENCH PASS" $(POWER_BUILD)/record.log
	touch $@

# ---------------------------------------------------------------- netlist
$(POWER_BUILD)/$(POWER_NAME).v: $(POWER_SOURCE)/$(POWER_STAGE).odb
	@mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(OPENROAD) checks/write_netlist.tcl > $(POWER_BUILD)/$(POWER_NAME)_netlist.log 2>&1

# ---------------------------------------------------------------- replay
# Each tile's record is replayed on the stage's netlist, which must give
# the RTL's outputs in every cycle, and the replay's VCD holds every pin.
# The VCD is kept, so that the report can be taken again without a replay.
.PRECIOUS: $(POWER_BUILD)/%/activity.vcd
$(POWER_BUILD)/$(POWER_NAME)_tile_%/activity.vcd: $(POWER_BUILD)/ports/done $(POWER_SOURCE)/$(POWER_STAGE).odb \
    $(filter $(POWER_BUILD)/%,$(POWER_NETLIST)) flow/tile/power_replay.py checks/netlist.py
	python3 flow/tile/power_replay.py --netlist $(POWER_NETLIST) --ports $(POWER_BUILD)/ports/tile_$*.txt \
	  --out $(@D) --timeout $(POWER_TIMEOUT)

# ---------------------------------------------------------------- report
$(TILE_REPORTS)/power_$(POWER_NAME)_tile_%.txt: $(POWER_BUILD)/$(POWER_NAME)_tile_%/activity.vcd \
    $(POWER_SOURCE)/$(POWER_STAGE).odb flow/tile/power.tcl $(TILE_PLATFORM)
	@mkdir -p $(@D) $(TILE_LOGS)
	INPUT=$(POWER_SOURCE)/$(POWER_STAGE).odb PARASITICS=$(call power_wires,$(POWER_STAGE)) \
	  CLOCKS=$(call power_clocks,$(POWER_STAGE)) VCD=$< SCOPE=power_bench/dut REPORT=$@.new \
	  MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) $(OPENROAD) flow/tile/power.tcl \
	  > $(TILE_LOGS)/power_$(POWER_NAME)_tile_$*.log 2>&1 || { tail -n 3 $(TILE_LOGS)/power_$(POWER_NAME)_tile_$*.log; exit 1; }
	mv $@.new $@

# The stage's report is the first tile's, with the totals of every tile
# replayed below it.
POWER_TILE_REPORTS := $(foreach tile,$(POWER_TILES),$(TILE_REPORTS)/power_$(POWER_NAME)_tile_$(tile).txt)

$(TILE_REPORTS)/power_$(POWER_NAME).txt: $(POWER_TILE_REPORTS)
	cp $< $@.new
	printf '\n%-28s %10s\n' "tile replayed" total >> $@.new
	$(foreach tile,$(POWER_TILES),awk '$$1 == "total" { printf "%-28s %7.3f mW\n", "g_tile[$(tile)]", $$(NF - 1) }' \
	  $(TILE_REPORTS)/power_$(POWER_NAME)_tile_$(tile).txt >> $@.new &&) true
	mv $@.new $@

.PHONY: tile-power
tile-power: $(TILE_REPORTS)/power_$(POWER_NAME).txt
	@sed -n '1,14p;/^tile replayed/,$$p' $<

# ---------------------------------------------------------------- failing cases
# The cases read the placed tile and the first 1,000 cycles of tile 0's
# record, which take the tile through reset, its first vectors and its
# first drain. The corrupted copies reset the tile for one cycle, or stall
# it for ten, in the middle of that stream.
POWER_CASE_DB      = $(CHECK_CASE_DB)
POWER_CASE_NETLIST = $(CHECK_CASE_NETLIST)
POWER_NEGATIVE     := $(POWER_BUILD)/negative
POWER_CASE_CYCLES  := 1000
POWER_CASE_CYCLE   := 620

power_case_record = awk -v cycles=$(POWER_CASE_CYCLES) -v from=$(POWER_CASE_CYCLE) -v to=$(2) -v field=$(1) \
  'body && ++cycle > cycles { exit } body && cycle >= from && cycle <= to { $$field = $(3) } { print } /^values$$/ { body = 1 }' \
  $(POWER_BUILD)/ports/tile_0.txt

.PHONY: tile-power-negative
checks-negative: tile-power-negative
tile-power-negative: $(POWER_BUILD)/ports/done $(POWER_CASE_DB)
	@mkdir -p $(POWER_NEGATIVE)
	$(call power_case_record,1,0,0) > $(POWER_NEGATIVE)/short.txt
	$(call power_case_record,1,$(POWER_CASE_CYCLE),0) > $(POWER_NEGATIVE)/reset_pulse.txt
	$(call power_case_record,7,$(shell expr $(POWER_CASE_CYCLE) + 9),1) > $(POWER_NEGATIVE)/stall.txt
	python3 flow/tile/power_replay.py --netlist $(POWER_CASE_NETLIST) --ports $(POWER_NEGATIVE)/short.txt \
	  --out $(POWER_NEGATIVE)/short > $(POWER_NEGATIVE)/short.log 2>&1 || { tail -n 3 $(POWER_NEGATIVE)/short.log; exit 1; }
	$(EXPECT_FAIL) tests/cases/power_replay_faults.txt \
	  python3 flow/tile/power_replay.py --netlist $(POWER_CASE_NETLIST) --out $(POWER_NEGATIVE)/replay
	$(EXPECT_FAIL) tests/cases/power_annotation_faults.txt \
	  env INPUT=$(POWER_CASE_DB) PARASITICS=placement CLOCKS=ideal VCD=$(POWER_NEGATIVE)/short/activity.vcd \
	  SCOPE=power_bench/dut REPORT=$(POWER_NEGATIVE)/power.txt MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) {} \
	  $(OPENROAD) flow/tile/power.tcl
