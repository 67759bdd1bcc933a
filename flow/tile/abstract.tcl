# ============================================================================
# abstract.tcl : tile LEF abstract or SDC as read on the layout
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
platform_read $::env(CORNER) $::env(PLACE_VTS)
read_db $::env(INPUT)

# ---------------------------------------------------------------- LEF
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# ---------------------------------------------------------------- SDC
# The constraints as read on the routed tile at this corner alone, with the
# port budgets fixed to the register that lies nearest the mean clock
# arrival at this corner. Sign-off picks that register again at every
# corner, so each corner gets a view of its own. The corner's timing model
# is measured from its func view (flow/common/timing_model.tcl).
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(CHECK_SDC)
write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
