# ============================================================================
# cts.tcl : tile clock tree from the centre clock pin, then repair
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
platform_read {SS FF} $::env(PLACE_VTS)
read_db $::env(INPUT)
source $::env(FLOW_DIR)/tile/timing.tcl
set reports $::env(REPORTS)

# ---------------------------------------------------------------- tree
# Clock wires are estimated on M5 (platform_parasitics), and the tree is
# built from strong RVT buffers. Levels are balanced so that the branches
# behind the sixteen clock gates match the free ones. Root rules are left
# off, because repair after the tree stops on them (ODB-0445).
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets
detailed_placement

# ---------------------------------------------------------------- budgets
# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again. The tree's
# wires are estimated first, because the SDC picks its reference register
# by the arrivals that it sees when it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/timing.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_1_cts_skew_before_repair.txt
report_tns -digits 1
report_wns -digits 1

# ---------------------------------------------------------------- repair
# Setup is repaired at SS, hold at FF and SS together, with a margin that
# flat timing of the top takes back.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
source $::env(FLOW_DIR)/tile/report.tcl
report_clock_skew -digits 1 > $reports/4_1_cts_skew.txt
report_clock_min_period
global_connect

write_db $::env(OUTPUT)
