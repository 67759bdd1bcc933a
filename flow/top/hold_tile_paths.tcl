# ============================================================================
# hold_tile_paths.tcl : hold paths from the tile's input pins
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
platform_read $corner $::env(PLACE_VTS)
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(SPEF)

# ---------------------------------------------------------------- clock tree
# The tree builder's delay buffers, which balance the free-running branch
# against the branches behind the clock gates
set file [open $::env(OUTPUT_PREFIX)_clock.txt w]
lassign [::clock_arrival::measure clk] name registers means
puts $file [format "mean %.2f" [expr {[dict get $means $corner] * 1e12}]]
set delay_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    incr delay_buffers
  }
}
puts $file "delay_buffers $delay_buffers"
close $file

# ---------------------------------------------------------------- paths
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
report_checks -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full_clock_expanded -digits 2 > $::env(OUTPUT_PREFIX)_paths.txt

# ---------------------------------------------------------------- input nets
# Each input's own net inside the tile: the capacitance that the top's
# driver sees through the tile's model, and how far its loads lie from the pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(OUTPUT_PREFIX)_nets.txt w]
foreach port $inputs {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)} $report -> pins] || ![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
    error "no capacitance in the report of $name"
  }
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set far 0.0
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
    lappend loads [[$iterm getInst] getName]
  }
  puts $file [format "%s %.4f %.4f %.2f %s" $name $pins $wire $far [join $loads ,]]
}
close $file
