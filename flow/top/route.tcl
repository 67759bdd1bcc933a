# ============================================================================
# route.tcl : top detailed route on the global route's guides
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
platform_read SS $::env(PLACE_VTS)
read_lef $::env(TILE_LEF)
read_db $::env(INPUT)
set reports $::env(REPORTS)
set stage [file rootname [file tail $::env(OUTPUT)]]

if {![grt::have_routes]} {
  error "the input database holds no global route"
}

# ---------------------------------------------------------------- net names
# The repeaters and clock delay buffers drive nets of their own name. A
# net that shares its driver's name is annotated wrongly from SPEF, and
# Yosys refuses a netlist that declares a cell and a wire of one name, so
# these nets are renamed before the first wire is drawn.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# ---------------------------------------------------------------- route
# The router's markers are written after every iteration, so that a route
# stopped early, or one that ends with violations, shows where they stand.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 1 -output_maze $reports/${stage}_maze.log

# ---------------------------------------------------------------- result
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
set file [open $reports/${stage}_summary.txt w]
puts $file [format "%-28s %10d" "router violations" $violations]
puts $file [format "%-28s %10d" "nets renamed" $renamed]
close $file

write_db $::env(OUTPUT)
