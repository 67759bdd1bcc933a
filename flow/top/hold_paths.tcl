# ============================================================================
# hold_paths.tcl : hold paths into the tile pins of a routed top
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
platform_read $corner $::env(PLACE_VTS)
read_lef $::env(TILE_LEF)
read_liberty -corner $corner $::env(TILE_LIB)
read_db $::env(INPUT)

# The constraints are the flow's, with scan enable and test mode free as
# the repair saw them. The parasitics are read before them, since the SDC
# picks its reference register by the arrivals that it sees.
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/timing.tcl
read_spef $::env(SPEF)

# ---------------------------------------------------------------- clock arrivals
set file [open $::env(OUTPUT_PREFIX)_clock.txt w]
lassign [::clock_arrival::measure clk] name registers means
puts $file [format "mean %.2f" [expr {[dict get $means $corner] * 1e12}]]
foreach key [array names ::clock_arrival::chosen clk,*] {
  set pin $::clock_arrival::chosen($key)
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  puts $file [format "reference %s %.2f" [get_full_name $pin] [expr {[dict get $times clk $corner] * 1e12}]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == whitby_tile" *] -filter "name == clk"] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  puts $file [format "tile_clk %s %.2f" [get_full_name $pin] [expr {[dict get $times clk $corner] * 1e12}]]
}
close $file

# ---------------------------------------------------------------- paths
set pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == whitby_tile" *] -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend pins $pin
  }
}
puts "hold paths to [llength $pins] tile input pins at $corner"
report_checks -to $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 2 > $::env(OUTPUT_PREFIX)_paths.txt
